# Transmitter alone, out of context

`make txctrl-pnr` synthesizes `tx_core` with `read_slang` and `synth_ecp5`,
places and routes it with `nextpnr-ecp5 --out-of-context --85k --package
CABGA381 --speed 8 --freq 200` on seeds 1 to 3 side by side, and hands the
three logs to `tb/txctrl_dev/seed_timing.py`. The check passes when two seeds
meet 200 MHz and no seed has a hold violation. It reads only the part of each
log after "Routing complete", and a log without a post-route timing report,
with a clock constrained at another frequency or with a hold line it cannot
parse fails. nextpnr prints its hold count only when it is above zero, so a
routed log with no count has no violation. A self test of ten planted logs
runs first. The control block goes through the same check at 67 MHz on seed
1, on all three of its clocks.

For this record the synthesis and nextpnr commands of `make txctrl-pnr` were
run by hand on seeds 1 to 6, two at a time, for the transmitter after the
change to the start ring of its latency pairing. The transmitter before the
change (2b9cceb) was run again on seed 1 only, which gave the recorded 195.81
MHz and cell counts to the unit. Its other seeds are taken from the record of
d0a2463, whose `tx_core` is the same. The control block did not change and
was not run.

## Cause

After a 1 ms transmitter reset (top case `tx_hold_lost`) the symbols after
the release were sent exact but reported incomplete, and `WORST_LATENCY` kept
its value from before the reset.

```
FAIL trace entry of symbol 24: 0x1890ffff, 0x1890ffff, expected one complete within 15000 cycles
FAIL trace entry of symbol 26: 0x1a90ffff, 0x1a90ffff, expected one complete within 15000 cycles
FAIL WORST_LATENCY reads 1, largest complete trace entry 1
```

The start of symbol 2 was in flight in `handshake_sync` when the reset began.
The toggles of that cell have no reset, so the start was queued about four
cycles after the release, ahead of the starts of symbol 23 onwards. Its
number is more than 15 from every later completion, so the pairing took the
two as unrelated and dropped each completion in turn. A start is aged out
only while no completion waits, so symbol 2 stayed at the head for 61,440
cycles and the starts queued behind it aged out after it.

## Fix

The start ring is read a second time, one entry behind the head
(`start_next`). The head stage compares that start with each lane's symbol
end beside the existing compares (`head_start_foreign`). When the head start
is unrelated to the completion and the start behind it is within 15 numbers
of it, the head start is reported incomplete and the completion waits for the
next decision. In every other unrelated case the completion is still
dropped, so a restart of the numbering upstream is handled as before. The
valid bit of the second read is a plain test of `start_count[4:1]`, because a
magnitude compare was placed on a carry chain that shared logic with
`start_push` and became the worst path of seed 2 (195.12 MHz).

## Results

| Figure, `tx_core` alone | Before (2b9cceb) | After |
|---|---:|---:|
| LUT4 (yosys `stat`) | 1,698 | 1,737 |
| CCU2C | 423 | 439 |
| TRELLIS_DPR16X4 | 99 | 101 |
| TRELLIS_COMB after pack | 3,512 | 3,611 |
| TRELLIS_FF | 1,889 | 1,907 |
| Fmax, seeds 1 to 3 | 195.81, 185.46, 197.75 MHz | 194.21, 204.08, 190.08 MHz |
| Fmax, seeds 4 to 6 | 204.79, 201.33, 194.93 MHz | 197.82, 196.54, 200.64 MHz |
| Seeds at 200 MHz, of 6 | 2 | 2 |
| Mean of 6 seeds | 196.68 MHz | 197.23 MHz |
| Hold violations | 0 on every seed | 0 on every seed |
| `tx_hold_lost`, symbols 24 to 27 | incomplete, `0xFFFF` | complete, 8,679 to 8,681 cycles |
| `tx_hold_lost`, `WORST_LATENCY` | 1 | 8,681 |

```
tx_core_pnr_1.log        clk           194.21   MISS                0
tx_core_pnr_2.log        clk           204.08    met                0
tx_core_pnr_3.log        clk           190.08   MISS                0
FAIL: 1 of 3 seeds meet 200.00 MHz, 2 needed
```

`make txctrl-pnr` fails before and after, with no seed and with one seed of
three at 200 MHz. The worst paths of seeds 1, 3 and 4 run through the
`reached` compare of the lookahead readiness, and that of seed 5 starts at the
arbiter's `view_ready`. None of them passes through the pairing. A
netlist that differed only in the form of the new valid bit gave 202.35 and
195.12 MHz on seeds 1 and 2, so a single seed still moves by several MHz
between near-identical netlists.

The unit-bench case `reset_start` queues the start of symbol 2 first, leaves
out the start of 23 and the symbol end of 22 on lane 1, and then runs symbols
22 to 27. It passes after the change and fails on the transmitter before it,
which reports symbols 24 to 27 incomplete and symbol 2 not at all.

## Not checked

- The full image was not placed and routed again.
- Out of context the clock is not on a global network, so the hold result
  says nothing about clock skew on the device.
- The unit bench cannot reset `tx_core` in mid-run, so its case
  `reset_start` begins in the state after the release.
- Symbol numbers wrap at 256. After a reset of 256 frames, or of a multiple
  of 256 frames, the leftover start carries the number of a symbol that
  completes after the release and is paired with it, with the time since the
  release as its latency. No case runs a reset that long.
- The area budget of 2,600 is missed by more than before (3,611 cells after
  pack).

## Flags tied to their symbol

Each lane's packet flags now carry the symbol number of their packets, and
the symbol-end ring entry holds it beside the end's own number (specification,
transmitter, latency measurement). The commands of `make txctrl-pnr` were run
on seeds 1 to 3 through the target and on seeds 4 to 6 by hand on the same
netlist.

The first form compared the packet's symbol with the flags' symbol on the
grant and fed the result into the count's adder. That compare became the
worst path of seeds 1 and 3 (`view_symbol` or `flagged_symbol` through an
8-bit compare, the carry chain of the count and its select, 5.51 ns) and
gave 181.55, 173.25 and 181.55 MHz. In the committed form the flagged grant
is applied a cycle late from registers that hold its status, symbol and the
compare, and the clear after a symbol-end read is also a cycle late, so
`end_pop` no longer drives the flag registers.

| Figure, `tx_core` alone | Before (4cde758) | After |
|---|---:|---:|
| LUT4 (yosys `stat`) | 1,737 | 1,759 |
| CCU2C | 439 | 439 |
| TRELLIS_DPR16X4 | 101 | 109 |
| TRELLIS_COMB after pack | 3,611 | 3,681 |
| TRELLIS_FF | 1,907 | 2,024 |
| Fmax, seeds 1 to 3 | 194.21, 204.08, 190.08 MHz | 195.43, 192.86, 189.36 MHz |
| Fmax, seeds 4 to 6 | 197.82, 196.54, 200.64 MHz | 191.02, 175.16, 193.20 MHz |
| Seeds at 200 MHz, of 6 | 2 | 0 |
| Mean of 6 seeds | 197.23 MHz | 189.51 MHz |
| Hold violations | 0 on every seed | 0 on every seed |

```
tx_core_pnr_1.log        clk           195.43   MISS                0
tx_core_pnr_2.log        clk           192.86   MISS                0
tx_core_pnr_3.log        clk           189.36   MISS                0
FAIL: 0 of 3 seeds meet 200.00 MHz, 2 needed
```

No worst path of the six seeds passes through the new flag registers. They
end at `head_position` (seed 1), `head_start_foreign` (seed 2), the register
behind the symbol-end read decision (seeds 3, 4 and 5) and `in_packet`
(seed 6), with 3.4 to 4.6 ns of routing each. Seed 5's path, 5.71 ns, has
4.58 ns of routing across the unit. The mean fell by 7.7 MHz, which the runs
do not explain beyond the placement of a larger netlist; seed-to-seed spread
on near-identical netlists was several MHz before (section above).

## Symbol-end read and readiness off the critical paths

The synthesis and nextpnr commands of `make txctrl-pnr` were run on the
committed transmitter (e19a2fd) on seeds 1 to 6, which gave the recorded
figures to the digit, and then on each form below. The final form was run
through `make txctrl-pnr` on seeds 1 to 3 and by hand on seeds 4 to 6 from the
same netlist.

### Cause

Seeds 3, 4 and 5 end at the symbol-end queue's full flag, through the
symbol-end read decision (`end_pop`) and back. The path has four LUT levels,
but the `end_pop` LUT of lane 0 was placed 12 to 17 columns from its inputs.
`end_pop` had 14 loads, six of them the write enables of the lane's ring,
which takes six distributed RAMs since its entry grew to 24 bits, and the
placer pulled the LUT toward them.

```
Info:    routing  1.45  3.63 Net end_pop_LUT4_Z_3_D[1] (45,4) -> (58,8)
Info:    routing  0.98  4.78 Net end_pop[0] (58,8) -> (52,5)
Info: 1.13 ns logic, 4.58 ns routing
ERROR: Max frequency for clock 'clk': 175.16 MHz (FAIL at 200.00 MHz)
```

With the write enable taken off `end_pop`, seeds 1, 3, 4 and 6 met 200 MHz, and
9 of 12 seeds ended at the readiness compare of the lookahead slots: from
`present` or `slot_finish` through the 10-bit `reached` carry chain and two or
three LUT levels of slot-flag logic, with about 3.3 ns of routing. That
compare already limited 4cde758.

### Fix

The ring row past the last waiting entry is written on every cycle with what
a symbol-end read would store there, and the read only steps `end_write`.
Ring positions count eight rows, so the row being written is never a waiting
entry, even with four waiting. Waiting entries hold exactly what they held
before. A lane whose ring is empty may show different data at its head, which
the pairing never uses, because a completion needs an entry on every lane.

The readiness compares are registered a cycle ahead of the slot flags
(`slot_reach`), from `present_early`, the sum of the pulled count and the FIFO
level that `present` takes a cycle later. `pulled_seen` is gone and `present`
is a copy of `present_early`. A slot written in the same cycle has no finish
in `slot_finish` yet. Because `pulled` less `write_ahead` is always
`pull_valid` - 3, `present_early` less the new finish is `level_seen` +
`pull_kept` - 3 - step, which takes one sum with the step also stored as
~(step + 2). The slot flags are the same as before in every cycle, and every
port is cycle-identical. A simulation assertion stops when `slot_reach`
differs from `reached(present, slot_finish)`.

| Figure, `tx_core` alone | Before (e19a2fd) | After |
|---|---:|---:|
| LUT4 (yosys `stat`) | 1,759 | 1,812 |
| CCU2C | 439 | 471 |
| TRELLIS_DPR16X4 | 109 | 109 |
| TRELLIS_COMB after pack | 3,681 | 3,830 |
| TRELLIS_FF | 2,024 | 2,076 |
| Fmax, seeds 1 to 3 | 195.43, 192.86, 189.36 MHz | 200.20, 204.04, 204.04 MHz |
| Fmax, seeds 4 to 6 | 191.02, 175.16, 193.20 MHz | 198.26, 201.41, 212.04 MHz |
| Seeds at 200 MHz, of 6 | 0 | 5 |
| Mean of 6 seeds | 189.51 MHz | 203.33 MHz |
| Hold violations | 0 on every seed | 0 on every seed |

```
tx_core_pnr_1.log        clk           200.20    met                0
tx_core_pnr_2.log        clk           204.04    met                0
tx_core_pnr_3.log        clk           204.04    met                0
PASS: 3 of 3 seeds meet 200.00 MHz, no hold violation
```

The logic grows by 149 cells after pack. The compare of a newly written
finish takes a 10-bit chain per lane and the stored step a 6-bit sum per lane
(32 CCU2C, 64 cells). The eight-row ring with its wider positions came out 48
LUT4 larger, most of it a different mapping by ABC rather than new logic.
The flip-flops grow by 52 (`slot_reach`, the stored step, `pull_kept` and the
ring positions, less `pulled_seen`).

The worst path of seeds 1 to 4 is now the new compare, from `pull_kept`
through the carry-in of its chain, the sign test and the slot select into
`slot_reach` (4.99 ns with 3.31 ns of routing on seed 1). Seeds 5 and 6 end at
the symbol-order compares of the pairing's second stage.

Other forms were run on seeds 1 to 12 and dropped. The difference of each
symbol end from the first two starts, registered with the ring reads, took
`head_start_foreign` off the worst paths but cost 85 LUT4 and averaged 199.3
MHz against 201.8 MHz for the ring change alone. A 16-bit ring entry, with
the flags cleared on the write when their symbol is not the entry's own, put
the compare on the RAM write data and gave 170 to 194 MHz on every seed. The
compare of a new finish registered apart from `slot_reach` gave 208.94,
196.12 and 202.18 MHz on seeds 1 to 3. Near-identical netlists still move a
seed by about 5 MHz.

### Simulation

`make txctrl-lint` and `make txctrl-tb` pass (33 model tests, 16 transmitter
bench cases, the register bench and its plant). `make sim` passes in 577 s
with its unit benches and all 25 top-level cases exact (`ci`, `renumber`,
`tx_reopen`, `tx_reopen_idle`, `tx_reopen_flags` and `start_drop` among them),
every planted fault caught and the transfer planted in a tx reset caught.
`make sim-faults` passes, with `tx_hold` and `tx_hold_lost` exact, their
planted faults caught and both late output banks seen. With the new-finish
compare made to leave out `pull_kept` in a copy of the RTL, the transmitter
bench failed 8 of its 16 cases on the new assertion.

### Not checked

- The mean of seeds 1 to 6 is 203.33 MHz, short of 205 MHz, and seed 4 misses
  at 198.26 MHz.
- The full image was not placed and routed again, and `make sim-full`,
  `make sim-holds`, `make sim-mix`, `make coverage`, `make netlist-sim` and
  `make four-state` were not run. A ring row with no waiting entry now holds
  the data of the inspect read, which in a four-state run is unknown until
  the lane's first entries are written.
- The specification still describes the symbol-end ring as four entries
  written on a read and the readiness compare as taken from `present`.
