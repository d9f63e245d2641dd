# Full-size place and route

Every run below used nextpnr-ecp5 with `--85k --package CABGA381 --speed 8`,
the committed LPF and no allow-fail option. Placement figures are nextpnr's
estimates after placement, routed figures its report after routing. Runs
from 751ed73 on used the flow of 5f17dfb, which binds the STOP retiming
flops before placement (`flow/preplace.py`) and checks every crossing after
routing (`flow/crossings.py`). Runs of c75cc41 used the flow of that commit,
which also binds the STOP synchronizer chains, routes and locks the STOP nets
before the router (`flow/preroute.py`), checks that the reset DCCAs drive
global lines (`flow/postroute.py`) and packs the image with `ecppack`.

| Run | RTL | Logic cells after pack | Outcome |
|---|---|---:|---|
| `make pnr`, heap placer | 384807c | 121,786 (146 %) | no legal placement, stopped with an error after 14 min 20 s |
| `make pnr`, static placer | 384807c | 121,786 (146 %) | spreading stalled at 30 % overlap, stopped by hand after 24 min |
| `make pnr`, heap placer | d7e68a0 | 83,714 (100.1 %) | no legal placement, error after 10,001 attempts for one cell |
| static placer, router1 and router2 | c9d4201 | 79,306 (94.8 %) | legal placement; router1 stopped with 143,480 arcs left after 2,674 s of routing, router2 diverged |
| `make pnr-trial`, static placer | 6caebc4, `lanes[3].lane` emptied | 77,935 (93.2 %) | placed and routed in 5,657 s, core_clk and tx_sclk missed |
| `make pnr`, static placer, seed 2 | 1f9c836 | 79,254 (94.8 %) | router1 held between 68,000 and 72,000 arcs left from 5,000 s to 6,560 s of routing, stopped |
| heap placer, seed 1 | 1f9c836 | 79,254 (94.8 %) | legal with `--placer-heap-cell-placement-timeout 0`; router1 stopped with 152,069 arcs left after 4,325 s |
| heap placer, lane column bands | 1f9c836 | 79,254 (94.8 %) | no legal placement with either of two band layouts |
| static placer, seed 1 | 1f9c836 | 79,254 (94.8 %) | router1 held near 166,000 arcs left from 3,100 s to 3,600 s of routing, stopped |
| `make pnr`, static placer, seed 5 | 751ed73 | 74,428 (89.0 %) | placed and routed in 8,995 s (router1 8,186 s); core_clk, tx_sclk and tx_eclk90 missed, tx_eclk STOP route 1.47 ns against 1.4, no hold violation |
| `make pnr`, static placer, seeds 1, 2, 3 | 751ed73 | 74,428 (89.0 %) | legal placements; router1 not finished, 37,000 to 68,000 arcs left after 10,000 to 11,100 s |
| `make pnr`, heap placer, seed 1 | 751ed73 | 74,428 (89.0 %) | legal placement; router1 not finished, 147,424 arcs left after 10,650 s |
| static placer, seeds 4 and 6, router2 | 751ed73 | 74,428 (89.0 %) | router2 diverged after its seventh iteration, stopped |
| static placer, seed 7, lane column bands | 751ed73 | 74,428 (89.0 %) | legal placement; router1 not finished, 112,953 arcs left after 6,802 s |
| `make pnr-seeds`, static placer, seeds 5, 1, 2, 3 | c75cc41 | 74,809 (89.4 %) | seed 1 placed and routed in 11,051 s and packed; core_clk 76.07 and tx_sclk 123.03 MHz missed, edge clocks, hold and every crossing met; seeds 5, 2 and 3 not finished after 10,400 s of routing |
| static placer, seed 5, router2 | c75cc41 | 74,809 (89.4 %) | overused wires 46,569 at the sixth iteration (34,039 at 751ed73), stopped |
| `make pnr`, static placer, seed 5, flow of 751ed73 | 1abbf62 | 74,907 (89.6 %) | placed and routed in 14,996 s; core_clk 82.80, rx_sclk 122.35, tx_sclk 124.97 MHz, edge clocks missed, no hold violation, every crossing within bound |
| `make pnr-trial`, static placer, seed 1, `lanes[3].lane` emptied | 751ed73 with the flow and resets of c75cc41 | | routed in 2,206 s; both edge clocks and every STOP route met, core_clk 55.04 MHz |
| `make pnr-seeds`, static placer, seeds 5, 1, 2, 3 | b563097 | 75,648 (90.4 %) | legal placements; router1 not finished, 69,161 to 109,246 arcs left after 9,578 to 9,831 s of routing |
| static placer, seeds 5 and 1, flow of b563097 | b563097 without 05a9aa8 and 528fcb7 | | legal placements; router1 not finished, 38,048 and 133,670 arcs left after 10,893 and 10,499 s |
| static placer, seeds 1 to 12, earlier run | 4cde758 | 75,769 (90.6 %) | legal placements; ended by a machine restart after about 3,600 s of routing, 38,987 to 208,859 arcs left |
| `make pnr-seed-N`, static placer, seeds 5, 2, 3, 8, 9, 10, 11 | 4cde758 | 75,769 (90.6 %) | seed 2 placed and routed in 16,829 s (router1 14,625 s) and packed; core_clk 67.67 MHz missed, every other clock, hold and every crossing met; seed 11 still routing (26,466 arcs left after 15,566 s), five seeds stopped by hand |
| `make pnr-seed-N`, static placer, seeds 2, 11, 8, 9, 5, 3, 10 | 307fe4c | 75,758 (90.6 %) | no seed routed when recorded: seed 11 had 25,385 arcs left after 15,939 s of routing, seeds 10, 5 and 3 31,000 to 54,619, seeds 2, 8 and 9 stopped by hand |
| `make pnr-seed-N`, static placer, seeds 11, 10, 5, 1, 4, 6, 7, 12, 13 | 307fe4c | 75,758 (90.6 %) | no seed routed: seed 11 held near 25,000 arcs left at 15,496 s of routing (370 fewer in the last 1,200 s), seeds 7 and 10 32,157 and 30,217, the rest 50,745 to 186,765; all ended unfinished |
| `make pnr-seed-N`, static placer, seeds 2, 11, 10, 7, 5, 1, 8, 9 | 56770ed | 75,905 (90.8 %) | ended unfinished after 3,207 to 3,852 s of routing (98,360 to 186,773 arcs left) when the transmitter's flag update was registered |
| `make pnr-seed-N`, static placer, seeds 2, 11, 10, 7, 5, 1, 8, 9, 3, 6 | e19a2fd | 75,809 (90.6 %) | no seed routed when recorded: after 5,710 to 6,443 s of routing 115,983 to 196,320 arcs left (seed 10 nearest) |
| `make pnr-seed-N`, static placer, seeds 10, 11, 2, on a faster machine | e19a2fd | 75,809 (90.6 %) | no seed routed: seed 10 stopped with 24,020 arcs left after 13,347 s of routing, the others earlier |
| `make pnr-seed-N`, static placer, seeds 2, 11, 10, 3, 1, 5 | 81eae8a | 76,063 (90.9 %) | seed 11 placed and routed in 15,955 s (router1 14,824 s) and packed; core_clk 88.72 MHz missed, every other clock, hold and every crossing met; the other seeds stopped |
| `make pnr-seed-N`, static placer, seeds 2, 11, 10, 1, 3, 5, 7 | 77b15eb | 76,243 (91.2 %) | seed 7 placed and routed in 12,250 s (router1 11,253 s) and packed; core_clk 78.22 MHz missed, every other clock, hold and every crossing met; the other seeds stopped |
| `make pnr-seed-N`, static placer, seeds 2, 11, 10, 1, 7, 3 | ebed867 | 76,974 (92.0 %) | seed 10 placed and routed in 13,282 s (router1 12,243 s) and packed; core_clk 92.06 MHz met, rx_sclk 150.60 MHz against 155.11 missed, every other clock, hold and every crossing met; seeds 1 and 2 still routing when recorded |

## Layout rounds of the registered engine port

Four netlists were placed and routed side by side as `make pnr-seed-N`
(static placer, `--threads 3`), each from a checkout of its own commit on 15
cores: e19a2fd, whose seeds 10 and 11 had been the nearest in the round
below, then each step of the engine port as its RTL was simulated. The
machine of these runs routed about 2.2 times faster than that of the rounds
below (seed 10 of e19a2fd had 140,629 arcs left after 1,800 s here against
200,799 there), and the placements repeat (seed 11 of e19a2fd gave the same
placer estimates to the last digit).

| Netlist | Change | Logic cells after pack | Seeds |
|---|---|---:|---|
| e19a2fd | | 75,809 (90.6 %) | 10, 11, 2 |
| 81eae8a | engine port registered, open decode behind the open register | 76,063 (90.9 %) | 2, 11, 10, 3, 1, 5 |
| 77b15eb | 81eae8a with the transmitter's readiness a cycle ahead | 76,243 (91.2 %) | 2, 11, 10, 1, 3, 5, 7 |
| ebed867 | region quarter ahead of the open register, table behind | 76,974 (92.0 %) | 2, 11, 10, 1, 7, 3 |

Placer estimates of core_clk, in MHz:

| Seed | e19a2fd | 81eae8a | 77b15eb | ebed867 |
|---|---:|---:|---:|---:|
| 1 | | 62.10 | 61.92 | 67.71 |
| 2 | 55.22 | 51.03 | 53.55 | 72.92 |
| 3 | | 56.98 | 48.72 | 71.49 |
| 5 | | 55.46 | 60.91 | |
| 7 | | | 63.44 | 59.26 |
| 10 | 49.69 | 64.30 | 59.01 | 67.82 |
| 11 | 49.32 | 65.54 | 59.27 | 64.72 |

The ebed867 estimates are the best of any netlist so far (59.26 to 72.92
MHz, against 44.60 to 64.54 MHz over every earlier round). Simulated
annealing took 431 to 701 s per seed. Seeds far behind were stopped by hand
to leave the machine to the nearest ones. Router1 had left, after 1,800,
3,600, 5,400 and 7,200 s of routing:

| Netlist, seed | Arcs | 1,800 s | 3,600 s | 5,400 s | 7,200 s | Outcome |
|---|---:|---:|---:|---:|---:|---|
| e19a2fd, 10 | 323,856 | 140,629 | 82,437 | 52,195 | 35,314 | stopped with 24,020 left after 13,347 s |
| e19a2fd, 11 | 323,891 | 153,360 | 113,715 | 89,625 | 70,270 | stopped with 54,642 left after 9,342 s |
| 81eae8a, 11 | 324,156 | 122,810 | 69,729 | 35,686 | 23,237 | routed after 14,824 s |
| 77b15eb, 7 | 324,896 | 101,082 | 52,170 | 32,400 | 24,895 | routed after 11,253 s |
| 77b15eb, 1 | 324,871 | 106,212 | 61,260 | 39,568 | 27,960 | stopped with 24,623 left after 9,963 s |
| 77b15eb, 10 | 324,949 | 148,834 | 114,748 | 91,932 | 82,011 | stopped with 81,917 left after 7,282 s |
| ebed867, 10 | 327,520 | 113,877 | 63,694 | 41,211 | 25,271 | routed after 12,243 s |
| ebed867, 1 | 327,535 | 108,485 | 55,735 | 31,505 | 24,305 | 708 left after 12,357 s when recorded, still routing |
| ebed867, 2 | 327,474 | 130,519 | 75,109 | 45,894 | 34,917 | 13,992 left after 12,310 s when recorded, still routing |

Seeds 2 of e19a2fd, 1 and 10 of 81eae8a, 3 of 77b15eb and 11, 3 and 7 of
ebed867 were stopped between 2,000 and 4,250 s of routing with 103,697 to
203,197 arcs left, and seeds 2, 3 and 5 of 81eae8a and 2, 11 and 5 of
77b15eb as soon as their placement estimates were seen.

### Seed 10 of ebed867

Seed 10 of ebed867, the RTL of the README, routed after 12,243 s of routing
and is the first routed image that meets core_clk. `make pnr-seed-10`
failed on rx_sclk alone; core_clk, every other clock, hold, every crossing
and SPI route bound, the reset global lines and the pack passed, and
`ecppack` wrote a 2,389,007-byte image. The picture is
`placement_ebed867_seed10.png`.

```
core_clk                          90.00       92.06    2.3% ok
rx_sclk                          155.11      150.60   -2.9% MISS
tx_sclk                          150.01      157.16    4.8% ok
hold violations reported: 0
place and route time: 13282 s
FAIL: rx_sclk
PASS: every crossing within its bound
PASS: build/flow/pnr-static-seed10/deprec.bit, 2389007 bytes
```

ctrl_clk reached 114.36 MHz, rx_clk 466.20 MHz and the edge clocks 1060.45
and 1041.67 MHz. The worst core_clk path is now in lane 1's pass datapath,
from the twiddle operand register `wk2` at (71,59) to `pii[3]` at (20,38),
10.86 ns with 7.40 ns of routing. The worst rx_sclk path, 6.64 ns with 4.84 ns
of routing, runs from the write counter of lane 2's record FIFO at (76,25)
to the receiver's lane writer memory at (31,22). rx_sclk is constrained at
155.11 MHz to cover a forwarded clock 3.4 % fast, so the image meets the
nominal 150 MHz but not the offset the constraint allows for. Seeds 1 and 2
were still routing when this was recorded, so no second seed of ebed867 has
a result.

### Seed 11 of 81eae8a

Seed 11 of 81eae8a routed after 14,824 s of routing. `make pnr-seed-11`
failed on core_clk alone at 88.72 MHz, the best core_clk of any routed
image; every other clock (rx_sclk 155.52, tx_sclk 155.98, ctrl_clk 106.91,
rx_clk 522.47 MHz, both edge clocks), hold, every crossing, the reset global
lines and the pack passed. The picture is `placement_81eae8a_seed11.png`.
Its worst core_clk path is the same as on seed 7 of 77b15eb below: lane 1's
open register through the size decode and the pool compare into
`place_count`, 11.27 ns with 7.93 ns of routing. 81eae8a lacks the
transmitter change of 77b15eb.

```
core_clk                          90.00       88.72   -1.4% MISS
rx_sclk                          155.11      155.52    0.3% ok
tx_sclk                          150.01      155.98    4.0% ok
hold violations reported: 0
place and route time: 15955 s
PASS: every crossing within its bound
```

### Seed 7 of 77b15eb

Seed 7 of 77b15eb is the first routed image with the engine port
registered. `make pnr-seed-7` failed on core_clk alone; every other clock,
hold, every crossing and SPI route bound, the reset global lines and the
pack passed, and `ecppack` wrote a 2,389,007-byte image. The picture is
`placement_77b15eb_seed7.png`.

```
core_clk                          90.00       78.22  -13.1% MISS
rx_sclk                          155.11      155.88    0.5% ok
tx_sclk                          150.01      154.23    2.8% ok
hold violations reported: 0
place and route time: 12250 s
FAIL: core_clk
rx_clk       async             1.20      1.34 ok
tx_eclk      async             1.06      1.40 ok
tx_eclk90    async             1.21      1.40 ok
spi_sck                        0.77      3.50 ok
spi_miso                       0.80      3.50 ok
PASS: every crossing within its bound
PASS: build/flow/pnr-static-seed7/deprec.bit, 2389007 bytes
postroute: clocks.core_reset_global on a global line to 1446 pins
```

| Clock | Target | 4cde758, seed 2 | 77b15eb, seed 7 |
|---|---:|---:|---:|
| core_clk | 90 MHz | 67.67 MHz | 78.22 MHz |
| rx_sclk | 155.11 MHz | 165.95 MHz | 155.88 MHz |
| tx_sclk | 150 MHz | 154.82 MHz | 154.23 MHz |
| ctrl_clk | 50 MHz | 96.09 MHz | 97.97 MHz |
| rx_clk | 310.27 MHz | 522.19 MHz | 487.33 MHz |
| tx_eclk | 300 MHz | 1060.45 MHz | 1060.45 MHz |
| tx_eclk90 | 300 MHz | 1041.67 MHz | 1041.67 MHz |

The front end to engine handshake is gone from the worst paths. The worst
core_clk path, 12.78 ns with 9.66 ns of routing, now lies inside lane 0's
engine: from the open register through the size decode at (25,60), back over
1.44 ns to the pool compare's carry chain at (26,42), through `open_fire`
and the close pop logic and over 1.69 and 1.70 ns into a register at
(22,50). That is the path of the decode behind the open register, which the
engine alone also showed (102.24 to 105.85 MHz against 120), and which
ebed867 removes by forming the region quarter ahead of the register. The
78.22 MHz is above the 76.07 MHz of c75cc41 and below the 90 MHz target.

## Layout round at e19a2fd

The RTL of e19a2fd is that of 307fe4c with the transmitter keeping each
lane's packet flags with the symbol number of their packets. Its netlist
from `make synth` packs into 75,809 of 83,640 logic cells (90.6 %), 51 more
than 307fe4c, with 46,562 flip-flops, 199 DP16KD and 154 MULT18X18D. Seeds
2, 11, 10, 7, 5, 1, 8, 9, 3 and 6 were started together as
`make pnr-seed-N` (static placer, `--threads 3`) on 15 cores, with the
simulation and release targets of the same RTL running beside them for
their first hour.

An earlier form of the change (56770ed), whose flag update sat on the
grant path, had been run on seeds 2, 11, 10, 7, 5, 1, 8 and 9 and was
stopped after 3,207 to 3,852 s of routing, when the update was registered;
its nearest seeds then were 9 (98,360 arcs left at 3,207 s) and 8 (119,519
at 3,441 s).

Placer estimates at e19a2fd, in MHz:

| Seed | core_clk | rx_sclk | tx_sclk | ctrl_clk | rx_clk |
|---|---:|---:|---:|---:|---:|
| 1 | 56.64 | 106.78 | 95.96 | 71.40 | 570.13 |
| 2 | 55.22 | 98.26 | 100.36 | 84.36 | 613.50 |
| 3 | 61.29 | 146.31 | 81.79 | 92.75 | 570.13 |
| 5 | 55.87 | 89.53 | 97.90 | 81.09 | 457.04 |
| 6 | 49.83 | 136.99 | 106.88 | 93.13 | 613.50 |
| 7 | 46.24 | 122.06 | 152.04 | 74.42 | 570.13 |
| 8 | 59.57 | 133.82 | 116.12 | 69.20 | 570.13 |
| 9 | 47.54 | 106.06 | 98.77 | 76.01 | 532.48 |
| 10 | 49.69 | 115.17 | 137.84 | 76.73 | 570.13 |
| 11 | 49.32 | 127.29 | 78.27 | 66.40 | 613.50 |

Simulated annealing took 1,198 to 1,736 s per seed. Router1 of about 323,800
arcs had left, after 1,800, 3,600 and 5,400 s of routing and when recorded:

| Seed | 1,800 s | 3,600 s | 5,400 s | Recorded | Routing time |
|---|---:|---:|---:|---:|---:|
| 10 | 200,799 | 153,832 | 121,259 | 115,983 | 6,018 s |
| 11 | 192,113 | 161,685 | 138,701 | 132,506 | 6,245 s |
| 3 | 201,882 | 171,475 | 146,379 | 135,370 | 6,443 s |
| 1 | 205,949 | 167,629 | 142,198 | 137,118 | 6,169 s |
| 5 | 198,361 | 168,089 | 149,359 | 144,897 | 6,071 s |
| 8 | 227,639 | 193,970 | 169,714 | 159,782 | 6,303 s |
| 2 | 241,877 | 203,215 | 179,338 | 172,430 | 6,274 s |
| 7 | 229,765 | 202,132 | 180,680 | 174,804 | 6,092 s |
| 9 | 233,256 | 201,297 | 185,030 | 182,947 | 5,710 s |
| 6 | 242,942 | 216,072 | 199,925 | 196,320 | 5,890 s |

Seed 2 of 4cde758, the last image that routed, had 90,087 arcs left after
3,600 s and routed after 14,625 s; the nearest seed here had 153,832 at
3,600 s. The seeds were still routing when this record was written and
end with the session, so `make pnr` and `make pnr-seeds` have no result at
e19a2fd and the routed figures of the README still come from seed 2 of
4cde758. The cause is unchanged from 307fe4c: routing demand at 90.6 % of
the logic cells and the one-cycle open handshake between a lane's front end
and its engine.

## Second layout round at 307fe4c

The same netlist (synthesis key of 307fe4c, 75,758 logic cells) and flow were
run again on a machine left to them: first seeds 11, 10 and 5, the three
nearest to the end in the first round, and 53 minutes later seeds 1, 4, 6,
7, 12 and 13, not placed before at this RTL, all as
`make pnr-seed-N` (static placer, `--threads 3`) on 15 cores. Nothing else
ran beside them.

Seeds 11, 10 and 5 repeated the first round exactly: the same placer
estimates and the same arcs left at every router iteration, at about the
same speed (seed 11 reached iteration 279,000 in 1,226 s against 1,346 s
before, seed 10 iteration 172,000 in 735 s against 710 s). Router1 is
deterministic for a given placement, so a seed that has not routed when a
run is ended starts again from nothing in the next run, and its routing
time cannot be split over runs.

Placer estimates of the new seeds, in MHz (tx_eclk 985.22 and tx_eclk90
1303.78 on every seed):

| Seed | core_clk | rx_sclk | tx_sclk | ctrl_clk | rx_clk |
|---|---:|---:|---:|---:|---:|
| 1 | 55.08 | 113.82 | 146.65 | 77.58 | 470.37 |
| 4 | 58.06 | 92.04 | 101.50 | 64.28 | 613.50 |
| 6 | 58.26 | 148.37 | 148.26 | 74.70 | 470.37 |
| 7 | 55.30 | 115.17 | 150.67 | 71.71 | 613.50 |
| 12 | 52.70 | 119.26 | 125.05 | 89.02 | 570.13 |
| 13 | 50.01 | 121.62 | 129.13 | 81.09 | 570.13 |

Simulated annealing took 919 to 1,550 s per seed. Router1 of about 323,200
arcs had left, after 3,600, 7,200 and 10,800 s of routing:

| Seed | 3,600 s | 7,200 s | 10,800 s |
|---|---:|---:|---:|
| 11 | 107,569 | 55,359 | 35,272 |
| 7 | 103,108 | 54,336 | 39,974 |
| 10 | 123,596 | 70,402 | 42,844 |
| 5 | 152,328 | 99,469 | 72,473 |
| 13 | 134,216 | 95,991 | 77,351 |
| 1 | 151,744 | 114,869 | 95,460 |
| 6 | 156,688 | 117,758 | 96,722 |
| 4 | 202,197 | 180,136 | 169,684 |
| 12 | 223,408 | 198,269 | 188,823 |

For comparison, seed 2 of 4cde758, the last image that routed, had 92,768
arcs left after 3,485 s and routed after 14,625 s. The runs were ended
together, 4 h 51 min after the first started, at:

| Run | Arcs | Left | Routing time | Router iterations | Change in the last 1,200 s | Outcome |
|---|---:|---:|---:|---:|---:|---|
| static, seed 11 | 323,238 | 25,005 | 15,496 s | 1,156,000 | 370 fewer | ended unfinished |
| static, seed 10 | 323,214 | 30,217 | 14,950 s | 1,037,000 | 1,622 fewer | ended unfinished |
| static, seed 5 | 323,159 | 50,745 | 15,489 s | 862,000 | 2,178 fewer | ended unfinished |
| static, seed 1 | 323,282 | 87,031 | 12,458 s | 893,000 | 6,420 fewer | ended unfinished |
| static, seed 4 | 323,284 | 165,673 | 12,334 s | 494,000 | 2,665 fewer | ended unfinished |
| static, seed 6 | 323,288 | 93,511 | 11,983 s | 763,000 | 3,350 fewer | ended unfinished |
| static, seed 7 | 323,287 | 32,157 | 12,349 s | 934,000 | 7,633 fewer | ended unfinished |
| static, seed 12 | 323,182 | 186,765 | 12,018 s | 391,000 | 2,058 fewer | ended unfinished |
| static, seed 13 | 323,260 | 72,969 | 12,001 s | 967,000 | 4,220 fewer | ended unfinished |

Seed 11 passed the point where the first round ended it (25,385 arcs left
at iteration 1,136,000) and then held near 25,000 for 20,000 iterations, 370
fewer in its last 1,200 s; seed 11 of 4cde758 held near 26,000 the same way.
Seed 7, the best new seed, fell by 7,633 in its last 1,200 s but had 32,157
left after 12,349 s. Of twelve seeds of this netlist over the two rounds,
none routed within about 4.3 h of routing, where the one seed of 4cde758 that
routed took 4.1 h, and a run cannot last longer than the machine it runs on
is left to it. So `make pnr` and `make pnr-seeds` still have no result at
307fe4c, and the routed figures of the README still come from seed 2 of
4cde758. Routing demand at 90.6 % of the logic cells is what keeps router1
searching, and the core_clk miss of 4cde758 (67.67 MHz) comes from the RTL
of the lane's open handshake, so a routed and closed image of this RTL needs
that handshake registered and the fill brought down, not another seed.

Synthesis options do not bring the fill down. `flow/synth.sh` of 64bd9d1
with `SYNTH_OPTIONS=-abc9` wrote the same cell counts as the default (the
default already maps with abc9) and packed into the same 75,758 logic cells;
with `-nowidelut` it wrote no PFUMX or L6MUX21 (4,587 and 254 in the
default), 14 more LUT4, and packed into 75,792 (90.6 %). Neither was placed.

## Layout round at 307fe4c

The RTL of 307fe4c is that of 4cde758 with the lane writer's wait through a
core reset's FIFO drain, for which each packet FIFO gives the lane its
`wr_held`. Its netlist from `make synth` (the synthesis key of `make test`
from a clean clone of 307fe4c) packs into 75,758 of 83,640 logic cells
(90.6 %), 46,446 flip-flops, 199 DP16KD and 154 MULT18X18D. Seeds 2, 11, 8,
9, 5, 3 and 10 ran side by side as `make pnr-seed-N` (static placer,
`--threads 3`) on 15 cores, started as soon as the netlist was written, beside
`make sim`, the long simulations, the release checks and one
continuous-integration run of 1,668 s in the first 100 minutes.

Placer estimates, in MHz (tx_eclk 985.22 and tx_eclk90 1303.78 on every seed):

| Seed | core_clk | rx_sclk | tx_sclk | ctrl_clk | rx_clk |
|---|---:|---:|---:|---:|---:|
| 2 | 53.37 | 143.10 | 137.99 | 71.74 | 570.13 |
| 3 | 64.54 | 107.28 | 115.19 | 59.69 | 613.50 |
| 5 | 46.78 | 135.26 | 141.84 | 70.46 | 570.13 |
| 8 | 62.13 | 123.72 | 138.68 | 67.77 | 532.48 |
| 9 | 49.94 | 137.68 | 130.29 | 71.31 | 613.50 |
| 10 | 58.43 | 99.53 | 125.99 | 81.91 | 570.13 |
| 11 | 56.91 | 124.86 | 99.45 | 82.21 | 570.13 |

The change (13 more LUT4 before pack, 11 fewer logic cells after) moved
every placement, so no estimate repeats one of 4cde758 (seed 2 core_clk
53.37 MHz against 54.97). The best core_clk estimate, 64.54 MHz on seed 3,
is above the best of 4cde758 (56.87 MHz) and of b563097 (62.83 MHz).
Simulated annealing took 710 to 1,385 s. After about 5,500 to 6,200 s of
routing, seeds 2, 8 and 9 had 145,087 to 158,947 arcs left and fell by 7,679
to 12,633 in 1,200 s, so none could finish in the time left, and they were
stopped by hand to leave the machine to the four nearest. Router1 of about
323,200 arcs stood at:

| Run | Arcs | Left | Routing time | Router iterations | Change in the last 1,200 s | Outcome |
|---|---:|---:|---:|---:|---:|---|
| static, seed 2 | 323,215 | 145,087 | 5,523 s | 513,000 | 12,633 fewer | stopped by hand |
| static, seed 11 | 323,238 | 25,385 | 15,939 s | 1,136,000 | 2,082 fewer | still routing when this record was written |
| static, seed 8 | 323,317 | 156,095 | 6,181 s | 419,000 | 12,294 fewer | stopped by hand |
| static, seed 9 | 323,226 | 158,947 | 5,712 s | 462,000 | 7,679 fewer | stopped by hand |
| static, seed 5 | 323,159 | 52,556 | 16,169 s | 833,000 | 5,685 fewer | still routing when this record was written |
| static, seed 3 | 323,372 | 54,619 | 16,152 s | 1,044,000 | 1,004 fewer | still routing when this record was written |
| static, seed 10 | 323,214 | 31,000 | 15,602 s | 1,018,000 | 1,907 fewer | still routing when this record was written |

All four seeds left slowed down in the last hour: seed 11 fell from 40,981
arcs left to 25,385 between about 10,300 and 15,939 s, and seed 10 from
54,646 to 31,000, each by about 2,000 in the last 1,200 s. Seed 11 of 4cde758
slowed the same way near 26,000. No seed of 307fe4c had routed when this
record was written, 4 h 55 min after the start, and the runs were then ended. So
`make pnr` and `make pnr-seeds` have no result at this commit, and the routed
figures of the README still come from seed 2 of 4cde758. A next run of
seeds 10 and 11 alone, started first thing with the machine to itself, is
the nearest way to a routed image of this RTL, since the placements repeat.

## Closing round at 4cde758

The RTL of 4cde758 is that of b563097 with the transmitter's latency
pairing by symbol number (f59e556, 4cde758). Its netlist came from
`make synth` at 92214fc and packs into 75,769 of 83,640 logic cells
(90.6 %), 46,446 flip-flops, 199 DP16KD and 154 MULT18X18D. Seeds 5, 2, 3,
8, 9, 10 and 11 ran side by side as `make pnr-seed-N` at 92214fc (static
placer, `--threads 3`) on 15 cores, beside the release checks in the
first hour of routing and one continuous-integration run of 1,672 s later. An earlier run of the same netlist and flow on seeds 1 to 12 was
ended by a machine restart after about 3,600 s of routing. The placer
estimates of the seeds that both runs placed agree to the last digit, so
the placements are repeatable, and the estimates of seeds 1, 4, 6, 7 and 12
below come from the earlier run.

Placer estimates, in MHz (tx_eclk 985.22 and tx_eclk90 1303.78 on every seed):

| Seed | core_clk | rx_sclk | tx_sclk | ctrl_clk | rx_clk |
|---|---:|---:|---:|---:|---:|
| 5 | 52.93 | 138.20 | 126.10 | 73.25 | 570.13 |
| 1 | 45.13 | 135.78 | 129.99 | 77.58 | 532.48 |
| 2 | 54.97 | 130.84 | 106.32 | 59.32 | 613.50 |
| 3 | 53.07 | 101.41 | 134.17 | 69.85 | 499.50 |
| 4 | 47.42 | 126.14 | 106.88 | 65.86 | 613.50 |
| 6 | 56.87 | 114.56 | 145.43 | 71.62 | 570.13 |
| 7 | 50.70 | 124.41 | 134.64 | 76.84 | 570.13 |
| 8 | 52.69 | 87.45 | 134.73 | 60.14 | 570.13 |
| 9 | 53.63 | 137.68 | 110.27 | 74.70 | 613.50 |
| 10 | 54.53 | 102.70 | 122.87 | 72.68 | 532.48 |
| 11 | 44.60 | 142.67 | 132.33 | 75.05 | 532.48 |
| 12 | 44.91 | 103.15 | 114.32 | 81.38 | 613.50 |

The best core_clk estimate (56.87 MHz, seed 6) is below the best of
b563097 (62.83 MHz, seed 2), and the fill rose from 90.4 % to 90.6 %. Simulated annealing took 922 to 1,388 s per seed against
364 to 611 s in the earlier run, and router1 reached the same arc counts
about 2.3 times later (seed 2: 38,987 arcs left after about 3,600 s then,
39,007 after 8,186 s here), so this machine ran about 2.3 times slower.
Seeds 5, 3 and 10 were stopped by hand after 8,023 to 8,484 s of routing,
and seeds 8 and 9 after 8,747 and 8,895 s, to leave the machine to the two
seeds nearest to the end. Seed 2 routed. Router1 of about 323,300 arcs
stood at:

| Run | Arcs | Left | Routing time | Router iterations | Change in the last 1,200 s | Outcome |
|---|---:|---:|---:|---:|---:|---|
| static, seed 5 | 323,229 | 149,831 | 8,023 s | 438,000 | 6,006 fewer | stopped by hand |
| static, seed 2 | 323,331 | 0 | 14,625 s | 1,094,787 | 18,588 fewer | routed, placed and routed in 16,829 s |
| static, seed 3 | 323,351 | 115,704 | 8,373 s | 588,000 | 9,428 fewer | stopped by hand |
| static, seed 8 | 323,273 | 74,591 | 8,747 s | 738,000 | 11,037 fewer | stopped by hand |
| static, seed 9 | 323,395 | 77,591 | 8,895 s | 703,000 | 6,833 fewer | stopped by hand |
| static, seed 10 | 323,232 | 122,537 | 8,484 s | 593,000 | 8,055 fewer | stopped by hand |
| static, seed 11 | 323,328 | 26,466 | 15,566 s | 1,180,000 | 3,858 fewer | still routing when this record was written |

In the earlier run, after about 3,600 s of routing, router1 had 38,987 arcs
left on seed 2, 65,634 on 11, 75,255 on 8, 82,137 on 9, 111,974 on 3,
122,091 on 10, 134,108 on 12, 137,740 on 1, 146,779 on 5, 160,296 on 4,
167,348 on 7 and 208,859 on 6.

The stopped seeds fail `make pnr` as they should: with no report and no
configuration, `flow/timing.py` takes the placer estimates from the log and
marks core_clk missed, and `flow/bitstream.py` fails on the missing
configuration.

Seed 2 is the first routed image of this RTL. `make pnr` failed on it on
core_clk alone; every other clock, hold, every crossing and SPI route bound,
the reset global lines and the pack passed, and `ecppack` wrote a
2,389,007-byte image. The picture is `placement_4cde758_seed2.png`.

| Clock | Target | c75cc41, seed 1 | 4cde758, seed 2 |
|---|---:|---:|---:|
| core_clk | 90 MHz | 76.07 MHz | 67.67 MHz |
| rx_sclk | 150 MHz, constrained at 155.11 | 167.87 MHz | 165.95 MHz |
| tx_sclk | 150 MHz | 123.03 MHz | 154.82 MHz |
| ctrl_clk | 50 MHz | 97.63 MHz | 96.09 MHz |
| rx_clk | 300 MHz, constrained at 310.27 | 419.82 MHz | 522.19 MHz |
| tx_eclk | 300 MHz | 1060.45 MHz | 1060.45 MHz |
| tx_eclk90 | 300 MHz | 1041.67 MHz | 1041.67 MHz |

```
core_clk                          90.00       67.67  -24.8% MISS
rx_sclk                          155.11      165.95    7.0% ok
tx_sclk                          150.01      154.82    3.2% ok
hold violations reported: 0
place and route time: 16829 s
FAIL: core_clk
rx_clk       async             1.20      1.34 ok
tx_eclk      async             1.06      1.40 ok
tx_eclk90    async             1.21      1.40 ok
spi_sck                        0.91      3.50 ok
spi_miso                       0.81      3.50 ok
spi_sck less spi_mosi         -0.09      3.50 ok
spi_sck less spi_cs_n          0.13      3.50 ok
PASS: every crossing within its bound
PASS: build/flow/pnr-static-seed2/deprec.bit, 2389007 bytes
postroute: clocks.rx_reset_global on a global line to 643 pins
postroute: clocks.core_reset_global on a global line to 1426 pins
```

The SPI route bounds, rx_sclk at 155.1 MHz and the 1.34 ns input STOP bound
are met on the device for the first time. tx_sclk now meets 150 MHz: its
worst path runs from the transmitter's holding register `tx.hold` through
`report_sync.src_primed` and `tx.pair_same` to a clock enable, 6.46 ns with
5.15 ns of routing around (105,18) to (116,25). The worst core_clk path is
the open handshake between lane 0's front end and its engine, 14.78 ns with
11.36 ns of routing: from the front end's `sample_stream` at (22,4) over a
3.31 ns route to the engine's size decode `open_size12` at (44,39), back
over 2.79 ns to the front end at (34,5), through the allocation RAM write
enable, `open_fire` and the close pop into `sample_stream` again. It is the
path that limited c75cc41 (13.15 ns with 9.61 ns of routing), with the size
decode placed 35 rows from the rest of the handshake. Registering that
handshake, which the RTL of 4cde758 does not, is the next step for core_clk.
The worst ctrl_clk path (SPI address to register read data, 10.41 ns) has
about half its 20 ns period.

Seed 2, the only seed that routed in the time the runs were left, is now the
committed seed (`SEED ?= 2` in `mk/flow.mk`), with seeds 11, 8 and 9, the
next nearest to the end, as the others of `make pnr-seeds`. No second seed
routed, so the table of `make pnr-seeds` has no result.


## Fault round at b563097

This round mended faults of the receiver, engine, lanes, transmitter, async
FIFO and SPI slave, constrained the receive domain at 3.4 % over nominal
(rx_clk 310.2 MHz, rx_sclk 155.1 MHz), bounded the SPI routes and the input
STOP route at 1.34 ns, gave the tx reset five kept copies placed by their
loads, and registered the transmitter's latency-report path (three stages
and a holding register), which limited tx_sclk at c75cc41. The image packs
into 75,648 of 83,640 logic cells (90.4 %), 46,427 flip-flops, 199 DP16KD
and 154 MULT18X18D. `make pnr-seeds` ran seeds 5, 1, 2 and 3 of b563097 side
by side (static placer, `--threads 3`), and a run of the same flow on the RTL
without the engine's read-out per group (528fcb7) and the lane writer and
async FIFO mends (05a9aa8) ran seeds 5 and 1 beside it, started 16 minutes
earlier. The transmitter's later changes (f59e556, 4cde758) were not laid
out.

Placer estimates, in MHz:

| Run | core_clk | rx_sclk | tx_sclk | ctrl_clk | rx_clk | tx_eclk | tx_eclk90 |
|---|---:|---:|---:|---:|---:|---:|---:|
| b563097, seed 5 | 62.73 | 124.02 | 132.31 | 81.50 | 613.50 | 985.22 | 1303.78 |
| b563097, seed 1 | 58.08 | 123.37 | 140.39 | 74.02 | 613.50 | 985.22 | 1303.78 |
| b563097, seed 2 | 62.83 | 147.38 | 120.55 | 73.95 | 432.53 | 985.22 | 1303.78 |
| b563097, seed 3 | 42.69 | 156.91 | 141.50 | 81.09 | 613.50 | 985.22 | 1303.78 |
| without 05a9aa8 and 528fcb7, seed 5 | 65.08 | 89.09 | 107.45 | 76.48 | 613.50 | 985.22 | 1303.78 |
| without 05a9aa8 and 528fcb7, seed 1 | 54.34 | 133.14 | 107.60 | 79.88 | 613.50 | 985.22 | 1303.78 |

The tx_sclk estimates of b563097 (120.55 to 141.50 MHz) are above those of
c75cc41 (78.55 to 122.17), but the run without the engine and writer changes,
which had the same transmitter, gave 107.5 MHz on both seeds, so the
estimates follow the placement of the whole image more than the report
stages. None of the six runs finished routing before this record
was written. Router1 of 322,831 arcs stood at:

| Run | RTL | Arcs left | Routing time | Change in the last 1,200 s |
|---|---|---:|---:|---:|
| static, seed 5 | b563097 | 69,161 | 9,831 s | 5,307 fewer |
| static, seed 1 | b563097 | 109,246 | 9,738 s | 6,741 fewer |
| static, seed 2 | b563097 | 75,094 | 9,578 s | 7,522 fewer |
| static, seed 3 | b563097 | 91,316 | 9,714 s | 3,243 fewer |
| static, seed 5 | b563097 without 05a9aa8 and 528fcb7 | 133,670 | 10,499 s | 6,777 fewer |
| static, seed 1 | b563097 without 05a9aa8 and 528fcb7 | 38,048 | 10,893 s | 9,832 fewer |

Router1 moves more slowly than on c75cc41, whose best seed finished after
10,019 s of routing with 24,751 arcs left at 7,762 s. The fill grew from
89.4 % to 90.4 %, and the six runs shared the machine with simulations and
two continuous-integration runs. No routed image of this RTL exists, so
`make pnr` and `make pnr-seeds` have no result, and the SPI route bounds, the
155.1 MHz rx_sclk and the 1.34 ns input STOP bound are not yet checked on the
device. No placement picture was written, because nextpnr writes its
placement only at the end of routing.

The core_clk path that limited c75cc41, the open handshake between a lane's
front end and its engine in one cycle, was not changed in this round. A
registered handshake and an image near 80 % of the logic remain the next
steps for core_clk, and a routed run of the current RTL for the rest.


## Closure round at c75cc41

The closure round changed every unit and the flow against the causes that
the routed run of 751ed73 named:

| Cause at 751ed73 | Change | Commit |
|---|---|---|
| radix-5 path of two multipliers and 9.36 ns of routing (core_clk) | every multiplier pin of the radix units driven by its own register | 1abbf62 |
| write-data selects and group registers fanned out to every bank (two thirds of router2's overuse) | one kept write register and group copy per bank | 1abbf62 |
| core_clk reset on general routing to 3,189 flip-flops | resets kept on control state only (1,353 left), the rx and core resets on DCCA global lines | 1abbf62, ef6cdde, b05785e, c75cc41 |
| transmitter grant, 8 LUT levels (tx_sclk) | grant decision and read side registered, about 4 levels | 5b2681e |
| STOP synchronizer of tx_eclk90 placed away from its flop, tx STOP route 1.47 ns | chains bound beside the STOP flops, STOP routes routed and locked before the router | c75cc41 |

Each unit was timed alone first (engine 129.52, 125.00 and 123.03 MHz;
lane 119.59, 126.87 and 124.95 MHz; receiver 214.1, 211.6 and 205.8 MHz;
transmitter 199.24, 201.05 and 195.54 MHz; no hold violation). The image
packs into 74,809 of 83,640 logic cells (89.4 %), 45,725 flip-flops, 199
DP16KD and 154 MULT18X18D. `make pnr-seeds` ran seeds 5, 1, 2 and 3 side by
side in a checkout of c75cc41 (static placer, `--threads 3`), each with its
own folder.

Lane regions were tried on placement alone before the wave (`FLOORPLAN`),
with these placer estimates on the RTL of 751ed73 with the reset buffers added:

| Placement | Wirelength | core_clk | rx_sclk | tx_sclk |
|---|---:|---:|---:|---:|
| static, seed 5, no regions | 725,637 | 59.13 | 96.50 | 86.11 |
| static, seed 5, wide bands | 774,814 | 57.06 | 141.34 | 147.02 |
| static, seed 5, quadrants | 698,876 | 58.39 | 135.98 | 123.35 |
| static, seed 1, quadrants | 716,509 | 63.07 | 139.51 | 123.35 |
| heap, seed 5, no regions | 845,073 | 44.45 | 152.00 | 103.17 |

Narrow bands found no legal placement with either placer. A routed trial
with quadrants had 187,922 arcs left after 788 s of routing against 81,984
after 908 s without regions, so the regions stay off and the floorplan of
the image is the bound cells alone (specification, floorplan).

A routed trial of the flow (`make pnr-trial`, `lanes[3].lane` emptied, seed
1) met both edge clocks with the bound chains (tx_eclk 1060.45 and
tx_eclk90 1041.67 MHz against 300, 187.79 at 751ed73) and held every STOP
route within 1.4 ns (1.20, 1.06 and 1.21 ns), with the upper transmit route
locked at 0.65 ns. Its core_clk reached 55.04 MHz with one lane spread from
(60,20) to (112,83).

Placer estimates of the wave, in MHz:

| Seed | core_clk | rx_sclk | tx_sclk | ctrl_clk | tx_eclk | tx_eclk90 |
|---|---:|---:|---:|---:|---:|---:|
| 5 | 60.83 | 128.29 | 95.43 | 76.76 | 985.22 | 1303.78 |
| 1 | 58.96 | 137.02 | 78.55 | 62.54 | 985.22 | 1303.78 |
| 2 | 57.23 | 121.46 | 113.57 | 76.48 | 985.22 | 1303.78 |
| 3 | 59.46 | 127.29 | 122.17 | 89.16 | 985.22 | 1303.78 |

Seed 1 placed and routed in 11,051 s (router1 10,019 s) and was packed by
`ecppack` into a 2,389,007-byte image; `make pnr` failed on it on core_clk
and tx_sclk. Seeds 5, 2 and 3 had not finished routing when this record was
written, so `make pnr-seeds` has no result yet. The state of router1 then:

| Run | RTL | Arcs | Left | Routing time | Change in the last 1,200 s |
|---|---|---:|---:|---:|---:|
| static, seed 5 | c75cc41 | 319,652 | 68,783 | 10,404 s | 10,194 fewer |
| static, seed 1 | c75cc41 | 319,705 | 0 | 10,019 s | routed |
| static, seed 2 | c75cc41 | 319,601 | 150,221 | 10,392 s | 6,427 fewer |
| static, seed 3 | c75cc41 | 319,718 | 78,958 | 10,430 s | 4,769 fewer |
| static, seed 5, flow of 751ed73 | 1abbf62 | 319,372 | 0 | 13,884 s | routed |

| Clock | Target | 751ed73, seed 5 | c75cc41, seed 1 |
|---|---:|---:|---:|
| core_clk | 90 MHz | 76.90 MHz | 76.07 MHz |
| rx_sclk | 150 MHz | 172.65 MHz | 167.87 MHz |
| tx_sclk | 150 MHz | 139.72 MHz | 123.03 MHz |
| ctrl_clk | 50 MHz | 103.39 MHz | 97.63 MHz |
| rx_clk | 300 MHz | 415.97 MHz | 419.82 MHz |
| tx_eclk | 300 MHz | 329.38 MHz | 1060.45 MHz |
| tx_eclk90 | 300 MHz | 187.79 MHz | 1041.67 MHz |

```
core_clk                          90.00       76.07  -15.5% MISS
tx_sclk                          150.01      123.03  -18.0% MISS
tx_eclk90                        300.03     1041.67  247.2% ok
hold violations reported: 0
place and route time: 11051 s
FAIL: core_clk, tx_sclk
tx_eclk      async             1.06      1.40 ok
tx_eclk90    async             1.21      1.40 ok
PASS: every crossing within its bound
PASS: build/flow/pnr-static-seed1/deprec.bit, 2389007 bytes
postroute: clocks.core_reset_global on a global line to 1354 pins
```

Both edge clocks, every STOP route and every other crossing are now within
their bounds on the whole image, hold is met, and the reset DCCAs drive
their global lines. The worst core_clk path is the open handshake between
lane 2's front end and its engine, 13.15 ns with 9.61 ns of routing: from
the front end's open port through the engine's size decode (`open_size12`)
and allocation RAM write enable to `open_fire`, the close pop and back into
the front end's `sample_stream`, across (24,8), (29,25), (10,6) and (25,9).
The worst tx_sclk path runs from `report_sync.src_primed` at (108,11) to the
transmitter's latency head at (39,11) and back to (115,11), 8.13 ns with
7.05 ns of routing: the latency-report logic was placed on the far side of
the die from the rest of the transmitter. The picture is
`placement_c75cc41_seed1.png`.

Router1 went through the arcs more slowly than on 751ed73: seed 5 of
751ed73 had 26,800 arcs left after 5,078 s of routing and finished after
8,186 s, while the best seed of c75cc41 had 24,751 left after 7,762 s. The
machine was shared with other runs, so the times are only a rough measure,
but the iteration counts agree (751ed73 seed 5 reached 135,197 arcs left at
iteration 439,000, c75cc41 seed 1 128,128 at the same count). The bank
copies and operand registers add 2,720 flip-flops and their nets, so the
routing demand did not fall as the router2 maps of 751ed73 suggested, and
the fill is unchanged at 89.4 %.

Router2 on seed 5 of the same netlist did no better than at 751ed73: its
overused wires fell to 46,569 at the sixth iteration, against 34,039 for
seed 4 of 751ed73, and the run was stopped there.

```
Info:     iter=1 wires=1383618 overused=117652 overuse=145893 archfail=NA
Info:     iter=6 wires=1519995 overused=46569 overuse=47979 archfail=NA
```

A run of 1abbf62 (the receiver and engine changes, the lane, transmitter and
flow of 751ed73, seed 5) placed and routed in 14,996 s (router1 13,884 s),
after holding between 6,000 and 9,800 arcs for about 2,500 s. It is the first
routed image with the pipelined engine, and its picture is
`placement_1abbf62_seed5.png`: each lane now sits in a region of its own.

| Clock | Target | 751ed73, seed 5 | 1abbf62, seed 5 |
|---|---:|---:|---:|
| core_clk | 90 MHz | 76.90 MHz | 82.80 MHz |
| rx_sclk | 150 MHz | 172.65 MHz | 122.35 MHz |
| tx_sclk | 150 MHz | 139.72 MHz | 124.97 MHz |
| ctrl_clk | 50 MHz | 103.39 MHz | 117.43 MHz |
| rx_clk | 300 MHz | 415.97 MHz | 317.06 MHz |
| tx_eclk | 300 MHz | 329.38 MHz | 235.79 MHz |
| tx_eclk90 | 300 MHz | 187.79 MHz | 158.76 MHz |

No hold violation was reported, and every crossing was within its bound
(the STOP routes 1.28, 1.06 and 1.26 ns against 1.4). The radix-5 path is
gone from the top. The worst paths now are these:

```
core_clk  11.9 ns  lanes[0] front pending_status -> engine open_size12 (87,75) -> alloc_mem WRE (122,84) -> (69,78)
rx_sclk    8.2 ns  lanes[3].record_fifo.wr_push (72,71) -> (69,47) -> rx lane writer memory address (38,39) -> (61,39)
tx_sclk    8.0 ns  tx_reset_state.d (36,14) -> (123,41), the tx_sclk reset on general routing, 5.21 ns of route
```

The core_clk path is the handshake by which the lane's front end opens a
user in the engine: it runs through the engine's size decode and allocation
RAM and back into the front end in one cycle, over 2.4 to 2.8 ns routes.
The rx_sclk path runs from the record FIFO of lane 3, placed with its lane,
to the receiver's writer across the die. The tx_sclk path is the transmit
reset, which c75cc41 leaves on general routing because the eight global
lines that reach logic are taken. The transmitter and edge clocks of this
run are those of the old transmitter and flow, which c75cc41 replaces. These
three paths are the next to pipeline or relocate: a registered open
handshake between front end and engine, a register stage on the record
FIFO's write side (or the FIFO placed with the receiver), and the tx reset
on a register tree.

No picture is committed for seeds 5, 2 and 3, because nextpnr writes the
placed image only when routing ends.

The pipelined engine took core_clk from 76.90 to 82.80 MHz on the image of
1abbf62, and the radix-5 path left the top of the report on both routed
images. On c75cc41 the worst core_clk path is the same front-end open
handshake as on 1abbf62, over longer routes (76.07 MHz), and the transmit
path left on general routing or placed apart limits tx_sclk. The routing
demand at this fill did not fall: router1 took 10,019 s on the seed that
finished and router2 diverged sooner than before. Closing the image needs a
registered open handshake between front end and engine, the transmitter's
latency logic kept with the rest of the transmitter (or a register stage on
its report path), the tx_sclk reset off general routing, and the fill
brought down toward 80 %, before the four seeds are run again.

## Whole image at 751ed73

After the third area round the image packs into 74,428 of 83,640 logic
cells (89.0 %), 43,005 flip-flops, 199 of 208 DP16KD and 154 of 156
MULT18X18D (`runs/synth`). Its netlist came from `make synth` in a checkout
of 751ed73 and was placed and routed by `make pnr` with the static placer on
seeds 1, 2, 3 and 5 and the heap placer on seed 1, side by side, each with
`--threads 3` for the placer, and router1 ran on all five. Two further runs
used router2 (static seeds 4 and 6), and one the static placer with each
lane confined to a column band (seed 7, `FLOORPLAN_BANDS` in
`flow/preplace.py`).

Seed 5 placed and routed, the first whole image to do so. `make pnr` failed
on it, as expected at this stage, on three clocks and one crossing bound.
The other runs had not finished routing when this record was written.

| Clock | Target | After placement | Routed, seed 5 |
|---|---:|---:|---:|
| core_clk | 90 MHz | 60.02 MHz | 76.90 MHz |
| rx_sclk | 150 MHz | 136.80 MHz | 172.65 MHz |
| tx_sclk | 150 MHz | 109.05 MHz | 139.72 MHz |
| ctrl_clk | 50 MHz | 91.44 MHz | 103.39 MHz |
| rx_clk | 300 MHz | | 415.97 MHz |
| tx_eclk | 300 MHz | | 329.38 MHz |
| tx_eclk90 | 300 MHz | | 187.79 MHz |

```
core_clk                          90.00       76.90  -14.6% MISS
tx_sclk                          150.01      139.72   -6.9% MISS
tx_eclk90                        300.03      187.79  -37.4% MISS
hold violations reported: 0
place and route time: 8995 s
FAIL: core_clk, tx_sclk, tx_eclk90
tx_eclk      async             1.47      1.40 OVER
FAIL: tx_eclk->async
```

The worst core_clk path runs inside the radix-5 unit of lane 0 (`three_1`
to `ahr`), 13.00 ns with 9.36 ns of routing. The worst tx_sclk path runs
from a lane's view flag to the grant (`view_ready` to `granted_one`),
7.16 ns with 5.32 ns of routing, the consume decision that also limits the
transmitter alone. The tx_eclk90 path is the last stage of the STOP
synchronizer of the 90-degree clock (`stop_sync90_bit` into
`stop_sync90`), 5.33 ns with 2.58 ns of routing, because the chain is not
placed next to the STOP flop bound at X124/Y48. The STOP route of the
upper transmit bank takes 1.47 ns (1.07 ns of routing) from its flop at
X124/Y45 to the ECLKSYNCB, 0.07 ns over the bound; the receive one takes
1.34 ns and the 90-degree one 1.10 ns. Every other crossing is within the
tightest bound of its clock pair (`flow/crossings.py`, 24 pairs, 20 of them bounded), among
them the FIFO and handshake pairs between rx_sclk, core_clk and tx_sclk at
1.17 to 1.45 ns against 6.67 ns. nextpnr reported no hold violation. The
paths between the two lanes of a pair through the shared divider are
core_clk paths and are inside the 76.90 MHz figure.

The placement estimates of the six placements follow.

| Run | core_clk | rx_sclk | tx_sclk | ctrl_clk | SA refinement |
|---|---:|---:|---:|---:|---:|
| static, seed 1 | 53.46 | 124.02 | 117.81 | 92.16 | 754 s |
| static, seed 2 | 58.20 | 125.13 | 106.88 | 103.14 | 787 s |
| static, seed 3 | 61.36 | 109.79 | 96.64 | 97.22 | 666 s |
| static, seed 5 | 60.02 | 136.80 | 109.05 | 91.44 | 470 s |
| heap, seed 1 | 58.61 | 131.23 | 90.16 | 84.05 | 1,108 s |
| static, seed 7, lane bands | 54.49 | 108.32 | 148.92 | 140.39 | 549 s |
| Target | 90 | 150 | 150 | 50 | |

The table gives nextpnr's estimates after placement in MHz. On the trial of
6caebc4 the routed core_clk came out 36 % above its placement estimate
(56.87 to 77.49 MHz).

| Run | Arcs | Left | Routing time | Trend |
|---|---:|---:|---:|---:|
| static, seed 1 | 319,290 | 59,051 | 10,274 s | 4,301 fewer in the last 600 s |
| static, seed 2 | 319,182 | 68,363 | 10,279 s | 2,005 fewer in the last 600 s |
| static, seed 3 | 319,156 | 37,219 | 11,074 s | 4,423 fewer in the last 600 s |
| static, seed 5 | 319,114 | 0 | 8,186 s | routed |
| heap, seed 1 | 319,381 | 147,424 | 10,650 s | 1,982 fewer in the last 600 s |
| static, seed 7, bands | 319,361 | 112,953 | 6,802 s | 4,924 fewer in the last 600 s |

Router1 works through the arcs at a steady rate until the remaining arcs
compete for the same wires, and then rips up about as many as it routes.
The trial of 6caebc4 (93 % of the logic, one lane empty) went through that
phase and finished. The whole image at 1f9c836 (94.8 %) held between 68,000
and 72,000 arcs for 25 minutes on seed 2 and near 166,000 on seed 1. At
751ed73 seed 5 went through that phase: it was down to 662 arcs after
7,732 s, held near 600 for about six minutes and finished after 8,186 s.
The other seeds were still between 37,000 and 148,000 arcs after 6,800 to
11,100 s.

Router2 repeated the pattern of c9d4201: on seed 4 the overused wires fell
to 33,422 at its seventh iteration and then rose again (50,069 at the
13th), and the run was stopped. Its congestion maps on seed 6 (`--router2-heatmap`)
show where the demand lies at that iteration. Of 37,644 overused wires,
8,496 are V02, 7,216 H06, 6,209 H02 and 2,863 H01 wires. H06, the
six-tile horizontal wire, is the scarcest, with 11.8 % of the wires in use
overused. By place, 60 % of the overuse lies in columns 30 to 70 of the 126,
the middle third of the die, with peaks around rows 22 and 62 to 69.

```
WIRE_TYPE_V02,49616,133888,8288,204,4
WIRE_TYPE_H06,34494,53794,6914,294,8
WIRE_TYPE_H02,48898,135901,6073,134,2
```

The routed placement of seed 5 is in `placement_751ed73_seed5.png`. The
picture of seed 1 (`placement_751ed73_seed1.png`, from `nextpnr-ecp5
--no-route` with the options of `make pnr` seed 1, whose placement came out
identical, same legalised HPWL and annealing figures) shows the four lanes
in large blocks, but two of them split in two: lane 2 (green) between the
top and the bottom right, lane 3 (yellow) between the bottom left and the
middle right. The receiver (purple) sits on the left next to its pins, the
transmitter (grey) top right.

## STOP retiming flops

The routed trial of 6caebc4 put the transmit STOP flops of both transmit
banks 5.10 and 5.09 ns of routing from their ECLKSYNCB, against the
specification's bound of 1.4 ns, although `make pnr-pins` had routed them
in 1.29 ns on the phy test top. `flow/preplace.py` now binds each of the
five STOP flops to a slice next to its ECLKSYNCB before placement (X2/Y45,
X2/Y47, X124/Y45, X124/Y47, X124/Y48). A first binding put the tx_eclk and
tx_eclk90 flops into slices A and B of one tile, which nextpnr reported
only as a failed post-placement validity check and routed anyway, so the
script now asks nextpnr whether every bound site is valid and stops
otherwise; it stopped on that binding. The runs above all used the second
binding, and none logged a validity error.

## Floorplan

The heap placer found no legal placement once the lane cells were confined
to column bands, with bands of 39 to 41 columns overlapping by 11 to 15, or
of 49 to 61 columns overlapping by 30, both with and without the packed
carry cells. Without bands it placed the image. The static placer placed
the image with the wide bands on seed 7. Its solver does not see the bands,
so the cells are moved into them at legalisation and by annealing, and its
placement estimates sit near the unconstrained runs (core_clk 54.49 MHz).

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

The image routes at 89 % of the logic with router1 on one placement of six
in 2 h 16 min, and router2 does not converge. The congestion maps point at
the IDFT engines: 67 % of the overuse at router2's seventh iteration sits on
nets of the four engines (38 % in the pass datapath, 29 % in the engine
control, mostly the write data selects and the group registers `r_group`
and `wk_group` that fan out to every bank), 22 % on the rest of the lanes
and 11 % outside them. The single worst net is the core_clk reset
(`core_reset_state.d`, 308 overused wires), which reaches the LSR input of
3,189 flip-flops over general routing instead of a global buffer. The next steps are
a registered copy of each engine group register per bank, the core reset on
a DCCA, and, before any new full-size run, an image near 80 % of the logic,
which is what the trial that routed had left free in one corner. The
transmit STOP flops need their synchronizer chains bound next to them, and
the upper transmit bank's flop a site nearer its ECLKSYNCB. More seeds of a
routed run and `ecppack` are still to come.
