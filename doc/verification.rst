Deprecoder verification
=======================

Each check compares the RTL or the model with a reference that does not
share its code. The tables give the make target of each check, the planted
fault that was seen to make it fail, and the result of the last recorded run.
Where no failing run is recorded, the table says so. ``make test`` runs
``lint``, ``model-test``, ``sim``, ``synth`` and ``pack``, to which the unit
fragments add their own lint, model and bench targets, and ``make full`` adds
``pnr``.

Model tests
-----------

The tests in ``tests/model`` check ``model/`` against the rules of the
specification, against numpy and against first principles. Expected values
never come from another part of the model, except the per-pass shifts of
``model/idft.py``, which the IDFT error bound needs. ``make model-test`` runs
them with pytest under a 900 s limit, and no test is skipped.

.. list-table::
   :header-rows: 1

   * - File
     - Checks
     - Planted fault
   * - ``test_crc.py``
     - check value, word CRC against the bit-reversed zlib CRC, single-bit
       errors, both model copies of the CRC
     - a CRC with one parameter changed
   * - ``test_link_words.py``
     - pair pattern on every pair, distance of at least four bits, fixed words
     - a link without a sync word
   * - ``test_header.py``
     - an accepted and a rejected header for every rule, every multiple of 12,
       every modulation code, size codes 108 and 125, starts from 1,200, an
       unused entry with only reserved bits set
     - a header checker that leaves out one rule
   * - ``test_frame.py``
     - frame layout, three-to-two packing, encode and decode round trip, pair
       bit order
     - an early end marker
   * - ``test_splitter.py``
     - record order per lane, end markers after the block verdict, corrupt
       verdicts, abort on clock loss, resumption, sync loss limit
     - an early end marker
   * - ``test_idft.py``
     - all 34 sizes against numpy at three input levels, scaling, single
       tones, saturation without wrap, the error bound below
     - one output spike, a 0.1 % scale error
   * - ``test_demapper.py``
     - LLR sign of every Gray-mapped bit, clipping at levels 1 to 15 and 0,
       flagged packets, user order, LLR packing
     - wrapped and sign-flipped LLRs
   * - ``test_divider.py``
     - slicer amplitude and sums, divider steps against a separate
       implementation, quarter-dB rounding near every half step, report word,
       LLR regions
     - a divider that truncates or skips a step
   * - ``test_link_out.py``
     - packet format, round trip through a separate parser, segment limits,
       sync slots, oldest symbol first
     - a segment of 65 words
   * - ``test_top.py``
     - packets of two frames through receiver, lanes and link, with one
       failed payload block
     - none recorded
   * - ``test_tables.py``
     - ``tools/gen_correction.py`` refuses a slicer amplitude that the
       estimator's compares cannot hold (16QAM below ``2^14``, 64QAM below
       ``2^13``), and the committed table passes
     - a 16QAM amplitude of ``2^14``, refused

No report value can fall exactly on a half step, because ``(L >> 2) 12330``
and ``(L >> 2) 24660`` reach an odd multiple of ``2^19`` only far outside the
report range. The rounding test therefore takes 40,000 random sums and checks
every product within one step of a half point, on both signs.

The IDFT is compared with ``4 M ifft(X) / 2^S(M)``. Each pass adds at most
0.71 LSB for rounding to 18 bits, 0.71 LSB at its input for the twiddle
product (except the first pass of a factor), 1/16 LSB per truncated constant
term (at most 4 for radix 3 and 10 for radix 5 per component), and relative
errors of 2^-16.5 from the twiddles and 2^-16 per constant product. A later
pass of radix ``r`` and shift ``s`` scales an error by at most ``r / 2^s``, and
by ``sqrt(r) / 2^s`` in RMS.

.. list-table:: IDFT error at half unit RMS, Gaussian input, ``make model-test`` (LSB)
   :header-rows: 1

   * - Size
     - RMS error
     - RMS bound
     - Peak error
     - Peak bound
   * - 12
     - 0.29
     - 1.6
     - 0.41
     - 2.4
   * - 648
     - 1.43
     - 10.2
     - 8.1
     - 73.6
   * - 1152
     - 1.85
     - 10.7
     - 7.6
     - 92.2
   * - 1200
     - 1.28
     - 8.9
     - 7.6
     - 114.5

Unit benches
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Planted fault
     - Result
   * - ``make check-pins``
     - the LPF against the package database and the top-level ports, one
       rule per line of output
     - 20 bad LPFs in ``tests/cases/pins``, each naming the rules it breaks,
       seven of them for the ``PULLMODE`` and ``DRIVE`` rules
     - pass, every bad LPF fails with exactly its rules
   * - ``make sim-common``
     - ``async_fifo_tb`` with random drifting clocks, each side reset 20
       times in traffic, both together, and a write reset with the write
       clock stopped and the FIFO full, and ``sync_cells_tb``
     - eight modified FIFOs, each caught (table below)
     - pass, three seeds in Verilator and one in Icarus
   * - ``make sim-phy``
     - generated clocks, both links bit by bit, clock loss, framing loss and
       restart, one bank started late
     - none recorded
     - pass
   * - ``make rx-tb``
     - every lane record against ``split`` and every event count against
       ``link_events``, pairs skewed over 8 bit times, assertions on the CRC
       steps and on the splitter's held user flags against full compares
     - a broken copy of the RTL for each of the two assertions, and the
       splitter's payload hold one stage later, run outside the make target
     - pass, all caught, the payload hold by the user-flag assertion in the
       ``traffic`` case
   * - ``make rx-tb-icarus``
     - one receiver case in Icarus, no unknown control output after reset
     - none recorded
     - pass
   * - ``make idft-model-test``
     - the IDFT model against a separate transform
     - the radix-3 twiddle W9 off by 3 %
     - pass, planted fault caught
   * - ``make idft-tb``
     - every result beat against the model with its tag, first and last
       flags, close order, no result without a kept user, 20,000 quiet
       cycles at the end
     - none recorded
     - pass
   * - ``make idft-model-test``, ``make idft-tables``
     - the committed twiddle and constant tables against their generator,
       and the split constant products of the radix-5 unit and the radix-3
       unit's ``c3`` product against the model's products for every 21-bit
       input
     - the radix-3 lower part cut to one table term, run outside the make
       target
     - pass, planted fault caught
   * - ``make idft-dev-sim``
     - every size in turn, the worst mix, random mixes, 16 users of 72 per
       stream and the input buffer sequences at link pace, each beat against
       the model, no open held back by the input buffer, the worst mix within
       4,082 cycles, and the memory and pass assertions of the engine
     - a first-pass latency of 5 cycles, caught by the first-pass write
       assertion
     - pass, input buffer peaks below
   * - ``make lane-dev``
     - every output FIFO entry of the lane against ``model/lane.py``, with a
       stand-in engine that replays the model and checks each kept user's
       size and sample hash, a record overwritten in the input register or
       ``record_ready`` low while the spare register is empty, the completion
       flag at the look-ahead against flags set on done and cleared on push,
       and a slicer amplitude outside the ranges of the estimator's compares
     - a mismatch planted in the expected entries, the limit of interleaved
       users lowered to one, none recorded for the input stage, completion
       flag and amplitude checks
     - pass, both planted faults caught
   * - ``make lane-dev``, demapper bench
     - ``tb_demapper`` on 300 queue entries per seed (seeds 1 to 3), users of
       12 or 24 samples, one in six flagged and about one in twelve a symbol
       end, every FIFO entry with its flags against the packets of
       ``model/link_out.py`` over ``backend.demap``, ``word_ready`` held low
       one cycle in two (seed 1) or three (seed 2) and in bursts of up to 63
       cycles
     - a mismatch planted in the expected entries
     - pass, planted fault caught, 10,453, 10,084 and 8,320 cycles for the
       three vector sets
   * - ``make lane-dev``, lane pair bench
     - ``tb_lane_pair``, two lanes on one two-port divider, each with its own
       engine stand-in and case, every output FIFO entry of both lanes in
       order against the model, in a case with random gaps (seeds 11 and 12)
       and one in lockstep so that requests meet in one cycle (seed 13); a
       request must never wait more than 33 cycles, factors must reach the
       demapper within 70 cycles of the sums, and some request must wait.
       ``pair_demapper_time.py`` checks the demapper time of the worst mix
       against the symbol period
     - a wrong expected entry, a wait limit of 32, a factor limit of 67 and
       a lowered demapper-time limit
     - pass, all four caught
   * - ``make lane-tables-check``
     - the committed correction and amplitude tables against the generator
     - none recorded
     - pass
   * - ``make txctrl-model-test``
     - link model and decoder, rejected sync, CRC and split segments, the
       worst legal load with no idle slot, no decision passing over a whole
       older segment in eight random runs
     - the detector of passed-over segments is shown to fire
     - 31 passed
   * - ``make txctrl-tx-tb``
     - seven traffic cases word for word against the model and per stream
       through the decoder, latency reports to the cycle, two closed-FIFO
       cases, per-cycle checks of the registered strobes, of a filled slot
       behind every segment word sent and of the inspect position, which
       equals the read position between packets on a lane with a filled slot,
       the packet fields of the inspect read against the lane's view at every
       grant of a first segment, a FIFO level above 512 (assertion in
       ``tx_core``), and a FAIL line with its cause for a bench that cannot
       start, times out or exits with an error
     - one link fault, none recorded for the view and level checks
     - pass, link fault caught
   * - ``make txctrl-ctrl-tb``
     - SPI access to every register kind, events, interrupt, trace, resets in
       mid-frame, an access in the first cycle after a reset, a receiver
       overflow held for 40 cycles and lane overflows in one and in
       successive cycles (``FIFO_OVERFLOWS`` 11), an event after resets of
       the receiver and lanes, an incomplete report after a worst latency of
       9,000, six counters with an event every cycle against host reads
     - one wrong value, and the previous RTL, which fails four checks
       (``FIFO_OVERFLOWS`` 21 and 22, ``STATUS`` bit 0, ``WORST_LATENCY``
       0xFFFF)
     - pass, planted fault caught
   * - ``make flow-selftest``
     - ``flow/selftest.py``, 25 cases on the report parsers of synthesis,
       pack, place and route and the routed clock crossings
       (``flow/crossings.py``)
     - a clock below target, a hold violation, a missing clock, too many
       block RAMs, an empty report, and for the crossings a STOP route over
       1.4 ns, a FIFO pointer over a period, STOP paths absent, a pair not in
       the table, an unparsed delay line and routing not finished, beside one
       log within bounds that must pass
     - pass

.. list-table:: Modified FIFOs in ``make sim-common``
   :header-rows: 1

   * - Change
     - First failure
   * - fetch while the close is acknowledged
     - read level above the depth
   * - fetch while the read side awaits the close
     - read offered in the first cycle after reset
   * - acknowledge without draining
     - entries dropped by a write reset
   * - acknowledge while ``rd_hold`` is high
     - close acknowledged during ``rd_hold``
   * - reopen straight after clearing the pointer
     - read pointer jump
   * - read request dropped before the close is seen
     - entry read out of order
   * - write side opens in reset
     - write port open in write reset
   * - full flag ignored
     - write side sees 17 entries

Two further changes were not caught and are equivalent. Without the
``rd_request_seen`` term in ``wr_ready`` or in the ``W_CLEARED`` state, a
write can be accepted just before a close, and the close drops it like every
other entry.

.. list-table:: Receiver cases of ``make rx-tb``
   :header-rows: 1

   * - Case
     - Content
   * - traffic
     - random users, corrupt blocks, a bad header rule and CRC, 16 users of
       12 per stream, a broken sync block right after a good symbol, recovery,
       core-side stalls in 30 % of cycles
   * - header_rules
     - one frame per header rule
   * - loss_limit
     - ``SYNC_LOSS_LIMIT`` 2, one tolerated miss, then loss and recovery
   * - backpressure
     - one lane stalled until it drops samples only, one lane closed and
       reopened mid-symbol
   * - reserve
     - one lane stalled across two guards, so it aborts and restarts at a
       symbol start

.. list-table:: Lane cases of ``make lane-dev``
   :header-rows: 1

   * - Case
     - Content
   * - every modulation
     - QPSK, 16QAM and 64QAM users of 12 to 1,152 on both streams
   * - corrupt block
     - block 4 fails, one user per stream corrupt
   * - end-marker order
     - 1,152 then 48 on one stream, sixteen users of 12 on the other
   * - empty symbol
     - no users on the lane
   * - abort
     - framing lost at word 1,500, then the next symbol
   * - closing
     - the input FIFO closes after word 4,000
   * - engine refusal
     - ``open_ready`` low in one cycle of six
   * - full symbol buffer
     - every result held for 30,000 cycles
   * - output cut
     - ``packet_open`` low for about 16 cycles every 3,000
   * - last beats together
     - the stand-in engine holds the last beat of two users and sends both
       back to back (``+hold_last=1``)

Every lane case also checks that at most two users are between their first
and last result beat. In the engine refusal, full symbol buffer and output
cut cases a lost packet may stand for an expected packet, and the bench then
requires an overflow pulse or a cut, one more flagged-user pulse, the empty
report and a correct CRC. The testbench also counts the last beats that meet
a waiting upper part of ``Y`` in the estimator. It fails if a last beat ever
meets two, or if the last-beats case never makes one wait.

The demapper bench drives factors that the lane bench never reaches: shifts
from -128 to 127, gains up to ``2^24 - 1`` and near ``2^24 / 6``, and samples
placed at the region limits. It places ``y c 2^(f+1)`` within two of ``2^25``
and of 2,048, where ``u`` reaches its limit and ``a`` reaches 1,024, with
gains that put ``a - 2G`` on a rounding step.

Ten faults planted by hand in the demapper were run on the three seeds outside
the make target. Nine were caught by at least one seed: the limit on ``T``,
the flag of ``a >= 1,024``, the range of a distance, the number of undone CRC
steps, the FIFO room limit, the region select of the sign bit, the window
boundary in the decode table, the 16QAM chunk order and the negation of the
third bit. A clip compare changed from ``>`` to ``>=`` passed, and it is
equivalent because the clip level is output either way.

.. list-table:: Input buffer peaks in ``make idft-dev-sim`` (words of 1,536)
   :header-rows: 1

   * - Case
     - Users on the two streams of the lane
     - Peak
     - Opens held
   * - ``held``
     - 12 + 864 + 324 on one stream and 1,200 on the other, alternating with
       1,200 on both, eight symbols
     - 1,197
     - 0
   * - ``late``
     - 48 + 1,152 on both, alternating with 648 + 540 (from subcarrier 12) and
       1,152 + 48, eight symbols
     - 747
     - 0
   * - ``worstlink``
     - 48 + 1,152 on both in every symbol
     - 600
     - 0
   * - ``worst``
     - 1,152 + 48 on both
     - 965
     - 0
   * - ``random``
     - random legal mixes, 12 symbols
     - 936
     - 0

.. list-table:: Engine cycles for one user alone, ``make idft-tb``
   :header-rows: 1

   * - Size
     - Close to first beat
     - Close to last beat
   * - 12
     - 45
     - 47
   * - 60
     - 104
     - 118
   * - 300
     - 379
     - 453
   * - 648
     - 1,073
     - 1,234
   * - 1152
     - 1,833
     - 2,120
   * - 1200
     - 1,597
     - 1,896

Top-level testbench
-------------------

The testbench is a C++ harness around the Verilator model of ``deprec_top``,
built with ``--timing`` so that the PLL and gearing models in ``sim/ecp5``
keep their delays. These models are not timing models. A Python checker,
``tb/top/check.py``, compares what left the pins with ``model/top.py``.

.. list-table:: Pin stimulus
   :header-rows: 1

   * - Pin
     - Drive
   * - ``ref_clk``
     - 100 MHz
   * - ``reset_n``
     - low for the first 1 us
   * - ``rx_clk``
     - 300 MHz, -300 ppm against ``ref_clk``, with a triangular wander of
       100 ppm over 80 us
   * - ``rx_data``
     - 600 Mb/s from ``frame_to_pair_bits``, each bit changing midway between
       two ``rx_clk`` edges, after 20 us of idle words
   * - ``spi_*``
     - mode 0 at 10 MHz

The first frame of every case lists no user, so the output does not depend on
the frame the framer locks to first. Each case sets ``CLOCK_GOOD_TIME`` to
200 before the first frame. An SPI access starts at a time, after the
previous access, after the last output word, or on an event (an input word
position or an output segment header). On an event the last SCK edge is
given when the event occurs, so the write lands about 100 ns later. An event
that never comes fails the run.

The harness samples ``tx_data`` on both edges of ``tx_clk`` and takes the word
boundary from the first output sync word. The checker decodes as the decoder
card does. A sync slot that holds another word restarts the grid and drops
partial packets. Latency runs from the end of input word 6558 to the
``tx_clk`` edge that samples the last bit of the symbol's last segment.

.. list-table:: Top-level checks
   :header-rows: 1

   * - Check
     - Pass condition
   * - Output link
     - no decode error, no alignment slip, no more grid restarts than the
       case has transmit resets
   * - Packets
     - equal to the model word for word, per stream and in order, or lost or
       missing where the case allows
   * - Dropped partial packets
     - only for a user whose symbol may go missing and whose packet does not
       also arrive whole
   * - Latency
     - at most 100 us for every symbol the case lists
   * - Registers
     - the values the case expects
   * - Host accesses
     - every access done and every event fired

``make sim`` first runs ``make top-cases-check``, which fails when a committed
case differs from what the models give, and ``make sim-selftest``, in which a
stand-in top plays a link recorded from ``model/link_out.py``. The clean
replay must pass and the replay with one bit flipped must fail.

.. list-table:: Top-level cases
   :header-rows: 1

   * - Case
     - Target
     - Content
     - Result
   * - ``replay``
     - ``make sim``
     - synthetic packets on all eight streams, no input
     - pass, flipped bit caught
   * - ``ci``
     - ``make sim``
     - every modulation, mixed sizes, 1,152 then 48 on stream 0, one corrupt
       block, clip level 9 then 12, a 5 us stop of ``rx_clk`` mid-block
     - pass, 23 checks
   * - ``full``
     - ``make sim-full``
     - six symbols of one 64QAM user of 1,152 or 1,200 per stream, 16 users
       per stream, the D11 sequence of the design review, ``WORST_LATENCY``
       at most 15,000
     - pass, 32 checks, worst latency 67.32 us, ``WORST_LATENCY`` 10,083
       (run of 1f9c836, without the lane's record input stage)
   * - ``sync_miss``, ``resets``, ``clip_switch``
     - ``make sim``
     - fault cases below
     - below
   * - ``tx_hold``, late bank
     - ``make sim-faults``
     - fault cases below
     - below

Fault cases
-----------

A fault case puts one input link fault or host action into traffic. A listed
user's packet may be exact, lost (header with status lost, empty report,
correct CRC) or missing, as the case allows per symbol, and every other symbol
must be exact. After a case passes, ``check.py --plant`` alters its decoded
packets once per plant and the check must then fail.

.. list-table::
   :header-rows: 1

   * - Case
     - Target
     - Stimulus
     - Allowed outcome
   * - ``sync_miss``
     - ``make sim``
     - one 1,200 user per stream in symbol 2, one bit of sync word 1 of
       frame 3 wrong
     - every symbol exact, frame 3 nothing, ``LINK_LOSSES`` 2
   * - ``resets``
     - ``make sim``
     - clip level 9, rx reset in block 35 of frame 1, core reset at the third
       segment of symbol 3 stream 0, tx reset at the fourth segment of symbol
       6 stream 2, ``STATUS`` read after each release
     - symbol 3 exact or missing, symbol 4 missing, symbol 6 exact, lost or
       missing, ``STATUS`` 0x0F
   * - ``clip_switch``
     - ``make sim``
     - full load at clip level 12, level 5 written at word 3,000 of frame 2
     - symbols 1 and 2 exact at 12, symbols 3 and 4 exact at 5
   * - ``tx_hold``
     - ``make sim-faults``
     - thirty frames of one 1,200 user per stream, tx reset from symbol 2 for
       1.008 ms
     - symbols 3 to 28 exact or lost, 29 and 30 exact within 100 us,
       ``FIFO_OVERFLOWS`` at least 1
   * - late bank
     - ``make sim-faults``
     - the ``ci`` case with each link edge clock synchronizer started late
     - a late output bank must fail the case

The frame after each rx and core release is the first transfer of the
reopened FIFOs, and the first transfer of the rx domain is the clip level,
sent again. Every packet of symbol 2 of ``resets`` differs between levels 9
and 15, so a lost transfer fails the case. The ``STATUS`` read latches 2.6 us
after the releasing write, the earliest an SPI frame at 10 MHz allows.

.. list-table:: Plants
   :header-rows: 1

   * - Plant
     - Change
     - Used in
   * - ``llr``
     - one LLR bit flipped, CRC made good
     - ``sync_miss``, ``resets``, ``clip_switch``
   * - ``lost``
     - a good packet replaced by its lost packet
     - ``sync_miss``, ``resets``, ``tx_hold``
   * - ``drop``
     - a packet removed
     - ``sync_miss``, ``resets``, ``tx_hold``
   * - ``cut``
     - a packet removed and reported cut on the link
     - ``resets``
   * - ``clip``
     - a good packet clipped again at another level
     - ``clip_switch``

.. list-table:: Results of ``make sim`` and ``make sim-faults``
   :header-rows: 1

   * - Case
     - Result
     - Simulated
   * - ``sync_miss``
     - fails, because ``LINK_LOSSES`` now reads 2 and the case still lists a
       miss of that register
     - 412 us
   * - ``resets``
     - pass, symbol 3 missing (four cut on the link), symbol 4 missing,
       symbol 6 four exact and four lost
     - 645 us
   * - ``clip_switch``
     - pass, worst latency 64.07 us
     - 367 us
   * - ``tx_hold``
     - pass, symbols 5 to 24 lost, exact from frame 25 at 57.7 us,
       ``FIFO_OVERFLOWS`` 731
     - 1,615 us
   * - late output bank, either
     - fails as required, no output sync word found
     - 506 us
   * - late input bank, either
     - passes, bit slip and deskew absorb it
     - 360 us

Every plant was caught. The ``full`` result is from 1f9c836 and the
``sync_miss`` result from an RTL that counts a framing loss once in
``LINK_LOSSES``. The other results are from the RTL before that change, and
they have not been repeated since. None of these runs has the lane's record
input stage or the area changes of the lanes, the engine and the
transmitter.

Model runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Planted fault
     - Result
   * - ``python3 tools/accuracy_run.py``
     - mean error of the reported SINR within 1 dB at sizes 48, 96, 300,
       600, 1,152 and 1,200 from 3 to 25 dB, by at least two standard errors,
       on seeds 1000 to 1413 that the correction never saw
     - the uncorrected SINR fails at 84 of 216 points
     - pass, worst -0.37 dB (64QAM, size 48, 8 dB), record in
       ``runs/accuracy``
   * - ``python3 tools/latency_model.py``
     - latency, engine, demapper, link and buffer depths over named and
       searched sequences, segment grants against ``model/link_out.py``
     - a sync phase moved by seven slots (1,035 of 15,140 grants differ), a
       quantum of 64 (6,365), a lookahead of 3 or 5 (1,266 or 1,250 of
       1,664 on the worst-link case)
     - pass, worst latency 68.80 us, 0 grants differ from
       ``model/link_out.py``, record in ``runs/latency``

The engine's pass timing in the model is fitted with two parameters to six
measured sizes, so its exact match there is not an independent check.

Planted faults
--------------

``make plants`` is part of ``make test``. It plants each fault of a committed
table in its own plain copy of the checkout under ``build/plants`` and runs
the check that the row names, and it passes only if every check fails on its
planted copy. First, one unplanted copy runs every check that the table uses.
A check that fails there leaves its rows unjudged, and the run fails. When the
table, the tools and every file of the checkout are unchanged since the last
passing run, that result is printed again.

The table is ``tests/cases/plants/plants.txt``, one block of
``field: value`` lines per row, with a blank line between blocks.
``tools/plant_faults.py draw --count N --seed S`` appends rows and never
rewrites one. It draws from the RTL of the receiver (checked by ``rx-tb``),
the transmitter (``txctrl-tx-tb``), the host interface (``txctrl-ctrl-tb``)
and the common cells (``sim-common``), from the LPF (``check-pins``) and from
the Verilator line of the flow (``lint-rtl``). A row is removed only when its
copy no longer builds or its logic has been deleted.

.. list-table:: Plant table fields
   :header-rows: 1

   * - Field
     - Content
   * - ``row``
     - ``P`` and a number
   * - ``file``
     - file of the line, relative to the checkout
   * - ``line``
     - content of the line, whitespace collapsed
   * - ``before``, ``after``
     - the nearest non-blank lines above and below
   * - ``operator``
     - fault operator
   * - ``site``
     - index among the operator's sites on the line
   * - ``from``, ``to``
     - text replaced and its replacement
   * - ``check``
     - make target that must fail
   * - ``equivalent``
     - empty, or why the fault can't change any output
   * - ``drawn``
     - seed and position in the draw

A row shown to be equivalent is marked with
``tools/plant_faults.py equivalent ROW REASON``. It stays listed, is not run,
and another row is drawn in its place.

.. list-table:: Fault operators
   :header-rows: 1

   * - Operator
     - Change
   * - ``invert-condition``
     - ``if (c)`` becomes ``if (!(c))``, except for reset conditions
   * - ``negate-equality``
     - ``==`` and ``!=`` exchanged
   * - ``swap-add-sub``
     - binary ``+`` and ``-`` exchanged outside brackets
   * - ``constant-by-one``
     - a literal changed by one within its size
   * - ``swap-signals``
     - two signals of the same declared type exchanged on a right-hand side
       or in a condition, unless both are operands of one commutative
       operator
   * - ``drop-or-term``, ``drop-and-term``
     - one operand of ``||``, ``|``, ``&&`` or ``&`` removed
   * - ``lpf-site``
     - a ``SITE`` moved to a free pin of the package
   * - ``lpf-io-type``
     - ``LVDS`` and ``LVCMOS33`` to ``LVCMOS25``, ``LVCMOS25`` to ``LVCMOS33``
   * - ``lpf-frequency``
     - a ``FREQUENCY`` lowered by 10 %
   * - ``lpf-drop-attribute``
     - ``DIFFRESISTOR``, ``PULLMODE`` or ``DRIVE`` removed
   * - ``lpf-vccio``
     - a bank ``VCCIO`` of 2.5 V set to 3.3 V, or the reverse
   * - ``flow-option``
     - one Verilator, yosys or nextpnr option replaced from a fixed list (for
       example ``--85k`` by ``--45k``)

A row finds its line by content, not by number, and the context decides
between equal lines. When no line matches, every line of the file is scored
by its likeness to ``line`` (weight 0.6), ``before`` (0.2) and ``after``
(0.2). The best line is taken if it scores at least 0.75 and leads the next
by at least 0.05, and the run prints where the row was followed. When the
file is gone, the other files of its group are searched. The fault goes to
the site whose text equals ``from`` and ``to``, or else to the same site
index, which is printed as a rewrite.

.. list-table:: Plant outcomes
   :header-rows: 1

   * - Outcome
     - Meaning
     - Run
   * - caught
     - the check failed on the planted copy
     - pass
   * - escaped
     - the check passed on the planted copy
     - fail
   * - not built
     - a compile or read error, reported with its first line
     - fail
   * - undecided
     - the check ran past 600 s
     - fail
   * - not found
     - the line or the operator's site was not found
     - fail
   * - not judged
     - the check fails on the unplanted copy
     - fail
   * - equivalent
     - listed and not run
     - pass

A bench build that stops on a Verilator warning caused by the fault counts as
caught, and the evidence names the warning. ``make plants-selftest`` runs
first on ``tests/cases/plants/selftest.txt`` and requires a missing line to
be reported as not found, an LPF change that only ``flow-selftest`` checks to
escape, a renamed line to be followed and caught, and an equivalent row to be
skipped.

.. list-table:: Rows and results of ``make plants`` (P1 to P3 drawn with seed 1, P5 and P6 with seed 2, P7 and P8 with seed 3, P9 with seed 4)
   :header-rows: 1

   * - Row
     - Fault
     - Check
     - Result
   * - P1
     - ``rtl/rx/rx_pkg.sv``, the word CRC loop starts at bit 48 instead of 47
     - ``rx-tb``
     - caught, all five cases fail because no header passes its CRC
   * - P2
     - ``constraints/deprec.lpf``, ``tx_data[2]`` moved from H18 to M1
     - ``check-pins``
     - caught by the bank-side rule (M1 is in bank 6)
   * - P3
     - ``rtl/tx/tx_core.sv``, the lane loop of ``pulled_seen`` starts at 1
     - ``txctrl-tx-tb``
     - caught, case ``present0`` fails
   * - P5
     - ``rtl/tx/tx_core.sv``, ``active`` and ``granted`` exchanged in
       ``decide``
     - ``txctrl-tx-tb``
     - caught, case ``present0`` fails
   * - P6
     - ``constraints/deprec.lpf``, ``rx_clk`` as ``LVCMOS25``
     - ``check-pins``
     - caught by the io-type rule
   * - P7
     - ``rtl/tx/tx_core.sv``, ``granted`` and ``sync_now`` exchanged in
       ``pending_next``
     - ``txctrl-tx-tb``
     - equivalent, because ``header_pending`` is never high with
       ``sync_now`` or without ``active``, so both forms reduce to
       ``granted && sync_now`` (one-step induction with yosys ``sat``, and a
       bench assertion on the invariant)
   * - P8
     - ``rtl/tx/tx_core.sv``, the lane loop of ``end_queue_full`` starts at 1
     - ``txctrl-tx-tb``
     - caught, case ``end_queue0`` fails because lane 0 queues five symbol
       ends
   * - P9
     - ``rtl/ctrl/ctrl_regs.sv``, ``&& limit_word`` dropped from the
       ``SYNC_LOSS_LIMIT`` write decode
     - ``txctrl-ctrl-tb``
     - caught, ``SYNC_LOSS_LIMIT`` reads 1 after a write of 3

Row P4 (``take[l]`` and ``to_slot[l]`` exchanged in ``pull_next`` of
``rtl/tx/tx_core.sv``) left the table when the transmitter's write lookahead,
the logic it was drawn in, was removed. P7 and P8 were drawn after it, and P9
after P7 was shown equivalent.

Not covered
-----------

* The cycle at which a domain leaves reset is not seen at the pins. The
  figures come from the path of the write.
* The late bank runs use the ``ci`` case only, and the forced late start is a
  fault of the model, not a result of its delays.
* No long hold of the rx or core reset is run, and ``FIFO_OVERFLOWS`` is not
  compared with a count of dropped samples.
* ``make pnr`` holds every routed clock pair of the whole image to its
  crossing bound, but no routed whole image has been checked yet, and
  nextpnr reports only the worst path of each pair. The figures of the
  crossing table come from the phy test top.
* No plant is drawn from ``rtl/idft``, ``rtl/lane`` or ``rtl/top``, from
  ``flow/synth.sh`` or from the nextpnr lines of ``mk/flow.mk``. Only
  ``synth`` or ``pack`` would see a flow fault, and synthesis of the whole
  image takes about 12 minutes.
* No plant row is checked by ``sim-common``, ``lint-rtl`` or ``make sim``
  yet.
* The receiver's CRC register relies on the framer starting every read with a
  header word, the splitter's held user flags on the header rules, the
  transmitter's inspect read on grants being made only for held entries and
  its position window on a FIFO level of at most 512, and the lane's
  completion flags on a tag being pushed again only after it has been
  popped. Each is checked by a simulation assertion only, with no proof.
