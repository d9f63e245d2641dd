# Release checks

The release checks were last run on d6ca831, whose RTL is that of c75cc41.
`make coverage`, `make four-state` and `make release-selftest` pass there;
`make netlist-sim` passes on the netlist of the same RTL (`ci` exact, 26
checks, build 777 s, simulation 44 s), with the bench's internal probes
skipped because the netlist is flat.

| Check | Result at d6ca831 |
|---|---|
| `make coverage` | pass, 99.40 % of 3,351 lines, every file at or above 90 %, 33 lines excluded |
| `make four-state` | pass, 0 unknown events on the outputs from 1.0 to 20.0 us |
| `make release-selftest` | pass, every bad input caught |
| `make netlist-sim` | pass, `ci` exact, planted LLR bit caught; ports in reset, receiver limits and spi_miso enable skipped (no probes in a flat netlist) |

`rtl/top/rx_phy.sv` reached 100 % once the `sync_limit` case stepped
`RX_DELAY` during traffic. The four-state run failed a second time after the
rx and core resets moved onto DCCA global lines at c75cc41: the DCCA model's
enable started low and was loaded only while its input was low, while the
reset flops come out of configuration high, so no reset reached the rx and
core domains and the transmitter's FIFO state went unknown. The model is now
a latch evaluated at time zero and enabled from power-up, which is an
assumption because the enable's state at configuration is not published.

The record below is that of the first run, on 48efa45.

| Check (48efa45) | Result | Run time |
|---|---|---|
| `make coverage` | fails, 98.66 % overall, `rtl/top/rx_phy.sv` 80.00 % | build 37 s, four cases 17 s |
| `make netlist-sim` | pass, `ci` exact, planted LLR bit caught | build 697 s, simulation 41 s |
| `make four-state` | fails, `tx_data` unknown from 3.46 us to the end | netlist and compile 71 s, run 7 s |
| `make release-selftest` | pass | 140 s with the four-state build |

## Line coverage

The cases `ci`, `sync_miss`, `resets` and `clip_switch` ran in the coverage
build and all passed their checks (23, 25, 32 and 25 passed, 0 failed). Of
3,400 lines with a point, 33 are excluded and 3,322 of the remaining 3,367
are hit. One file is below the bar:

```
rtl/top/rx_phy.sv                25     20         0   80.00 %  below
overall                        3367   3322        33   98.66 %
unhit  rtl/top/rx_phy.sv:68  if (delay_taps[k] < delay_now[k]) begin
FAIL rtl/top/rx_phy.sv 80.00 % below 90 %
coverage: 98.66 % of 3367 lines, 1 failures
```

The five lines step the input delay taps towards a written `RX_DELAY` value,
and no top-level case writes one. A case with an `RX_DELAY` write on a data
pair would cover them. It belongs in `tools/make_top_cases.py` and
`tb/top`, and was not written here.

Before any exclusion the figure was 97.71 % (3,322 of 3,400), with
`idft_pass.sv` at 93.96 %. Thirty-three lines are excluded with their reasons
in `tb/release/coverage_exclusions.txt`. Twenty-five of them sit in blocks
that end in a function `return`, which Verilator 5.046 never counts. A
two-function test module showed it: the same `case` counted 3, 2 and 5 when
each item assigned a variable and 0, 0 and 0 when each item returned, and an
`if` block ending in `return` read 0 although its branch was taken five
times.

## Netlist simulation

The `synth_ecp5` netlist of `make synth` (synthesis 375 s, 69,141 LUT4
sites, 43,005 TRELLIS_FF, 199 DP16KD, 154 MULT18X18D) was written as Verilog
by yosys and built with the top-level harness. Verilator took 697 s and
4.9 GB on four threads, and the 359.8 us of the `ci` case ran in 41 s. All
67 packets matched the model, and `check.py --plant llr:1` then failed on the
flipped bit.

```
harness: 6 frames, 67 packets seen of 67, 53458 link words, stop at 359.8 us
ok   frame 1 symbol 1: latency 36.69 us
ok   register 0000 reads 0x44505243, expected 0x44505243
top ci: 23 passed, 0 failed
ok   planted llr:1 in the netlist run is caught
```

The link words and their times are equal to those of the RTL testbench of
`make sim` (`make sim-build`) on the same case, word for word. The coverage
build differs from both: one segment header at 139.1 us leaves one word
later, and the checker's report and every SPI read are still the same. The
cause was not traced. A likely one is the order in which coincident edges of
two clocks are processed at a crossing, which the coverage counters can
change.

Yosys 0.69 installs `DP16KD` as a blackbox and no `MULT18X18D` model, so both
are modelled in `tb/release` for the forms this netlist uses. The logic
cells and the `spi_miso` buffer use yosys's installed models, and the clock
and I/O primitives the models of `sim/ecp5`.

## Four-state run

The yosys-written netlist of the RTL runs in Icarus for 20 us with an idle
input link and one SPI read of the ID register at 8 us. The read returns
0x44505243, and `tx_data` turns unknown 2.46 us after the reset pin is
released and stays so.

```
FAIL tx_data is xxxxxxxxxxxx at 3460000 ps
FAIL tx_data is xxxxxxxxxxxx at 10253000 ps
FAIL tx_data is xxxxxxxxxxxx at 17080000 ps
four-state: 3 unknown events on the outputs from 1.0 to 20.0 us
```

A trace of every register of the transmitter and the packet FIFOs found the
first unknown at 3.40 us, as `tx_rst_n` is released. Each packet FIFO's
`rd_request` is cleared from `close_seen`, the last stage of a four-stage
`sync_bit` whose reset is tied high and whose chain has no initial value.
When the tx domain leaves reset, `tx_sclk` has not yet flushed that chain,
so `rd_request` and then `rd_valid`, the grant state and `link_word` become
unknown, and the transmitter never leaves that state. The device starts
every flip-flop at zero after configuration, so this is a power-up value that
the RTL does not state, not a fault seen on the device.

| RTL | Unknown events, 1 to 20 us | ID read |
|---|---:|---|
| as committed | 3 (`tx_data`, from 3.46 us) | 0x44505243 |
| `chain` of `sync_bit` initialized to `'0`, in a scratch copy | 0 | 0x44505243 |

The fix is an initial value on `chain` in `rtl/common/sync_bit.sv`, as
`async_fifo.sv` already gives its pointers. It was not made here, because the
RTL is not part of this change.

The first run of the bench held the reset pin low from time 0. The
asynchronous resets then saw no edge, and the rx start-up state of
`clock_reset` (`rx_state`, `rx_hold`) and its framing-loss synchronizer
stayed unknown behind the stopped `rx_sclk`. The reset pin now falls at
10 ns.

## Self-test

```
ok   coverage report, every line hit (exit 0)
ok   coverage report, a file below the minimum (exit 1)
ok   coverage report, an exclusion that matches no line (exit 1)
ok   coverage report, an unparsed line (exit 2)
ok   four-state run reports irq_n with its reset value unknown
```

The four-state plant sets the reset value of `ctrl.regs.irq_n` to `x` in a
copy of the netlist, and the run reports `irq_n is 00000000000x at 1000000
ps`.

## Not run

No toggle or branch coverage was measured. The netlist ran one case with
zero delays. The four-state run covers power-up with an idle link only.
