# Latency and buffer search

```
python3 tools/latency_model.py --json runs/latency/latency.json
python3 tools/latency_model.py --input-pool --json runs/latency/latency_pool.json
```

Each run takes 16 named sequences at four sync phases, 300 random sequences
and 120 mutation steps for each of five objectives, all of eight symbols with
the backlog carried from symbol to symbol, in about 95 s on one core. The
pass latency (32 core cycles for every radix) and the link pipelines are
assumed. The divider (23 cycles, in series with the demapper, so a user costs
``M + 45`` demapper cycles) follows the lane's own description. Both JSON
files hold every figure and the sequences in full.

Both runs fail, on the input buffer. Latency, engine, demapper and link are
within their limits.

```
alternating 48 + 1152 and 1152 + 48               64.18  3528  6152  3648  2400   3648      6     340
alternating 1200 and 12 + 864 + 324 with 1200     61.41  3207  6156  4788  2400   3600      5     512
search for input buffer                           51.97  3411  6166  4800  2508   3648     18     402
peaks: worst_us 64.18, engine_load 3528, link_words 6656, input_buffer 4800, work_memory 2532, symbol_buffer 3960, output_fifo 512, input_fifo 18
arbitration mismatches against model/link_out.py: 0
sustained engine time per lane 4262 cycles of 4320 (two streams of 216 216 324 12 216 216)
demapper time per lane 3841 cycles of 4320 (two streams of 12 12 12 12 12 12 12 12 12 12 12 12 12 12 60 972)
FAIL input buffer 4800 over 4096 samples
```

| Figure | Worst found | Limit | Case |
|---|---:|---:|---|
| Latency, last input sample to last packet word | 64.18 us | 100 us | 48 + 1152 alternating with 1152 + 48 |
| Engine load per lane | 3,528 cycles | 4,320 | 48 + 1152 on both streams |
| Engine time with pass latency, gap scheduling | 4,262 cycles | 4,320 | 12 + 4 x 216 + 324 on both streams |
| Demapper time per lane | 3,841 cycles | 4,320 | 16 users filling both streams |
| Output link load | 6,656 words | 7,200 | 10 x 108 + 5 x 12 + 60 at 64QAM |
| Input buffer, space returned in open order | 4,800 samples | 4,096 | search, and 4,788 constructed |
| Input buffer, space returned at once | 4,152 samples | 4,096 | search, and 4,092 constructed |
| Work memory | 2,532 samples | 4,096 | search |
| Symbol buffer | 3,960 samples | 6,144 | search |
| Input FIFO | 18 records | | user list in the guard |
| Output FIFO | 512 entries (the limit) | | several |

## Input buffer

A user holds its whole size in the input buffer from its open until its first
pass ends, and the engine serves the oldest closed user first. When a long
user is still in its passes as the next symbol's users open, the users that
closed behind it wait with their space held while the next symbol takes up to
2,400 samples more. With space returned in open order, as the engine's
allocation ring does, a user that opened early but closed late also holds
back every user that opened after it, and the search reaches two full
symbols, 4,800 samples. With space returned at once the search still reaches
4,152.

The constructed cases are in the named list:

- Even symbols `64QAM@0:12 64QAM@12:864 64QAM@876:324` on even streams and
  `64QAM@0:1200` on odd streams, odd symbols `64QAM@0:1200` everywhere. The
  864 closes 11.2 us before the end of its symbol and is still in its passes
  when the next users open. Open order 4,788, at once 3,924.
- Even symbols `64QAM@0:48 64QAM@48:1152` everywhere, odd symbols
  `64QAM@12:648 64QAM@660:540` on even streams and `64QAM@0:1152
  64QAM@1152:48` on odd streams. The 648 waits behind the previous symbol's
  second 1152 and then holds back 1152 + 540. Open order 4,788, at once 4,092.

An input buffer of at least 4,800 samples per lane (12 DP16KD give 6,144) is
needed, or the first pass of a waiting user has to run ahead of the older
user's later passes so that its space comes back sooner.

| Input buffer release | Input buffer needed | Planned | Result |
|---|---:|---:|---|
| at first pass end, any order | 4,152 | 4,096 | fail |
| at first pass end, open order | 4,800 | 4,096 | fail |

## Latency

The worst latency, 64.18 us, is on the odd symbols of the sequence that
alternates `64QAM@0:48 64QAM@48:1152` and `64QAM@0:1152 64QAM@1152:48` on
every stream. Both users of 1,152 in a lane close at the end of the symbol,
run one after the other through the engine (42.3 us) and leave together with
those of the other three lanes (19.6 us of link time). DR8 (one 1,200 per
stream) gives 61.41 us on every symbol. DR11 gives 61.41 us on symbol 0, then
55.16, 48.91, 42.66, 36.40, 30.16, 29.64 and 29.64 us as the backlog drains.
Interleave scheduling (`--policy interleave`) gives 62.85 us.

With the pass latency at 34 cycles the run fails, because the lane cannot
sustain the 12 + 4 x 216 + 324 mix. The backlog of that mix grows by about
0.1 us a symbol at 34 cycles and 2.8 us a symbol at 40, which eight-symbol
sequences alone do not show, so the check is made on the sustained engine
time.

```
python3 tools/latency_model.py --idft-latency 34 --random 50 --climb 20
FAIL sustained engine time 4342 over 4320 cycles
FAIL input buffer 4788 over 4096 samples
```

| Pass latency, scheduler | Engine time per lane | Worst latency |
|---|---:|---:|
| 32, gap | 4,262 | 64.18 us |
| 34, gap | 4,342, backlog grows | 64.43 us in 8 symbols |
| 32, interleave | 3,528 | 62.85 us |
| 23, gap | 4,088 | 63.08 us |

The engine source at the time of this run uses pass latencies of 17 to 23
cycles, which the engine has not yet stated as final. At 23 cycles for every
pass (`--idft-latency 23 --random 100 --climb 40`) the input buffer still
reaches 4,800 samples and the run fails on it.

An earlier model ran a 64-cycle divider ahead of the demapper, and its worst
latency was 64.47 us. Without a limit on the output FIFO (`--output-fifo 0`)
DR11 needs 800 entries in one lane and a search case 818, with the same
latency as at 512 entries.

## Unchecked

The pass latency must be taken from the engine once it is stated, and the run
repeated. The search is a heuristic. Its hill climbs did not reach the
constructed input buffer cases, which were worked out by hand. Bank
conflicts, forwarded clock drift, flagged packets and engine stalls for lack
of symbol buffer space are not modelled.
