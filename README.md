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
model tests, the unit benches, the short top-level cases in Verilator and the
planted faults in one make, and beside it synthesizes the whole design with
`synth_ecp5` and packs it for the device. It needs yosys with `read_slang`,
nextpnr-ecp5, Verilator 5, g++ and Python 3 with numpy and pytest. `.ci/run`
installs what is missing and took 980 s from a clean clone of 35e5023
(RTL of ebed867) with an empty HOME on 15 cores, with seven full-size
place-and-route runs sharing the machine.

Runs outside CI:

| Command | Run |
|---|---|
| `make sim-full` | full-load top-level case, latency per symbol (`runs/sim_full`) |
| `make sim-faults` | 1 ms transmit resets at full load and late-bank start cases |
| `make sim-holds` | rx and core soft resets held for over 1 ms at full load |
| `make sim-mix` | 20 symbols of the sustained one-lane mix in two per-stream orders, latency must settle |
| `make sim-long` | 200 symbols of random legal headers at full load, rates at the pins (`runs/soak`) |
| `make coverage` | line coverage of the RTL by the short top-level cases, at least 90 % per file |
| `make netlist-sim` | the `ci` case on the synthesized netlist |
| `make four-state` | four-state Icarus run of a yosys-written netlist of the RTL, no unknown output |
| `make release-selftest` | each release check fails on a bad input |
| `make idft-pnr`, `make lane-timing`, `make rx-pnr`, `make txctrl-pnr` | each unit alone, three seeds, a third faster than its clock, hold reported |
| `make pnr` | full-size place and route on the committed seed 2 (static placer), packed with `ecppack`; fails on any missed clock, hold violation, crossing bound or pack error |
| `make pnr-seeds` | the committed seed and seeds 11, 8 and 9 side by side, with one table of all four |
| `make pnr-trial` | place and route with `TRIAL_EMPTY` instances emptied (default `lanes[3].lane`) |
| `make -k full` | every result above from committed files |
| `python3 tools/latency_model.py` | throughput and latency search (`runs/latency`) |
| `python3 tools/accuracy_run.py` | estimator accuracy (`runs/accuracy`) |

Results go to `build/`, which may be a link into a cache folder. Every stage
is keyed on the content of its inputs. The bitstream is written to the place
and route folder and is not committed.

## Status

The RTL of this commit is that of ebed867: the lane writer waits through a
core reset's FIFO drain, the transmitter keeps each lane's packet flags with
the symbol number of those packets, the engine port to the lane front end
starts and ends at registers on both sides, and the transmitter's readiness
compares are registered a cycle ahead. Simulation, coverage, netlist,
four-state, release self-test, pack, latency model and unit timing figures
of the engine, the lane and the transmitter come from this RTL, the
receiver's unit timing from 2b9cceb, which holds its RTL, and
place-and-route figures from the routed image of ebed867, seed 10, made
with `make pnr-seed-10` in a checkout of that commit (`runs/pnr`), unless a
row names another run.

### Met

| Requirement | Figure | Run |
|---|---|---|
| Every LLR and report bit-exact to the model | 316 of 316 packets at full load, 12,355 of 12,355 in 200 random symbols, every CI case exact | `make sim-full`, `make sim-long`, `make sim` |
| Last LLR within 100 us of symbol end | 67.41 us worst in 200 random symbols, 67.30 us at full load (10,095 tx_sclk cycles), 68.86 us worst in the model's search | `make sim-long`, `make sim-full`, `runs/latency` |
| Input and output rates at the pins | 6.4019 Gb/s of payload in, 6.0018 Gb/s of LLRs out over the 64QAM half, against 6.4 and 6.0 | `make sim-long` |
| No sample dropped at full load | 0 overflows and 0 lost users in 200 random symbols and at full load; the sustained one-lane mix in two per-stream orders settles at 27.83 us over 20 symbols | `make sim-long`, `make sim-full`, `make sim-mix` |
| Engine throughput for every order of the worst mix | 4,244 of 4,320 core_clk cycles a symbol in the model, worst of 262 per-stream order pairs, 4,112 on the engine bench | `runs/latency`, `make idft-dev-sim` |
| Clock or framing loss flagged, resumed without a host | clock stop mid-symbol with 16 users per stream, clock back at another phase and offset, bad sync at the reset values, bad header CRC, missed sync, symbol numbers restarted after the loss, rx releases swept over the block CRC offset: the cut users flagged, exact from the next good header | `make sim` (`clock_loss`, `framing_loss`, `clock_restart`, `renumber`, `sync_miss`, `sync_limit`, `ci`) |
| No port takes a transfer while the logic behind it is in reset | 0 in every top-level case, a planted transfer caught | `make sim` |
| Decoding exact after a long reset hold | 1 ms rx and core holds exact from the first good header; 1 ms tx holds exact from the first header after the release, no packet with LLRs later than 100 us | `make sim-holds`, `make sim-faults` |
| Decoding exact after a short core reset with about 1,500 words in the output FIFOs | the first frame after a core reset released 56 to 104 words before its header exact, its first packet written 293 to 322 core_clk cycles after the release | `make sim` (`core_reopen`, `core_reopen_early`, `core_reopen_late`) |
| Register bus over SPI | every register, reserved bits, unmapped addresses, every counter by its own event, the trace wrapped, four concurrent requests, frames begun in a control reset discarded | `make sim` (`registers`, `spi_reset`), `make sim-ctrl` |
| Latency reports after resets and losses | every symbol after a short or a 1 ms tx reset, a renumbering or a core reset over seven frames has its trace entry, WORST_LATENCY the largest complete one; each complete entry of the tx reset cases carries the flags of its own symbol's packets, and FLAGGED_USERS counts no lost packet of a symbol cut by the reset; eleven symbols cut by rx resets in a row leave no backlog | `make sim` (`tx_reopen`, `tx_reopen_idle`, `tx_reopen_flags`, `renumber`, `start_drop`, `cut_symbols`), `make sim-faults` (`tx_hold_lost`) |
| Estimator mean error within 1 dB, 3 to 25 dB, sizes 48 and up | worst -0.37 dB (64QAM, 48, 8 dB) at 26cc27f, model unchanged since | `runs/accuracy` |
| Pinout on the stated banks and standards | 33 ports pass, 21 bad LPFs fail | `make check-pins` |
| Logic cells within the device after pack | 76,974 of 83,640 (92.0 %), 75,809 at e19a2fd | `make pack` |
| MULT18X18D within 156, DP16KD within 208 | 154, 199 | `make synth` |
| Line coverage at least 90 % | 99.35 % of 3,536 lines, every file at or above 90 % (lowest `lane_front.sv` 94.31 %), 32 lines excluded with reasons | `make coverage` |
| Engine port registered on both sides | no path without a register from an engine input to an engine output (d7f924d fails with five port pairs into `open_ready` and `sample_ready`), a planted module with a ready that follows its valid caught | `make idft-ports` |
| Smoke test of the synthesized netlist | `ci` exact on the `synth_ecp5` netlist (26 checks), a planted LLR bit caught; the bench's internal probes skipped in a flat netlist | `make netlist-sim` |
| No unknown control output after reset (four-state) | 0 unknown events on every output from 1 to 20 us, with the DCCA enable assumed set at power-up | `make four-state` |
| Planted faults caught | 13 rows caught and 2 shown equivalent, from the RTL of every unit, the LPF and its clock constraints | `make plants` |
| Engine, transmitter and receiver alone a third faster | engine 136.93, 140.45, 138.06 MHz against 120; transmitter 200.20, 204.04, 204.04 MHz against 200 (198.26, 201.41, 212.04 on seeds 4 to 6); receiver 204.1, 210.1, 208.0 MHz against 207 (2b9cceb); at least two of three seeds each, no hold violation | `make idft-pnr`, `make txctrl-pnr`, `make rx-pnr` (`runs/idft_ooc`, `runs/tx_ooc`) |
| core_clk at 90 MHz on a routed image | 92.06 MHz (ebed867 seed 10), the first routed image to meet it | `make pnr-seed-10` at ebed867 (`runs/pnr`) |
| Every crossing within its bound, hold and pack on a routed image | ebed867 seed 10: every crossing within its bound (input STOP 1.20 ns against 1.34, output STOP 1.06 and 1.21 against 1.40, SPI routes 0.77 and 0.81 ns, SCK less MOSI -0.06 and less spi_cs_n -0.01 ns against 3.50), 0 hold violations, both reset DCCAs on global lines, packed by `ecppack` into 2,389,007 bytes | `make pnr-seed-10` at ebed867 (`runs/pnr`) |
| Clocks other than rx_sclk on the routed image | core_clk 92.06 against 90, tx_sclk 157.16 against 150, ctrl_clk 114.36 against 50, rx_clk 466.20 against 310.27, tx_eclk 1060.45 and tx_eclk90 1041.67 against 300 MHz (ebed867 seed 10) | `make pnr-seed-10` at ebed867 (`runs/pnr`) |

### Open

| Target | Best figure | Cause |
|---|---|---|
| Whole image closed on the committed seed and one other | ebed867 seed 10: core_clk 92.06 MHz met, rx_sclk 150.60 MHz against its 155.11 constraint (nominal 150 met), every other clock, hold and crossing met; seeds 1 and 2 of ebed867 were still routing when recorded (708 and 13,992 arcs left after about 12,300 s), so no second seed has a result, and the committed seed 2 has none | rx_sclk: the write counter of lane 2's record FIFO at (76,25) to the receiver's lane writer memory at (31,22), 6.64 ns with 4.84 ns of routing; routing demand at 92.0 % of the logic cells, about 3.4 h of router1 per seed, and router1 is deterministic, so an unfinished run cannot be taken up again (`runs/pnr`) |
| Crossings, hold and pack on a second seed | met on seed 10 of ebed867, and on seed 7 of 77b15eb and seed 11 of 81eae8a, whose RTL differs only in the engine's open decode (core_clk 78.22 and 88.72 MHz there) | routing unfinished |
| Lane alone at 120 MHz on two seeds | 119.5, 118.8, 117.0 MHz on seeds 1 to 3 with the stand-in engine, no hold violation; 123.9, 126.2, 122.1 MHz at 307fe4c | every worst path runs from the record head register through the list RAM read into the front end's `pending_status` (8.37 to 8.55 ns); the front end's mapping moved with the engine change (`runs/lane_ooc`) |
| Every unit within its budget | every budget still missed (known issues) | `runs/synth`, `runs/idft_ooc`, `runs/lane_ooc`, `runs/tx_ooc` |
| Every user cut by a reset flagged, whichever domain | rx and tx resets: every cut user reported; core reset: the symbols in flight leave no lost packet; long tx reset: users that a lane finishes while its output FIFO stays closed get no packet | the lanes drop their user lists in a core reset (`reset_core`, `core_hold`, listed misses); the lane writer drops what it finishes after 256 cycles of a tx reset hold, as the FIFO drops its entries |
| Overflow events across a control reset covered by a case | specified: a device reset clears the counters, and an event in the last copy interval (about 110 ns) is cleared with them | no case drives an overflow at a device reset |

### Known issues

- The routed figures in the Met table come from seed 10 of ebed867 (`make
  pnr-seed-10` run in a checkout of that commit), the only seed of this RTL
  that routed in the time the runs had; it misses the rx_sclk constraint
  (150.60 against 155.11 MHz). Seed 7 of 77b15eb and seed 11 of 81eae8a, with
  the engine's open decode behind the open register, reached 78.22 and 88.72
  MHz on core_clk, limited by that decode. The front end to engine
  handshake that limited 4cde758 (67.67 MHz) and c75cc41 (76.07 MHz) is no
  longer among the worst paths. Seed 10 of ebed867 took 12,243 s of routing,
  seed 7 of 77b15eb 11,253 s and seed 11 of 81eae8a 14,824 s, and every other seed of the four netlists of
  that round slowed near 20,000 to 30,000 arcs left or was stopped; router1 repeats every step of a seed,
  so a run cut short cannot be resumed (`runs/pnr`). The fill is 92.0 % at
  ebed867, against 90.6 % at e19a2fd, and bringing it toward 80 % needs RTL
  area work, since `-abc9` and `-nowidelut` left the pack of 307fe4c at
  75,758 and 75,792 logic cells. `make pnr` runs the committed seed 2,
  which routed at 4cde758 but not at 77b15eb or ebed867 in these rounds. Lane regions made
  routing worse in a trial (quadrants) or found no legal placement (narrow
  bands), so the floorplan of the image is the bound cells alone.
- The core_clk and rx_sclk resets reach their flip-flops through a DCCA on a
  global line. nextpnr times neither the route into a DCCA nor the skew
  between two global lines, so recovery and removal at the LSR pins rest on
  the worked figures of the specification, not on a tool. Only global lines
  0 to 7 reach logic inputs, so the tx_sclk reset (805 LSR pins) stays on
  general routing, from five kept copies, one for the transmitter and one
  for each packet FIFO's read side. The DCCA takes its enable only while its
  input is low, and the reset flop comes out of configuration high. The
  enable's state at configuration is not published; the simulation model
  starts enabled, and if the device does not, the first reset after
  configuration does not reach the rx and core domains.
- A core soft reset drops the user lists of the symbols in flight without
  sending lost packets for them (listed misses in `reset_core` and
  `core_hold`). Rx and tx resets report their cut users.
- After a core soft reset each lane waits for its output FIFO to reopen for
  as long as the transmitter takes to send the words written before the
  reset, up to 512 per lane. The cases measure that wait only with about
  1,500 words in the four FIFOs, not with all four full.
- A tx soft reset that holds the output FIFOs closed for more than 256
  core_clk cycles makes each lane drop the packets and symbol-end entries it
  finishes meanwhile, as the FIFO drops the entries it holds, so those users
  get no packet, not a flagged one. The cut user and one packet still being
  dropped at the reopen are sent as lost (`tx_hold`, `tx_hold_lost`).
- A symbol start that meets four waiting ones is kept, marked late and
  reported incomplete, and the start ring holds 16. Symbol numbers wrap at
  256, so a start left over from a tx reset of a multiple of 256 frames (about
  12 ms) pairs with a later completion of the same number and reports the
  time since the release. A leftover start with no related start behind it
  still makes each completion be dropped until a second start arrives.
- Only the register bus takes a transfer in its first cycle out of reset,
  and only because the bench drives it from inside. The FIFO ports reopen
  through their close handshake, 3 to 14,177 cycles after release.
- Overflow events not yet copied into ctrl_clk when the control domain is
  reset are cleared with the counters, as the interface manual states, and no
  case drives an overflow at a device reset.
- A stream check in `check.py` stops at its first problem, so a listed miss
  hides the later packets of that stream in `reset_core` and `core_hold`.
- The forwarded clock reaches the receive ECLKSYNCBs through its global
  network in the routed image, not over its dedicated route, and the output
  data ECLKSYNCBs take tx_eclk from its global while tx_eclk90 uses the PLL's
  dedicated route. Neither insertion delay is timed, so the sampling point of
  the input link and the clock-to-data phase of the output link must be set
  on the board (`RX_DELAY`, interface manual, pin timing).
- The gearing resets are decoded from the sequencer state without a flop,
  and `reset_n` has no glitch filter.
- Every unit is above its budget: IDFT pass 6,603 comb cells against 5,500
  (`make idft-budget` fails), engine control 2,367 against 2,000 (measured
  at 751ed73), estimator 2,019 against 1,950, divider 1,403
  against 1,300, demapper and writer 2,096 against 1,800, transmitter 2,754
  (LUT4 plus two per CCU2C) against 2,600. The image has 46,886 flip-flops.
- The lane alone misses 120 MHz on every seed (119.5, 118.8, 117.0 MHz), so
  `make lane-timing` fails. The transmitter alone meets 200 MHz on five
  seeds of six (mean 203.33 MHz), and its LUT4 count (2,754, LUT4 plus two
  per CCU2C) is above the plan's 2,600. The receiver meets 207 MHz on two of three (204.1,
  210.1, 208.0 MHz). Hold is reported as nextpnr's violation count, with no
  slack figure, and out of context the clocks are not on global lines.
- An open now takes three front-end cycles (shown, then two waiting for the
  engine's answer) instead of one, and the engine takes a close at most every
  second cycle. The latency model counts neither, because the front end's
  records are not its bottleneck; the full-load and 200-symbol cases drop
  nothing with them. The development bench paces its events for both.
- The engine's margin is 76 cycles per symbol in the latency model (4,244
  of 4,320, worst of 262 per-stream order pairs of the mix of fourteen users
  of 24 and one of 864) and 208 on the engine bench (4,112), so the upstream
  clock may be at most 1.7 % fast. The search places users adjacent from
  subcarrier 0, and only 21 pairs ran on the bench. The model sits 3 to 132
  cycles above the bench. No bench catches a first-pass latency set one or
  two cycles short.
- The receive domain is constrained at 3.4 % over nominal (rx_clk 310.2 MHz,
  rx_sclk 155.1 MHz), twice the offset that the engine allows.
- The async FIFO's close passes nine read stages, which keep the last write
  pointer ahead of a write-side reset only while the write period is at most
  three read periods. Every instance is inside that ratio.
- The transmitter orders symbol numbers only within 15 of each other. If the
  upstream card renumbers just after a loss, one or two symbols can be
  reported incomplete twice, and after a core reset that lost a completion
  later symbols report incomplete for about eight frames. The output is never
  held.
- The SPI route check bounds the SCK, MOSI, spi_cs_n and MISO routes, not the
  MISO enable route through its inverter, and the buffer delays in the host
  timing budget are assumed, not published figures.
- The listed misses of `reset_core` and `core_hold` name link word positions,
  so a change of timing on the core reset path moves them and they must be
  taken again from the checker's output. `rx_release` and `clock_restart`
  sweep release points tuned to the simulation, and fail loudly (release
  counts not met) if a change moves the release by a few cycles.
- The shared divider reads the other lane's sums straight from block RAM
  outputs through its port select, with no output register.
- Several savings rest on simulation assertions only: the receiver's header
  verdict landing in the cycle of the last entry, the header parity scheme,
  the splitter's held flag and user counts, the transmitter granting only
  entries held in a slot and its inspect read staying on the view until the
  cycle after a grant, its flag update and clear a cycle after the grant
  or symbol-end read, its 10-bit positions, the estimator's deferred sum
  write, the lane's completion-flag clear, and block RAMs marked
  `no_rw_check`. The assertion on the transmitter's late flag update has
  not been seen to fire: in the one plant tried, a lane reading a symbol
  end while sending, the unit bench's own check of that read stopped the run
  first. The bank copies of the engine and the estimator's operand
  copies depend on yosys keeping them, which `make idft-synth` checks for the
  engine.
- The registers without a reset are loaded before they are read, by
  reasoning per register. The four-state run covers 20 us from power-up on an
  idle link only, with no traffic, soft reset or clock loss.
- The pair history has no reset, so after an rx reset the pattern search
  runs on bits received just before the release, and lock can come a few
  cycles early.
- `make coverage` pools the four lanes, measures lines only, and its build
  sends one segment header one word later than the plain build. Verilator
  5.046 never counts a line in a block that ends in a function return, so 25
  such lines are excluded.
- `make netlist-sim` runs one case with zero delays on the synthesized
  netlist, with block RAM and multiplier models written for the forms the
  netlist uses. The flat netlist has none of the bench's internal probes, so
  the ports-in-reset, receiver-limits and spi_miso checks are skipped there.
- Plant row P8 names a loop whose signal is a register in the RTL, so the
  runner follows it to another loop, where it is caught as a different fault.
  `constant-by-one` often produces selects out of range. No check reads the
  nextpnr device options. `rtl/lane/lane_pkg.sv` holds four functions that
  nothing calls (row P11 is equivalent for that reason).
- The soak run (`make sim-long`) holds at most 255 symbols, because the
  checker keys latency on the 8-bit symbol number, and had no run with a slow
  upstream clock, where the input rate falls below 6.4 Gb/s with the clock.
- `make pnr-pins` uses neither the pre-place nor the pre-route script, so it
  fails on its rx STOP route (1.74 ns against 1.4), and the specification's
  gearing-reset route figure comes from it.
- Block RAMs (199 of 208) and multipliers (154 of 156) are nearly all used.
- The STOP retiming assumes that ECLKSYNCB samples STOP on the falling edge,
  which is not published. A late output bank loses the output link until a
  device reset (`make sim-faults`).
- The latency model gives every divider request the worst wait for the other
  lane of its pair, and sits about 0.6 us above the full-load simulation.
- `.ci/run` installs Debian packages only for tools that are missing from
  PATH, and Debian's own yosys may lack `read_slang`.
- The committed top-level cases go stale whenever a model changes; `make
  top-cases` rewrites them and `make sim` fails while they are stale.
- Decision errors make the raw SINR read high at low SINR in the model's
  statistics, so the correction table is per size class.
