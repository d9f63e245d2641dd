# Receiver alone at 200 MHz

`make rx-pnr` synthesizes `rx_core` with `synth_ecp5` and places and routes it
with `nextpnr-ecp5 --out-of-context` at 200 MHz on seeds 1, 2 and 3 side by
side. `tb/rx/pnr_summary.py` reads each seed's log and report and passes when
two seeds meet 200 MHz and no seed reports a hold violation. nextpnr prints
its hold count only when it is not zero, so a finished log without the line
counts as no violation. A copy of the seed 1 log with a hold line added must
fail the summary, and it does.

Before the change the receiver met 200 MHz on all three seeds but with 0.8 MHz
to spare on seed 2. The three worst paths were deep logic in one cycle:

```
seed 1  header entry end, first + 8n + 4n on two carry chains into b_end   4.91 ns
seed 2  header rule, b_first_even < previous_end on a carry chain into rule_error   4.98 ns
seed 3  block_crc, data -> 48-bit compare with folded -> check_good   4.76 ns
```

The CRC check now registers `folded ^ data[47:16] ^ data[31:0]` and the zero
test of bits 47 to 32 beside the register, so the check is an AND of 33
registered bits and `check_good` keeps its cycle. The header computes `3n` in
the capture stage, so the entry end is one adder, and the rule compares are
registered in a third stage before the rule flag. The last entry word now sets
the flag in the verdict cycle itself, and a simulation assertion fails if a
verdict is taken with an entry still in the pipeline (seen to fail in every
`rx-tb` case with the verdict moved one cycle early). The lane writer clears
the low bits of an abort record at the queue write instead of through the
input register's synchronous reset, which took `dropping_next` off 24 LSR
pins per lane.

No cycle was added at any FIFO port. `make sim-full` gives the same 316 of
316 packets and the same worst latency, 67.35 us. `make rx-lint`, `rx-tb`
(seeds 1 and 2), `rx-tb-icarus`, `txctrl-ctrl-tb`, `sim-common` and the top
cases `ci`, `sync_miss`, `resets` and `clip_switch` pass on the final RTL.

| Seed | Before | After | Worst path after |
|---|---|---|---|
| 1 | 203.8 MHz | 214.1 MHz | lane 3 `lane_valid` into its queue read address, 4.67 ns |
| 2 | 200.8 MHz | 211.6 MHz | pair 7 pattern match into its deskew write address, 4.72 ns |
| 3 | 210.0 MHz | 205.8 MHz | guard writer `odd_index + 1 != user_count`, 4.86 ns |
| hold violations | 0, 0, 0 | 0, 0, 0 | |

## Resets

Words, samples, header fields, table reads, record fields and counters that
are only read with their own valid flag lost their asynchronous reset in
`rtl/rx`, the SPI slave's shift register and address, the register bank's read
latch and `dst_data` of `handshake_sync`. Control state and every synchronizer
keep theirs. `async_fifo` had no reset on its data path already. The counts
come from `tb/rx/reset_count.py` on the `synth_ecp5` netlists. `ctrl_top` and
`handshake_sync` were synthesized alone for this, with `read_slang` and
`synth_ecp5` as in `make txctrl-pnr`.

| Netlist | Flip-flops before | after | with asynchronous reset before | after |
|---|---|---|---|---|
| `rx_core` (`make rx-synth`) | 2,694 | 2,556 | 1,980 | 599 |
| `ctrl_top` | 445 | 445 | 351 | 277 |
| `handshake_sync`, WIDTH 35 | 83 | 83 | 46 | 11 |
| `deprec_top` (`make synth`) | 43,005 | 42,867 | 7,144 | 5,638 |

On the whole image the rx_sclk reset now reaches 642 flip-flops instead of
2,031, and the ctrl_clk reset 524 instead of 633. The core_clk reset still
reaches 3,189. The receiver grew from 3,810 to 3,895 TRELLIS_COMB, and
`make pack` places 74,504 logic cells of the image against 74,428 before
(89.1 % of 83,640). A synthesis of logically equal forms moves the receiver
by 20 to 80 cells, so most of this growth cannot be given to one change.

## Not run

The whole image was not placed and routed with this RTL, so the full-device
rx_sclk figure (172.65 MHz before) and the effect on congestion are not
measured. Hold is reported only as nextpnr's violation count, with no slack
figure. Seeds beyond 3 were not run.
