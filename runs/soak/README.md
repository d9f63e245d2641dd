# Long full-load top-level run

`make sim-long` at commit c75cc41 ran the Verilator model of `deprec_top`
through the top-level testbench on 200 symbols of random legal headers, each
stream filled to 1,200 subcarriers, with `rx_clk` at -300 ppm and a 100 ppm
triangular wander over 80 us. It was run on seeds 1, 2 and 3
(`make sim-long SOAK_SEED=2`). The RTL is that of c75cc41, and the tools are
`tools/make_soak.py` and `mk/soak.mk` as committed with this record. Every
run passed. All packets matched the model, no user was lost or flagged,
`FIFO_OVERFLOWS` read 0, and no symbol came near 100 us.

| Figure | Seed 1 | Seed 2 | Seed 3 | Target |
|---|---:|---:|---:|---:|
| Packets exact | 12,355 of 12,355 | 12,195 of 12,195 | 12,415 of 12,415 | all |
| QPSK, 16QAM, 64QAM users | 2,007, 2,035, 8,313 | 2,042, 1,979, 8,174 | 2,063, 1,988, 8,364 | each > 0 |
| Sizes seen | 34 of 34 | 34 of 34 | 34 of 34 | 34 |
| `FIFO_OVERFLOWS`, `FLAGGED_USERS` | 0, 0 | 0, 0 | 0, 0 | 0 |
| Input payload rate at `rx_data` | 6.4019 Gb/s | 6.4019 Gb/s | 6.4019 Gb/s | at least 6.4 |
| LLR rate at `tx_data`, symbols 101 to 199 | 6.0018 Gb/s | 6.0018 Gb/s | 6.0018 Gb/s | at least 6.0 |
| Latency min | 26.39 us | 25.45 us | 28.06 us | |
| Latency median | 43.45 us | 43.35 us | 43.67 us | |
| Latency 99th percentile | 67.39 us | 67.39 us | 67.39 us | |
| Latency max | 67.39 us (symbol 101) | 67.39 us (symbol 101) | 67.39 us (symbol 101) | at most 100 us |
| Worst random symbol | 62.12 us (symbol 102) | 61.76 us (symbol 102) | 61.55 us (symbol 102) | |
| `WORST_LATENCY` | 10,093 cycles | 10,093 cycles | 10,093 cycles | at most 15,000 |
| Simulation, 9,775 us | 75 s | 65 s | 75 s | |
| Whole target | 3 min 14 s | 2 min 48 s | 2 min 55 s | about 60 min |

```
harness: 201 frames, 12355 packets seen of 12355, 1465754 link words, stop at 9775.1 us
top long: 226 passed, 0 failed
ok   packets exact: 12355 of 12355 expected, 12355 decoded
     latency min 26.39 us, median 43.45 us, 99th percentile 67.39 us, max 67.39 us (symbol 101), 200 symbols
ok   input payload rate 6.4019 Gb/s over frames 1 to 199 (9549.1 us), at least 6.4
ok   LLR rate 6.0018 Gb/s over 64QAM symbols 101 to 199 (4750.6 us), at least 6.0
     LLR rate offered by the same symbols at the input: 6.0018 Gb/s
     LLR rate over symbols 2 to 200: 5.0011 Gb/s, offered 5.0138 Gb/s
```

The input rate is the 307,200 payload bits of each of frames 1 to 199 over
the time from the first bit of frame 1 to the first bit of frame 200 on
`rx_data`. The LLR rate is five bits per LLR of symbols 101 to 199 over the
time between the `tx_clk` edges that sample the last bit of symbols 100 and
199 on `tx_data`. The targets are derived in the verification manual (Long
run). Both measured figures sit 0.03 % above the targets because `rx_clk`
runs 300 ppm fast, and the measured LLR rate equals what the same symbols
offer at the input, so no backlog built up over 4.75 ms. The whole-run
figure over every modulation lies 0.25 % under what was offered because its
two edge symbols differ in latency by about 24 us. It is not checked against
a target.

The four symbols of one 64QAM user of 1,200 per stream, which bound the rate
window, set the maximum and the 99th percentile (nearest rank, the 198th of
200). Symbol 102 is the worst random symbol in every seed, because it starts
behind two such symbols.

## Failing inputs

After each passing run the target damages copies of the case or the run and
requires each check to fail. Every one was caught on all three seeds.

```
ok   planted llr:150 in long is caught
ok   planted drop:50 in long is caught
ok   planted lost:198 in long is caught
ok   the expected copy fails: packets exact: 12354 of 12355 expected, 12355 decoded
ok   the late copy fails: latency over 100 us: 1 symbols, first 97 at 102.15 us
ok   the slow_input copy fails: input payload rate 6.3955 Gb/s over frames 1 to 199 (9558.7 us), at least 6.4
ok   the stalled_output copy fails: LLR rate 5.9955 Gb/s over 64QAM symbols 101 to 199 (4755.6 us), at least 6.0
ok   check.py fails on a flipped expected word: stream 0: 1645 packets: packet 825 (user 0 symbol 102 status 0 608 LLR words) differs, at word 2: f9060f87b30f, expected f9060f87b30e
```

## Misses and gaps

In the runs above the check of the receiver's copy of the host limits failed
for one rx_sclk cycle after power-up and was listed as a known miss. The
simulator holds a domain's flops at zero until its reset is first asserted
by a clock edge, so the bench now compares the copy only after the first rx
reset, and the listed miss was removed. Seed 1 was run again after that
change, with the same figures and no failed check.

The following were not run or not checked:

- No run had a positive offset of `rx_clk`. The input rate then falls below
  6.4 Gb/s with the clock, so the rate check would fail without a fault.
- The random headers never reached the latency model's worst sequence
  (68.80 us). Its engine load comes from one particular 16-user mix.
- A case holds at most 255 symbols, because `check.py` keys latency on the
  8-bit symbol number. No run crossed the wrap of the symbol number.
- No corrupt block, reset, clock stop or host write other than
  `CLOCK_GOOD_TIME` was placed in the run. The clip level stayed at 15.
