# Symbol-end rings after repeated rx resets

With an rx reset in payload block 35 of every frame, released at words 7,166
to 7,178, every packet was exact but from the seventh reset on the cut
symbols left later, and symbols 10 to 13 of a 13-reset run left 131.17,
161.67, 131.22 and 100.77 us after their frame end. The RTL before is that of
2b9cceb, and the RTL after is the one committed with this record.

A symbol cut by an rx reset has no last payload word, so `tx_core` gets no
start for it. Its completion waited at the head of the symbol-end rings for
16,383 cycles (109.2 us) before it was reported incomplete, and the next
completion started its own wait only then. Cut symbols complete one a frame
(48 us), so the rings gained one entry about every 86 us. The rings were
full from the fifth cut symbol on, and from the seventh every lane held its
symbol end behind four waiting ones, with the packets of the following symbol
behind that entry. Every lane's packet FIFO filled to 512 entries. The rings emptied only when the start of
the first uncut symbol arrived and made every waiting completion stale. A
probe of the transmitter outside the tree showed, for lane 0 (times in ns):

```
302493 full lane 0 level 0
438626 take_complete symbol 3 match 0 stale 1 waited 1
438640 end_pop lane 0 symbol 7 count 3 level 455
547880 take_complete symbol 4 match 0 stale 1 waited 1
547893 end_pop lane 0 symbol 8 count 3 level 512
735600 start symbol 14
735626 take_complete symbol 6 match 0 stale 1 waited 0
```

Until the rings filled, the symbol end of every lane reached the transmitter
before its frame ended, with the packet FIFO empty. With the change below
every cut symbol leaves 0.8 us before its frame end, so the lanes, the engines
and the receiver hold nothing back.

When a lane holds a symbol end behind a full ring and no start waits, the
pairing now reports the oldest completion incomplete at once
(`crowded` in `tx_core`, the same rule in `model/link_out.py`). The new
`cut_symbols` case has eleven such resets and runs in `make sim`.

| Figure | Before | After |
|---|---:|---:|
| 13 resets, latest cut symbol after its frame end | 161.67 us | -0.79 us |
| 13 resets, symbols over 100 us | 4 | 0 |
| 13 resets, `WORST_LATENCY` (symbol 14) | 13,068 cycles, 87.12 us | 4,775 cycles, 31.83 us |
| `cut_symbols`, symbol 10 after its frame end | 113.68 us | -0.80 us |
| `cut_symbols`, cycles with a symbol end held behind a full ring | 123,618 | 15 |
| `cut_symbols`, checks | 39 passed, 5 failed | 44 passed |

```
FAIL frame 10 symbol 10: latency 113.68 us
FAIL transmitter replay: 123618 cycles with a symbol end held behind a full queue, model 18
top cut_symbols: 39 passed, 5 failed
top cut_symbols: 44 passed, 0 failed
```

The before run of `cut_symbols` is of the old RTL against the new model, so
its replay checks fail by design, and its latency check fails on its own.
With ten resets in place of eleven the old RTL stayed within 100 us (symbol
10 at 65.70 us), because the start of the first uncut symbol flushed the
rings in time. That is why `rx_release`, with nine resets, passed.

`make lint`, `make model-test`, `make sim`, `make txctrl-tb` and
`make plants` pass on the new RTL. The 13-reset run still reports no release
128 cycles before a first payload word, which that run was not placed to
meet.

| `tx_core` alone, yosys `synth_ecp5` | Before | After |
|---|---:|---:|
| LUT4 | 1,698 | 1,740 |
| TRELLIS_FF | 1,889 | 1,890 |
| L6MUX21 | 49 | 54 |

A form of the same logic with the held test written separately gave 1,768
LUT4, so most of the difference is mapping noise. The transmitter was not
placed and routed again, and neither was the image, so the effect on the
200 MHz target of `make txctrl-pnr` is not measured. The new term enters the
stale test of the pairing from a register, away from the worst paths
recorded for `tx_core`.
