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
with numpy and pytest. `.ci/run` installs what is missing and took 1,133 s
from a clean clone on 15 cores at 751ed73, with other runs sharing the
machine.

Runs outside CI:

| Command | Run |
|---|---|
| `make sim-full` | full-load top-level case, latency per symbol |
| `make sim-faults` | 1 ms transmit reset and late-bank start cases |
| `make pnr SEED=1` | full-size place and route (static placer), fails on any missed clock or crossing bound |
| `make pnr-seeds` | the committed seed and three others |
| `make pnr-trial` | place and route with `TRIAL_EMPTY` instances emptied (default `lanes[3].lane`) |
| `make full` | every result above from committed files |
| `python3 tools/latency_model.py` | throughput and latency search (record in `runs/latency`) |
| `python3 tools/accuracy_run.py` | estimator accuracy (record in `runs/accuracy`) |

Results go to `build/`, which may be a link into a cache folder. Every stage
is keyed on the content of its inputs.

## Status

Figures below come from commit 751ed73, whose RTL is that of this commit,
unless a row names another run. The full records are in `runs/`.

### Met

| Requirement | Figure | Run |
|---|---|---|
| Every LLR and report bit-exact to the model | 316 of 316 packets at full load, every CI case exact | `make sim-full` (`runs/sim_full`), `make sim` |
| Last LLR within 100 us of symbol end | 67.35 us worst at full load, 68.80 us worst in the model's search | `runs/sim_full`, `runs/latency` |
| No sample dropped at full load | 0 overflows and 0 lost users at full load; the two constructed buffer cases peak at 4,788 of 6,144 samples | `make sim-full`, `make idft-dev-sim` |
| Clock or framing loss flagged, resumed without a host | clock stop and missed sync cases decode the next good header | `make sim` (`ci`, `sync_miss`) |
| Estimator mean error within 1 dB, 3 to 25 dB, sizes 48 and up | worst -0.37 dB (64QAM, 48, 8 dB) at 26cc27f, model unchanged since | `runs/accuracy` |
| Pinout on the stated banks and standards | 33 ports pass, 20 bad LPFs fail | `make check-pins` |
| MULT18X18D within 156 | 154 | `make synth` (`runs/synth`) |
| Logic cells within the device after pack | 74,428 of 83,640 (89.0 %) | `make pack` |
| DP16KD within 208 | 199 | `make synth` |
| Planted faults caught | 7 of 8 rows caught, 1 shown equivalent | `make plants` |

### Open

| Target | Best figure | Cause |
|---|---|---|
| Full-size place and route, routed | routed on seed 5 at 751ed73 (89.0 %) in 8,995 s, no hold violation; seeds 1 to 3 and the heap placer unfinished, router2 diverges | congestion in the middle third of the die, two thirds of it on IDFT engine nets (`runs/pnr`) |
| core_clk, tx_sclk and tx_eclk90 met on the full device | routed seed 5: core_clk 76.90, tx_sclk 139.72, tx_eclk90 187.79 MHz against 90, 150 and 300; rx_sclk 172.65, ctrl_clk 103.39, rx_clk 415.97, tx_eclk 329.38 MHz met | routing in the radix-5 unit and the transmitter's grant, the 90-degree STOP synchronizer placed away from its flop (`runs/pnr`) |
| Every unit within its budget | every budget still missed after three rounds (known issues) | `runs/synth`, `runs/idft_ooc` |
| Transmitter alone at 200 MHz on two seeds | 189.1, 195.4, 201.5 MHz | consume decision into the read-position enable |
| Every crossing within its bound on the routed image | 19 of the 20 clock pairs that have a bound within it; the upper transmit bank's STOP route 1.47 ns against 1.4 | STOP flop one site too far from its ECLKSYNCB (`runs/pnr`) |
| Release runs | not run | coverage, netlist smoke test, four-state run of the whole image, `ecppack`, more seeds of the routed image |

### Known issues

- The whole image routes at 89 % of the logic cells on one placement of
  six (static placer, seed 5, 8,995 s). The other placements had 37,000 to
  148,000 of 319,000 arcs left after up to 11,100 s, and router2's overuse
  grows again after its seventh iteration. Two thirds of the overuse lies on
  the nets of the four IDFT engines, and the core_clk reset reaches 3,189
  flip-flops over general routing. On the routed image core_clk reaches
  76.90 MHz (radix-5 unit), tx_sclk 139.72 MHz (transmitter grant) and
  tx_eclk90 187.79 MHz (its STOP synchronizer, placed away from the bound
  STOP flop), so `make pnr` fails. The upper transmit bank's STOP route takes
  1.47 ns against the 1.4 ns bound; every other crossing is within its bound.
  Only the worst path of each clock pair is checked.
- The heap placer finds no legal placement when the lanes are confined to
  column bands; the static placer does, but its solver does not see the
  bands.
- Every unit is still above its budget after three area rounds: the IDFT
  pass datapath 6,511 comb cells against 5,500 (`make idft-budget` fails),
  the engine control 2,367 in a hierarchy-kept synthesis against 2,000, the estimator 1,984 against
  1,950, the shared divider 1,403 against 1,300, the demapper and writer
  2,218 logic cells against 1,800 and the transmitter 3,203 against 2,600.
  Synthesis moves a unit by 20 to 170 cells between logically equal forms,
  so smaller steps could not be ranked.
- Block RAMs (199 of 208) and multipliers (154 of 156) are nearly all used,
  so a later change such as pi/2-BPSK has almost no room for either.
- The transmitter meets 200 MHz alone on one seed of three (189.1, 195.4,
  201.5 MHz), so `make txctrl-pnr` fails; its worst paths run through the
  consume decision into the read-position enable. The engine alone reaches
  122.7 and 121.5 MHz on seeds 1 and 2 against 120 after the control round,
  and an earlier form of the control failed at 118.6 MHz through its pass
  table, which any later change can bring back. The receiver passes 200 MHz
  by 0.8 MHz on one of two seeds, seeds 3 and 4 not run. Hold was not
  reported for any unit alone.
- The STOP retiming that keeps both banks of a link on one edge assumes that
  ECLKSYNCB samples STOP on the falling edge, which is not published. A
  late output bank, forced in the simulation model, loses the output link
  until a device reset and no register shows it (`make sim-faults`).
- The latency model gives every divider request the worst wait for the other
  lane of its pair and leaves out the one result the look-ahead can hold,
  which the two-lane cycle model covers (4,060 of 4,320 cycles for the worst
  mix). The engine's sustained time (4,172 of 4,320) is set by a mix of many
  users of 24 that has not run on the engine bench. The model sits about
  0.6 us above the full-load simulation on the symbols of the same content.
- The IDFT engine's worst legal mix takes 4,055 of 4,320 cycles per symbol,
  and each engine uses 29 EBR against the plan's 16.
- Several savings rest on conditions checked by simulation assertions only:
  the receiver's header parity scheme (header words on consecutive cycles),
  the splitter's held flag and user counts, the transmitter granting only
  entries held in a slot, its inspect read staying on the view until the
  cycle after a grant, its 10-bit positions (an output FIFO of at most 512
  entries), the estimator's deferred sum write (at most two interleaved users
  of at least three beats), the lane's completion-flag clear landing before
  its tag is pushed again, and block RAMs marked `no_rw_check`, which are
  never read in the cycle their word is written. Some depend on yosys
  behaviour (a `keep` attribute, clears mapped to the flip-flops' synchronous
  reset).
- The cycle-for-cycle equivalence of the third area round was shown by
  co-simulations of each old and new unit (estimator, divider, engine control,
  transmitter) that are not in the repository. The committed evidence is the
  unit benches and the top-level cases, which all pass unchanged.
- The lane's packet output still has the writer's logic between its state
  and the packet FIFO, because a register there would hold a word that a FIFO
  close discards after the writer counted it as sent.
- After a core reset the lane takes no record for 65 cycles while it clears
  its completion flags.
- `model/link_out.py` has no limit on the symbol ends waiting in a lane,
  where the transmitter holds at most four, so a lane five symbols ahead with
  packets behind its fifth symbol end would differ from the model. No case
  builds it.
- A core soft reset drops the user lists of the symbols in flight without
  sending lost packets for them. Rx and tx resets report their cut users.
- `RX_DELAY` of the forwarded clock (0x0070) has no effect, because that
  clock runs on its dedicated route.
- Overflow events not yet copied into ctrl_clk when the control domain is
  reset are lost. The count widths rest on a worked bound of about 110 ns
  between copies, with simulation-only assertions that no sum wraps.
- Icarus 13 cannot parse `idft_tables.svh` or the engine, so the four-state
  run of the whole image needs another route.
- `make plants` draws no line of `flow/synth.sh` or of the nextpnr commands,
  because only synthesis sees them, and plants nothing in `rtl/idft`,
  `rtl/lane` or `rtl/top`.
- The committed top-level cases go stale whenever a model changes; `make
  top-cases` rewrites them and `make sim` fails while they are stale.
- `.ci/run` installs Debian packages only for tools that are missing from
  PATH. Debian's own yosys may lack `read_slang`.
- Decision errors make the raw SINR read high at low SINR in the model's
  statistics, not low as first expected. The correction table is per size
  class for that reason.
