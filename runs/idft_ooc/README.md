# IDFT engine alone, out of context

One `idft_engine` is synthesized with `synth_ecp5` and placed and routed with
`nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 120`,
a third above core_clk, on seeds 1, 2 and 3, two at a time. `make idft-synth
idft-pnr` repeats the run. The target fails until one seed meets 120 MHz.

## Result

| Seed | Fmax (routed) | Target 120 MHz | Core clock 90 MHz |
|---|---|---|---|
| 1 | 104.59 MHz | failed | met |
| 2 | 110.31 MHz | failed | met |
| 3 | 113.84 MHz | failed | met |

| Resource (nextpnr) | Used | Per-engine cap |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 17,480 | aim 6,000 |
| TRELLIS_FF | 10,607 | |
| DP16KD | 16 | 16 |
| MULT18X18D | 16 | 20 |
| TRELLIS_RAMW (distributed RAM) | 49 | |

Synthesis, three seeds and the checks took 10 minutes 16 seconds of wall
time.

The engine meets the 90 MHz core clock on every seed but not the 120 MHz
target. It uses 16 of the 16 EBR and 16 of the 20 MULT18X18D allowed per
engine, and about three times the 6,000 LUT aimed at.

```
     2153   CCU2C
       16   DP16KD
      134   L6MUX21
    11894   LUT4
       16   MULT18X18D
     1735   PFUMX
       49   TRELLIS_DPR16X4
    10607   TRELLIS_FF
Info: Max frequency for clock 'clk': 113.84 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source datapath.dlane_TRELLIS_FF_Q_25.Q
Info:      setup  0.00  8.78 Source datapath.raw_shared_LUT4_Z_2_C_LUT4_Z_B_TRELLIS_FF_Q_1.M
```

## Runs

The first netlist mapped every twiddle table to EBR and both work groups to
distributed RAM, because the read registers of the groups were declared as an
unpacked array that yosys treated as a memory. The groups were given packed
read registers, and the synthesis script now marks every memory without a
write port as `rom_style "logic"` between the `map_ram` stages of
`synth_ecp5`. A first attempt at that selection forgot the `%i` and forced
every memory into logic, which ran for 19 minutes and produced 270,000 LUT4.

Timing then improved in steps, each taken from the critical path of the run
before it. Only the routed figure is listed.

| Netlist | Critical path before the change | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| A, first netlist, decision in one cycle | (first run) | | 78.4 MHz | |
| B, decision flags registered, rounding and twiddle fix-up in stages of their own | queue head, size table, admission compare, span | | 82.3 MHz | |
| C, pass table output registered, read-out addresses registered, saturation by sign bits | pass table to `u_latency` | 92.4 MHz | 90.2 MHz | |
| D, sample placement in two stages | placement sum and shift | 105.5 MHz | 98.5 MHz | |
| E, pass table address registered, rounded results registered before the group buffer | pass table, rounding into `obuf` | 109.7 MHz | 105.9 MHz | |
| F, W256 stored as a quadrant, input buffer release registered | W256 octant index, `alloc_quarter` to `pool_used` | 113.1 MHz | 109.6 MHz | 110.4 MHz |
| G, twiddle base kept per lane (committed) | lane twiddle exponent (`dacc + t lunit`, times the row) | 104.6 MHz | 110.3 MHz | 113.8 MHz |

Run F took 9 minutes 35 seconds of wall time for synthesis and three seeds.

## Not met or not checked

The 120 MHz target is not met. The critical path on every seed now runs from the lane
twiddle base through the exponent product into the twiddle table (8.8 to 9.6
ns). Closing it needs a register between exponent and table that yosys cannot
merge into the table, which adds one cycle to every pass latency; other
datapath stages (rounding, radix-5 constant sums) are close behind.

`synth_ecp5 -nowidelut` was tried on netlist G for size only. It gave 12,131
LUT4 and 2,150 CCU2C with no PFUMX or L6MUX21 cells, against 11,894 LUT4 and
2,153 CCU2C by default. It was not placed and routed.

The committed netlist G is slower than F on two seeds. The change removed an
adder from the exponent path, but yosys moves the exponent register past the
twiddle table (the table is a read-only memory and its address register is
merged into it), so the exponent and the table still share one cycle. Hold
time is not reported by this run and is unchecked.
