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
runs first, and a copy of the script that ignores hold failed it. The control
block goes through the same check at 67 MHz on seed 1, on all three of its
clocks. Before this round the target printed the frequencies and counted
"PASS at 200.00 MHz" lines, and hold was not looked at.

## Cause

On the routed image, tx_sclk reached 139.72 MHz against 150 through the grant
decision (`granted_last` into `grant_stay`, `grant_lane` and `grant_valid`, 8
LUT levels). The oldest lanes, the stay test of the lane holding the turn and
the search from the turn were all formed after the comparison registers, in
the cycle of the decision. Alone, the transmitter reached 189.1, 195.4 and
201.5 MHz, worst from `inspect` through the consume decision into the enable
of a read position that addresses the word RAM.

```
Info:   clk-to-q  0.40  0.40 Source inspect_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  5.29 Source lane[2].words.0.4_RAD_LUT4_Z_C_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_1.CE
Info: 1.29 ns logic, 3.99 ns routing
ERROR: Max frequency for clock 'clk': 189.14 MHz (FAIL at 200.00 MHz)
```

## Fix

Every change keeps the link word sequence identical to the cycle, so no
pipeline cycle was added and the latency model is unchanged. `make
txctrl-tx-tb` compared the output word for word with `model/link_out.py`
after each step. On the final RTL `make txctrl-lint`, `make txctrl-tb` and
`make sim` (the unit benches and the four CI top-level cases) passed, and
the transmitter rows of `make plants` gave P3, P5 and P8 caught and P7
equivalent.

- The comparison stage now registers, per pair of lanes, whether a ready
  lane blocks another with an older symbol, and for the turn lane whether it
  is ready and its deficit covers its segment. That stay test takes the turn
  a cycle early, which is exact because no decision falls in the cycle after
  a grant. The search order from the turn is a 12-bit register loaded with the
  turn, and the grant is one-hot. The hold-off after a grant (`quiet`) is
  one register formed from next state.
- The word RAM address (`head_position`) and the lane select of the shared
  word register (`lane_next`) are registered from next state, and
  `read_position` is gone.
- Consume and symbol-end decisions select by a one-hot copy of `inspect`,
  and the queue-full and queue-empty tests are registered beside the count.
- The inspect RAM holds the LLR word count less 61, so the segment figures
  after the read need no adder. `slot_last`, `closed_six` and `view_single`
  take a compare off the pop strobe, the slot flags and the sequencer.
- The view, comparison and next-segment fields, the segment word, the refill
  bound and the head registers of the latency pairing lost their reset.

Four simulation assertions in `tx_core` check what the changes rely on:
no decision follows a turn change by one cycle, the lane select matches the
granted or active lane while a segment is granted or sent, a consume never
meets a pop, and the one-hot copy of `inspect` matches it. Each was seen to
fire on a planted copy. The bench check that the inspect position equals the
read position between packets now compares with `head_position`.

## Results

| Figure, `tx_core` alone | Before | After |
|---|---:|---:|
| LUT4 (yosys `stat`) | 1,501 | 1,621 |
| CCU2C | 388 | 388 |
| TRELLIS_DPR16X4 | 98 | 98 |
| Comb cells, LUT4 + 2 CCU2C + 6 DPR16X4 | 2,865 | 2,985 |
| TRELLIS_COMB after pack | 3,203 | 3,323 |
| TRELLIS_FF | 1,564 | 1,628 |
| Fmax, seeds 1 to 3 | 189.14, 195.35, 201.53 MHz | 199.24, 201.05, 195.54 MHz |
| Hold violations, seeds 1 to 3 | not reported | 0, 0, 0 |

```
tx_core_pnr_1.log        clk           199.24   MISS                0
tx_core_pnr_2.log        clk           201.05    met                0
tx_core_pnr_3.log        clk           195.54   MISS                0
FAIL: 1 of 3 seeds meet 200.00 MHz, 2 needed
```

`make txctrl-pnr` still fails: one seed of three meets 200 MHz, against one
before, and the worst seed gained 6.4 MHz. Seeds 4 to 6, which the target
does not run, gave 195.66, 194.82 and 202.22 MHz, also without a hold
violation. The control block, which did not change, reached 128.34 MHz at
67 MHz with no hold violation.

The worst paths are now about four LUT levels each, with 3 to 4 ns of the
5 ns in routing: from `present` through a readiness compare (a 10-bit carry
chain) into the slot flags on seed 1, from `granted` through the next pop
into `head_position` on seed 2, and from the stay test through the one-hot
grant into `granted_lane` on seed 3. The grant decision that limited tx_sclk
on the device took eight LUT levels before.

The steps were measured in turn on the same seeds, and logically equal
netlists differ by about 5 % per seed, so single steps could not be ranked.

| Form | Seeds 1 to 3, MHz | Seeds 4 to 6, MHz |
|---|---|---|
| Registered stay and blocking bits, precedence register, `ending` register | 199.60, 205.17, 204.08 | 198.89, 189.97, 202.39 |
| The same with the head address written with the next pop first | 183.92, 208.25, 188.50 | 206.14, 195.27, 200.04 |
| `ending` folded back into `decide` | 198.29, 199.28, 202.27 | 195.85, 191.35, 199.76 |
| Then `view_single` without the inspect read (committed) | 199.24, 201.05, 195.54 | 195.66, 194.82, 202.22 |
| Then `read_position` back in place of `head_position` | 199.92, 193.91, 199.16 | 198.77, 198.89, 195.31 |

The first form passed the target, but its `decide` line could no longer be
found by `make plants` (row P5), so it was folded back into the form the row
follows. Every form in the table meets 200 MHz on at most three seeds of six,
so the target is not met with margin by any of them.

## Not checked

- The full image was not placed and routed again, so tx_sclk on the device
  (139.72 MHz before, target 150) is not measured.
- `make sim-full` was not run. The transmitter output is unchanged to the
  cycle on every bench case, so its latency figures should not move.
- Out of context the clock is not on a global network, so the hold result
  says nothing about clock skew on the device.
- No four-state run of `tx_core` was made. Icarus does not read the
  `automatic` declarations inside its blocks, which were there before, so
  the registers that lost their reset were checked only by reasoning that
  each is loaded before it is read.
- The area budget of 2,600 is missed by more than before (3,323 cells after
  pack). The added cells are the next-state registers and their selects,
  about 65 flip-flops and 120 comb cells.
- Plant row P8 was drawn on the lane loop of the old combinational
  `end_queue_full`, which is now a register. `make plants` follows the row to
  the lane loop of the deficit compare instead, where it is still caught,
  but it no longer plants the fault that the table names.
- A copy whose stay test takes any lane's deficit instead of the turn lane's
  passes every transmitter case, so the bench does not reach a candidate
  that is not the turn lane but holds a covering deficit.
