# Write reset against the last accepted write

A write reset of `async_fifo` raises the close at once. The write accepted at
the edge before is stored, and its Gray pointer leaves, only at the next write
edge. The close then passed four read stages, the same number as the pointer
and its two decode registers, so in some phases of the read clock it arrived
first. The reader acknowledged on the old pointer and the last entry, which
was in memory, was never read.

The close synchronizer now has nine stages. The five extra stages keep the
last pointer ahead of the close while the write period is at most three read
periods.

A bench outside the tree wrote 30 words one every third write cycle and one
isolated word, then reset the write side from 0.1 ns to one write period after
the edge that took that word, in 0.7 ns steps, over read clock phases in 0.7
ns steps. It counts the words read before the acknowledge. The reopen times
are from a second bench that releases both resets, then pulses each reset for
20 ns.

| Figure | Before | After |
|---|---:|---:|
| Points losing the last word, write 6.67 ns, read 11.11 ns | 8 of 160 | 0 of 160 |
| Points losing the last word, write 11.11 ns, read 6.67 ns | 113 of 160 | 0 of 160 |
| Points losing the last word, write 20 ns, read 6.67 ns | | 0 of 290 |
| Points losing the last word, write 6.2 ns, read 11.11 ns | | 0 of 144 |
| Closed after both resets, write and read cycles (11.11, 6.67 ns) | 10, 13 | 13, 18 |
| Closed after a 20 ns read reset | 15, 24 | 21, 34 |
| Closed after a 20 ns write reset | 12, 14 | 18, 19 |
| Closed after both resets (6.67, 11.11 ns) | 15, 9 | 26, 16 |
| Closed after a 20 ns read reset | 26, 15 | 42, 24 |
| Closed after a 20 ns write reset | 21, 9 | 38, 14 |

```
delay 100 ps shift 4900 ps: read 30 of 31 accepted
close sweep: 8 of 160 points lose the last accepted write
close sweep: 0 of 160 points lose the last accepted write
```

`make sim-common` passes on three Verilator seeds and on Icarus with the new
cell, and `make sim` passes. No timing path changes, because only the
synchronizer chain is longer. The sweep has no routing delay, so the margin
that the crossing bound leaves was not measured.
