# Whole-image synthesis and pack

`make synth pack` runs `synth_ecp5` on `deprec_top` and `nextpnr-ecp5
--pack-only` with the committed LPF. The synthesis count of LUT4 sites takes
a CCU2C as two and a TRELLIS_DPR16X4 as six, which is what the pack places for
them (six TRELLIS_COMB per DPR16X4 on a test memory). The first two columns
came from `.ci/run` on clean clones, the last from `flow/synth.sh` and a pack
of its netlist on the RTL of c9d4201.

| Figure | 802789a | 384807c | c9d4201 | Device |
|---|---:|---:|---:|---:|
| LUT4 sites after synthesis | 121,120 | 107,635 | 73,791 | 83,640 |
| TRELLIS_COMB after pack | 139,373 | 121,786 | 79,306 | 83,640 |
| TRELLIS_FF | 61,297 | 76,495 | 41,777 | 83,640 |
| DP16KD | 157 | 153 | 199 | 208 |
| MULT18X18D | 108 | 108 | 154 | 156 |
| TRELLIS_DPR16X4 | 1,056 | 1,056 | 1,106 | |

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

The pack's count lies above the synthesis count by about 7 %, mostly because
every carry chain whose carry-in comes from logic or whose carry-out feeds
logic takes one more CCU2C than synthesis shows. Nothing was checked here
beyond the counts.
