# Whole-image synthesis and pack

`make synth pack` runs `synth_ecp5` on `deprec_top` and `nextpnr-ecp5
--pack-only` with the committed LPF. The two runs below came from `.ci/run`
on clean clones.

| Figure | 802789a | 384807c | Device |
|---|---:|---:|---:|
| LUT4 + 2 x CCU2C after synthesis | 121,120 | 107,635 | 83,640 |
| TRELLIS_COMB after pack | 139,373 | 121,786 | 83,640 |
| TRELLIS_FF | 61,297 | 76,495 | 83,640 |
| DP16KD | 157 | 153 | 208 |
| MULT18X18D | 108 | 108 | 156 |
| Synthesis time | 577 s | 498 s | |

```
LUT4           107635    83640  128.7%    54000
TRELLIS_FF      76495    83640   91.5%
DP16KD            153      208   73.6%      138
MULT18X18D        108      156   69.2%      120
TRELLIS_COMB    121786     83640
KNOWN MISS: TRELLIS_COMB over the device, listed in the README's known issues
```

The first run exposed the IDFT engine (17,480 cells alone against an estimate
of 6,000) and the lane back end (15,872 against 5,200) as the cause. The area
work between the two runs took the engine to 16,075 cells while it gained
120 MHz, and the lane back end to 11,472, a saving of 17,600 cells after pack.
The engine's input buffer grew from 16 to 20 EBR per engine in the same
interval, and the transmitter's lookahead added about 2,100 LUT4 to remove
its idle slots. The image still needs about 46 % more logic cells than the
device has, so it cannot be placed. The utilization and pack checks report
the LUT overflow as a listed miss and fail on any other resource.

Nothing was checked here beyond the counts. The multipliers and block RAMs
fit with 48 and 55 to spare.
