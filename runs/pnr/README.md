# Full-size place and route

Every run below used nextpnr-ecp5 with `--85k --package CABGA381 --speed 8`,
the committed LPF, seed 1 and no allow-fail option. Placement figures are
nextpnr's estimates after placement, routed figures its report after routing.

| Run | RTL | Logic cells after pack | Outcome |
|---|---|---:|---|
| `make pnr`, heap placer | 384807c | 121,786 (146 %) | no legal placement, stopped with an error after 14 min 20 s |
| `make pnr`, static placer | 384807c | 121,786 (146 %) | spreading stalled at 30 % overlap, stopped by hand after 24 min |
| `make pnr`, heap placer | d7e68a0 | 83,714 (100.1 %) | no legal placement, error after 10,001 attempts for one cell |
| static placer, router1 and router2 | c9d4201 | 79,306 (94.8 %) | legal placement, routing not finished at the time of this record |
| `make pnr-trial`, static placer | 6caebc4, `lanes[3].lane` emptied | 77,935 (93.2 %) | placed and routed in 5,657 s, core_clk and tx_sclk missed |

## Whole image at c9d4201

After the area rework the image packs into 79,306 of 83,640 logic cells,
41,777 flip-flops, 199 of 208 DP16KD and 154 of 156 MULT18X18D. The netlist
came from `flow/synth.sh` on the RTL of c9d4201 and was placed with

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json deprec_top.json \
  --lpf constraints/deprec.lpf --seed 1 --placer static --router router1
```

and once more with `--router router2`. The static placer reached a legal
placement, the first of the whole image, after about 20 minutes of spreading
and legalising and 847 s of annealing. Its estimates miss every fabric clock
but ctrl_clk by a wide margin.

```
Info: 	        TRELLIS_COMB:   79306/  83640    94%
Info: ⌁   group COMB pre-spacer utilisation 94.82% (target 70.00%)
Info: Strict legalising 60818 cells...
Info: SA placement time 846.63s
Info: Max frequency for clock              '$glbnet$tx_sclk': 111.31 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock              '$glbnet$rx_sclk': 107.42 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock             '$glbnet$core_clk': 52.25 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock             '$glbnet$ctrl_clk': 118.74 MHz (PASS at 50.00 MHz)
```

| Clock | Target | After placement |
|---|---:|---:|
| core_clk | 90 MHz | 52.25 MHz |
| rx_sclk | 150 MHz | 107.42 MHz |
| tx_sclk | 150 MHz | 111.31 MHz |
| ctrl_clk | 50 MHz | 118.74 MHz |

Routing had not finished when this record was written, so no routed clock,
hold or crossing figure and no placement picture exist for the whole image.
Router2 was stopped at its 14th iteration, with its overused wires rising
again from 41,877 to 56,054. Router1 had 173,448 of 334,109 arcs left after 1,300 s of
routing, where the trial's router1 took about 3,800 s in all.

## Trial with one lane emptied, 6caebc4

`make pnr-trial PLACER=static` synthesizes the image with the contents of
`lanes[3].lane` removed, which leaves the receiver, the transmitter, the
register bank, all eight FIFOs and three full lanes. It was run on the RTL of
6caebc4, before the second area round, and took 5,657 s. Router1 needed about
64 minutes for 320,564 arcs, with about 24,000 arcs left over for the last
fifteen of them. nextpnr listed no hold violation.

| Clock | Target | After placement | Routed |
|---|---:|---:|---:|
| core_clk | 90 MHz | 56.87 MHz | 77.49 MHz |
| rx_sclk | 150 MHz | 130.17 MHz | 156.84 MHz |
| tx_sclk | 150 MHz | 100.24 MHz | 137.44 MHz |
| ctrl_clk | 50 MHz | 109.65 MHz | 118.58 MHz |

```
core_clk                          90.00       77.49  -13.9% MISS
rx_sclk                          150.01      156.84    4.5% ok
tx_sclk                          150.01      137.44   -8.4% MISS
hold violations reported: 0
place and route time: 5657 s
FAIL: core_clk, tx_sclk
```

The core_clk path runs from the record FIFO's output register through the
lane front end's decode into a clock enable, 2.17 ns of logic and 10.74 ns of
routing. The tx_sclk path was the packet FIFO's pointer decode, which mapped
to a chain of nine LUTs, and the FIFO now decodes a pointer in two registered
halves (1f9c836). The placement picture (`trial_6caebc4_placement.png`) shows
why routing dominates: with 93 % of the logic in use the placer spreads each
lane over the whole die, and lane 2 is split between two opposite corners.
The receiver sits on the left next to its pins and the transmitter on the
right next to its own.

## Next

The whole image has to lose more logic before it can route and close timing,
because even the trial at 93 % misses core_clk by 14 % when routed. The next
steps are the per-unit targets still missed (IDFT pass, engine control,
demapper, transmitter), a floorplan that keeps each lane in its own region
between the two link banks, and registers on the lane's record input, which
is where the trial's worst core_clk path starts. Seeds 2 to 4, the crossing
bounds on the routed image and the placement picture of the whole image wait
for a routed run.
