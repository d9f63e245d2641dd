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
