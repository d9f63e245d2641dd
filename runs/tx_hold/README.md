# Transmit reset of 1 ms under load

`make sim-faults` runs the `tx_hold` case: one 1,200-sample user on every
stream in each of 30 frames, `CONTROL` bit 2 set at the fourth segment of
symbol 2 on stream 0 and cleared at word 2,400 of frame 24, 1.008 ms later.
The RTL before is that of 90b9cec, and the RTL after is the one committed with
this record.

The lane writer held `word_ready` low while its output FIFO was closed between
packets. Every lane therefore stopped at the reset and kept the users it held
until the reopen, and meanwhile its front end dropped the users of the
following symbols for lack of symbol buffer room. After the release the held
users left as good packets up to 1,046 us after their symbol, followed by a
lost packet for every dropped user.

The writer now waits for at most 256 core_clk cycles on a closed FIFO. After
that it takes every word and drops it until the FIFO reopens, so the lane
keeps running and holds no user through the reset. The user cut at the close
is still sent as lost after the reopen, and so is a packet that is still being
dropped at the reopen when no other lost packet waits.

| Figure, `tx_hold` | Before | After |
|---|---|---|
| Symbol 2 | 4 exact, 4 lost, last word 1,046.47 us after its input | 4 lost, 4 with no packet, last word 1,028.50 us after its input |
| Symbols 3 and 4 | exact, 1,029.16 and 1,011.84 us | no packet |
| Symbols 5 to 22 | lost, 964.07 us falling to 151.95 us | no packet |
| Symbols 23 and 24 | lost, 104.17 and 56.40 us | exact, 57.97 us |
| Symbols 25 to 30 | exact, 57.97 to 57.98 us | exact, 57.97 to 57.98 us |
| `FIFO_OVERFLOWS` | 159 | 0 |
| `WORST_LATENCY` | 8,681 cycles, 57.87 us | 8,681 cycles, 57.87 us |

```
     symbol 2: 0 exact, 4 lost, 4 missing
     frame 2 symbol 2: not exact, latency 1028.50 us
     frame 22 symbol 22: not exact, latency none
     frame 23 symbol 23: exact, latency 57.97 us
FAIL register 0114 reads 0, at least 1
top tx_hold: 22 passed, 9 failed
```

The case as committed still requires every user from symbol 3 on to arrive
exact or lost and `FIFO_OVERFLOWS` to reach 1, so `make sim-faults` fails 9
checks on the new RTL: the eight stream checks at packet 2 (symbol 3, user 0,
where symbol 23 arrives) and the overflow count. With symbols 3 to 28 allowed
to have no packet, the overflow floor removed and the recovery bound set to 0
frames, the checker passes 36 of 36 on the same run.

A writer bench outside the tree drove 400 symbols of random packets through
the writer alone with random stalls and closures. With closures of 1 to 60
cycles no packet or symbol-end entry was missing and every cut packet came
back as a well-formed lost packet. With closures of up to 5,000 cycles the
writer never waited more than 250 cycles on a closed FIFO, against 4,698
before.

`make lane-timing` places and routes the lane alone at 120 MHz.

| Figure, one lane with stand-in | Before | After |
|---|---:|---:|
| Flip-flops on the core reset | 148 | 159 |
| TRELLIS_FF, LUT4 | 4,057, 4,302 | 4,068, 4,323 |
| Fmax seed 1 | 119.59 MHz | 126.53 MHz |
| Fmax seed 2 | 126.87 MHz | 128.70 MHz |
| Fmax seed 3 | 124.95 MHz | 122.16 MHz |
| Hold violations, seeds 1 to 3 | 0, 0, 0 | 0, 0, 0 |

The figures before are those recorded at ef6cdde, whose lane RTL is that of
90b9cec, and seed 2 of that RTL gave 126.87 MHz again when routed for this
record. An earlier form of the same logic, which differed only in how one
expression was written, gave 122.19, 117.63 and 124.08 MHz, with the worst
path of seed 2 in the front end's list decode and no writer cell on it. The
whole image was not placed and routed, and `make sim-full` and the coverage
run were not repeated.
