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

For this record the same synthesis and nextpnr commands were run by hand on
seeds 1 to 12, two at a time, for the transmitter before and after the change
to its latency pairing. The control block did not change and was not run.

## Cause

The latency pairing of `tx_core` was rebuilt so that a completion is formed
from the lanes whose symbol-end head no other lane passes, starts are kept in
a 16-entry ring, and a completion that waited with no start queued is decided
by the next start. Formed straight from the ring reads, the lane comparisons
were the worst path on every seed (190.7, 190.2 and 192.2 MHz on seeds 1 to
3), from `end_read` through the distributed RAM read and an 8-bit subtraction
into `head_before`.

```
Info:    routing  1.35  2.84 Net end_head[57] (69,11) -> (77,8)
Info:      setup  0.00  5.24 Source head_before_TRELLIS_FF_Q_3.M
Info: 1.70 ns logic, 3.55 ns routing
```

On the last routed image the worst tx_sclk path ran from
`report_sync.src_primed` through `latency_ready` into the pairing decision
(`take_start`), 8.13 ns with 7.05 ns of routing.

## Fix

The ring and start heads are now registered as read (`seen_*`) and compared
in the next stage, and the completion is formed in a third. The decision
waits four cycles after a pop. A report is loaded into a holding register and
moved to the `latency_*` outputs while `latency_valid` is low, so
`latency_ready` drives only the clear of `latency_valid` and no longer reaches
the pairing. A completion now pops its symbol ends two cycles later, and a
matched report keeps its value and leaves three cycles later. The link words
of the two unit-bench cases that hold a symbol end behind a full queue are
unchanged to the cycle.

## Results

| Figure, `tx_core` alone | Before (90b9cec) | After |
|---|---:|---:|
| LUT4 (yosys `stat`) | 1,621 | 1,698 |
| CCU2C | 388 | 423 |
| TRELLIS_DPR16X4 | 98 | 99 |
| TRELLIS_COMB after pack | 3,323 | 3,512 |
| TRELLIS_FF | 1,628 | 1,889 |
| Fmax, seeds 1 to 3 | 199.24, 201.05, 195.54 MHz | 195.81, 185.46, 197.75 MHz |
| Fmax, seeds 4 to 6 | 195.66, 194.82, 202.22 MHz | 204.79, 201.33, 194.93 MHz |
| Fmax, seeds 7 to 12 | 194.25, 207.60, 190.84, 201.82, 196.85, 200.56 MHz | 203.46, 200.48, 199.72, 203.71, 205.42, 207.56 MHz |
| Seeds at 200 MHz, of 12 | 5 | 7 |
| Mean of 12 seeds | 198.37 MHz | 200.04 MHz |
| Hold violations | 0 on every seed | 0 on every seed |

```
tx_core_pnr_1.log        clk           195.81   MISS                0
tx_core_pnr_2.log        clk           185.46   MISS                0
tx_core_pnr_3.log        clk           197.75   MISS                0
FAIL: 0 of 3 seeds meet 200.00 MHz, 2 needed
```

`make txctrl-pnr` fails before and after, with one and with no seed of three
at 200 MHz. Over twelve seeds the transmitter is faster than before on
average and meets 200 MHz on seven, against five. The worst paths of seeds 1
to 3 and 6 are all in logic that did not change: the readiness compare of a
lane's lookahead into `end_write` (seeds 1 and 6), `to_slot` through
`fifo_ready` back into the pull register (seed 2, 4.46 ns of routing), and the
packet state into the next-segment registers (seed 3). A netlist that differed
only by one RAM bit and one compare of the start ring gave 205.93, 207.38 and
191.90 MHz on seeds 1 to 3, so a single seed moves by up to 20 MHz between
near-identical netlists.

## Not checked

- The full image was not placed and routed again, so the report path into
  `report_sync` is not measured on the device.
- Out of context the clock is not on a global network, so the hold result
  says nothing about clock skew on the device.
- No four-state run of `tx_core` was made. The new head, comparison and
  report fields have no reset and are checked only by reasoning that each is
  loaded before a decision reads it.
- The area budget of 2,600 is missed by more than before (3,512 cells after
  pack). The pairing added about 260 flip-flops and 190 comb cells.
- A copy whose stay test takes any lane's deficit instead of the turn lane's
  still passes every transmitter case.
