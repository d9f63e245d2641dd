# Full-load top-level simulation

`make sim-full` at commit 751ed73 drives the input pins of `deprec_top` at
600 Mb/s from the twelve frames of `tests/cases/top/full`, decodes the output
pins and compares every packet with the model. All 316 packets matched, no
user was lost, `FIFO_OVERFLOWS` read 0, and the check closed with 32 passed,
0 failed. The Verilator build took 44 s and the 686 us of simulated time 5 s.
The runs at 1f9c836 (second area round) and 0286b1a (before the area rework)
are in the right-hand columns.

Latency runs from the end of input word 6558 of a frame on the pins to the
last bit of that symbol's last packet word on the output pins.

| Symbols | Content | 751ed73 | 1f9c836 | 0286b1a |
|---|---|---|---|---|
| 1 to 6 | one 64QAM user of 1,152 or 1,200 per stream, alternating | 66.37 / 67.35 us | 66.35 / 67.32 us | 66.57 / 67.50 us |
| 7 | 16 users per stream | 46.80 us | 46.78 us | 52.14 us |
| 8 | one 1,200 user per stream | 67.34 us | 67.32 us | 67.51 us |
| 9 to 11 | 600 + 600 on streams 0 to 5, ten 108 plus six 12 on 6 and 7 | 60.81, 54.28, 47.75 us | 60.79, 54.26, 47.73 us | 60.98, 54.45, 52.57 us |

```
harness: 12 frames, 316 packets seen of 316, 102417 link words, stop at 686.2 us
ok   frame 2 symbol 2: latency 67.35 us
ok   register 0118 reads 10086, at most 15000
     worst latency register: 10086 tx_sclk cycles, 67.24 us
top full: 32 passed, 0 failed
```

The worst figure, 67.35 us, is 32.6 us inside the specification's 100 us
limit. The lane's registered record input adds two core_clk cycles (22 ns)
to every symbol against 1f9c836, and the third area round changed no other
cycle. Against 0286b1a, the shorter pass latencies and the divider running
ahead of the demapper take 5.4 us off symbol 7 (16 users per stream) and 4.8 us off
symbol 11. The latency model gives 68.80 us as its worst over its search
(`runs/latency`), and 67.94, 61.40, 54.85 and 48.30 us for symbols of the
same content as 8 to 11, about 0.6 us above these measurements.

The case has no corrupt block, reset or clock loss; those are in `make sim` and `make sim-faults`.
