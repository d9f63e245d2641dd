# IDFT engine alone, out of context

One `idft_engine` is synthesized with `synth_ecp5` and placed and routed with
`nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 120`,
a third above core_clk, on seeds 1, 2 and 3. `make idft-synth idft-pnr`
repeats the run. The target is 120 MHz on two of the three seeds, at most
10,000 TRELLIS_COMB, 16 EBR (20 with a deeper input buffer) and 26 MULT18X18D.

## Result

| Figure | Before | After |
|---|---:|---:|
| TRELLIS_COMB (nextpnr) | 17,480 | 16,075 |
| TRELLIS_FF | 10,607 | 11,172 |
| DP16KD | 16 | 20 |
| MULT18X18D | 16 | 16 |
| TRELLIS_RAMW | 49 | 55 |
| Fmax, seed 1 | 104.59 MHz | 127.93 MHz |
| Fmax, seed 2 | 110.31 MHz | 120.24 MHz |
| Fmax, seed 3 | 113.84 MHz | 120.90 MHz |
| Worst legal mix, first close to last beat | 4,082 cycles | 4,082 cycles |
| Input buffer peak, constructed case `held` | 1,023 of 1,024 words, 4 opens held | 1,197 of 1,536 words, none held |

The timing target is met on all three seeds. TRELLIS_COMB is 8 % lower and
remains far above the 10,000 aimed at. The EBR count rises from 16 to 20
because the input buffer grew to 1,536 words. The pass latencies and the
worst-mix figure are unchanged, and every size has the same close-to-beat
times as before in `make idft-tb`.

```
    2076   CCU2C
      20   DP16KD
     121   L6MUX21
   10611   LUT4
      16   MULT18X18D
    1444   PFUMX
      55   TRELLIS_DPR16X4
   11172   TRELLIS_FF
Info: 	        TRELLIS_COMB:   16075/  83640    19%
seed 1: Info: Max frequency for clock 'clk': 127.93 MHz (PASS at 120.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 120.24 MHz (PASS at 120.00 MHz)
seed 3: Info: Max frequency for clock 'clk': 120.90 MHz (PASS at 120.00 MHz)
```

## Where the cells go

A synthesis with the hierarchy kept (`read_slang --keep-hierarchy`,
`synth_ecp5 -noflatten`) gives the local LUT4 and CCU2C counts of each module.
The flat netlist is smaller, because yosys cannot optimize across the
boundaries here.

| Module | LUT4 before | CCU2C before | LUT4, netlist H | CCU2C, netlist H |
|---|---:|---:|---:|---:|
| `idft_pass`, without the units | 9,471 | 675 | 6,183 | 481 |
| `idft_radix5` | 576 | 612 | 578 | 636 |
| `idft_radix3`, each of two | 120 | 198 | 122 | 220 |
| `idft_radix4` | 160 | 160 | 171 | 208 |
| `idft_engine`, without the pass | 3,216 | 327 | 3,347 | 311 |

Stubbing parts of the first netlist measured the twiddle tables at about 1,500
LUT4, the butterfly input select at 820, the gathering of results at 800 and
the bypass into the butterfly register at 680. The butterfly units, the
twiddle adders and the rounders together hold about 5,000 TRELLIS_COMB of
arithmetic, which every bit-exact variant of this architecture needs, and the
engine outside the pass (allocation, sample placement, queue, scheduler,
read-out addresses, memory select) about 4,000.

## Runs

Area went first. Each change below removed a structure that the breakdown had
named, and `make idft-dev-sim` and `make idft-tb` passed bit-exact after every
one.

- Rows of a group now shift through a chain of four words, so row `j` of a
  radix-`r` group lies at position `r - 1 - j` and the butterfly register is
  loaded by wiring alone.
- The write register no longer takes the result gatherer's next state. Radix 3
  and 5 end their group on an idle step, so only banks 2 and 3 need a bypass.
- Idle butterfly units drive zero and their outputs are merged by OR.
- The bank select is built in two levels that radix 2, 3, 4 and 5 share.
- Each unit adds the rounding offset itself (`x0 + s`, and bit 3 when `s` is
  0), so the 16 rounders lost their adders. The first attempt overflowed the
  19-bit first level of the radix-4 unit on saturated inputs (`x0 = 131072`,
  `x2 = -131072`) and failed bit-exactness in the `all` and `worst` cases. The
  level is 20 bits wide now.
- W243 keeps only its first half. The rest is the conjugate of
  `W243^(243-e)`, which the model's table satisfies exactly.
- The sample placement is computed once for the stream of the sample instead
  of once per stream.
- The first pass bypasses the twiddle multipliers through a delay line.

Timing then followed the critical path of each run.

| Netlist | Critical path before the change | Seed 1 | Seed 2 | Seed 3 |
|---|---|---:|---:|---:|
| A, deeper input buffer, first area changes | (first run) | 107.20 | 112.28 | 104.55 |
| B, remaining area changes | W243 fold inside the table stage | 101.00 | 102.71 | 106.02 |
| C, fold before the exponent register, `3 d` kept in a register, bank select registered | bank select into the radix-5 first level (seed 3) | 97.93 | 99.89 | 99.14 |
| D, folded exponents a cycle ahead | `row` into the fold and the table | 111.04 | 112.56 | 111.04 |
| E, reset on the exponent register | `row` through the table into `raw2` | 117.33 | 115.65 | 108.90 |
| F, radix-5 column registered, tail check registered | `alloc_rd` through `tail_free`, radix-5 first level | 99.57 | 121.65 | 117.77 |
| G, iterator compares a cycle ahead, tail step registered | `lo` compare to the `dlane` enables (seed 1) | 124.02 | 120.99 | 123.44 |
| H, first pass bypasses the multipliers | `lo` compare (seed 1 of G) | 117.07 | 125.69 | 131.15 |
| I, W243 output registered on its own, table select in the next stage | `e1` through W243 into `raw2` | 118.62 | 125.16 | 129.28 |
| J, count of outstanding regions kept in a register (committed) | `alloc_rd` and `alloc_wr` through the region count into `open_ready` | 127.93 | 120.24 | 120.90 |

Runs C and D showed why the path through the tables had not moved in the
first netlist. `memory_bmux2rom` turns the constant tables into ROMs, and
`memory_dff` then merges the exponent register into them as a read register:

```
2.26.4. Executing MEMORY_BMUX2ROM pass (converting muxes to ROMs).
Checking read port address `$auto$memory_bmux2rom.cc:63:execute$5144'[0] in module `\idft_engine': merged address FF to cell.
```

The merged register ends up behind the table, so the exponent logic and the
table share one cycle. An asynchronous reset on the exponent register stops
the merge, and in run E no table read port reports a merged address register.

The input buffer of 1,024 words held `open_ready` on the constructed case of
the throughput model (12 + 864 + 324 and 1,200, alternating with 1,200):

```
open stream 1 size 1200 held at cycle 4394, pool 897, allocations 1..5
done: 24 users, 0 errors, 4 opens held back, input buffer peak 1023 of 1024 words
held: input buffer held an open
```

With 1,536 words the same case peaks at 1,197 words and no open is held. The
check in `make idft-dev-sim` is the one that failed above.

In run J the worst paths are the read-out select from a work-group EBR into
`result_data` (7.82 ns, seed 1), the table select and quadrant rotation into
`w3` (8.32 ns, seed 2) and a path of the user queue (8.27 ns, seed 3).

Each synthesis took about 2 minutes and each set of three seeds, run side by
side, about 8 minutes.

## Not met or not checked

The TRELLIS_COMB target is not met (16,075 against 10,000). Three further
changes were worked out and not made. Taking radix-3 butterflies into the
radix-5 unit would save one radix-3 unit (about 520 TRELLIS_COMB) but needs
switched constants and output routing worth about 900. Rounding after the
write register would halve the rounders but widen the gatherer, the write
register and the write select by a third, for a net gain near 50. Running the
first pass through the radix-4 unit would remove the lane butterfly but lets a
first pass meet the radix-4 pass that follows it in that unit unless the
scheduler adds cycles, which the worst-mix margin does not allow. Reaching
10,000 needs a change of architecture or of the model's arithmetic (constant
products in spare MULT18X18D, which the per-term truncation of the butterfly
constants rules out today).

Seeds 2 and 3 meet 120 MHz by less than 1 MHz, so the placement of four
engines in the whole image may not reach the same figure. Hold time is not
reported by this run and is unchecked. The LUT4 count of
`synth_ecp5` moves by up to 300 between netlists that differ in one small
change, so single steps above are not ranked against each other. Only seeds 1
to 3 were run.
