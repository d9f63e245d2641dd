# Whole-image synthesis and pack

`make synth pack` runs `synth_ecp5` on `deprec_top` and `nextpnr-ecp5
--pack-only` with the committed LPF. The synthesis count of LUT4 sites takes
a CCU2C as two and a TRELLIS_DPR16X4 as six, which is what the pack places for
them (six TRELLIS_COMB per DPR16X4 on a test memory). The first two columns
came from `.ci/run` on clean clones, the c9d4201 column from `flow/synth.sh`
and a pack of its netlist, the 751ed73 column from `make synth pack` in a
checkout of that commit (synthesis 534 s), and the c75cc41 column from the
synthesis of `make pnr-seeds` in a checkout of that commit (392 s) and the
pack lines of its place-and-route log. The b563097 column comes from the
synthesis of `make pnr-seeds` on that RTL (929 s, with other runs sharing the
machine) and its place-and-route log, and the b4eed03 column from `.ci/run`
on a clean clone (synthesis 779 s).

| Figure | 802789a | 384807c | c9d4201 | 751ed73 | c75cc41 | b563097 | b4eed03 | Device |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| LUT4 sites after synthesis | 121,120 | 107,635 | 73,791 | 69,141 | 69,566 | 70,305 | 70,374 | 83,640 |
| TRELLIS_COMB after pack | 139,373 | 121,786 | 79,306 | 74,428 | 74,809 | 75,648 | 75,769 | 83,640 |
| TRELLIS_FF | 61,297 | 76,495 | 41,777 | 43,005 | 45,725 | 46,427 | 46,446 | 83,640 |
| DP16KD | 157 | 153 | 199 | 199 | 199 | 199 | 199 | 208 |
| MULT18X18D | 108 | 108 | 154 | 154 | 154 | 154 | 154 | 156 |
| TRELLIS_DPR16X4 | 1,056 | 1,056 | 1,106 | 1,026 | 1,026 | 1,027 | 1,029 | |

Between 751ed73 and c75cc41 the units were pipelined for timing, not area.
The engine's bank write registers and multiplier operand registers and the
estimator's operand copies added 2,720 flip-flops, and the logic cells grew
by 381 (0.4 % of the device). The domain resets now reach 526 (ctrl_clk),
642 (rx_sclk), 1,353 (core_clk) and 803 (tx_sclk) flip-flops, where the
core_clk reset alone reached 3,189.

From c75cc41 to b563097 the logic cells grew by 839 and the flip-flops by
702: the engine's read-out per work group, the transmitter's pairing by
symbol number with its register stages and start ring of 16, the lane
writer's closed-time count and the five tx reset copies. b4eed03 adds the
cut-symbol rule and the read behind the head of the start ring.

The two earlier columns counted no DPR16X4 in the LUT4 figure. With them the
384807c image needs 113,971 sites.

```
resource         used   device   share estimate
LUT4            73791    83640   88.2%    54000
TRELLIS_FF      41777    83640   49.9%
DP16KD            199      208   95.7%      138
MULT18X18D        154      156   98.7%      120
LUT4 alone      45251   CCU2C 10952  DPR16X4 1106  PFUMX 4346  L6MUX21 354
Info:         TRELLIS_COMB:   79306/  83640    94%
```

Every unit was reworked for area between 384807c and c9d4201, in two rounds,
each unit against its own budget and measured alone with nextpnr out of
context. The main steps were the IDFT twiddle tables stored whole in block
RAM, both transpositions of the pass in distributed RAM, rounding inside the
radix units, the engine's queues, lists and read-out addresses in RAM, no
read-before-write logic on any block RAM (yosys built it on every memory read
and written in one clock), the demapper's packer and CRC on 30-bit chunks
with its shifts on multipliers, the lane lists and sums in RAM, one divider
per lane pair, and the transmitter's and receiver's tables in RAM. Logic
cells after pack fell by 35 %, flip-flops by 45 %. Block RAMs and multipliers
rose by 46 and 46 and are now nearly all used.

| Stage of the rework | TRELLIS_COMB after pack |
|---|---:|
| 384807c | 121,786 |
| first round, before the shared divider (2874ebd) | 86,139 |
| shared divider (d7e68a0) | 83,714 |
| second round (c9d4201) | 79,306 |
| third round (751ed73) | 74,428 |

The pack's count lies above the synthesis count by about 7 %, mostly because
every carry chain whose carry-in comes from logic or whose carry-out feeds
logic takes one more CCU2C than synthesis shows. Nothing was checked here
beyond the counts.

## Third round

A third round took each unit against its budget again, bit-exact and with
every port cycle-identical except the lane's record input, which gained a
registered stage of two core_clk cycles for timing. The image lost 4,826
logic cells after pack (79,254 at 1f9c836 to 74,428, 89.0 % of the device)
and gained 1,060 flip-flops, mostly the estimator's running sums moved out
of distributed RAM.

| Unit, one instance | Before | After | Budget |
|---|---:|---:|---:|
| IDFT pass, comb cells | 6,703 | 6,511 | 5,500 |
| IDFT engine, TRELLIS_COMB after pack | 9,936 | 9,703 to 9,819 | |
| Estimator, comb cells | 2,359 | 1,984 | 1,950 |
| Divider (one per lane pair), comb cells | 1,599 | 1,403 | 1,300 |
| Lane and front end, comb cells | 1,842 | 1,658 | |
| Demapper and writer, TRELLIS_COMB | 2,290 | 2,218 | |
| Transmitter, TRELLIS_COMB | 3,581 | 3,203 | 2,600 |

Comb cells are LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4 from a synthesis of the
unit alone (the pass counts 4 per DPR16X4, as `make idft-budget` does). The
engine range is the control's round and the pass's round each measured
without the other; the two were not measured together alone. Every budget
in the table is still missed. Synthesis moves a unit's count by 20 to 170
cells between logically equal forms, so steps below about 100 cells were
not ranked.


## Units alone by round

The figures below are those of each unit alone through its area and timing
rounds, taken from the specification's Resources section of ba2a823, where
the after column was the RTL that the specification then described. The
specification now gives the plan and the measured figures with the commit of
each run.

LUT4 counts each CCU2C as two LUT4 and leaves out distributed RAM. TRELLIS_COMB is the count after pack, in which each TRELLIS_DPR16X4 takes six cells. Each unit is synthesized alone with `synth_ecp5` and placed and routed alone with `nextpnr-ecp5 --out-of-context` at a target a third above its clock, and each table names the run that made it. The plan column holds the estimate of the architecture plan, and the before column the unit's RTL ahead of its area rework. The receiver, the transmitter and the IDFT engine were reworked in several rounds for area, and their rework columns hold the results of those rounds. The after column held the RTL that the specification then described, after a round that registered the long paths and took the reset off data registers. A hold violation count is given where the run reported one. nextpnr prints that count only when it is not zero, so no hold slack is known for any unit.

**Receiver and header parser, one instance, `make rx-synth rx-pnr` at 200 MHz**

| Figure | Plan | Before | First rework | Second rework | After |
|---|---|---|---|---|---|
| LUT4 | 4,300 | 4,883 | 3,807 | 3,272 | 3,349 |
| TRELLIS_DPR16X4 |  | 92 | 59 | 52 | 52 |
| TRELLIS_COMB |  | 5,773 | 4,499 | 3,810 | 3,895 |
| TRELLIS_FF |  | 3,366 | 2,792 | 2,694 | 2,556 |
| TRELLIS_FF with an asynchronous reset |  |  |  | 1,980 | 599 |
| DP16KD | 8 | 4 | 4 | 4 | 4 |
| MULT18X18D | 0 | 0 | 0 | 0 | 0 |
| Fmax |  | 202.6, 202.2, 208.5, 200.0 MHz (seeds 1 to 4) | 201.5, 202.8, 210.2, 216.5 MHz (seeds 1 to 4) | 203.8, 200.8, 210.0 MHz (seeds 1 to 3) | 214.1, 211.6, 205.8 MHz (seeds 1 to 3) |
| Hold violations, seeds 1 to 3 |  |  |  |  | 0, 0, 0 |

The receiver keeps its user tables in distributed RAM and needs four of the plan's eight EBR. It meets 200 MHz on seeds 1 to 3 with at least 5.8 MHz to spare. Its worst paths are a lane queue's read address, a pair's pattern match into its deskew write address and the guard writer's user count compare, each four LUT levels with about 3 ns of routing.

**IDFT engine, one of four, commands of `make idft-synth idft-pnr` at 120 MHz**

| Figure | Plan | Before | First rework | Second rework | After |
|---|---|---|---|---|---|
| LUT4 | 6,000 | 14,763 | 9,297 | 8,429 | 8,356 |
| TRELLIS_DPR16X4 |  | 55 | 138 | 124 | 124 |
| TRELLIS_COMB |  | 16,075 | 10,827 | 9,819 | 9,730 |
| TRELLIS_FF |  | 11,172 | 5,331 | 5,675 | 6,203 |
| DP16KD | 16 | 20 | 29 | 29 | 29 |
| MULT18X18D | 16 | 16 | 24 | 24 | 24 |
| Fmax, seeds 1 to 3 |  | 127.9, 120.2, 120.9 MHz | 122.6, 122.0, 121.1 MHz | 122.74, 121.48, 127.15 MHz | 129.52, 125.00, 123.03 MHz |
| Hold violations, seeds 1 to 3 |  |  |  |  | 0, 0, 0 |

The after column holds the control and the pass datapath of this document together. The second rework column had a pass datapath without the split radix-3 product and the shared radix-2 write pattern.

**Engine control (`idft_engine` without `idft_pass`), `synth_ecp5` of the engine with the hierarchy kept, second rework, not measured again**

| Figure | Value |
|---|---|
| LUT4, without CCU2C | 1,757 |
| CCU2C | 176 |
| TRELLIS_DPR16X4 | 43 |
| Comb cells, LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4 | 2,367 |
| TRELLIS_FF | 1,320 |
| DP16KD | 22 |

Most of the control's flip-flops are the candidate registers of the read-out (360) and the four head registers of the user queue. Removing one structure at a time measured the pass table at about 175 LUT4, the read-out constants at about 150, the select of the work-group read data at about 135, the input buffer read select at about 90 and the sample placement at about 150.

**Engine cycle figures, `make idft-tb` and `make idft-dev-sim`**

| Figure | Cycles |
|---|---|
| `make idft-tb`, 136 kept users | 105,867 |
| Worst legal mix, first close to last beat | 3,973 |

**Pass datapath (`idft_pass`, radix units included), `make idft-synth idft-pnr` at 120 MHz, seeds 1 and 2**

| Figure | Before | First rework | Second rework | After |
|---|---|---|---|---|
| LUT4 | 10,913 | 6,935 | 6,187 | 6,279 |
| TRELLIS_DPR16X4 | 0 | 81 | 81 | 81 |
| TRELLIS_COMB | 11,615 | 7,931 | 7,147 | 7,247 |
| TRELLIS_FF | 9,465 | 4,458 | 4,354 | 4,350 |
| DP16KD | 0 | 7 | 7 | 7 |
| MULT18X18D | 16 | 24 | 24 | 24 |
| Fmax, seeds 1 and 2 | not run | 135.9, 122.8 MHz | 145.29, 143.27 MHz | 146.16, 142.96 MHz |

The engine is about 1.4 times its estimate. It uses 13 EBR more than the plan, for the larger input buffer, the read-out table, the twiddle tables and the constant tables, and 8 MULT18X18D more for the radix-5 constant products. Every worst path of the engine lies in the control, with about two thirds of its delay in routing: the sample placement from `place_user` into `place_count` (8.13 ns on seed 3), the write-back pick from `st4` into `w_pick` (8.00 ns on seed 2) and the close handshake into `close_pop` (7.72 ns on seed 1). The worst path of the pass alone is a twiddle multiplier, from its operand register `wk2` through the MULT18X18D into its product register (6.84 ns on seed 1). The pass misses its budget of 5,500 comb cells (LUT4, two per CCU2C and four per TRELLIS_DPR16X4) with 6,603, so `make idft-budget` fails.

**Lane without its engine, one of four, `make lane-timing` at 120 MHz (stand-in engine)**

| Figure | Plan | Before | First rework | Second rework (751ed73) | After |
|---|---|---|---|---|---|
| TRELLIS_COMB |  | 11,472 | 8,203 | 7,504 | 7,438 |
| TRELLIS_FF |  | 6,142 | 3,500 | 3,905 | 4,057 |
| DP16KD | 13 | 14 | 17 | 17 | 17 |
| MULT18X18D | 14 | 11 | 15 | 15 | 15 |
| Fmax |  | 127.2, 129.0 MHz (seeds 1 and 2) | 131.4, 123.2, 125.0, 125.3 MHz (seeds 1 to 4) | 121.36, 125.41, 125.63 MHz (seeds 1 to 3) | 119.59, 126.87, 124.95 MHz (seeds 1 to 3) |
| Hold violations, seeds 1 to 3 |  |  |  | 0, 0, 0 | 0, 0, 0 |

The plan estimates 5,200 LUT4 for the lane without its engine. The lane contains its own one-port divider. `make lane-timing` passes when two of the three seeds reach 120 MHz and no seed reports a hold violation. The worst path on seeds 1 and 3 runs from the head register through the user-list read-modify-write into the list RAM's write data (8.36 and 8.00 ns, about 6 ns of it routing). On seed 2 it runs from the estimator's sums block RAM output through the divider's logarithm input select (7.88 ns, 4.26 ns of it the block RAM's clock to output).

**Lane modules, one of four, `synth_ecp5` with the hierarchy kept**

| Module | LUT4 | CCU2C | TRELLIS_DPR16X4 | Comb cells | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| `lane` (own logic) | 523 | 30 | 72 | 1,015 | 426 | 13 | 0 |
| `lane_front` | 480 | 52 | 8 | 632 | 214 | 0 | 0 |
| `lane_estimator` | 973 | 523 | 0 | 2,019 | 1,616 | 2 | 10 |
| `lane_divider`, `PORTS` 2, one per lane pair | 1,043 | 180 | 0 | 1,403 | 698 | 1 | 1 |
| `lane_demapper` |  |  |  | 2,052 | 755 | 1 | 4 |
| `lane_writer` |  |  |  | 166 | 77 | 0 | 0 |

The front end and estimator rows are from the RTL of this document, and the other rows were not measured again after the second rework. LUT4 is counted here without CCU2C. Comb cells are LUT4 plus two per CCU2C plus six per TRELLIS_DPR16X4, except for `lane_demapper` and `lane_writer`, whose figures are the TRELLIS_COMB of a pack of each module alone (`nextpnr-ecp5 --pack-only --out-of-context`). The own logic and the front end include about 45 cells for the record input stage, and the estimator holds its two slots of running sums in flip-flops.

The lane's own logic holds the symbol buffer (12 DP16KD), the table block RAM, the two copies of the release queue and the completion flags. The plan counts 2,200 LUT4 for the symbol buffer and estimator, 1,400 for the divider and 1,600 for the demapper, and none for the front end and the release queue, which hold the user lists. The demapper and its writer take about 2,200 cells, most of it datapath at one sample a cycle: the 30-bit CRC step (about 220 cells), the packer and its FIFO input with the checksum and symbol-end words (about 300 with the 13 distributed RAMs), the product sum, window and fold of both components (about 230), the six distance subtractors with their flags (about 230), the chunk register with the header, joint and report chunks (about 130) and the sample select (about 110). The estimator slices, squares and sums eight components a cycle. The lane uses four more DP16KD than the plan, for the table of correction offsets and amplitudes, the finished sums and the demapper's decode table.

**Transmitter, one instance, `make txctrl-pnr` at 200 MHz**

| Figure | Plan | Before | First rework | Second rework | Timing round | Pairing by number |
|---|---|---|---|---|---|---|
| LUT4 | 2,600 | 4,246 | 2,876 | 2,277 | 2,397 | 2,615 |
| TRELLIS_DPR16X4 |  | 0 | 90 | 98 | 98 | 101 |
| TRELLIS_COMB |  | 4,672 | 3,794 | 3,203 | 3,323 | 3,611 |
| TRELLIS_FF |  | 3,278 | 1,936 | 1,564 | 1,628 | 1,907 |
| DP16KD | 6 | 0 | 0 | 0 | 0 | 0 |
| MULT18X18D | 0 | 0 | 0 | 0 | 0 | 0 |
| Fmax, seeds 1 to 3 |  | 197.3, 199.0, 181.9 MHz | 194.4, 189.4, 189.7 MHz | 189.1, 195.4, 201.5 MHz | 199.24, 201.05, 195.54 MHz | 194.21, 204.08, 190.08 MHz |
| Hold violations, seeds 1 to 3 |  |  |  |  | 0, 0, 0 | 0, 0, 0 |

The transmitter meets its 200 MHz target on seed 2 only, so `make txctrl-pnr`, which requires two of three seeds with no hold violation on any, fails. The pairing by symbol number, with its register stages, start ring of 16 and the read one entry behind the head, added 218 LUT4, 288 comb cells and 279 flip-flops, and its worst paths run through the `reached` compare of the lookahead readiness, not the pairing. Logically equal netlists move each seed by about 5 %, and none of the forms tried met 200 MHz on more than three of six seeds. The worst paths are about four LUT levels each with 3 to 4 ns of routing: from `present` through a readiness compare into the slot flags, from `granted` through the next pop into `head_position`, and from the stay test through the one-hot grant into `granted_lane`. The grant decision that limited tx_sclk on the routed image of 751ed73 took eight LUT levels. The next-state registers of the timing round added about 65 flip-flops and 120 comb cells. The largest items are the slot flags with their 16 readiness compares (about 390 cells), the lookahead counters and positions (about 320), the two distributed RAMs of each lane (456 in all) and the 48-bit word selects into the link word (about 260). The output FIFOs sit at the top level, so the transmitter itself needs no EBR.

**Register bus, counters and trace, one instance, `make txctrl-pnr` at 67 MHz**

| Figure | Plan | Measured |
|---|---|---|
| LUT4 | 2,000 | 1,411 |
| DP16KD | 8 | 1 |
| MULT18X18D | 0 | 0 |
| Fmax, seed 1 |  | 129.1 MHz |

The four lane FIFOs (512 x 36 bits) take one EBR each and the four packet FIFOs (512 x 50 bits) two each, which the plan does not count.

**PLLs and both phys, `make pnr-pins`**

| Clock | Fmax |
|---|---|
| `tx_eclk` | 1093 MHz |
| `tx_eclk90` | 1406 MHz |
| `rx_clk` fabric | 483 MHz |
| `tx_sclk` | 239 MHz |
| `rx_sclk` | 193 MHz |
| `ctrl_clk` | 151 MHz |

**Device totals**

| Resource | Sum of units | Plan | Device |
|---|---|---|---|
| TRELLIS_COMB | 75,890 without the register bus |  | 83,640 |
| DP16KD | 201 | 138 | 208 |
| MULT18X18D | 156 | 120 | 156 |
| I/O pins | 59 |  | 205 |

The sum takes the receiver, transmitter and register bus once and the engine and the lane four times, and adds the 12 EBR of the FIFOs. The TRELLIS_COMB sum of the units' own runs includes the lane's stand-in engine and fills 91 % of the device. The plan estimates 54,000 LUT4 for the whole image. The lane runs contain one divider per lane, where the image has one per lane pair, so the image uses two DP16KD and two MULT18X18D fewer than the sum. The whole-image `make synth pack` on the RTL of 751ed73 gave 74,428 TRELLIS_COMB (89.0 %), 43,005 TRELLIS_FF, 199 DP16KD and 154 MULT18X18D (`runs/synth`). With the receiver change alone the pack gave 74,504, and with the lane change alone 74,369. No whole-image synthesis of the merged RTL of this document is recorded. The pins are seven single-ended ports and 26 differential pairs.

