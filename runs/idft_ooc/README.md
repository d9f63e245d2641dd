# IDFT engine alone, out of context

`make idft-synth idft-pnr` synthesizes one `idft_engine`, and the pass datapath
`idft_pass` (radix units included) on its own, with the same `read_slang` and
`synth_ecp5` commands as `flow/synth.sh`, so block RAM and distributed RAM are
inferred as in the whole image. Each netlist is placed and routed with
`nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 120`,
a third above core_clk, the engine on seeds 1 to 3 and the pass on seeds 1
and 2, three runs at a time. `tb/idft_dev/check_pnr.py` then reads every log
after its `Routing complete` line and fails unless the engine meets 120 MHz
on two seeds and the pass on one, and on any hold violation. nextpnr lists
hold violations only when it finds some, so a clean run has no such line.
`make idft-synth` also runs `tb/idft_dev/check_netlist.py` on the engine
netlist (multiplier registers and bank copies, below). `make idft-budget`
compares the pass with its budget of 5,500 comb cells (LUT4 + 2 CCU2C + 4
per TRELLIS_DPR16X4) and 4,500 flip-flops.

## Registered engine port

The engine takes its open, sample and close inputs into registers and answers
an open two cycles later from registers (specification, IDFT engine port).
Where the open's size decode sits decides both the timing and the area. With
the whole decode behind the open register, the register ran through the
decode, the region quarter adder, the pool compare and `open_fire` into the
pool and placement registers. With the whole decode ahead of it, the engine
met 120 MHz but the image grew. The committed form forms only the legal-size
test, `size12` and the region quarter ahead of the register and reads the
size table from the registered size.

| Form | LUT4, engine alone | Seeds 1, 2, 3 at 120 MHz | Image, TRELLIS_COMB after pack |
|---|---:|---|---:|
| One-cycle handshake, d7f924d | 5,599 | 128.47, 119.99, 124.50 MHz (RTL of 528fcb7) | 75,809 |
| Decode behind the register, 81eae8a | 5,660 | 105.85, 102.24, 105.78 MHz | 76,243 (with the transmitter of 77b15eb) |
| Decode ahead of the register, a2fa5a0 | 5,758 | 124.36, 126.10, 127.88 MHz | 76,952 |
| Quarter ahead, table behind, ebed867 | 5,694 | 136.93, 140.45, 138.06 MHz | 76,974 |

The a2fa5a0 figures were taken on the same engine RTL before the
transmitter change, and the ebed867 figures by hand with the nextpnr command
of `make idft-pnr`. The image column moves with ABC's mapping of the whole
flat design as much as with the engine: the engine alone differs by 34 LUT4
between the last two rows, and the image's L6MUX21 count went from 139 to
329 with most of the difference in the lane front ends and read-outs.

## Engine with a read-out per work group, 528fcb7

Until the registered port, the engine RTL had not changed since 528fcb7, which gives each work group
its own read-out so that the large users of both streams overlap. `make
idft-synth idft-pnr` ran on f2972bb, which holds that engine RTL:

```
build/idft/pnr/idft1.log: TRELLIS_COMB 9789 TRELLIS_FF 6291, 128.47 MHz (PASS at 120.00 MHz), 0 hold violations
build/idft/pnr/idft2.log: TRELLIS_COMB 9789 TRELLIS_FF 6291, 119.99 MHz (FAIL at 120.00 MHz), 0 hold violations
build/idft/pnr/idft3.log: TRELLIS_COMB 9789 TRELLIS_FF 6291, 124.50 MHz (PASS at 120.00 MHz), 0 hold violations
idft: 2 runs meet the clock, 2 needed
build/idft/pnr/pass1.log: TRELLIS_COMB 7247 TRELLIS_FF 4350, 146.16 MHz (PASS at 120.00 MHz), 0 hold violations
build/idft/pnr/pass2.log: TRELLIS_COMB 7247 TRELLIS_FF 4350, 142.96 MHz (PASS at 120.00 MHz), 0 hold violations
pass: 2 runs meet the clock, 1 needed
PASS
```

The engine meets 120 MHz on two seeds of three and misses it on seed 2 by
0.01 MHz. The worst path on seeds 1 and 2 is the sample placement, from
`place_user` into `place_count` (7.78 and 8.33 ns), and on seed 3 the close
handshake, from `alloc_wr` through `close_ready` into `close_pop` (8.03 ns),
the paths named in the engine control round below.

## Timing closure round

The whole image reached 76.90 MHz on core_clk, with the radix-5 unit on the
worst path and the engine nets behind most of the router's overuse. This
round registered every multiplier of the engine on both sides, gave every
work-group bank its own copies of its write port and read controls, took
the asynchronous reset off the data registers and pipelined the two control
paths that missed 8.33 ns out of context. Every output stays bit-exact, and
each step passed `make idft-lint idft-dev-sim`, and the final RTL also
`make idft-tb idft-model-test idft-tables`.

### Multipliers

In the starting netlist the two k1 multipliers of the radix-5 unit took both
operands through select LUTs (`t2r` or the radix-3 `c3` upper part, and the
constant), and the two `sa` multipliers took their scale from one LUT on
`three_1`. The operand selects now sit in front of the operand registers, and
the radix-3 unit hands over its difference before its own register, so the
products come out in the same cycle as before. Synthesis merged the new
scale registers with `three_1` and the radix-3 `en_1`, which have the same
inputs and also drive fabric logic, so all four carry `keep`.
`check_netlist.py` fails if a multiplier pin is driven by logic, by a
register with other loads, or feeds anything but a register. It reported 64
such pins on the starting netlist and none now. The pass alone is now limited
by the twiddle multiplier itself:

```
Info:   clk-to-q  0.40  0.40 Source wk2_TRELLIS_FF_Q_100.Q
Info:      setup  0.00  6.84 Source pri[2]_TRELLIS_FF_Q_11.M
Info: 3.46 ns logic, 3.38 ns routing
```

### Bank copies and pass latency

Every one of the eight work-group banks has its own registers for write
enable, address and data, a copy of the pass read address and its read-out
select, and every bank column has its own copy of the pass group select and
of the read-out group. They carry `keep`, and `check_netlist.py` fails unless
all 448 bank registers and 8 column copies are in the netlist and none of
them reaches more than one block RAM. On the starting netlist `w_addr` and
`first6_addr` of the pass each reached all eight. The pass read address copy
is loaded from the next value of the pass's address register, so reads keep
their cycle. The write register adds one cycle to every pass latency, which
is now 7 for the first pass and 14, 16, 18 and 20 for radix 2, 3, 4 and 5
(`LATENCY_FIRST` and `pass_latency` in `idft_pkg.sv`).

| Cycle figure | Before | After |
|---|---:|---:|
| Each pass, row read to row write | 6, 13, 15, 17, 19 | 7, 14, 16, 18, 20 |
| `make idft-tb`, 136 kept users | 105,683 | 105,867 |
| Worst legal mix `worst`, first close to last beat | 4,055 | 4,064 |
| Scenario `many`, longest symbol | 3,752 | 3,754 |
| Model, sustained engine time (`--pass-extra 1`) | 4,172 of 4,320 | 4,212 of 4,320 |
| Model, worst latency (`--pass-extra 1`) | 68.80 us | 68.85 us |

A user running alone finishes exactly `P` cycles later, where `P` is its
number of passes (2 to 6), for all 34 sizes of `make idft-tb`. In a mix the
scheduler hides part of it. The model figures come from
`python3 tools/latency_model.py` with and without `--pass-extra 1` (320
sequences each). The model's own latency table was not updated.
`make sim-full` passes with all 316 packets exact, and its worst symbol takes
67.39 us against 67.35 us at 751ed73. `make sim` passes its four top-level
cases.

### Resets

Only control state keeps its asynchronous reset. The token and step
pipelines of the pass keep it on their valid and write flags alone, and the
row count, the step count, the read selects and the write-back row of the
pass lost it. The bank registers and multiplier operands have none. A bank
write enable without reset can write one word of a work group in the first
cycle after a reset, which does no harm because every word is written by a
pass before it is read. The counts are from `check_netlist.py` on the
`synth_ecp5` netlist (TRELLIS_FF with LSR connected, by `SRMODE`).

| Flip-flops | Before | After |
|---|---:|---:|
| Engine, asynchronous reset | 426 | 184 |
| Pass, asynchronous reset | 270 | 19 |
| Engine, synchronous set or reset | 1,249 | 1,294 |
| Engine, all | 5,658 | 6,203 |

### Control paths

Out of context the starting engine missed 120 MHz on seeds 1 and 2:

```
Info:   clk-to-q  0.40  0.40 Source pre_index_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  8.51 Source pre_cfg_TRELLIS_FF_Q_32.DI
Info: 2.21 ns logic, 6.31 ns routing
ERROR: Max frequency for clock 'clk': 117.45 MHz (FAIL at 120.00 MHz)
```

After the three steps above the pass table set seed 1:

```
Info:   clk-to-q  0.40  0.40 Source req_index_TRELLIS_FF_Q_3.Q
Info:      setup  0.29  8.40 Source table_q_TRELLIS_FF_Q_4.LSR
Info: 2.49 ns logic, 5.91 ns routing
ERROR: Max frequency for clock 'clk': 119.03 MHz (FAIL at 120.00 MHz)
```

The read-out constants now take the size table in one cycle and the shifts
by `a - 2` (and the k1 mask) in the next, in place of the index register
followed by both. The pass table is read as four quarter tables of 16 size
indices into registers, then a select of the quarter, and the pass number is
set one scheduler state earlier, so `table_q` holds each value in the same
state as before. Neither change moves a cycle figure. The worst paths left
are the sample placement (`place_user` into `place_count`, 8.13 ns on seed
3), the write-back pick (`st4` into `w_pick`, 8.00 ns on seed 2) and the
close handshake (7.72 ns on seed 1).

### Results

| Figure | Start | Steps 1 to 3 | Final |
|---|---:|---:|---:|
| Engine LUT4, CCU2C, TRELLIS_DPR16X4 | 5,442, 1,391, 124 | 5,467, 1,389, 124 | 5,574, 1,391, 124 |
| Engine TRELLIS_COMB after pack | 9,598 | 9,615 | 9,730 |
| Engine TRELLIS_FF | 5,658 | 6,107 | 6,203 |
| Engine Fmax, seeds 1 to 3 | 117.45, 118.93, 123.90 MHz | 119.03, 122.10, 126.17 MHz | 129.52, 125.00, 123.03 MHz |
| Pass comb cells (`make idft-budget`) | 6,511 | 6,603 | 6,603 |
| Pass TRELLIS_COMB, TRELLIS_FF | 7,147, 4,354 | 7,247, 4,350 | 7,247, 4,350 |
| Pass Fmax, seeds 1 and 2 | 145.29, 143.27 MHz | 146.16, 142.96 MHz | 146.16, 142.96 MHz |
| Hold violations listed, every run | none | none | none |

The start column of the engine was synthesized and routed again in this round
with the same nextpnr, and reached less than the 122.74, 121.48 and
127.15 MHz recorded for the same RTL below. The pass start column is the
record below and was not routed again. DP16KD (29 and 7) and MULT18X18D (24)
did not change.

```
build/idft/pnr/idft1.log: TRELLIS_COMB 9730 TRELLIS_FF 6203, 129.52 MHz (PASS at 120.00 MHz), 0 hold violations
build/idft/pnr/idft2.log: TRELLIS_COMB 9730 TRELLIS_FF 6203, 125.00 MHz (PASS at 120.00 MHz), 0 hold violations
build/idft/pnr/idft3.log: TRELLIS_COMB 9730 TRELLIS_FF 6203, 123.03 MHz (PASS at 120.00 MHz), 0 hold violations
idft: 3 runs meet the clock, 2 needed
```

### Not met or not checked

The pass still misses its comb budget (6,603 against 5,500), 92 cells more
than at the start of the round. About 70 LUT4 came with the k1 operand select
in front of the registers, and the rest with the read address port and the
reset change. No area was taken out, and no other area change was tried. The
whole image was not placed and routed, so the effect on core_clk and on the
router's overuse is not known. The engine's reset still reaches 184 flip-flops
per engine over general routing. The benches do not check the first-pass
latency against the write: with `LATENCY_FIRST` set to 6 or 5, one or two
cycles short of the bank write, every case of `make idft-dev-sim` still
passed, and `make idft-tb` passed with 6 (5 was not run there). Both check
scripts were seen to fail: `check_netlist.py` on the starting netlist, and
`check_pnr.py` on a copy of a log with a hold violation line added and on a
log cut before routing.

## Pass datapath, third area round

Two changes were kept. In a radix-2 step of lanes `k` and `k + 1` the
radix-4 unit leaves lane `k + 1` in positions 2 and 3, which the write pattern
of lane `k` already sends to the output RAMs of rows 0 and 1 of lane `k + 1`.
Only the RAM address of those two RAMs follows the second lane, and the odd
side, its source select and the spare register now serve the final step of
radix 3 alone.

The radix-3 unit splits its `c3` product at bit 10. The upper part runs on
the two k1 multipliers of the radix-5 unit, which are free whenever the
radix-3 unit runs because `k1 t2` is then forced to zero, and the radix-5
copy of the product is cleared in those cycles. The lower part is the
shift-and-add on ten bits in two adder levels, with its last two terms read
from a 16-entry table. `tools/gen_idft_tables.py --check` compares the split
with the model for every 21-bit input, and it failed as intended on a copy
with the table cut to one term. The generated `cm_c3_lo` and `cm_c3_hi`
functions are gone from `idft_tables.svh`.

No block RAM or multiplier was added. The pass latencies (6 for the first
pass, 13, 15, 17 and 19 for radix 2, 3, 4 and 5) and every close-to-beat
figure of `make idft-tb` are unchanged, and the worst legal mix still takes
4,055 cycles. `make idft-lint idft-tb idft-dev-sim` passed after each step
with the tests unchanged.

| Figure, `idft_pass` alone | Before | After |
|---|---:|---:|
| LUT4 | 3,901 | 3,751 |
| CCU2C | 1,239 | 1,218 |
| TRELLIS_DPR16X4 | 81 | 81 |
| Comb cells, LUT4 + 2 CCU2C + 4 DPR16X4 | 6,703 | 6,511 |
| TRELLIS_COMB after pack | 7,347 | 7,147 |
| TRELLIS_FF | 4,371 | 4,354 |
| DP16KD, MULT18X18D | 7, 24 | 7, 24 |
| Fmax, seeds 1 and 2 | 151.98, 136.05 MHz | 145.29, 143.27 MHz |

| Figure, `idft_engine` | Before | After |
|---|---:|---:|
| TRELLIS_COMB after pack | 9,936 | 9,703 |
| TRELLIS_FF | 5,691 | 5,674 |
| Fmax, seeds 1 to 3 | 126.55, 123.53, 124.98 MHz | 135.21, 130.12, 128.40 MHz |

The figures before are those of the second round. A fresh synthesis of the
pass gave the same cell counts and packed to the same 7,347 cells. The
engine's cell counts before come from packing it at the start of this round
(`nextpnr-ecp5 --pack-only`), because it changed after the second round's
run. Neither baseline was routed again.

```
idft:3: TRELLIS_COMB 9703 TRELLIS_FF 5674, Max frequency for clock 'clk': 128.40 MHz (PASS at 120.00 MHz)
pass:1: TRELLIS_COMB 7147 TRELLIS_FF 4354, Max frequency for clock 'clk': 145.29 MHz (PASS at 120.00 MHz)
idft_pass: comb 6511 (limit 5500), FF 4354 (limit 4500)
```

| Step | Comb | FF | Engine Fmax, seeds 1 to 3 |
|---|---:|---:|---|
| Start | 6,703 | 4,371 | 126.55, 123.53, 124.98 MHz |
| Radix-2 lane `k + 1` through the write pattern of lane `k` | 6,596 | 4,372 | 130.02, 127.29, 130.89 MHz |
| Upper part of the radix-3 `c3` product on the k1 multipliers | 6,511 | 4,354 | 135.21, 130.12, 128.40 MHz |

The worst path of the pass alone is now the shared multiplier, from `t2r`
through the input select and the MULT18X18D into `khr` (6.88 ns on seed 1).
On all three engine seeds the worst path lies in the engine control
(`table_mem` into a work-group address, and `place_user` into
`place_count`).

### Measured and dropped

The leads left by the second round were measured again on the flat netlist,
and most do not hold there. The figure of 2.5 LUT4 a bit for the radix-3 and radix-5
rounders belongs to the units synthesized alone. In the flat pass the radix-3
rounders take 124 LUT4 for 108 bits and the radix-5 rounders 228 for 180
bits. Registering the last sums of the radix-3 unit cut the unit alone from
396 to 242 LUT4, and the flat pass grew by 10 comb cells.

Stubs that removed the output RAM source select or the write-back pick
outright saved 365 and 356 LUT4, so the two transposition selects hold about
720 LUT4, and the rest of the earlier estimate is the RAMs and the merges in
front of them. Each bit of the write-back select depends on about 15 inputs
(five RAM outputs, five picks, the first-pass word and the spare register),
so it cannot fall much below its present 4.3 LUT4 a bit.

| Change, each on its own | LUT4 | CCU2C | Comb |
|---|---:|---:|---:|
| First-pass data merged into the one-hot write-back picks | +10 | +4 | +18 |
| One registered column for all three units | +37 | +1 | +39 |
| Offset `s` added to row 0 in the twiddle stage, no incrementers in the units | +401 | -94 | +229 |

The first two rows compare against the start and the last against the kept
state. Row 0 has the twiddle 1, so the increment of the twiddle rounding can
add `s` to it, and the incrementers of the units go. Row 0 then reaches `2^17` and needs 19-bit
words, so four DPR16X4 more, and synthesis mapped the radix-5 rounders to 482
LUT4 and the radix-5 input register to 419 in place of 228 and 277.

### Not met or not checked

The target of 800 cells is not met. The pass lost 192 comb cells in
synthesis and 200 TRELLIS_COMB after pack, the engine 233 after pack, and
`make idft-budget` still fails (6,511 against 5,500). One adder array shared
by the radix units was not built. The radix-4 and radix-3 units never run in
the same cycle, but a shared adder needs a select in front of each operand at
one LUT4 a bit, against one comb cell a bit for the adder it saves. The
remaining large items are the CCU2C chains (2,436 comb cells), the two
transposition selects and the input selects of the units.

Hold time is not reported, the whole image was not placed, and the baseline
pass and engine were not routed again in this round.

## Engine control, third area round

The control of the engine (`idft_engine` outside `idft_pass`) was cut with
every handshake and result beat in the cycle it had, and every output
bit-exact. Most of the saving comes from keeping sizes as `M / 12`, which
turns two lookups of the size table into adders and makes every entry of the
region list two bits narrower, so it needs 8 distributed RAMs instead of 12.
The rest comes from the sample placement, which forms the factor-five steps
after the stream select instead of holding them per stream, from the
queue-full test, which compares pointer bits instead of subtracting, and from
the younger-pass test, which became one difference. The pass, the block RAMs
and the multipliers did not change.

After every step, a testbench bound to the engine ports wrote the readies,
the result strobes, the tag and the data of every cycle of the seven
`idft-dev-sim` cases, and the trace was compared with that of the engine
before the round. All traces were identical. The final RTL passes `make
idft-lint idft-tb idft-dev-sim` with the tests unchanged. The intermediate
steps were not run through `make idft-tb` one by one.

| Figure, control alone, hierarchy kept | Before | After |
|---|---:|---:|
| LUT4 | 1,834 | 1,757 |
| CCU2C | 171 | 176 |
| TRELLIS_DPR16X4 | 47 | 43 |
| Comb cells, LUT4 + 2 CCU2C + 6 DPR16X4 | 2,458 | 2,367 |
| TRELLIS_FF | 1,336 | 1,320 |
| DP16KD | 22 | 22 |

| Figure, `idft_engine` | Before | After |
|---|---:|---:|
| LUT4 | 5,704 | 5,595 |
| CCU2C | 1,411 | 1,417 |
| TRELLIS_DPR16X4 | 128 | 124 |
| TRELLIS_COMB after pack | 9,936 | 9,819 |
| TRELLIS_FF | 5,691 | 5,675 |
| DP16KD, MULT18X18D | 29, 24 | 29, 24 |
| Fmax, seeds 1 to 3 | 126.55, 123.53, 124.98 MHz | 122.74, 121.48, 127.15 MHz |

The Fmax figures before are those of the second round, and that netlist was
not routed again. Its cell counts come from a fresh synthesis and pack. This
run has the pass of the second round. The pass round above ran with the
control of the second round, so no run holds both. The cycle figures did not
move: `make idft-tb` takes 105,683 cycles for its 136 kept users, and the
worst legal mix 4,055 cycles from first close to last beat.

The steps were measured with `idft_pass` as a black box, which gives the
control's own count in about ten seconds.

| Step | LUT4 | CCU2C | DPR16X4 | Comb |
|---|---:|---:|---:|---:|
| Start | 1,839 | 171 | 47 | 2,463 |
| Sizes kept as `M / 12`, quarters formed by adders | 1,799 | 178 | 47 | 2,437 |
| Queue full from the pointer bits | 1,788 | 175 | 47 | 2,420 |
| Factor-five steps after the stream select | 1,769 | 175 | 47 | 2,401 |
| `a - 2` kept per stream | 1,759 | 176 | 47 | 2,393 |
| Region list of `M / 12`, tail quarter registered | 1,758 | 180 | 43 | 2,376 |
| Younger-pass test as one difference | 1,762 | 176 | 43 | 2,372 |

### Measured and dropped

Several forms grew the control and were dropped. The input buffer space kept
as a free count, so that the open test is one compare (+176 comb cells, +156
TRELLIS_COMB after pack), and the open test as one difference (+70) both
changed how ABC maps the logic behind `open_ready`. The pass table built from
the factors of the size instead of looked up (+60 LUT4), the lane unit
derived from the radix and stride (+13), one shared span adder (+11), the
ready test by radix (+8), `keep` on the handshake and scheduler strobes (+19
to +27), and the size index carried in the queue next to `M / 12` (+28) did
not pay either. Factors taken straight from the size at the open, without
the size index, saved 12 comb cells in the black-box count and kept the
traces identical, but were not placed and routed in time and are not
included.

Removing one structure at a time measured the pass table at about 175 LUT4,
the read-out constants at about 150, the select of the work-group read data
at about 135, the input buffer read select at about 90 and the sample
placement at about 150. The two tables hold data that every pass and read-out
needs, and each select already takes one LUT4 a bit.

### Not met or not checked

The target of 250 TRELLIS_COMB is not met. The control lost 91 comb cells in
the hierarchy-kept count and the engine 117 TRELLIS_COMB after pack. Single
changes of 10 to 30 cells are within the spread of the LUT mapping, which
moved by up to 176 cells for a change of one compare, so the steps are not
ranked against each other.

The engine meets 120 MHz on every seed, with less margin on seeds 1 and 2.
Their worst path is the sample placement, from `place_user` through the
factor-five step and the index adder into `place_count` (8.15 and 8.23 ns),
because the step is formed after the stream select. Holding the steps per
stream again would take one LUT level off that path and give back about 20
LUT4.

An intermediate netlist (after the region list step) failed 120 MHz on seed 1
at 118.55 MHz, with the pass table cone from `table_pass` to `table_q` as the
worst path at ten LUT levels. The depth of that cone depends on how ABC maps
the table, so a later change anywhere in the control can bring it back. Hold
time is not reported by these runs, and the engine's figures inside the whole
image are unchecked.

The trace comparison caught a change of the younger-pass threshold by two
cycles (in the `random` case), but a change by one cycle (`SLACK` of 23) left
all seven traces unchanged. The cases therefore do not reach that threshold
exactly, and the rewritten test rests on its arithmetic, which cannot wrap
because a busy count stays below 400.

## Pass datapath, second area round

The pass rounded and saturated the merged unit outputs in 16 rounders that sat
between the unit registers and the output RAM selects. Synthesis folded them
into the source selects, and the path from a butterfly register through the
merge, the rounding and the select set the engine's Fmax. Each radix unit now
rounds and saturates in its own last register, and the pass merges rounded
values by OR. The negative limit and idle cycles clear the lower bits through
the register's synchronous reset, so the logic in front of a bit only adds the
positive limit. This is 24 rounders instead of 16, but they cost less and cut
the path.

The output RAM sources and the write-out RAM picks are registered one-hot, and
the twiddle exponents are per-lane accumulators (row times the lane base)
instead of a select over row with a copy of three times the base. Every step
kept `make idft-lint idft-tb idft-dev-sim` passing with the tests unchanged,
and the pass latencies did not change.

| Figure, `idft_pass` alone | Before | After |
|---|---:|---:|
| LUT4 | 4,391 | 3,901 |
| CCU2C | 1,272 | 1,239 |
| TRELLIS_DPR16X4 | 81 | 81 |
| Comb cells, LUT4 + 2 CCU2C + 4 DPR16X4 | 7,259 | 6,703 |
| TRELLIS_COMB after pack | 7,931 | 7,347 |
| TRELLIS_FF | 4,458 | 4,371 |
| DP16KD, MULT18X18D | 7, 24 | 7, 24 |
| Fmax, seeds 1 and 2 | 135.87, 122.77 MHz | 151.98, 136.05 MHz |

| Figure, `idft_engine` | Before | After |
|---|---:|---:|
| TRELLIS_COMB after pack | 10,827 | 10,282 |
| TRELLIS_FF | 5,331 | 5,244 |
| Fmax, seeds 1 to 3 | 122.64 MHz (seed 1) | 126.55, 123.53, 124.98 MHz |

The engine's figures before were measured again at the start of this round
(seed 1 only). They differ from the 12,447 cells and 117.63 MHz recorded
below, so the engine has changed since that run. The pass figures before are
those of the previous round, and a fresh synthesis gave the same cell counts.

```
idft:1: TRELLIS_COMB 10282 TRELLIS_FF 5244, Max frequency for clock 'clk': 126.55 MHz (PASS at 120.00 MHz)
pass:1: TRELLIS_COMB 7347 TRELLIS_FF 4371, Max frequency for clock 'clk': 151.98 MHz (PASS at 120.00 MHz)
idft_pass: comb 6703 (limit 5500), FF 4371 (limit 4500)
```

| Step | Comb | FF |
|---|---:|---:|
| Start | 7,259 | 4,458 |
| Rounding in the units, output RAM sources one-hot | 6,982 | 4,387 |
| Write-out RAM picks one-hot | 6,862 | 4,398 |
| Twiddle exponents as accumulators | 6,703 | 4,371 |

Several forms were measured on the whole pass and dropped because they grew
it: one-hot write-out picks while the rounders were still in the pass (+1,281
to +1,675 LUT4), a registered 4:1 and 2:1 split of the same picks (+750 comb
cells before the rounding moved, +41 against the one-hot picks after), one-hot
column and tail selects in front of the units (+20 to +366), and the positive
limit carried out of the units as a flag for the merge (+205). Without the
`keep` on the overflow flags synthesis copies the range check into every bit,
and the pass grows by 250 LUT4. Registering one-hot selects changes the
mapping of the logic around them, so steps below about 100 cells are not
ranked.

### Not met or not checked

The target of 1,200 TRELLIS_COMB is not met. The pass lost 584 after pack and
the engine 545. `make idft-budget` still fails on comb cells (6,703 against
5,500). Registers in place of the transposition RAMs were not tried, because
the five output RAMs alone would need about 1,260 flip-flops against a margin
of 129 under the flip-flop budget. The rounding logic in the radix-3 and
radix-5 units still takes about 2.5 LUT4 a bit, where the radix-4 unit, whose
sums come from registers, takes about one.

The baseline pass was packed again (7,931 cells, as recorded) but not routed
again. Hold time is not reported, and the engine's figures inside the whole
image are unchecked.

## Pass datapath budget

The pass held 10,913 comb cells and 9,465 flip-flops. Its twiddle tables sat in
logic with quadrant and fold corrections, the transposition in front of and
behind the butterflies was built from registers and wide selects, the first
pass had its own butterfly and a four-word delay, two radix-3 units ran side
by side, and the radix-5 constant products were shift-and-add trees.

The tables now sit whole in block RAM, the transpositions in distributed RAM,
the first pass runs through the radix-4 unit, radix 3 runs on one radix-3 unit
and the radix-5 unit, and the radix-5 constants use a MULT18X18D on the upper
bits and a block RAM table on the lower ones. The flip-flop budget is met.
The comb budget is not, and the engine now meets 120 MHz on one seed of three
instead of all three. The figures below are the best reached.

| Figure, `idft_pass` alone | Before | After |
|---|---:|---:|
| LUT4 | 7,383 | 4,391 |
| CCU2C | 1,765 | 1,272 |
| TRELLIS_DPR16X4 | 0 | 81 |
| Comb cells, LUT4 + 2 CCU2C + 4 DPR16X4 | 10,913 | 7,259 |
| TRELLIS_COMB after pack (nextpnr) | 11,615 | 7,931 |
| TRELLIS_FF | 9,465 | 4,458 |
| DP16KD | 0 | 7 |
| MULT18X18D | 16 | 24 |
| Fmax, seeds 1 and 2 | not run | 135.87, 122.77 MHz |

| Figure, `idft_engine` | Before | After |
|---|---:|---:|
| TRELLIS_COMB after pack | 16,075 | 12,447 |
| TRELLIS_FF | 11,172 | 6,168 |
| DP16KD | 20 | 27 |
| MULT18X18D | 16 | 24 |
| TRELLIS_DPR16X4 | 55 | 136 |
| Fmax, seeds 1 to 3 | 127.93, 120.24, 120.90 MHz | 117.63, 114.88, 122.10 MHz |

The engine's figures before are those of the first round below, which forced
the twiddle tables into logic. The baseline was not run again with the
present synthesis commands.

| Cycle figure | Before | After |
|---|---:|---:|
| First pass latency | 6 | 6 |
| Radix-2, 3, 4, 5 pass latency | 16, 18, 20, 22 | 13, 15, 17, 19 |
| Worst legal mix, first close to last beat | 4,082 | 4,055 |
| Size 1,152 alone, close to last beat | 2,135 | 2,120 |

Every size finishes `3 (p - 1)` cycles earlier, where `p` is its number of
passes, and `make idft-tb` and `make idft-dev-sim` stay bit-exact with their
tests unchanged.

### Steps

Each step was synthesized with the pass as top and checked with
`make idft-lint idft-tb idft-dev-sim`. Comb counts are LUT4 + 2 CCU2C + 4 per
DPR16X4.

| Step | Comb | FF |
|---|---:|---:|
| Start | 10,913 | 9,465 |
| Tables whole in block RAM | 8,765 | 9,267 |
| First pass through the radix-4 unit, no register before rounding | 8,434 | 8,292 |
| Twiddle offset as an increment after the shift | 8,147 | 8,300 |
| Radix-5 constants on multipliers and tables | 7,341 | 8,134 |
| Transpositions in distributed RAM | 7,740 | 5,802 |
| Radix 3 on one radix-3 unit and the radix-5 unit | 7,910 | 4,964 |
| Final-step lanes into the output RAMs, twiddle block RAM addressed from the exponent | 7,741 | 4,606 |
| One result of a dual final step in a register, unit registers at the widths 18-bit inputs reach | 7,673 | 4,435 |
| Input RAM layout `t xor j` | 7,431 | 4,439 |
| Write-out selects registered (timing of the engine) | 7,259 | 4,458 |

Three runs failed and were fixed. With the product register removed, the path
from a MULT18X18D through the 37-bit sum reached 9.0 ns (110.91 MHz on seed
1), so the register came back. A first-pass latency of 5 cycles tripped the
first-pass write check in `make idft-dev-sim`:

```
%Error: idft_pass.sv:607: Assertion failed in idft_dev_tb.dut.datapath: idft_pass: first-pass write meets a group write
```

The scheduler had started a user's second pass with a span that still held the
latency of an earlier pass, so the first pass stays at 6 cycles. The first
engine run failed 120 MHz on all three seeds (110.98, 110.36 and 111.06 MHz)
on the write-out path, where the row counter went through modulo-5 arithmetic
into the RAM read address and the lane select before the work memory. The
read addresses and the lane selects of the next row are now registered.

The block RAM clock-to-output time is 4.3 ns in the timing model:

```
Info:   clk-to-q  4.26  4.26 Source u_radix5.sa_low.0.0.DOB2
```

so every table output gets a fabric register before any adder.

### Where the comb cells are

Removing one structure at a time from the final netlist measured the output
transposition at about 1,670 LUT4, the input transposition at about 1,050, the
16 rounders at about 450 and the twiddle saturation at about 180. The radix-5
unit holds about 1,230 comb cells, the radix-4 unit 730 and the radix-3 unit
560. Most of the transposition cost is selects. `synth_ecp5` maps a 36-bit
5:1 select with a registered binary select to 360 LUT4 (10 a bit) through
PFUMX and L6MUX21, and a 4:1 select to 144 LUT4; with `-nowidelut` the same
selects take 181 and 108. Equivalent forms of one select differ by up to
1,500 LUT4 in the pass (a table, a counter or turned copies in place of
`(q + 2t) mod 5`), so single steps below 300 cells are not ranked.

### Not met or not checked

The comb budget is missed by about 1,760 cells (7,259 against 5,500), and
`make idft-budget` fails. Reaching it would take one adder array shared by
all radices and selects that map to two LUT4 a bit, which this round did not
build.

The engine reaches 120 MHz on seed 3 only. On seeds 1 and 2 the worst path
runs from a butterfly output register through the merge, the rounding and
the source select into the write data of an output RAM (8.50 and 8.70 ns):

```
Info:   clk-to-q  0.40  0.40 Source datapath.u_radix3.q2i_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  8.50 Source datapath.g_out[2].ram.0.0$DPRAM_COMB1.WD
```

A register on the rounded results would cut that path, at 288 flip-flops and
one cycle of every group pass, which the flip-flop budget does not leave room
for (4,458 of 4,500). The pass alone meets 120 MHz on both seeds.

Hold time is not reported by these runs. The whole image was not placed, so
the engine's figures inside it are unchecked. The pass alone was run on two
seeds and the engine on three.

## First round: engine area and timing

The first round aimed at 120 MHz on two of three seeds, at most 10,000
TRELLIS_COMB, 16 EBR (20 with a deeper input buffer) and 26 MULT18X18D for
the whole engine, with the twiddle tables forced into logic.

| Figure | Before | After |
|---|---:|---:|
| TRELLIS_COMB (nextpnr) | 17,480 | 16,075 |
| TRELLIS_FF | 10,607 | 11,172 |
| DP16KD | 16 | 20 |
| MULT18X18D | 16 | 16 |
| TRELLIS_RAMW | 49 | 55 |
| Fmax, seed 1 | 104.59 MHz | 127.93 MHz |
| Fmax, seed 2 | 110.31 MHz | 120.24 MHz |
| Fmax, seed 3 | 113.84 MHz | 120.90 MHz |
| Worst legal mix, first close to last beat | 4,082 cycles | 4,082 cycles |
| Input buffer peak, constructed case `held` | 1,023 of 1,024 words, 4 opens held | 1,197 of 1,536 words, none held |

The timing target is met on all three seeds. TRELLIS_COMB is 8 % lower and
remains far above the 10,000 aimed at. The EBR count rises from 16 to 20
because the input buffer grew to 1,536 words. The pass latencies and the
worst-mix figure are unchanged, and every size has the same close-to-beat
times as before in `make idft-tb`.

```
    2076   CCU2C
      20   DP16KD
     121   L6MUX21
   10611   LUT4
      16   MULT18X18D
    1444   PFUMX
      55   TRELLIS_DPR16X4
   11172   TRELLIS_FF
Info: 	        TRELLIS_COMB:   16075/  83640    19%
seed 1: Info: Max frequency for clock 'clk': 127.93 MHz (PASS at 120.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 120.24 MHz (PASS at 120.00 MHz)
seed 3: Info: Max frequency for clock 'clk': 120.90 MHz (PASS at 120.00 MHz)
```

### Where the cells go

A synthesis with the hierarchy kept (`read_slang --keep-hierarchy`,
`synth_ecp5 -noflatten`) gives the local LUT4 and CCU2C counts of each module.
The flat netlist is smaller, because yosys cannot optimize across the
boundaries here.

| Module | LUT4 before | CCU2C before | LUT4, netlist H | CCU2C, netlist H |
|---|---:|---:|---:|---:|
| `idft_pass`, without the units | 9,471 | 675 | 6,183 | 481 |
| `idft_radix5` | 576 | 612 | 578 | 636 |
| `idft_radix3`, each of two | 120 | 198 | 122 | 220 |
| `idft_radix4` | 160 | 160 | 171 | 208 |
| `idft_engine`, without the pass | 3,216 | 327 | 3,347 | 311 |

Stubbing parts of the first netlist measured the twiddle tables at about 1,500
LUT4, the butterfly input select at 820, the gathering of results at 800 and
the bypass into the butterfly register at 680. The butterfly units, the
twiddle adders and the rounders together hold about 5,000 TRELLIS_COMB of
arithmetic, which every bit-exact variant of this architecture needs, and the
engine outside the pass (allocation, sample placement, queue, scheduler,
read-out addresses, memory select) about 4,000.

### Runs

Area went first. Each change below removed a structure that the breakdown had
named, and `make idft-dev-sim` and `make idft-tb` passed bit-exact after every
one.

- Rows of a group now shift through a chain of four words, so row `j` of a
  radix-`r` group lies at position `r - 1 - j` and the butterfly register is
  loaded by wiring alone.
- The write register no longer takes the result gatherer's next state. Radix 3
  and 5 end their group on an idle step, so only banks 2 and 3 need a bypass.
- Idle butterfly units drive zero and their outputs are merged by OR.
- The bank select is built in two levels that radix 2, 3, 4 and 5 share.
- Each unit adds the rounding offset itself (`x0 + s`, and bit 3 when `s` is
  0), so the 16 rounders lost their adders. The first attempt overflowed the
  19-bit first level of the radix-4 unit on saturated inputs (`x0 = 131072`,
  `x2 = -131072`) and failed bit-exactness in the `all` and `worst` cases. The
  level is 20 bits wide now.
- W243 keeps only its first half. The rest is the conjugate of
  `W243^(243-e)`, which the model's table satisfies exactly.
- The sample placement is computed once for the stream of the sample instead
  of once per stream.
- The first pass bypasses the twiddle multipliers through a delay line.

Timing then followed the critical path of each run.

| Netlist | Critical path before the change | Seed 1 | Seed 2 | Seed 3 |
|---|---|---:|---:|---:|
| A, deeper input buffer, first area changes | (first run) | 107.20 | 112.28 | 104.55 |
| B, remaining area changes | W243 fold inside the table stage | 101.00 | 102.71 | 106.02 |
| C, fold before the exponent register, `3 d` kept in a register, bank select registered | bank select into the radix-5 first level (seed 3) | 97.93 | 99.89 | 99.14 |
| D, folded exponents a cycle ahead | `row` into the fold and the table | 111.04 | 112.56 | 111.04 |
| E, reset on the exponent register | `row` through the table into `raw2` | 117.33 | 115.65 | 108.90 |
| F, radix-5 column registered, tail check registered | `alloc_rd` through `tail_free`, radix-5 first level | 99.57 | 121.65 | 117.77 |
| G, iterator compares a cycle ahead, tail step registered | `lo` compare to the `dlane` enables (seed 1) | 124.02 | 120.99 | 123.44 |
| H, first pass bypasses the multipliers | `lo` compare (seed 1 of G) | 117.07 | 125.69 | 131.15 |
| I, W243 output registered on its own, table select in the next stage | `e1` through W243 into `raw2` | 118.62 | 125.16 | 129.28 |
| J, count of outstanding regions kept in a register (committed) | `alloc_rd` and `alloc_wr` through the region count into `open_ready` | 127.93 | 120.24 | 120.90 |

Runs C and D showed why the path through the tables had not moved in the
first netlist. `memory_bmux2rom` turns the constant tables into ROMs, and
`memory_dff` then merges the exponent register into them as a read register:

```
2.26.4. Executing MEMORY_BMUX2ROM pass (converting muxes to ROMs).
Checking read port address `$auto$memory_bmux2rom.cc:63:execute$5144'[0] in module `\idft_engine': merged address FF to cell.
```

The merged register ends up behind the table, so the exponent logic and the
table share one cycle. An asynchronous reset on the exponent register stops
the merge, and in run E no table read port reports a merged address register.

The input buffer of 1,024 words held `open_ready` on the constructed case of
the throughput model (12 + 864 + 324 and 1,200, alternating with 1,200):

```
open stream 1 size 1200 held at cycle 4394, pool 897, allocations 1..5
done: 24 users, 0 errors, 4 opens held back, input buffer peak 1023 of 1024 words
held: input buffer held an open
```

With 1,536 words the same case peaks at 1,197 words and no open is held. The
check in `make idft-dev-sim` is the one that failed above.

In run J the worst paths are the read-out select from a work-group EBR into
`result_data` (7.82 ns, seed 1), the table select and quadrant rotation into
`w3` (8.32 ns, seed 2) and a path of the user queue (8.27 ns, seed 3).

Each synthesis took about 2 minutes and each set of three seeds, run side by
side, about 8 minutes.

### Not met or not checked

The TRELLIS_COMB target is not met (16,075 against 10,000). Three further
changes were worked out and not made. Taking radix-3 butterflies into the
radix-5 unit would save one radix-3 unit (about 520 TRELLIS_COMB) but needs
switched constants and output routing worth about 900. Rounding after the
write register would halve the rounders but widen the gatherer, the write
register and the write select by a third, for a net gain near 50. Running the
first pass through the radix-4 unit would remove the lane butterfly but lets a
first pass meet the radix-4 pass that follows it in that unit unless the
scheduler adds cycles, which the worst-mix margin does not allow. Reaching
10,000 needs a change of architecture or of the model's arithmetic (constant
products in spare MULT18X18D, which the per-term truncation of the butterfly
constants rules out today).

Seeds 2 and 3 meet 120 MHz by less than 1 MHz, so the placement of four
engines in the whole image may not reach the same figure. Hold time is not
reported by this run and is unchecked. The LUT4 count of
`synth_ecp5` moves by up to 300 between netlists that differ in one small
change, so single steps above are not ranked against each other. Only seeds 1
to 3 were run.
