# Full-load top-level simulation

`make sim-full` at commit 0286b1a drives the input pins of `deprec_top` at
600 Mb/s from the twelve frames of `tests/cases/top/full`, decodes the output
pins and compares every packet with the model. All 316 packets matched, no
user was lost, `FIFO_OVERFLOWS` read 0, and the check closed with 32 passed,
0 failed. The Verilator build took 46 s and the 691 us of simulated time 8 s.

Latency runs from the end of input word 6558 of a frame on the pins to the
last bit of that symbol's last packet word on the output pins.

| Symbols | Content | Latency |
|---|---|---|
| 1 to 6 | one 64QAM user of 1,152 or 1,200 per stream, alternating | 66.57 / 67.50 us |
| 7 | 16 users per stream | 52.14 us |
| 8 | one 1,200 user per stream | 67.51 us |
| 9 to 11 | 600 + 600 on streams 0 to 5, ten 108 plus six 12 on 6 and 7 | 60.98, 54.45, 52.57 us |

```
ok   frame 8 symbol 8: latency 67.51 us
ok   register 0118 reads 10110, at most 15000
     worst latency register: 10110 tx_sclk cycles, 67.40 us
top full: 32 passed, 0 failed
```

The worst figure, 67.51 us, is 32.5 us inside the specification's 100 us
limit. The latency model, fitted to the engine's measured pass timing, gives
67.65 us for the same symbols (`runs/latency`). The case has no corrupt
block, reset or clock loss; those are in `make sim` and `make sim-faults`.
