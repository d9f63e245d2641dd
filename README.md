# loire-deprec

Production image of a small-cell uplink deprecoder on an LFE5U-85F (speed
grade 8, CABGA381). Eight 25 Msample/s layer streams arrive over a 600 Mb/s
LVDS link. Each user's transform precoding is undone by a mixed-radix IDFT of
its allocation size, its bias and SINR are estimated from hard decisions, and
five-bit LLRs leave over a second LVDS link with one report per user. Every
LLR and report is bit-exact to the Python model in `model/`.

| Document | Content |
|---|---|
| `doc/specification.rst` | formats, units, arithmetic, clocks and resets, crossings, budgets, resources |
| `doc/interface.rst` | ports and pins, SPI frame, register map, counters, trace, concurrent requests |
| `doc/design_review.rst` | faults found in the plan, their fixes and covering tests |
| `doc/verification.rst` | every test, its make target and how it was seen to fail |
| `runs/` | records of the runs that decided something |

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the image, top level `rtl/top/deprec_top.sv` |
| `constraints/` | the pinout (`deprec.lpf`), written once from the Trellis database |
| `model/` | the bit-exact reference model and the stimulus generator |
| `sim/ecp5/` | the project's simulation models of the ECP5 primitives |
| `tb/` | unit benches and the top-level Verilator testbench |
| `tests/` | model tests, and cases written by the project in `tests/cases/` |
| `tools/` | pin check, table generators, latency model, accuracy run, case writer |
| `flow/` | synthesis, pack and place-and-route scripts and report parsers |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It checks the pinout against the Trellis database, lints the RTL, runs the
model tests, the unit benches and the short top-level cases in Verilator,
synthesizes the whole design with `synth_ecp5` and packs it for the device.
It needs yosys with `read_slang`, nextpnr-ecp5, Verilator 5, g++ and Python 3
with numpy and pytest. `.ci/run` installs what is missing and took 984 s from a
clean clone on 15 cores at 83d7b1a.

Runs outside CI:

| Command | Run |
|---|---|
| `make sim-full` | full-load top-level case, latency per symbol |
| `make sim-faults` | 1 ms transmit reset and late-bank start cases |
| `make pnr SEED=1 PLACER=static` | full-size place and route, fails on any missed clock |
| `make pnr-seeds` | the committed seed and three others |
| `make full` | every result above from committed files |
| `python3 tools/latency_model.py` | throughput and latency search (record in `runs/latency`) |
| `python3 tools/accuracy_run.py` | estimator accuracy (record in `runs/accuracy`) |

Results go to `build/`, which may be a link into a cache folder. Every stage
is keyed on the content of its inputs.

## Status

Figures below come from commit 384807c unless a row names another run. The
full records are in `runs/`.

### Met

| Requirement | Figure | Run |
|---|---|---|
| Every LLR and report bit-exact to the model | 316 of 316 packets at full load, every CI case exact | `make sim-full` (`runs/sim_full`), `make sim` |
| Last LLR within 100 us of symbol end | 67.51 us worst at full load, 68.54 us worst in the model's search | `runs/sim_full`, `runs/latency` |
| No sample dropped at full load | 0 overflows and 0 lost users at full load; the two constructed buffer cases peak at 4,788 of 6,144 samples | `make sim-full`, `make idft-dev-sim` |
| Clock or framing loss flagged, resumed without a host | clock stop and missed sync cases decode the next good header | `make sim` (`ci`, `sync_miss`) |
| Estimator mean error within 1 dB, 3 to 25 dB, sizes 48 and up | worst -0.37 dB (64QAM, 48, 8 dB) at 26cc27f | `runs/accuracy` |
| Pinout on the stated banks and standards | 33 ports pass, 20 bad LPFs fail | `make check-pins` |
| MULT18X18D within 156 | 108 | `make synth` (`runs/synth`) |
| DP16KD within 208 | 153 | `make synth` |
| Planted faults caught | 6 of 6 rows | `make plants` |

### Open

| Target | Best figure | Cause |
|---|---|---|
| Image fits the device | 121,786 TRELLIS_COMB after pack against 83,640 (146 %) | IDFT engine 16,075 cells and lane back end 11,472 against estimates of 6,000 and 5,200 (`runs/synth`, `runs/idft_ooc`) |
| Full-size place and route on four seeds | not placed | the image does not fit (`runs/pnr`) |
| Transmitter alone at 200 MHz on two seeds | 197.3, 199.0, 181.9 MHz | routing of the arbitration view (specification, Resources) |
| Release runs | not run | coverage, netlist smoke test, four-state run of the whole image, `ecppack`, crossing bounds on the routed image all need a placed image |

### Known issues

- The image does not fit the device's logic (see Open). Synthesis and pack
  report the LUT overflow as a listed miss and fail once it fits while still
  listed. The plan's per-unit LUT estimates are exceeded by the IDFT engine
  (2.7 times), the lane back end (1.9 times) and the transmitter (1.6 times).
- Full-size place and route has not completed, so no clock, hold or
  crossing bound has been checked on the routed image. The crossing bounds
  were checked on the phy test top only (`make pnr-pins`), including the
  1.4 ns bound of the retimed edge-clock STOP release.
- The STOP retiming that keeps both banks of a link on one edge assumes that
  ECLKSYNCB samples STOP on the falling edge, which is not published. A
  late output bank, forced in the simulation model, loses the output link
  until a device reset and no register shows it (`make sim-faults`).
- The IDFT engine passes 120 MHz alone by less than 1 MHz on two of three
  seeds. Its hold time was not reported.
- The demapper has 29 cycles of margin per symbol in the model's worst mix
  (4,291 of 4,320, QPSK with 14 x 12 + 60 + 972 on both streams), and the
  engine's sustained time (4,202 of 4,320) is set by a mix of many users of
  24 and 72 that has not run on the engine bench. The latency model is fitted
  to six measured sizes and misses the last DR11 symbol of the full-load case
  by 1.9 us for a cause not yet found.
- The IDFT engine's worst legal mix takes 4,082 of 4,320 cycles per symbol,
  and its input buffer uses 20 EBR per engine, four more than planned.
- A core soft reset drops the user lists of the symbols in flight without
  sending lost packets for them. Rx and tx resets report their cut users.
- `RX_DELAY` of the forwarded clock (0x0070) has no effect, because that
  clock runs on its dedicated route.
- Overflow events not yet copied into ctrl_clk when the control domain is
  reset are lost. The count widths rest on a worked bound of about 110 ns
  between copies, with simulation-only assertions that no sum wraps.
- The lane's divider does not overlap the previous user's demapping, so a
  kept user costs M + 55 demapper cycles (up to 4,035 of 4,320 per symbol).
- The receiver meets 200 MHz alone with no margin on one of four seeds
  (200.0 MHz).
- `make plants` draws no line of `flow/synth.sh` or of the nextpnr commands,
  because only synthesis sees them, and plants nothing in `rtl/idft`,
  `rtl/lane` or `rtl/top`. `tb/txctrl_dev/run_tx.py` stops with a traceback instead of a
  FAIL summary when the bench binary itself fails.
- The committed top-level cases go stale whenever a model changes; `make
  top-cases` rewrites them and `make sim` fails while they are stale.
- `.ci/run` installs Debian packages only for tools that are missing from
  PATH. Debian's own yosys may lack `read_slang`.
- Decision errors make the raw SINR read high at low SINR in the model's
  statistics, not low as first expected. The correction table is per size
  class for that reason.
