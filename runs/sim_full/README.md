# Full-load top-level simulation

`make sim-full` at commit 1f9c836 drives the input pins of `deprec_top` at
600 Mb/s from the twelve frames of `tests/cases/top/full`, decodes the output
pins and compares every packet with the model. All 316 packets matched, no
user was lost, `FIFO_OVERFLOWS` read 0, and the check closed with 32 passed,
0 failed. The Verilator build took 49 s and the 686 us of simulated time 5 s.
The run before the area rework (0286b1a) is in the right-hand column.

Latency runs from the end of input word 6558 of a frame on the pins to the
last bit of that symbol's last packet word on the output pins.

| Symbols | Content | 1f9c836 | 0286b1a |
|---|---|---|---|
| 1 to 6 | one 64QAM user of 1,152 or 1,200 per stream, alternating | 66.35 / 67.32 us | 66.57 / 67.50 us |
| 7 | 16 users per stream | 46.78 us | 52.14 us |
| 8 | one 1,200 user per stream | 67.32 us | 67.51 us |
| 9 to 11 | 600 + 600 on streams 0 to 5, ten 108 plus six 12 on 6 and 7 | 60.79, 54.26, 47.73 us | 60.98, 54.45, 52.57 us |

```
harness: 12 frames, 316 packets seen of 316, 102414 link words, stop at 686.2 us
ok   frame 2 symbol 2: latency 67.32 us
ok   register 0118 reads 10083, at most 15000
     worst latency register: 10083 tx_sclk cycles, 67.22 us
top full: 32 passed, 0 failed
```

The worst figure, 67.32 us, is 32.7 us inside the specification's 100 us
limit. The shorter pass latencies and the divider running ahead of the
demapper take 5.4 us off symbol 7 (16 users per stream) and 4.8 us off
symbol 11. The latency model gives 68.75 us as its worst over its search
(`runs/latency`), which was not run on these symbols again.

The case has no corrupt block, reset or clock loss; those are in `make sim` and `make sim-faults`.
