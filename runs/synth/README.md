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

