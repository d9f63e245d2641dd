# Latency and buffer search

```
python3 tools/latency_model.py --json runs/latency/latency.json
python3 tools/latency_model.py --input-pool --json runs/latency/latency_pool.json
python3 tb/idft_dev/sustained_period.py --bench build/idft/obj_dev/idft_dev \
  --model runs/latency/latency.json --top 10 --random 10 --out build/idft/period \
  --json runs/latency/sustained_bench.json
```

The runs were made with `tools/latency_model.py` and
`tb/idft_dev/sustained_period.py` as committed together with this record, on
the RTL of the same commit. The bench binary is the one that `make
idft-dev-sim` builds.

Each model run first searches the sustained engine time over 262 pairs of
per-stream orders, then takes 16 named sequences at four sync phases, 300
random sequences and 120 mutation steps for each of five objectives, all of
eight symbols with the backlog carried from symbol to symbol. A run takes
about 460 s on one core of a loaded machine. Both runs pass. Both JSON files
hold every figure and the sequences in full.

```
sustained engine time per lane 4244 cycles of 4320 (262 order pairs, worst from search: 864 24 24 24 24 24 24 24 24 24 24 24 24 24 24 | 24 24 24 24 24 24 864 24 24 24 24 24 24 24 24)
the split orders of 14x24 + 216 + 648 need 4143 cycles
14x24 + 216 + 648 in two orders                   35.26  2988  6576  1728   696   1968     18     326
search for worst us                               68.85  3528  6176  3504  2352   3900     12     512
peaks: worst_us 68.85, engine_load 3528, link_words 6656, input_buffer 4800, work_memory 2400, symbol_buffer 4212, output_fifo 512, input_fifo 18
arbitration mismatches against model/link_out.py: 0
demapper time per lane 3171 cycles of 4320 (two streams of 12 12 12 12 12 12 12 12 12 12 12 12 12 12 60 972)
PASS
```

## Engine input registers

The engine now takes its open, sample and close ports into registers and
answers an open two cycles after it is shown. A close is admitted one cycle
later than before, so `admit_delay` went from 4 to 5 cycles. The front end
spends two more cycles per open, which the model does not count because the
front end is not its bottleneck. The development bench now shows an open for
one cycle and waits for the answer, and a close right behind another close
waits a cycle, so `tb/idft_dev/gen_cases.py` paces its events with two
cycles per open and two per close behind a close. Without that pacing the
bench input fell 9 cycles a symbol behind the link on the worst 864 pair
and `sustained_period.py` reported a growing backlog even at 5,400 cycles.

| Figure | Before | After |
|---|---:|---:|
| Worst of 262 order pairs, model | 4,244 | 4,244 |
| That pair, engine bench | 4,112 | 4,112 |
| Split orders, model and bench | 4,143 and 4,068 | 4,143 and 4,068 |
| Worst latency, model | 68.85 us | 68.86 us |
| Worst legal mix, first close to last beat (`make idft-dev-sim`) | 3,973 | 3,974 |

All three commands above were run again on this RTL, and `make
idft-dev-sim` passes.

## Sustained mixes in two orders

With fourteen users of 24, one of 216 and one of 648 on both streams of a
lane, the 648 of stream `2k` placed to close at subcarrier 1,031 and that of
stream `2k+1` at 695, the engine needed about 4,386 core_clk cycles a symbol.
The latency grew by 0.73 us every symbol. The engine read its users out in
admission order, and a work group stays with its user until the read-out has
ended. A small user admitted beside a large one finished its passes early and
then held the other group until the large user had been read out. The
second large user, queued behind the small users, could not be admitted, so
the two large users of a lane never ran side by side and the read port
waited on pass latencies. The earlier search closed every user of a mix at
once in one order on both streams, which hides this, so its 4,212 cycles were
not a bound.

Each work group now has its own read-out, which starts as soon as the group's
user is complete and its address table built, and two read-outs take beats
in turn. A small user that completes beside a large one leaves at once, and
its group takes the next user. Admission goes to whichever group is free, and
a flag per group holds the read-out until the user's own table is complete,
because a younger user can now finish before the table of an older large
user ahead of it. The lane's estimator already holds two users' sums, and
`make lane-dev` already interleaves the stand-in's results of two users.

The model measures the sustained engine time as the shortest symbol period
at which a lane's backlog stops growing (the last finish moves by at most 2
cycles from symbol 6 to symbol 11), with the whole frame scaled to the
period as a fast upstream clock would scale it. It searches the split orders
both ways, each of 12 candidate mixes in one order, reversed and in 20 random
per-stream orders, 60 random pairs of different mixes, and 100 swaps within a
stream from the worst pair. The engine model reads out in series in admission
order (`--readout-order admission`, the engine before this change), in
series first complete, or interleaved as the RTL does now. The split orders
are also a named case. `sustained_period.py` makes the same measurement on
`idft_dev_tb` by bisection over scaled frames of 14 symbols.

| Figure | Before | After | Limit |
|---|---:|---:|---:|
| Split orders, model | 4,387 | 4,143 | 4,320 |
| Split orders, engine bench | 4,380 | 4,068 | 4,320 |
| Worst of 262 order pairs, model | 4,403 | 4,244 | 4,320 |
| That pair, engine bench | 4,387 | 4,112 | 4,320 |
| Worst of 21 pairs, engine bench | | 4,112 | 4,320 |
| Split orders alone on one lane, model latency | 30.28 to 41.78 us over 16 symbols | 29.41 us every symbol | 100 us |
| Worst latency, model | 68.85 us | 68.85 us | 100 us |
| Worst legal mix 1,152 + 48, first close to last beat (`make idft-dev-sim`) | 4,064 | 3,973 | 4,082 |
| Upstream clock offset allowed, `(4,320 - model) / 4,320` | none | 1.7 % | |

The before column of the engine bench is the RTL before this change on the
current `idft_dev_tb`. The before figures of the model come from
`--sustained-only --readout-order admission`, which fails:

```
sustained engine time per lane 4403 cycles of 4320 (260 order pairs, worst from search: 24 24 24 24 24 24 24 24 864 24 24 24 24 24 24 | 24 24 24 24 24 864 24 24 24 24 24 24 24 24 24)
the split orders of 14x24 + 216 + 648 need 4387 cycles
FAIL sustained engine time 4403 over 4320 cycles
```

With that order alone on one lane the model grows by 0.77 us a symbol
against the 0.73 us of the top-level simulation before the change. A read-out
of the first complete user at a time, without interleave, reached 4,332
cycles (pair `24 864 24 ... | ... 864 24 24 24`), over the symbol, which is
why the read-outs interleave.

The worst pairs are now fourteen users of 24 and one of 864 per stream, with
the two 864s closing apart. Each 864 runs with only small users beside it,
and a small user gains one pass at each of the 864's pass boundaries, because
passes are not broken up. The model is above the bench on all 21 pairs that
`sustained_period.py` ran, by 3 to 132 cycles, most on the pairs with many
users of 24:

```
 4244  4112  search: 864 24 24 24 24 24 24 24 24 24 24 24 24 24 24 | 24 24 24 24 24 24 864 24 24 24 24 24 24 24 24
 4143  4068  split orders: 24 24 24 216 24 24 24 24 648 24 24 24 24 24 24 24 | 24 24 648 24 24 24 24 24 24 24 24 24 24 24 216 24
worst on the bench 4112 cycles, model 4244; the bench above the model in 0 of 21 pairs
```

`make idft-dev-sim` runs the split orders at 4,320 and 4,247 cycles a
symbol (a forwarded clock 1.7 % fast) and the worst 864 pair at 4,247, 16
symbols each, and fails if the last result moves by more than 2 cycles from
symbol 8 to symbol 15. The engine before this change fails the first with a
growth of 449 cycles, and the check was seen to fail on the 864 pair at 4,000
cycles a symbol (784 cycles).

The model's pairs of users of 24 run slower than the engine's after a large
user, and the difference grows by about 4 cycles a user, so the model's
figure is a margin above the engine rather than a fit. The 864 pairs were
searched by the model, and the bench ran only the 21 pairs listed in
`sustained_bench.json`. Users were placed adjacent from subcarrier 0. Gaps
between users, modulations, discarded users and the demapper and output
link under these mixes on the bench were not covered. The search remains a
heuristic and is not a proof of the worst order. The `--pass-extra`
margin was not searched again with the new measure.

## Pass latencies with the bank write register

The engine's bank write registers add one cycle to every pass, so the first
pass takes 7 cycles and the group passes 14, 16, 18 and 20 cycles for radix
2, 3, 4 and 5. This moved the worst latency from 68.80 to 68.85 us and the
sustained engine time from 4,172 to 4,212 cycles, which leaves 108 cycles
per symbol. The receiver, lane and transmitter changes of the same round
added no cycle. Before that round the model already followed the reworked
units: a user's done
flag is set 8 cycles after the engine shows its last beat (7 unless two last
beats come back to back), and the divider runs ahead of the demapper with 68
cycles from the sums to the factors, the worst case of a request that
waits for the other lane of its pair. A kept user then costs the demapper
`M + 23` cycles, and 1 more at QPSK and 64QAM when `M / 12` is odd. A record
reaches the lane's front end two core_clk cycles after it leaves the FIFO,
through the lane's registered input stage. Both were added for this record,
which moved the worst latency from 68.75 to 68.80 us. The model gives every divider request its worst wait and takes each result as soon as
it is ready, so it leaves out the one result that the look-ahead can hold,
which `tb/lane_dev/pair_demapper_time.py` covers (4,060 cycles for the worst
mix on both lanes of a pair).

| Figure | 384807c | 751ed73 | 7ed9c03 | Limit |
|---|---:|---:|---:|---:|
| Worst latency | 68.54 us | 68.80 us | 68.85 us | 100 us |
| Sustained engine time per lane | 4,202 | 4,172 | 4,212 | 4,320 |
| Demapper time per lane | 4,291 | 3,171 | 3,171 | 4,320 |
| Input buffer, space returned in open order | 4,800 | 4,800 | 4,800 | 6,144 |
| Input buffer, space returned at once | 3,828 | 3,816 | 3,828 | 6,144 |
| Symbol buffer | 4,212 | 4,212 | 4,212 | 6,144 |

The sections below are the record of 384807c and were not run again.

## Changes

The model had fallen behind the design in three places.

The defaults now follow the lane. The input buffer limit is 6,144 samples and
the divider takes 33 cycles in series with the demapper, so a kept user costs
`M + 55` demapper cycles, and 3 (64QAM) or 4 (QPSK) more when `M / 12` is odd.
The demapper time per lane now counts 3 cycles for the symbol end, where it
counted 1.

The output link arbitration follows the transmitter's lookahead of four
entries per lane. An entry is pulled from the FIFO into a pull register and
then into the lookahead, and the FIFO read is taken at the pull. A new packet
is offered to the arbiter 3 cycles after its header is written into the
lookahead if the whole segment was in the FIFO 3 cycles before that write.
Otherwise it is offered 5 cycles after its last word arrives, and at least 4
cycles after its header is written. A continuation segment is
offered 5 cycles after its last word arrives or 5 cycles after the grant
before it. A decision falls on the last word of a segment, with no idle slot
after a packet, and never within 3 cycles of the previous grant. The old
model decided on the arrival of the last word and left one slot idle after
every packet, and the named cases differed from `transmit()` in 15,010
grants. They now differ in none, and neither do the five search results.
The check was seen to fail on a wrong model. Over the named cases (15,140
grants) a sync phase moved by seven slots gives 1,035 differing grants and a
quantum of 64 gives 6,365. A lookahead of 3 or 5 entries gives 1,266 or
1,250 of the 1,664 grants of the worst link load case.

The engine is modelled pass by pass. A pass holds the read port for
`M / 4 + 6` cycles, and the user's next pass may start `L - 5` cycles after
the read port is released, with `L` the pass latency of the specification
(6 for the first pass, 16, 18, 20 and 22 for radix 2, 3, 4 and 5). A pass of
another user waits until its first write falls after the last write of the
pass before. Users enter one of two work groups in order of close, 4 cycles
after the close, and hold it until their last result beat. The first beat
comes 12 cycles after the point where a further pass could have started. A younger
user runs a pass only while the oldest waits and only if the pass ends at
most 24 cycles after the oldest is ready, except for its first pass. The
overlap of 5 cycles and the 16 cycles of admission and read-out were fitted
to the six sizes measured on the engine bench, so the zero residual below is
not an independent check.

| Size | Passes | Close to last beat, model | Measured | Residual |
|---:|---|---:|---:|---:|
| 12 | first, 3 | 50 | 50 | 0 |
| 60 | first, 3, 5 | 124 | 124 | 0 |
| 300 | first, 3, 5, 5 | 462 | 462 | 0 |
| 648 | first, 2, 3, 3, 3, 3 | 1,249 | 1,249 | 0 |
| 1152 | first, 4, 4, 2, 3, 3 | 2,135 | 2,135 | 0 |
| 1200 | first, 4, 3, 5, 5 | 1,908 | 1,908 | 0 |

The sustained engine time is now found by running candidate mixes through
the scheduler with every user closed at once, because gaps filled by younger
users make an additive bound too high (4,526 cycles). The old figure
assumed 32 cycles at every pass boundary.

## Results

| Figure | Before | After | Limit |
|---|---:|---:|---:|
| Worst latency | 64.18 us | 68.54 us | 100 us |
| Sustained engine time per lane | 4,262 | 4,202 | 4,320 |
| Demapper time per lane | 3,841 | 4,291 | 4,320 |
| Output link load, words per symbol | 6,656 | 6,656 | 7,200 |
| Input buffer, space returned in open order | 4,800 | 4,800 | 6,144 |
| Input buffer, space returned at once | 4,152 | 3,828 | 6,144 |
| Work memory | 2,532 | 2,400 | 4,096 |
| Symbol buffer | 3,960 | 4,212 | 6,144 |
| Input FIFO, records | 18 | 18 | 512 |
| Output FIFO, entries | 512 | 512 | 512 |
| Grants differing from `transmit()` | 15,010 | 0 | 0 |

The engine load (3,528 cycles) and the link load are properties of the mix
and did not change. The worst demapper mix is 14 users of 12, one of 60 and
one of 972 on both streams at QPSK, where every user pays 4 cycles for its
zero-filled last word. It leaves 29 cycles of the symbol.

The worst latency, 68.54 us, is on symbol 1 of a search sequence that
alternates `64QAM@0:48 64QAM@48:1152` and `64QAM@0:1152 64QAM@1152:48` on
every stream, with other users in symbols 0 and 2. The same alternation alone
gives 68.53 us on its odd symbols and 68.44 us on its even symbols. The two
users of 1,152 in a lane close together. The second runs its first pass at
once but then waits for the passes of the first, and ends its read-out 3,983
cycles (44.3 us) after its close. One 1,200 per stream (DR8) gives 67.65 us and DR11
gives 67.65 us on symbol 0. The input buffer in open order still reaches two
full symbols, 4,800 samples, on the search sequence, and the constructed
sequence of 12 + 864 + 324 with 1,200 gives 4,788. Both fit in 6,144.

## Against the full-load simulation

The model was run on the symbols of the `full` case of `make sim-full` at
four sync phases, which moved no figure by more than 0.02 us.

| Symbols | Measured | Model | Difference |
|---|---:|---:|---:|
| 1152 per stream | 66.57 us | 66.72 us | +0.15 us |
| 1200 per stream | 67.50 us | 67.65 us | +0.15 us |
| 16 users of 72 | 52.14 us | 52.11 us | -0.03 us |
| 8, one 1200 per stream | 67.51 us | 67.65 us | +0.14 us |
| 9, DR11 | 60.98 us | 61.11 us | +0.13 us |
| 10, DR11 | 54.45 us | 54.56 us | +0.11 us |
| 11, DR11 | 52.57 us | 50.67 us | -1.90 us |

The model is now 0.14 us (21 core_clk cycles) above the measured 67.51 us,
where it was 3.3 us below. The engine itself matches the bench to the cycle,
so the rest lies in the assumed pins-to-unit pipelines (22 rx_sclk and 22
tx_sclk cycles), the FIFO crossings (4 cycles) and the split of the 16
admission and read-out cycles. The testbench's rx_clk runs 300 ppm slow,
which the model does not follow. The last DR11 symbol finishes 1.9 us later
in the simulation than in the model. The cause has not been found.

## Not modelled

How the 16 cycles of admission and read-out split is not measured. With 0
and 16 instead of 4 and 12 the sustained engine time becomes 4,226 cycles.
The sustained figure comes from eleven candidate mixes and is not a proven
worst case, and the mix that sets it (many users of 24 and 72) has not been
run on the engine bench. The gap rule for younger users and
the write-order wait were taken from the specification and not compared
with the engine bench for mixes. The FIFO read of a symbol end and the level
limit of the transmitter's view of the FIFO are approximations, and the
cross-check runs at one sync phase only. The search is a heuristic. Bank
conflicts, clock drift, flagged packets and engine stalls for lack of symbol
buffer space are not modelled. `--pass-extra` adds cycles to every pass
latency. The sustained engine time is 4,290 cycles with 4 extra cycles and
4,326 with 5, which fails, and it does not grow steadily with the latency
(4,258 with 6). No search was run with extra cycles.
