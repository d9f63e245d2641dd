# Lane alone, out of context

`make lane-timing` synthesizes one lane with its own one-port divider and the
synthesizable engine stand-in (`tb/lane_dev/idft_timing_standin.sv`), then
places and routes it with `nextpnr-ecp5 --out-of-context --85k --package
CABGA381 --speed 8 --freq 120` on seeds 1, 2 and 3 side by side. It passes
when two seeds reach 120 MHz and no seed reports a hold violation.
`tb/lane_dev/pnr_summary.py` takes the Fmax from each report and the hold
violations from each log, and fails a seed whose run did not finish or has no
figure. nextpnr prints hold violations only when there is at least one, so a
clean seed shows a count of 0 and no hold slack. The target fails as intended
on a copy of the seed 1 log with one hold violation line added, and on the
real logs against a target of 1,000 MHz.

## Reset and timing round

The core reset reached 3,189 flip-flops of the whole image over general
routing. In the lane it was also on the front end's symbol and user fields,
the sample register, the estimator's beat flags and tags, and a few
registers that are loaded before they are read. These now have no reset. The
reset stays on control state whose value after reset matters: state machines,
valid flags, queue and ring positions, FIFO pointers, the completion-flag
clear and the divider's sequencer.

The front end's open and close fields to the engine (`open_stream`,
`open_size`, `close_stream`, `close_keep`, 10 flip-flops) kept their reset.
Without it the lane synthesized with the real engine grew from 8,665 to 8,808
LUT4, and the whole image by 563 LUT4. With the reset kept the lane takes
8,685, and a variant that kept it only on the sample register took 8,860. The
cause inside synthesis was not traced.

The worst path of seeds 1 and 3 before the change ran from the estimator's
sums block RAM output, which has no output register (4.10 ns clock to
output), through three LUTs into the divider's zero test of `R` (8.24 and
7.96 ns). The test now reads the divider's own copy of `R` one cycle after
the start. `S` is first used at step 1, so the sequence keeps its length.

Every multiplier of the lane already had flip-flops at its inputs and
outputs, and no multiplier feeds another. The estimator's eight squares read
the beat register that also drives the 144-bit write data of the twelve
symbol buffer block RAMs and the slicer, which cannot all be near it on a
full die. The squares now read a copy of the beat of their own, loaded from
the engine result on valid beats. The enable also keeps yosys from merging
the copy with the beat register, which a `keep` attribute on the copy's
process or wire did not do. This adds 144 flip-flops a lane and no cycle.

No pipeline cycle was added anywhere. The estimator, divider and demapper
cycle counts of the latency model are unchanged, and `make sim-full` gives
316 of 316 packets exact with the worst latency at 67.35 us, as before.

| Figure, one lane with stand-in | Before (751ed73) | After |
|---|---:|---:|
| Flip-flops on the core reset, stand-in left out | 365 | 148 |
| TRELLIS_FF | 3,905 | 4,057 |
| TRELLIS_COMB | 7,504 | 7,438 |
| DP16KD, MULT18X18D | 17, 15 | 17, 15 |
| Fmax seed 1 | 121.36 MHz | 119.59 MHz |
| Fmax seed 2 | 125.41 MHz | 126.87 MHz |
| Fmax seed 3 | 125.63 MHz | 124.95 MHz |
| Hold violations, seeds 1 to 3 | 0, 0, 0 | 0, 0, 0 |

| Figure, whole image (`flow/synth.sh`, then nextpnr `--pack-only`) | Before (751ed73) | After |
|---|---:|---:|
| Flip-flops on `core_reset_state.d` | 3,189 | 2,321 |
| LUT4 after synthesis | 42,253 | 42,206 |
| TRELLIS_COMB after pack | 74,428 | 74,369 |
| TRELLIS_FF | 43,005 | 43,617 |

The before figures come from the same commands on the RTL of 751ed73. On the
lane alone, an intermediate netlist with the estimator and divider changes
and the open and close fields without reset gave 124.97, 122.85 and
128.75 MHz. Seed-to-seed spread is a few MHz, so these runs do not rank the
changes against each other. The reset count is `select -count t:TRELLIS_FF
r:SRMODE=ASYNC %i a:src=*idft_timing_standin* %d` on the lane netlist
(`build/lane/resets.txt`), which includes one-hot state flip-flops that carry
only a techmap source. The whole-image count is the number of asynchronous
flip-flops whose LSR is driven by `core_reset_state.d`.

```
lane-timing: flip-flops on the reset, stand-in left out: 148 objects
pnr-1: clk 119.6 MHz against 120 MHz, MISSED, hold violations 0
pnr-2: clk 126.9 MHz against 120 MHz, met, hold violations 0
pnr-3: clk 125.0 MHz against 120 MHz, met, hold violations 0
2 of 3 seeds reach 120 MHz, 2 needed
lane-timing: planted hold violation caught
lane-timing: target above every seed caught
```

Seeds 1 and 3 end in the front end's user-list read-modify-write, from the
head register through the list RAM read and the flag update into the list
RAM's write data (8.36 and 8.00 ns, about 6 ns of it routing). Seed 1 misses
by 0.03 ns. This path was not pipelined. A registered write would need the
pending entry forwarded into the list read and into the per-stream flag
copies, and those copies feed the front end's ready. Seed 2 ends in the
divider, from the estimator's sums block RAM
output (4.26 ns clock to output) through three LUTs of the logarithm input
select into `log_x0` (7.88 ns).

Unit comb cells (LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4, each unit synthesized
alone, the divider with `PORTS` 2) moved within synthesis noise and every
budget is still missed. The estimator went from 1,984 to 2,019 against 1,950,
the divider stayed at 1,403 against 1,300, the demapper went from 1,942 to
1,936, the writer stayed at 160 and the front end went from 643 to 632.

`make lane-lint`, `make lane-tables-check`, `make lane-dev` and `make
sim-full` passed, and the top-level cases `ci`, `sync_miss`, `resets` and
`clip_switch` passed in the Verilator testbench with every planted fault of
those cases caught.

## Registered engine port

The lane front end now shows an open for one cycle and waits for the
engine's registered answer, and the timing stand-in answers two cycles after
the open, as the engine does. `make lane-timing` on the RTL of ebed867:

```
pnr-1: clk 119.5 MHz against 120 MHz, MISSED, hold violations 0
pnr-2: clk 118.8 MHz against 120 MHz, MISSED, hold violations 0
pnr-3: clk 117.0 MHz against 120 MHz, MISSED, hold violations 0
0 of 3 seeds reach 120 MHz, 2 needed
```

| Figure | 307fe4c | ebed867 |
|---|---:|---:|
| Fmax, seeds 1 to 3 | 123.9, 126.2, 122.1 MHz | 119.5, 118.8, 117.0 MHz |
| Hold violations | 0 | 0 |

The lane packs into 7,482 logic cells and 4,071 flip-flops at ebed867. The
cell count of 307fe4c was not recorded.

The target fails. Every seed's worst path runs from the record head register
through the user-list address select and the list RAM read into the
front end's `pending_status`, whose clear yosys put on the flip-flop's LSR
pin (8.37, 8.42 and 8.55 ns). That is the path class that limited seeds 1
and 3 before (8.36 and 8.00 ns into the list RAM write data). The change adds
one term to the list write enable and moves the list update of an open two
cycles later. The seeds moved by 2.6 to 7.4 MHz, which the runs do not
separate from ABC's mapping of the front end, whose L6MUX21 and PFUMX cells
changed places across the image with the engine change. The machine was
loaded with full-size runs, which does not change nextpnr's figures.

## Not checked

- The whole image was not placed, so the effect on routing and on core_clk
  is not measured.
- Hold slack is not known, only that nextpnr listed no violation.
- The shared divider is not timed alone. With `PORTS` 2 it reads the sums of
  the other lane of its pair from block RAM outputs without their register,
  through the port select, which is the seed 2 path above with a longer route
  on a full die.
- A run with random initial register values was tried on the lane bench and
  fails before and after the change, because the bench and the engine
  stand-in do not start from random state. The unreset registers were
  checked by reading each use, and by the top-level `resets` case, which
  resets the core in traffic.
- The packet port still has the writer's logic in front of the packet FIFO.
