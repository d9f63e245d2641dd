# Full-size place and route, first attempt

`make pnr SEED=1` was run at commit 384807c with both placers of
nextpnr-ecp5 (`--85k --package CABGA381 --speed 8`, the committed LPF, no
allow-fail option) on the netlist of `runs/synth`. Neither reached a legal
placement, so no clock, hold or crossing figure exists and no placement
picture was drawn.

| Placer | Outcome | Wall time |
|---|---|---|
| heap | stopped with an error after 151,974,915 placement attempts | 14 min 20 s |
| static | spreading settled at 30 % logic overlap over 2,075 iterations and made no progress; stopped by hand | 24 min |

```
Info: 	        TRELLIS_COMB:  121786/  83640   145%
Info: ⌁   group COMB pre-spacer utilisation 145.61% (target 70.00%)
Info: ⌁   group FF pre-spacer utilisation 91.46% (target 70.00%)
ERROR: Unable to find legal placement for cell 'lanes[0].lane.engine.datapath.in4_LUT4_Z_24' of type 'TRELLIS_COMB' after 151974915 attempts, check constraints and utilisation.
Info: overlap: COMB=30.2%, FF=6.2%, RAM=0.0%, MUL=0.0%
```

The cause is the image's size, not the placer: 121,786 logic cells against
83,640 sites. Block RAMs and multipliers fit (153 of 208 and 108 of 156), and
the flip-flops at 91 % would also crowd the device once the logic fits. The
next full-size run needs the logic below about 70 % of the device (about
58,000 cells) to leave the placer room, which means roughly halving the four
IDFT engines and lane back ends. Until then `make pnr` fails, as it must.
