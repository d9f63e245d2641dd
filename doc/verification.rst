Deprecoder verification
=======================

Each check compares the RTL or the model with a reference that does not
share its code. The tables give the make target of each check, the planted
fault that was seen to make it fail, and the result of the last recorded run.
Where no failing run is recorded, the table says so. ``make test`` runs two
groups side by side (``make -j2``). The checks are ``lint``, ``model-test``
and ``sim``, to which the unit fragments add their own lint, model and bench
targets and ``make plants``. The image group is ``synth`` and ``pack``.
``make full`` adds the other top-level simulations, the release checks, the
unit timing targets and ``make pnr-seeds``.

The results were taken on the RTL of ebed867, in which the engine port to
the lane front end starts and ends at registers and the transmitter's
readiness compares are registered a cycle ahead, unless a row names another
commit. ``make synth``, ``make pack``, ``make sim``, ``make sim-full``,
``make sim-faults``, ``make sim-holds``, ``make sim-mix``, ``make
sim-long``, ``make coverage``, ``make four-state``, ``make
release-selftest``, ``make netlist-sim``, ``make idft-tb``, ``make
idft-dev-sim``, ``make idft-ports``, ``make lane-dev``, ``make idft-pnr``,
``make lane-timing``, ``make plants`` and the latency model were run there,
and ``make txctrl-pnr`` and ``make txctrl-tb`` on the transmitter of
77b15eb, which is the transmitter of ebed867. The README gives the commit
and time of the last ``make test`` from a clean clone. ``make rx-pnr`` was
run at 2b9cceb, which holds the receiver RTL of ebed867. A result taken at
none of these names the last commit at which it was recorded, if any, and
must be run again before a release.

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
       sync slots, oldest symbol first, the fifth symbol end of a lane held
       with the packets behind it until the first completion, latency reports
       from given starts, a fifth start reported incomplete at its
       completion, ten starts with no completion each reported once, a start
       aged out after 61,440 cycles, a completion without a start after
       16,383 cycles, a start that ends the wait of a lone completion,
       numbers restarted after a cut symbol, a lane without one symbol end
       brought back into step, ten symbols without starts a frame apart
       leaving on time, a start left from a reset giving way to the starts
       behind it, reports taken only when ``latency_ready`` is high
     - a segment of 65 words, a symbol-end queue without a limit. Four of
       the seven pairing tests added at d0a2463 fail on the model of
       90b9cec, and the other three cover limits that did not change. The
       test of the start left from a reset fails on the model of f59e556.
   * - ``test_top.py``
     - packets of two frames through receiver, lanes and link, with one
       failed payload block
     - none recorded
   * - ``test_tables.py``
     - ``tools/gen_correction.py`` refuses a slicer amplitude that the
       estimator's compares cannot hold (16QAM below ``2^14``, 64QAM below
       ``2^13``), and the committed table passes
     - a 16QAM amplitude of ``2^14``, refused

The transmitter model reads a symbol end at the head of a lane only while
fewer than four symbol ends of that lane wait, as ``tx_core`` does. The
waiting ends leave when the pairing of a completion with a start pops them,
and the model carries the start queue, the three register stages of the
pairing, the hold cycles and the two report registers of ``tx_core`` for
that purpose. Without a list of starts every completion is paired as if its
start were already waiting. When a lane holds a symbol end behind a full ring
and no start waits, the model reports the oldest completion incomplete at
once, as ``tx_core`` does. ``make txctrl-tx-tb`` gives the model no starts in
its traffic cases, and the given starts of its report cases. The replay of
``cut_symbols`` compares the model with ``tx_core`` over eleven symbols
without a start.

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
     - 21 bad LPFs in ``tests/cases/pins``, each naming the rules it breaks,
       seven of them for the ``PULLMODE`` and ``DRIVE`` rules and one with
       ``rx_clk`` at its nominal 300 MHz
     - passed in ``make test``, every bad LPF failing with exactly its rules
   * - ``make sim-common``
     - ``async_fifo_tb`` with random drifting clocks, each side reset 20
       times in traffic, both together, a write reset with the write clock
       stopped and the FIFO full, and a write reset 0.1 to 6 ns after the
       edge that accepted an isolated write (write 150 MHz, read 90 MHz,
       thirty writes one every third cycle before it, five delays by 161
       read clock phases), all 31 words read before the acknowledge,
       ``wr_held`` high through every read reset and low from the next
       reopen until another, and ``sync_cells_tb``
     - eight modified FIFOs, each caught (table below), and ``wr_held``
       tied to ``!wr_open`` or to 0, each caught. The ``async_fifo``
       of 90b9cec fails the write reset sweep in 267 of 805 points (97, 75,
       54, 31 and 10 at 0.1, 1.575, 3.05, 4.525 and 6 ns), in Verilator on
       seeds 1 to 3 and in Icarus
     - passed in ``make test`` on seeds 1 to 3, and in Icarus
   * - ``make sim-ctrl``
     - ``tb_spi_reset``, the control block with ``spi_slave`` behind the
       reset synchronizer of the image. A write to ``CLIP_LEVEL`` whose
       ``spi_cs_n`` falls 30 to 100 ns before ``reset_n`` rises (11 leads,
       each at 9 release phases against ctrl_clk) or stays low through the
       reset must be discarded, and one whose ``spi_cs_n`` falls 0.5 to
       19.1 ns after the control reset is released (7 offsets) must be
       served, 107 cases in all
     - the same bench on a slave whose ``spi_cs_n`` synchronizer leaves
       reset at 1, inside the target, which must fail with a ``cs_n low``
       line. The slave of 90b9cec fails 100 of the 107 cases
     - passed in ``make test``, and the planted slave failed
   * - ``make sim-phy``
     - generated clocks, both links bit by bit, clock loss, framing loss and
       restart with the rx domain back within 1.2 us of a framing loss, one
       bank started late
     - none recorded
     - passed in ``make test``, and with the upper bank of each link started
       late
   * - ``make rx-tb``
     - every lane record against ``split`` and every event count against
       ``link_events``, pairs skewed over 8 bit times, assertions on the CRC
       steps, on the splitter's held user flags against full compares and on
       the header verdict with an entry still in the rule pipeline
     - a broken copy of the RTL for each of the three assertions, and the
       splitter's payload hold one stage later, run outside the make target
     - passed in ``make test`` on seeds 1 and 2, five cases each. The planted
       faults were caught at b05785e
   * - ``make rx-tb-icarus``
     - one receiver case in Icarus, no unknown control output after reset
     - none recorded
     - not rerun since b05785e, where it passed
   * - ``make rx-pnr``
     - ``rx_core`` placed and routed alone at 207 MHz on seeds 1, 2 and 3 side
       by side, each seed's Fmax and hold violation count from its log and
       report, at least two seeds at 207 MHz and no hold violation
     - the seed 1 log with a hold violation line added, inside the target
     - passed (204.1, 210.1 and 208.0 MHz, two seeds of three at
       207 MHz, no hold violation)
   * - ``make idft-model-test``
     - the IDFT model against a separate transform
     - the radix-3 twiddle W9 off by 3 %
     - passed in ``make test``
   * - ``make idft-tb``
     - every result beat against the model of the closed user with its tag,
       first and last flags, at most two users interleaved, no result
       without a kept user, 20,000 quiet cycles at the end
     - plant row P10
     - passed in ``make test``, and P10 caught in ``make plants``
   * - ``make idft-ports``
     - no path without a register from an engine input to an engine output,
       found on the yosys netlist of the engine after ``prep -flatten`` and
       ``techmap``, with asynchronous distributed RAM reads taken as logic
     - ``tests/cases/ports/ready_through.sv``, a ready that follows its
       valid, inside the target. The engine of d7f924d fails with five port
       pairs (``open_size`` and ``open_stream`` to ``open_ready``,
       ``open_valid``, ``open_stream`` and ``sample_stream`` to
       ``sample_ready``)
     - passed in ``make test``
   * - ``make idft-model-test``, ``make idft-tables``
     - the committed twiddle and constant tables against their generator,
       and the split constant products of the radix-5 unit and the radix-3
       unit's ``c3`` product against the model's products for every 21-bit
       input
     - the radix-3 lower part cut to one table term, run outside the make
       target
     - passed in ``make test``
   * - ``make idft-dev-sim``
     - every size in turn, the worst mix, random mixes, 16 users of 72 per
       stream and the input buffer sequences at link pace, each beat against
       the model, no open held back by the input buffer, the worst mix within
       4,082 cycles, the memory, pass and table assertions of the engine, and
       three sustained mixes whose large users close apart (the split orders
       of fourteen users of 24, one of 216 and one of 648 at 4,320 and 4,247
       cycles a symbol, fourteen of 24 and one of 864 at 4,247), each with a
       last result that moves by at most 2 cycles from symbol 8 to symbol 15
     - the 864 pair at 4,000 cycles a symbol, inside the target, which must
       show a growing backlog. The engine of 05a9aa8 fails the split orders
       at 4,320 cycles (growth 449 cycles). A first-pass latency
       (``LATENCY_FIRST``) of 6 or 5 passes (listed miss, see Not covered)
     - passed in ``make test``, and the backlog at 4,000 cycles a symbol
       caught
   * - ``make idft-synth``
     - ``tb/idft_dev/check_netlist.py`` on the engine netlist: every
       multiplier pin driven by a register with no other load and feeding
       only registers, the 448 bank registers and 8 column copies present,
       none reaching more than one block RAM
     - the engine netlist of 751ed73, with 64 failing multiplier pins
     - not rerun since 1abbf62, where it passed
   * - ``make idft-pnr``
     - the engine on seeds 1 to 3 and the pass on seeds 1 and 2, placed and
       routed alone at 120 MHz, three runs at a time, the engine on two seeds
       and the pass on one, no hold violation in any log
     - none recorded
     - passed: the engine 136.93, 140.45 and 138.06 MHz, the pass 146.16
       and 142.96 MHz, no hold violation. With the open decode behind the
       open register (81eae8a) the engine failed at 105.85, 102.24 and
       105.78 MHz (``runs/idft_ooc``)
   * - ``make idft-budget``
     - the pass within 5,500 comb cells and 4,500 flip-flops
     - not needed, the target fails
     - not rerun since 1abbf62, where it failed with 6,603 comb cells
       (listed miss)
   * - ``make lane-dev``
     - every output FIFO entry of the lane against ``model/lane.py``, with a
       stand-in engine that replays the model and checks each kept user's
       size and sample hash, a record overwritten in the input register or
       ``record_ready`` low while the spare register is empty, the completion
       flag at the look-ahead against flags set on done and cleared on push,
       and a slicer amplitude outside the ranges of the estimator's compares
     - a mismatch planted in the expected entries, the limit of interleaved
       users lowered to one, plant row P19, none recorded for the input
       stage, completion flag and amplitude checks
     - passed in ``make test`` with the planted mismatch and the lowered
       limit of interleaved users caught, and P19 caught in ``make plants``
   * - ``make lane-dev``, demapper bench
     - ``tb_demapper`` on 300 queue entries per seed (seeds 1 to 3), users of
       12 or 24 samples, one in six flagged and about one in twelve a symbol
       end, every FIFO entry with its flags against the packets of
       ``model/link_out.py`` over ``backend.demap``, ``word_ready`` held low
       one cycle in two (seed 1) or three (seed 2) and in bursts of up to 63
       cycles
     - a mismatch planted in the expected entries
     - passed in ``make test`` with the planted fault caught
   * - ``make lane-dev``, lane pair bench
     - ``tb_lane_pair``, two lanes on one two-port divider, each with its own
       engine stand-in and case, every output FIFO entry of both lanes in
       order against the model, in a case with random gaps (seeds 11 and 12)
       and one in lockstep so that requests meet in one cycle (seed 13). A
       request must never wait more than 33 cycles, factors must reach the
       demapper within 70 cycles of the sums, and some request must wait.
       ``pair_demapper_time.py`` checks the demapper time of the worst mix
       against the symbol period
     - a wrong expected entry, a wait limit of 32, a factor limit of 67 and
       a lowered demapper-time limit
     - passed in ``make test`` with all four planted faults caught
   * - ``make lane-timing``
     - one lane with its one-port divider and a synthesizable engine
       stand-in, placed and routed alone at 120 MHz on seeds 1 to 3 side by
       side, at least two seeds at 120 MHz and no hold violation, and the
       count of flip-flops on the core reset
     - a copy of the seed 1 log with a hold violation line added, and the
       real logs against a target of 1,000 MHz, both inside the target
     - fails (119.5, 118.8 and 117.0 MHz, no seed of three at 120 MHz, no
       hold violation, 159 flip-flops on the reset, listed miss). Passed at
       307fe4c (123.9, 126.2 and 122.1 MHz)
   * - ``make lane-tables-check``
     - the committed correction and amplitude tables against the generator
     - none recorded
     - passed in ``make test``
   * - ``make txctrl-model-test``
     - link model and decoder, rejected sync, CRC and split segments, the
       worst legal load with no idle slot, no decision passing over a whole
       older segment in eight random runs
     - the detector of passed-over segments is shown to fire
     - passed in ``make test``, 33 tests
   * - ``make txctrl-tx-tb``
     - seven traffic cases and two with a lane holding a fifth symbol end,
       word for word against the model and per stream through the decoder,
       latency reports to the cycle, four cases of latency reports from
       given starts compared report for report with the model (numbers
       restarted after a cut symbol, a lane without one symbol end, ten
       starts whose symbols never complete, a start left from a long
       transmitter reset ahead of the starts of later symbols), three
       closed-FIFO cases, one of which drops a symbol end and must report
       every later symbol complete, per-cycle checks of the registered strobes, of a filled slot
       behind every segment word sent and of the inspect position, which
       equals ``head_position`` between packets on a lane with a filled
       slot, the packet fields of the inspect read against the lane's view
       at every grant of a first segment, a FIFO level above 512, and the
       four assertions of the grant and read side in ``tx_core``, and a FAIL
       line with its cause for a bench that cannot start, times out or exits
       with an error
     - one link fault, a planted copy for each of the four grant and read
       side assertions, plant rows P3, P5 and P8, none recorded for the view
       and level checks. The ``tx_core`` of 90b9cec fails the four cases
       ``renumber``, ``realign``, ``starts_wait`` and ``close_reports``, and
       that of f59e556 fails ``reset_start``
     - passed in ``make test`` at b4eed03, with ``reset_start``
   * - ``make txctrl-ctrl-tb``
     - SPI access to every register kind, events, interrupt, trace, resets in
       mid-frame, an access in the first cycle after a reset, a receiver
       overflow held for 40 cycles and lane overflows in one and in
       successive cycles (``FIFO_OVERFLOWS`` 11), an event after resets of
       the receiver and lanes, an incomplete report after a worst latency of
       9,000, six counters with an event every cycle against host reads
     - one wrong value, plant row P9, and an earlier RTL, which fails four
       checks (``FIFO_OVERFLOWS`` 21 and 22, ``STATUS`` bit 0,
       ``WORST_LATENCY`` 0xFFFF)
     - passed in ``make test``, and P9 caught in ``make plants``
   * - ``make txctrl-pnr``
     - ``tx_core`` placed and routed alone at 200 MHz on seeds 1 to 3 side by
       side, at least two seeds at 200 MHz and no hold violation, only the
       log after ``Routing complete`` read, and the control block at 67 MHz
       on seed 1
     - a self test of ten planted logs inside the target, which a copy of
       the script that ignores hold fails
     - passed on the transmitter RTL of these results (200.20, 204.04 and
       204.04 MHz, three seeds of three at 200 MHz, no hold violation); seeds
       4 to 6 by hand 198.26, 201.41 and 212.04 MHz. It failed at e19a2fd
       with no seed of three and at 4cde758 with one.
   * - ``make flow-selftest``
     - ``flow/selftest.py``, 49 cases on the report parsers of synthesis,
       pack, place and route, the routed clock crossings and SPI routes
       (``flow/crossings.py``), the image check of ``flow/bitstream.py``, the
       seed table of ``flow/seeds.py``, and ``flow/preplace.py``,
       ``flow/preroute.py`` and ``flow/postroute.py`` run inside nextpnr
     - a clock below target, a hold violation, a missing clock, too many block
       RAMs, an empty report, for the crossings a STOP route over 1.4 ns, a
       FIFO pointer over a period, STOP paths absent, a pair not in the table,
       an unparsed delay line and routing not finished, for the SPI routes an
       SCK route 5.5 ns over the MOSI route, a MOSI or ``spi_cs_n`` route 3.6
       ns over the SCK route, a MISO route over 3.5 ns or absent, a pin not
       wired to one flip-flop, a missing routes file and, on a small routed
       design, a MOSI flip-flop bound at the far corner of the die, for the
       image no image written, a failing or missing ``ecppack``, a missing
       configuration, an image without the sync word and one with another
       device's IDCODE, for the seed table a committed seed that misses, left
       no files or was not run and one that passes alone, a netlist without
       STOP flops or STOP nets, and nine reset lines through DCCAs, one more
       than the global lines that reach logic, beside one passing input of each
       kind
     - passed in ``make test``, 49 of 49 cases
   * - ``make pnr``
     - the whole image placed and routed on the committed seed, every clock
       against its target, hold, every routed clock pair against its
       crossing bound and the SPI routes against theirs
       (``flow/crossings.py``), each reset DCCA on a global line
       (``flow/postroute.py``), and the image packed by ``ecppack``
       (``flow/bitstream.py``)
     - covered by ``make flow-selftest``
     - failed at ebed867 as ``make pnr-seed-10`` with rx_sclk 150.60 MHz
       against 155.11 missed (listed miss); core_clk 92.06 MHz, every other
       clock, hold, every crossing and SPI route bound, the reset global
       lines and the packed image passed. Seed 2 has no result at ebed867.
       Failed at 77b15eb as ``make pnr-seed-7``
       with core_clk 78.22 MHz missed (listed miss); every other clock,
       hold, every crossing and SPI route bound, the reset global lines and
       the packed image passed. Failed at 92214fc on the RTL of 4cde758,
       seed 2, with core_clk 67.67 MHz. Seeds stopped by hand fail on the
       missing report and configuration
   * - ``make pnr-seeds``
     - ``make pnr`` on the committed seed (2) and seeds 11, 8 and 9 side by
       side, with a table of all four from ``flow/seeds.py``
     - covered by ``make flow-selftest``
     - no table at ebed867 or 77b15eb, because no second seed of either
       routed (``runs/pnr``, layout rounds of the registered engine port).
       No second seed routed at e19a2fd, 307fe4c or 4cde758 either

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
     - one open in six refused (``open_accepted`` low)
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

.. list-table:: Input buffer peaks in ``make idft-dev-sim`` (words of 1,536), not rerun since 48efa45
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
     - 47
     - 49
   * - 60
     - 107
     - 121
   * - 300
     - 383
     - 457
   * - 648
     - 1,079
     - 1,240
   * - 1152
     - 1,839
     - 2,126
   * - 1200
     - 1,602
     - 1,901

The figures come from the engine without the bank write register of 1abbf62,
which adds one cycle per pass to each figure (two to six passes). They were
not measured on the engine with a read-out per work group (528fcb7).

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
     - low for the first 1 us, and low again for the times that a case sets
   * - ``rx_clk``
     - 300 MHz, -300 ppm against ``ref_clk``, with a triangular wander of
       100 ppm over 80 us. A case can stop the clock at an input bit for a
       set time (``clock_stop``). The clock can then return with idle bits
       slipped in ahead of the next data bit and at another offset.
   * - ``rx_data``
     - 600 Mb/s from ``frame_to_pair_bits``, each bit changing midway between
       two ``rx_clk`` edges, after 20 us of idle words
   * - ``spi_*``
     - mode 0 at 10 MHz. A case can set the time of the ``spi_cs_n`` fall and
       of the first SCK edge of a frame.

The first frame of every case lists no user, so the output does not depend on
the frame the framer locks to first. Each case sets ``CLOCK_GOOD_TIME`` to
200 before the first frame unless its row gives another value. An SPI access
starts at a time, after the previous access, after the last output word, or
on an event (an input word position or an output segment header). On an
event the last SCK edge is given when the event occurs, so the write lands
about 100 ns later. An event that never comes fails the run.

The harness samples ``tx_data`` on both edges of ``tx_clk`` and takes the word
boundary from the first output sync word. The checker decodes as the decoder
card does. A sync slot that holds another word restarts the grid and drops
partial packets. From each fall of ``reset_n`` the link is taken to carry no
valid word until the first output sync word after it, as the interface
allows in a device reset, so the zero words of the output gearing are not
decoded. Latency runs from the end of input word 6558 to the ``tx_clk`` edge
that samples the last bit of the symbol's last segment.

The harness drives ``deprec_bench``, a wrapper in ``tb/top`` with the pins of
``deprec_top`` and two testbench signals. The wrapper adds nothing to the
design unless a case asks for it through a plusarg.

* A lane hold (``+hold_lanes``, ``+hold_until_us``) forces the decoded write
  pointer on the read side of the chosen packet FIFOs to zero. The
  transmitter then sees those lanes empty while their FIFOs fill, and nothing
  is lost when the force is released.
* A transmitter record (case line ``record_tx``) writes the inputs of
  ``tx_core`` in every tx_sclk cycle, each entry it takes, its link word and
  its latency reports. The checker runs ``model/link_out.py`` on the recorded
  FIFO states, starts and ``latency_ready`` and compares every link word and
  report. The replay ends at the first FIFO close or transmitter reset, and
  no segment may leave after that point.
* A bench-timed write (``bench:1`` symbol event, ``bench:2`` payload CRC
  error, ``bench:3`` latency report) holds the last SCK edge of an SPI write
  until the source flop of the event toggles. The SPI synchronizer and the
  write decode take the same three ctrl_clk edges as the event's crossing,
  so the write and the event meet in one ctrl_clk cycle. The wrapper logs
  every such meeting, and a case fails when a listed meeting is not logged.
* A register write in the first ctrl_clk cycle after a control reset is
  driven on the register bus from inside the wrapper
  (``+first_write_address``, ``+first_write_data``), because an SPI frame
  counts only from a falling ``spi_cs_n`` seen after the reset.
* Every case checks that no port takes a transfer while the logic behind it
  is in reset, from the second clock edge of each reset on. The ports are
  the record FIFO writes, the symbol-end and configuration crossings (rx),
  the record FIFO reads and packet FIFO writes (core), the packet FIFO reads,
  the symbol-end crossing and the latency report (tx), and the latency
  report, the configuration crossing and the register bus (ctrl). The first
  edge is left out because every flop starts at zero in Verilator and a
  reset that is low from time zero has no falling edge, so the flops take
  their reset values at that edge.
* In every rx_sclk cycle the receiver's copy of the clip level and sync loss
  limit is compared with the last transfer that crossed, and at every
  ctrl_clk edge the ``spi_miso`` enable is compared with ``spi_cs_n``.
* ``irq_n`` changes are logged with their time, and so are every release of
  ``ctrl_rst_n``, every fall of ``spi_cs_n`` and the rx_sclk cycles from
  every rx release to the first payload word after it. The cycles are
  counted in the wrapper, not read from the framer.

The simulation output goes to ``sim.txt`` in the run folder, and any
``%Error`` line of an RTL assertion fails the case unless it is listed.

.. list-table:: Top-level checks
   :header-rows: 1

   * - Check
     - Pass condition
   * - Output link
     - no decode error, no alignment slip, no more grid restarts than the
       case has transmit and device resets
   * - Packets
     - equal to the model word for word, per stream and in order, or lost or
       missing where the case allows
   * - Dropped partial packets
     - only for a user whose symbol may go missing and whose packet does not
       also arrive whole
   * - Latency
     - at most 100 us for every symbol the case lists
   * - Packet times
     - where the case asks, every packet with LLRs at most 100 us after the
       last input sample of its symbol's frame. A lost packet carries no LLRs
       and may leave later.
   * - Settling
     - where the case asks, the latency of the last symbols at most its
       tolerance above that of a given earlier symbol
   * - Recovery
     - every listed symbol from the first frame after a release on, within
       the case's bound, equal to the model on every stream and within
       100 us. Each symbol is compared on its own, so a listed miss earlier
       in a stream does not hide it.
   * - Hold
     - at least the case's figure between the holding and the releasing
       ``CONTROL`` write, each taken at the end of its SPI frame
   * - Silent symbols
     - no packet, whole or cut, of the symbols the case names
   * - Registers
     - the values the case expects
   * - Trace at the end
     - ``TRACE_DATA`` read from index 0 until unwritten entries and at index 0
       again. The oldest entry read must be unwritten and the newest must read
       the same both times. Each listed symbol then has one complete entry
       within 15,000 cycles whose lost flag, corrupt flag and flagged count
       are those of the symbol's packets on the link, only incomplete
       entries, or any entry, as the case lists, and where the case asks every symbol counted by
       ``SYMBOLS`` has an entry and ``WORST_LATENCY`` equals the largest
       complete entry.
   * - Input order
     - a frame the case names starts after the end of a given SPI access
   * - Host accesses
     - every access done and every event fired
   * - RTL assertions
     - no ``%Error`` line in the simulation output
   * - Ports in reset
     - no transfer at a port of a domain from the second edge of its reset on
   * - Transmitter replay
     - every link word, every entry taken and every latency report equal to
       ``model/link_out.py`` run on the recorded inputs, and the cycles in
       which a lane holds a symbol end behind a full queue equal too
   * - Meetings
     - every bench-timed write logged in the cycle of its event
   * - Release points
     - every count of rx_sclk cycles (modulo 256) that the case lists, from an
       rx release to the first payload word after it, met by at least one
       release after power-up
   * - Host frame placement
     - each ``spi_cs_n`` fall the case lists inside its window against the
       nearest ``reset_n`` rise or ``ctrl_rst_n`` release
   * - Register values from the model
     - ``TRACE_DATA`` equal to the entry of the model report selected at the
       time of the ``TRACE_INDEX`` write, ``WORST_LATENCY`` equal to the
       largest complete model latency since the clear, ``SYMBOLS`` after a
       clear equal to the headers between the clear and the read. A report or
       header within 1 us of a boundary (0.2 us for headers) makes the check
       fail as undecided.
   * - ``irq_n``
     - low within 1 us of the ``IRQ_ENABLE`` write that enables a set bit,
       high within 1 us of the ``IRQ_STATUS`` write that clears the last one
   * - rx copy of the host limits
     - in every rx_sclk cycle out of reset from the first rx reset on, the
       clip level and sync loss limit used by the receiver equal the last
       transfer that crossed before that cycle, or 15 and 1 when none has
       crossed since the rx reset (0 is compared as 1), and at least one
       transfer crossed
   * - ``spi_miso`` enable
     - sampled at every ctrl_clk edge from 75 ns after a ``spi_cs_n`` edge,
       the pin is high impedance while ``spi_cs_n`` is high and driven while
       it is low, and both states are sampled

The last two checks are made by ``tb/top/deprec_bench.sv`` in every case and
written to the bench log, and ``check.py`` fails a case whose log lacks
either summary. The simulator holds the flops of a domain at zero until its
reset is first asserted by a clock edge, so ``rx_rst_n`` is high until the
first rx_sclk edge and the copy is undefined in that cycle. The copy is
therefore compared only from the first rx reset on. The stand-in top of
``make sim-selftest`` has neither a receiver nor the MISO buffer and is not
judged on them. A header can be accepted in any rx_sclk cycle, so the rule
that a ``CLIP_LEVEL`` write takes effect from the first header accepted after
it has crossed is checked on the copy in every cycle rather than at the
headers of a case. The same cycle as
the crossing is free, as the interface allows. The enable is read as
``!== 1'bz`` on the pin net, which Verilator resolves from the tristate,
because its two-state pin value is 0 both when released and when driven
low. A frame during which the control domain is in reset is left out of the
driven side.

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
     - passed in ``make test`` at b4eed03, the flipped bit caught
   * - ``ci``
     - ``make sim``, ``make plants-top-ci``
     - every modulation, mixed sizes, 1,152 then 48 on stream 0, one corrupt
       block, clip level 9 then 12, a 5 us stop of ``rx_clk`` mid-block
     - passed
   * - ``full``
     - ``make sim-full``
     - six symbols of one 64QAM user of 1,152 or 1,200 per stream, 16 users
       per stream, the D11 sequence of the design review, ``WORST_LATENCY``
       at most 15,000
     - passed (37 checks), 316 of 316 packets exact, ``WORST_LATENCY``
       10,095 (67.30 us)
   * - ``end_queue``
     - ``make sim``
     - frames 1 to 10 with a QPSK user of 12 and one of 24 per stream, lanes
       1 to 3 held at the transmitter for the first 396 us, transmitter record
     - passed, with every recorded link word and report equal to the model
       and symbols 4 to 6 reported incomplete because their starts found
       four waiting
   * - ``registers``
     - ``make sim``
     - seventy frames, late users in frames 1, 30 and 50, ``rx_clk`` stopped
       in frame 6, a bad header CRC in frame 9, a bad payload block in frames
       11 and 13, four bench-timed writes, every register of the map, 16
       unmapped or unaligned addresses
     - passed
   * - ``sync_miss``, ``resets``, ``clip_switch``, ``reset_rx``,
       ``reset_core``, ``reset_tx``, ``reset_pin``, ``sync_limit``,
       ``framing_loss``, ``rx_release``, ``cut_symbols``, ``clock_restart``,
       ``spi_reset``, ``renumber``, ``tx_reopen``, ``tx_reopen_idle``,
       ``tx_reopen_flags``, ``start_drop``, ``core_reopen``,
       ``core_reopen_early``, ``core_reopen_late``
     - ``make sim``
     - fault cases below
     - below
   * - ``clock_loss``
     - ``make sim``
     - 16 users of 72 per stream, ``rx_clk`` stopped for longer and for
       shorter than the clock monitor's window, a bad sync block while
       hunting and a bad header CRC
     - fault cases below
   * - ``tx_hold``, ``tx_hold_lost``, late bank
     - ``make sim-faults``
     - fault cases below
     - below
   * - ``rx_hold``, ``core_hold``
     - ``make sim-holds``
     - rx and core soft resets held for over 1 ms at full load
     - fault cases below
   * - ``sustained_mix``
     - ``make sim-mix``
     - 20 symbols of one lane at the mix of fourteen users of 24, one of 216
       and one of 648 per stream, the two streams in different orders
     - fault cases below
   * - ``long``
     - ``make sim-long``
     - 200 symbols of random legal headers at full load, every modulation in
       symbols 1 to 100 and 64QAM in 101 to 200, all 34 sizes, SINR 5 to
       25 dB
     - long run below

``end_queue`` is committed in ``tests/cases/top``. The cases ``registers``,
``reset_rx``, ``reset_core``, ``reset_tx``, ``reset_pin``, ``sync_limit``,
``clock_loss``, ``framing_loss``, ``rx_release``, ``cut_symbols``,
``clock_restart``, ``spi_reset``, ``renumber``, ``tx_reopen``,
``tx_reopen_idle``, ``tx_reopen_flags``, ``start_drop``, ``core_reopen``,
``core_reopen_early`` and ``core_reopen_late`` are written by ``tools/make_top_cases.py`` into the build folder
when ``make sim`` runs, because ``registers`` takes 8 MB and the others 0.5 to
3 MB each. ``make sim-faults`` writes ``tx_hold`` and ``tx_hold_lost``,
``make sim-holds`` writes ``rx_hold`` and ``core_hold``, and ``make sim-mix``
writes ``sustained_mix`` in the same way. With the symbol-end limit removed
from the model, ``end_queue`` fails with its first word difference at cycle
38,955, where the model sends the segment header of stream 0 symbol 5 and
``tx_core`` sends idle.

Fault cases
-----------

A fault case puts input link faults or host actions into traffic. A listed
user's packet may be exact, lost (header with status lost, empty report,
correct CRC) or missing, as the case allows per symbol, and every other symbol
must be exact. After a case passes, ``check.py --plant`` alters its decoded
packets once per plant and the check must then fail. A listed miss names the
checker's message whole, count included. Any other message, or the same
message with another count, fails, and so does a listed miss that does not
occur.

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
   * - ``sync_limit``
     - ``make sim``, ``make plants-top-ci``
     - ``SYNC_LOSS_LIMIT`` 3 and clip level 9 written before frame 0, one
       bit of sync word 1 wrong in frames 1, 2 and 3, ``RX_DELAY[5]`` set to
       20 taps at word 1,000 of frame 1 and to 0 at word 1,000 of frame 2
     - symbols 1, 2 and 4 exact, frame 3 nothing, ``LINK_LOSSES`` 1 and
       ``HEADER_ERRORS`` 0 at 230 us
   * - ``resets``
     - ``make sim``
     - clip level 9, rx reset in block 35 of frame 1, core reset at the third
       segment of symbol 3 stream 0, tx reset at the fourth segment of symbol
       6 stream 2, ``STATUS`` read after each release
     - symbol 3 exact or missing, symbol 4 missing, symbol 6 exact, lost or
       missing, ``STATUS`` 0x0F
   * - ``reset_rx``
     - ``make sim``
     - rx reset in block 35 of frame 3, released about 10 words before the
       sync of frame 4
     - every symbol exact as the model gives with the cut words removed, no
       listed miss
   * - ``reset_core``
     - ``make sim``
     - core reset at the third segment of symbol 3 stream 0, released about
       10 words before the sync of frame 5
     - symbol 3 exact or lost, symbol 4 lost
   * - ``core_reopen``, ``core_reopen_early``, ``core_reopen_late``
     - ``make sim``
     - every register at its reset value, one 64QAM user of 1,200 per stream
       in frames 1 to 4, users of 12, 12, 24, 48, 96, 192, 384 and 432 from
       subcarrier 0 on every stream of frames 5 to 7 (random modulations,
       seeds 1900, 1910 and 1920). A core reset is written at word 6,224,
       6,200 or 6,248 of frame 4 and released by the next host frame, which
       ends 80, 104 or 56 words before the header of frame 5, while the
       output FIFOs still hold the tail of symbol 3.
     - symbol 3 exact, lost or missing, symbol 4 lost or missing, symbols 5
       to 7 exact, ``FIFO_OVERFLOWS`` 0. With the lane writer of 4cde758,
       which dropped every word after 256 closed cycles whatever held the
       FIFO, each of the three fails with user 0 of symbol 5 missing on
       streams 4 and 6.
   * - ``reset_tx``
     - ``make sim``
     - tx reset at the fourth segment of symbol 3 stream 2, released by the
       next write
     - symbol 3 exact, lost or missing, one grid restart
   * - ``reset_pin``
     - ``make sim``
     - ``reset_n`` low for 1 us at 184 us, ``CLOCK_GOOD_TIME`` written 200 by
       the wrapper in the first ctrl_clk cycle after every control reset
     - symbols 2 and 3 exact, lost or missing, one grid restart
   * - ``clip_switch``
     - ``make sim``
     - full load at clip level 12, level 5 written at word 3,000 of frame 2
     - symbols 1 and 2 exact at 12, symbols 3 and 4 exact at 5
   * - ``clock_loss``
     - ``make sim``
     - ``CLOCK_LOSS_LIMIT`` 250 (5 us), 16 users of 72 per stream in frames
       1 to 6. ``rx_clk`` stops for 5.5 us at subcarrier 492 of symbol 1,
       the rest of that frame is idle, and the clock returns one bit late
       against the word grid and at +300 ppm. Frame 2 has sync word 3 wrong
       on pairs 0 and 11 and frame 3 a bad header CRC. ``rx_clk`` stops again
       for 4.5 us at the same point of frame 5.
     - users 0 to 5 of symbol 1 exact and 6 to 15 lost on every stream,
       frames 2 and 3 nothing, symbols 4 to 6 exact. ``LINK_LOSSES`` 1 in
       frames 4 and 6 and 2 at the end, ``HEADER_ERRORS`` 1,
       ``FLAGGED_USERS`` 80
   * - ``framing_loss``
     - ``make sim``
     - every register at its reset value (``CLOCK_GOOD_TIME`` 5,000,
       ``SYNC_LOSS_LIMIT`` 1), frames 0 to 2 without users, users of 96 and
       48 per stream in frames 3 to 7, one bit of sync word 1 of frame 4
       wrong, counters cleared at 150 us
     - frame 4 nothing, symbols 3 and 5 to 7 exact, ``STATUS`` bit 4 clear
       8 us after the bad sync block, ``SYMBOLS`` 4, ``LINK_LOSSES`` 2, the
       newest four ``TRACE_DATA`` entries complete for symbols 7, 6, 5 and 3
   * - ``rx_release``
     - ``make sim``
     - clip level 9, users of 240, 360 and 600 per stream in frames 1 to 10,
       an rx reset in payload block 35 of frames 1 to 9, released at words
       7,171, 7,172 and 7,173 in turn
     - users of 600 in frames 1 to 9 lost, every other user exact,
       ``PAYLOAD_CRC_ERRORS`` 0, releases 128 and 129 rx_sclk cycles (modulo
       256) before a first payload word both met
   * - ``cut_symbols``
     - ``make sim``
     - clip level 9, users of 240, 360 and 600 per stream in frames 1 to 12,
       an rx reset in payload block 35 of frames 1 to 11, each released at
       word 7,172, transmitter record
     - users of 600 in frames 1 to 11 lost, every other user exact, every
       symbol within 100 us, symbols 1 to 11 reported incomplete, every link
       word and report equal to the model
   * - ``clock_restart``
     - ``make sim``
     - ``CLOCK_GOOD_TIME`` 64, users of 240, 360 and 600 per stream in frames
       1 to 17, ``rx_clk`` stopped for 4 us in the idle tail of frames 1 to
       16, with 356 to 371 idle words between the restart and the next sync
       block
     - every symbol exact, ``PAYLOAD_CRC_ERRORS`` 0, ``LINK_LOSSES`` 17,
       releases 128 and 129 rx_sclk cycles (modulo 256) before a first
       payload word both met
   * - ``renumber``
     - ``make sim``
     - ``CLOCK_GOOD_TIME`` 2,000, sixteen 64QAM users of 72 per stream.
       Frames 0 to 3 carry symbols 39 to 42. ``rx_clk`` stops for 4 us at
       word 4,947 of frame 3 (symbol 42), the rest of that frame is idle,
       and frames 4 to 11 carry symbols 0 to 7.
     - users 0 to 11 of symbol 42 exact and 12 to 15 lost, symbol 0 nothing
       (it passes before the rx domain is back), symbols 1 to 7 exact, every
       packet with LLRs within 100 us, ``FIFO_OVERFLOWS`` 0. Symbols 40, 41
       and 1 to 7 each have one complete trace entry within 15,000 cycles,
       and symbol 42 an entry.
   * - ``spi_reset``
     - ``make sim``
     - four frames without users and no register write, ``reset_n`` low for
       1 us five times. Before each of the first four rises ``spi_cs_n``
       falls 100, 75, 50 or 30 ns ahead of ``reset_n``, and a write of 7 to
       ``CLIP_LEVEL`` follows with its first SCK edge 200 ns after the rise.
       After the fifth a write of 3 starts 7.2 ns after the release of
       ``ctrl_rst_n``.
     - ``CLIP_LEVEL`` 15 after each of the first four writes and 3 after the
       fifth, five grid restarts, every ``spi_cs_n`` fall where the case
       places it
   * - ``tx_reopen``
     - ``make sim``
     - random users on every stream of frames 1 to 9, with one 64QAM user of
       1,200 on stream 6, tx reset at the fourth segment of symbol 4 stream
       6, released by the next write
     - symbols 4 and 5 exact, lost or missing, the others exact, one grid
       restart. The input of symbol 6 starts after the release, and symbols
       1 to 3 and 6 to 9 each have one complete trace entry within 15,000
       cycles.
   * - ``tx_reopen_idle``
     - ``make sim``
     - as ``tx_reopen`` with other random users, and streams 0 and 1 without
       users, so lane 0 writes only symbol ends
     - as ``tx_reopen``
   * - ``tx_reopen_flags``
     - ``make sim``
     - 0 to 3 random users on every stream of frames 1 to 8, except one
       64QAM user of 1,200 on stream 5 in frame 2 and no user on streams 4
       and 5 in frame 3. tx reset at the first segment of symbol 2 stream 5
       and released by a second SPI frame 1,500 input words before the
       header of frame 4.
     - symbols 2 and 3 exact, lost or missing, the others exact, one grid
       restart, frame 4 after the release. Symbols 1 and 4 to 8 each have one
       complete trace entry with no flag and a flagged count of 0, and
       ``FLAGGED_USERS`` reads 0, since the lost packets belong to symbols
       cut by the reset.
   * - ``start_drop``
     - ``make sim``
     - random users on streams 0 to 6 and one 64QAM user of 1,200 on stream
       7 in frames 1 to 13, core reset at word 6,000 of frame 2, released at
       word 3,000 of frame 9
     - symbol 2 exact, lost or missing, symbols 3 to 9 missing, the others
       exact. Every symbol counted by ``SYMBOLS`` has a trace entry, symbols
       3 to 9 with the incomplete flag, and symbols 1 and 11 to 13 one
       complete entry within 15,000 cycles.
   * - ``tx_hold``
     - ``make sim-faults``
     - thirty frames of one 1,200 user per stream, tx reset at the fourth
       segment of symbol 2 stream 0, released at word 2,400 of frame 24
       (1.008 ms)
     - symbols 2 to 24 exact, lost or missing, every symbol from 25 (the
       first header after the release) exact and within 100 us,
       ``FIFO_OVERFLOWS`` 0, one grid restart
   * - ``tx_hold_lost``
     - ``make sim-faults``
     - 28 frames of one 1,200 user per stream, tx reset at word 3,600 of
       frame 2, released 1.0005 ms later at word 2,475 of frame 23
     - symbols 1 to 23 exact, lost or missing, symbols 24 to 28 exact and
       within 100 us, every packet with LLRs within 100 us of its symbol's
       last input sample, hold at least 1,000 us. Symbols 24 to 27 each have
       one complete trace entry within 15,000 cycles.
   * - late bank
     - ``make sim-faults``
     - the ``ci`` case with each link edge clock synchronizer started late
     - a late output bank must fail the case
   * - ``rx_hold``
     - ``make sim-holds``
     - 30 frames of one 1,200 user per stream at clip level 9, rx reset in
       payload block 35 of frame 3, released at word 3,000 of frame 25
       (1.045 ms). After the release the host only reads.
     - symbol 3 lost, symbols 4 to 25 nothing, symbols 26 to 30 exact at
       level 9 and within 100 us. ``STATUS`` 0x07 right after the release
       and 0x0F in frame 26, ``SYMBOLS`` 9, ``FIFO_OVERFLOWS`` 0
   * - ``core_hold``
     - ``make sim-holds``
     - as ``rx_hold``, with a core reset at the third segment of symbol 2
       on stream 0, released at word 3,000 of frame 25
     - symbols 2 and 3 exact or lost, symbols 4 to 25 nothing, symbols 26
       to 30 exact and within 100 us. ``SYMBOLS`` 31, ``FIFO_OVERFLOWS`` 0
   * - ``sustained_mix``
     - ``make sim-mix``
     - streams 0 and 1 only, 64QAM, stream 0 as 24 24 24 216 24 24 24 24 648
       then seven of 24, stream 1 as 24 24 648, eleven of 24, then 216 24,
       the same user list in frames 1 to 20, frames back to back
     - every symbol exact and within 100 us, symbols 17 to 20 at most 0.5 us
       later than symbol 5, ``FLAGGED_USERS`` 0, ``FIFO_OVERFLOWS`` 0,
       ``WORST_LATENCY`` at most 15,000

The frame after each rx and core release is the first transfer of the
reopened FIFOs, and the first transfer of the rx domain is the clip level,
sent again. Every packet of symbol 2 of ``resets`` differs between levels 9
and 15, so a lost transfer fails the case. The ``STATUS`` read latches 2.6 us
after the releasing write, the earliest an SPI frame at 10 MHz allows.

In ``sync_limit`` the expected packets come from the receiver model run with
a limit of 3, because the top model knows only the reset limit. Frames 1 and
2 are the first and second miss in a row and must decode. The third miss
loses framing and drops frame 3, and the hunt finds frame 4. After the input
ends the framer keeps framing over two idle frame slots and counts their
headers as errors, so ``HEADER_ERRORS`` is read in frame 4 and not at the
end. The 20 taps (500 ps in the simulation model) stay inside the 833 ps
from a data edge to the sampling edge, so the output must stay exact. A
trial run with 60 taps was not exact, which shows that the taps act on the
sampled data. The write back to 0 takes the decrease path of ``rx_phy``,
which loads zero through ``LOADN`` in one step. The case checks the output
only.

The clock of ``clock_loss`` stops first for 10 % longer than the window that
the case writes and then for 10 % less. The short stop is more than twice the
reset value of the window (2 us), so it also shows that the written limit is
used. The monitor sees no toggle for the stop plus at most one 53 ns toggle
period and its synchronizer, well inside both margins of 0.5 us. The case
leaves out what other cases already cover. ``ci`` stops the clock for 5 us
mid-block with mixed users and the reset window, ``sync_miss`` misses a sync
block while locked, ``sync_limit`` misses three in a row with a limit of 3,
and ``registers`` has a bad header CRC while locked and reads every counter.

``framing_loss`` keeps every register at its reset value, so the rx domain
must be back after the gearing restart and not after the 100 us of
``CLOCK_GOOD_TIME``. Its users end early in each frame, so their last word
leaves before the last sample word of the frame and the latency column is
negative there. The case checks that every symbol leaves and is reported
complete, not its latency.

The framer's block count restarts at every header. A release of the rx
domain 128 or 129 rx_sclk cycles (modulo 256) before the first payload word
of the next frame is where a count left over from the release would meet the
block offset. ``rx_release`` and ``clock_restart`` sweep their release points
one word at a time, because the testbench's clock drift moves each release
by a few cycles against the input words, and the checker fails the case
unless both counts are met. In ``clock_restart`` the rx domain leaves reset
about 360 words after the clock restarts (64 ctrl_clk cycles of good time
and the gearing start-up), so the gaps start just below that. The clock
stops after the payload of each frame, so every symbol leaves the receiver
whole.

A symbol cut by an rx reset brings no start to the transmitter, so its
completion waits there without a pair. ``cut_symbols`` cuts eleven symbols in
a row, which fills the symbol-end rings, and replays the transmitter record
through the model. On the RTL of 2b9cceb ten cuts in a row stay within
100 us, because the start of the first uncut symbol clears the rings in time,
so ``rx_release`` with its nine cuts does not reach the full rings.

``renumber`` stops the clock late in symbol 42, so the start of symbol 1
arrives less than 16,383 tx_sclk cycles after the completion of symbol 42
and decides it. With an earlier stop the completion is reported incomplete
on its own limit before any start arrives. In ``tx_reopen`` and
``tx_reopen_idle`` the checker also requires frame 6 to start after the
releasing write.

In ``spi_reset`` the checker places each frame from the bench log. The first
four ``spi_cs_n`` falls must lie 100, 75, 50 and 30 ns (within 1 ns) before a
``reset_n`` rise, and the last within 20 ns after a ``ctrl_rst_n`` release.
``ctrl_rst_n`` is released 22.8 ns after ``reset_n`` rises in this
simulation.

``tx_hold`` allows symbols 2 to 24 any of its outcomes at any time, so the
packets held through the reset are bounded by ``tx_hold_lost``. There every
packet with LLRs is timed against the last input sample of its symbol's
frame, and a lost packet, which carries none, may leave later.

``sustained_mix`` runs outside ``make sim`` for its 1.1 ms of simulated
time. A lane that falls behind a little every symbol shows as a latency that
grows in a straight line, so the checker compares the last four symbols with
the fifth.

Both holds release at word 3,000 of frame 25, so frame 26 carries the first
header after the release and the framer hunts for 28 us in between. A
release just before a sync block is covered by ``reset_rx`` and
``reset_core``. The specification's reset table has the receiver drop the
records of a symbol at the closed lane FIFOs during a core reset, so symbols
4 to 25 of ``core_hold`` must leave nothing. Symbols 2 and 3 were in the
lanes when the reset came and must be reported as ``reset_core`` requires.

Each reset case carries one user of 1,200 per stream in frames 1 to 7 and
applies one reset alone. The checker prints, for each port behind the reset,
the cycles from the release to its first transfer.

.. list-table:: First transfer after each release (cycles of the port's clock), at d6ca831
   :header-rows: 1

   * - Port
     - ``reset_rx``
     - ``reset_core``
     - ``reset_tx``
     - ``reset_pin``
   * - register write (ctrl)
     -
     -
     -
     - 0, driven by the wrapper
   * - configuration out (ctrl)
     -
     -
     -
     - 3
   * - configuration in (rx)
     - 13
     -
     -
     - 4
   * - record FIFO write (rx)
     - 94
     -
     -
     - 3,359
   * - record FIFO read (core)
     -
     - 65
     -
     - 2,476
   * - packet FIFO read (tx)
     -
     -
     - 237
     - 14,184

No port can take a transfer in its first cycle out of reset. The
synchronizers of the crossings wait three cycles for real samples, and a
FIFO reopens through its close handshake, so only the register bus, driven
by the wrapper, takes one in the first cycle. A transfer planted into the tx
reset of ``reset_tx`` (``tx_symbol_end_valid`` forced for 100 ns at 243 us)
must be caught by the port check, and ``make sim`` fails if it is not. The
control domain has no soft reset. A loss of the core PLL lock is the other
source of a control reset and is not simulated.

.. list-table:: Plants
   :header-rows: 1

   * - Plant
     - Change
     - Used in
   * - ``llr``
     - one LLR bit flipped, CRC made good
     - ``sync_miss``, ``sync_limit``, ``resets``, ``clip_switch``,
       ``end_queue``, ``registers``, ``reset_rx``, ``reset_core``,
       ``reset_tx``, ``reset_pin``, ``clock_loss``, ``framing_loss``,
       ``rx_release``, ``clock_restart``, ``renumber``, ``tx_reopen``,
       ``tx_reopen_idle``, ``start_drop``, ``core_reopen``,
       ``core_reopen_early``, ``core_reopen_late``, ``rx_hold``,
       ``core_hold``, ``sustained_mix``, ``long``
   * - ``lost``
     - a good packet replaced by its lost packet
     - ``sync_miss``, ``resets``, ``tx_hold``, ``tx_hold_lost``,
       ``registers``, ``clock_loss``, ``rx_release``, ``cut_symbols``,
       ``rx_hold``, ``core_hold``, ``long``
   * - ``drop``
     - a packet removed
     - ``sync_miss``, ``sync_limit``, ``resets``, ``tx_hold``,
       ``tx_hold_lost``, ``reset_rx``, ``reset_core``, ``clock_loss``,
       ``framing_loss``, ``clock_restart``, ``renumber``, ``tx_reopen``,
       ``tx_reopen_idle``, ``start_drop``, ``core_reopen``,
       ``core_reopen_early``, ``core_reopen_late``, ``rx_hold``,
       ``core_hold``, ``sustained_mix``, ``long``
   * - ``cut``
     - a packet removed and reported cut on the link
     - ``resets``, ``reset_tx``
   * - ``clip``
     - a good packet clipped again at another level
     - ``clip_switch``
   * - ``txword``
     - one recorded ``tx_core`` link word changed before the replay
     - ``end_queue``, ``cut_symbols``
   * - ``txreport``
     - the latency of one recorded report changed before the replay
     - ``registers``, ``cut_symbols``

.. list-table:: Results of the fault cases
   :header-rows: 1

   * - Case
     - Result
     - Simulated
   * - ``sync_miss``
     - passed
     - 412 us
   * - ``sync_limit``
     - passed
     - 307 us
   * - ``resets``
     - passed
     - 645 us
   * - ``reset_rx``
     - passed, no listed miss
     -
   * - ``reset_core``
     - passed with its 12 listed misses, each matched whole.
       Symbols 3 and 4 leave no lost packet, so the packet after symbol 2 on
       every stream is that of symbol 5, and symbol 3 user 0 is cut on
       streams 0, 2, 4 and 6. This is the known fault of the core reset.
     -
   * - ``core_reopen``, ``core_reopen_early``, ``core_reopen_late``
     - passed (31 checks each), symbols 5 to 7 exact, the first packet
       write 293 to 322 core_clk cycles after the release, symbols 5 to 7
       within 23.28 us
     - 596 us
   * - ``reset_tx``
     - passed
     -
   * - ``reset_pin``
     - passed, no listed miss
     -
   * - ``clip_switch``
     - passed
     - 367 us
   * - ``clock_loss``
     - passed
     - 420 us
   * - ``clock_loss`` with ``CLOCK_LOSS_LIMIT`` left at 100
     - fails as it must. The short stop is taken as a loss, users 6 to 15
       of symbol 5 are lost and ``LINK_LOSSES`` reads 2 in frame 6. Run once
       by hand on the RTL of c75cc41, outside ``make sim``.
     - 420 us
   * - ``framing_loss``
     - passed
     -
   * - ``rx_release``
     - passed
     -
   * - ``cut_symbols``
     - passed
     -
   * - ``clock_restart``
     - passed
     -
   * - ``renumber``
     - passed
     -
   * - ``spi_reset``
     - passed, no listed miss
     -
   * - ``tx_reopen``
     - passed
     -
   * - ``tx_reopen_idle``
     - passed
     -
   * - ``start_drop``
     - passed
     -
   * - ``tx_hold``
     - passed (35 checks), ``FIFO_OVERFLOWS`` 0, every frame from 25 exact,
       ``WORST_LATENCY`` 8,681
     - 1,615 us
   * - ``tx_hold_lost``
     - passed (38 checks), symbols 24 to 27 reported complete at 8,679 to
       8,681 cycles
     -
   * - late output bank, either
     - fails as required
     -
   * - late input bank, either
     - passed, bit slip and deskew absorbing the late bank
     -
   * - ``rx_hold``
     - passed (38 checks)
     - 1,615 us
   * - ``core_hold``
     - passed (26 checks) with its 10 listed misses, each matched whole.
       Symbol 2 leaves no lost packet on any stream and is cut on streams 0
       and 4, and symbol 3 leaves nothing, which is the known fault of
       ``reset_core``.
     - 1,707 us
   * - ``sustained_mix``
     - passed (47 checks), 27.83 us on every symbol
     -

At b4eed03 every plant of the cases of ``make sim`` and the transfer planted
into the tx reset of ``reset_tx`` were caught in ``make test``. At ebed867
every plant of ``make sim`` and both plants of ``sustained_mix``, ``tx_hold`` and ``tx_hold_lost`` and the
three of ``rx_hold`` and ``core_hold`` were caught. In one run
by hand on the RTL of c75cc41, the hold check of ``rx_hold`` failed as it must
when the case asked for 1,100 us, and the silent check of ``core_hold`` when it
named symbols 1 or 2.

The cases ``framing_loss``, ``rx_release``, ``clock_restart``, ``spi_reset``,
``renumber``, ``tx_reopen``, ``tx_reopen_idle``, ``start_drop``,
``tx_hold_lost`` and ``sustained_mix`` were each seen to fail on an earlier
RTL that lacks the logic they check. The table gives the failures recorded on
the RTL of 90b9cec. No figures of the failing runs of the other five cases
are recorded. ``cut_symbols`` fails on the RTL of 2b9cceb, with symbol 10 out
113.68 us after its frame end (``runs/cut_symbols``).

.. list-table:: Cases on the RTL of 90b9cec
   :header-rows: 1

   * - Case
     - Failure
   * - ``renumber``
     - symbols 5 to 7 leave up to 350.50 us after their last input sample,
       users 8 to 15 of symbol 7 are lost on every stream,
       ``FIFO_OVERFLOWS`` reads 1, and symbols 1 to 7 have incomplete trace
       entries
   * - ``tx_reopen``
     - symbols 6 to 8 have incomplete trace entries and symbol 9 none, with
       every packet exact
   * - ``tx_reopen_idle``
     - symbols 6 to 9 have incomplete trace entries, with every packet exact
   * - ``start_drop``
     - symbols 6 to 9 have no trace entry, and the trace holds 10 symbols
       while ``SYMBOLS`` reads 14
   * - ``tx_hold_lost``
     - symbols 2 and 3 leave exact about 1,030 us after their last input
       sample

Register bus
------------

The ``registers`` case reaches every register of the map through SPI frames
on the pins. Every read-write register is read at its reset value, written
with its reserved bits set and read back, and the read-only registers, the
counters and ``TRACE_DATA`` are written with their bits inverted or set and
read back unchanged. Writes to 16 unmapped or unaligned addresses (0x0001,
0x0028, 0x003C, 0x0074, 0x007C, 0x0080, 0x00FC, 0x0103, 0x0120, 0x01FC,
0x0208, 0x020C, 0x0300, 0x4010, 0x8000, 0xFFFC) are ignored and each reads
zero, and writes to 0x0011 and 0x8010 leave ``CLIP_LEVEL`` unchanged.
``CONTROL`` is written last, because its bits reset the domains, and
``STATUS`` then shows all three domains in reset.

The counters run from a ``COUNTER_CLEAR`` that meets the symbol event of
frame 4. Each is brought to its value by its own events and read twice
around a write of all ones.

.. list-table:: Counters at the end of ``registers``
   :header-rows: 1

   * - Counter
     - Events
     - Value
   * - ``SYMBOLS``
     - headers of frames 4 to 69 less the bad header of frame 9
     - 65
   * - ``HEADER_ERRORS``
     - frame 9
     - 1
   * - ``PAYLOAD_CRC_ERRORS``
     - block 4 of frame 11, block 6 of frame 13
     - 2
   * - ``FLAGGED_USERS``
     - four users lost to the clock stop, two corrupt users
     - 6, from ``model/top.py``
   * - ``LINK_LOSSES``
     - the clock stop in frame 6, the framing loss after the last frame
     - 2
   * - ``FIFO_OVERFLOWS``
     - none
     - 0
   * - ``WORST_LATENCY``
     - largest complete latency since the clear
     - 633, from the transmitter model

The trace is read at indices 63 and 0 after three reports (zero, then the
newest), through an index written 1 that stays on its entry while two more
reports arrive, and after 68 reports at indices 0, 1, 62, 63 and 5. Each read
equals the entry of the model report.

.. list-table:: Requests that meet, as covered
   :header-rows: 1

   * - Meeting
     - Case
     - Seen
   * - an event and a ``COUNTER_CLEAR`` write in one cycle
     - ``registers``, access 13 (symbol event of frame 4)
     - ``SYMBOLS`` reads 1 next
   * - an event and an ``IRQ_STATUS`` write clearing its bit in one cycle
     - ``registers``, access 19 (CRC error of frame 13)
     - bit 2 reads 1 next, and a plain clear after frame 11 reads 0
   * - a latency report and a ``COUNTER_CLEAR`` write in one cycle
     - ``registers``, access 5 (complete report of symbol 1)
     - ``WORST_LATENCY`` reads 632, the report's latency
   * - a latency report and a ``TRACE_INDEX`` write in one cycle
     - ``registers``, access 22 (report of symbol 15)
     - index 0 reads the entry of symbol 14
   * - a symbol start while four symbols wait for completion
     - ``end_queue``, ``start_drop``
     - symbols 4 to 6 of ``end_queue`` reported incomplete, equal to the
       model, and symbols 3 to 9 of ``start_drop`` each with an incomplete
       entry
   * - symbol numbers restarted by the upstream card after a link loss
     - ``renumber``
     - as recorded for that case
   * - a symbol-end entry while four symbol ends of its lane wait
     - ``end_queue``, ``cut_symbols``
     - every link word equal to the model
   * - a ``CLIP_LEVEL`` write during a symbol
     - ``clip_switch``
     - as recorded for that case
   * - an ``RX_DELAY`` write during traffic
     - ``sync_limit``
     - the output only, as recorded for that case
   * - a soft reset of rx, core or tx in traffic
     - ``resets``, the reset cases, ``rx_release``, ``tx_reopen``,
       ``tx_reopen_idle``, ``start_drop`` and the holds
     - as recorded for those cases
   * - an SPI frame whose ``spi_cs_n`` falls during a control reset
     - ``spi_reset``, ``make sim-ctrl``
     - the frame discarded, and a frame that starts in the first ctrl_clk
       cycle after the release served
   * - lanes contending for the output link
     - ``end_queue``, ``registers``
     - every link word equal to the model

The remaining meetings are not covered by a top-level case: a read meeting a
counter increment (the harness cannot time the read latch), a complete report
meeting a clear with an incomplete report, an overflow event meeting a reset of
its source or of the control domain, a ``CLIP_LEVEL`` transfer meeting a header
acceptance in one cycle (the rx copy check covers the copy in every cycle, not
the header), a control reset that begins in the middle of an SPI frame, and the
two lane-internal meetings. A frame with a command byte other than 0x02 and
0x03 and bits beyond the frame are not sent either, because the harness builds
only those two frames.

Long run
--------

``make sim-long`` runs the top-level testbench on 200 symbols at full load,
outside continuous integration. ``tools/make_soak.py`` writes the ``long``
case into the build folder at run time, because its input link takes 23 MB.
``check.py`` checks it as any other case, and ``make_soak.py measure`` takes
the rates, the latency of every symbol and the counts from the same run.
``SOAK_SEED`` selects the draw and ``SOAK_SYMBOLS`` the length, which is at
most 255 because the checker keys latency on the 8-bit symbol number.

Every stream of every symbol is filled to 1,200 subcarriers with a legal
header. One stream in ten holds a single user of 1,200, two in ten hold users
of at most 120, and the rest draw from every legal size. Each user takes a
random modulation. Symbols 1 to 100 draw every modulation and symbols 101 to
200 draw 64QAM only. Symbols 100, 101, 199 and 200 hold one 64QAM user of
1,200 per stream, so that the latency is alike at both edges of the rate
window. The SINR is drawn per symbol from 5 to 25 dB and the clip level stays
at 15. The pins are driven as in the other cases.

The requirements give the input as 6.4 Gb/s of payload, which is eight
streams of 25 Msample/s with 16-bit I and Q. They give the output as 6.0 Gb/s
of LLRs at full load, which is eight streams of 25 Msample/s with six 5-bit
LLRs per sample. The output figure therefore holds for 64QAM on every
subcarrier only, and it is measured over the 64QAM half. Both figures follow
``rx_clk``, so the input at -300 ppm offers 6.4019 and 6.0018 Gb/s.

.. list-table:: Measurements of the long run
   :header-rows: 1

   * - Figure
     - Pins
     - Interval
     - Bits counted
   * - Input payload rate
     - ``rx_data``
     - first bit of frame 1 to first bit of frame 200
     - 307,200 for each of frames 1 to 199 (50 blocks of 128 data words),
       without sync, header, block CRC and idle words
   * - LLR rate
     - ``tx_data``
     - ``tx_clk`` edge that samples the last bit of symbol 100 to that of
       symbol 199
     - five per LLR of every packet of symbols 101 to 199, without headers,
       reports, CRC words and padding
   * - Latency
     - ``rx_data`` to ``tx_data``
     - end of input word 6558 to the last bit of the symbol's last segment
     - one value per symbol, with the 99th percentile taken by nearest rank

The run fails when a packet differs from the model or is missing, a user is
lost or flagged, ``FIFO_OVERFLOWS``, ``HEADER_ERRORS`` or
``PAYLOAD_CRC_ERRORS`` is not 0, a symbol has no output or a latency over
100 us, either rate is under its target, fewer than 34 sizes or 3
modulations were drawn, or the simulation stops or runs past 5,400 s. After a
pass, ``check.py --plant`` must fail on an ``llr``, a ``drop`` and a ``lost``
plant. The measurement must then fail on four damaged copies: a flipped LLR
word in ``expected.txt`` (on which ``check.py`` must fail too), the end of
frame 97 moved 60 us earlier, every frame start stretched by 0.1 %, and every
``tx_data`` word after the window start stamped 5 us later.

.. list-table:: Results of ``make sim-long``
   :header-rows: 1

   * - Seed
     - Result
     - Simulated
   * - 1
     - passed, 12,355 of 12,355 packets exact, 6.4019 Gb/s in, 6.0018 Gb/s
       of LLRs out, worst latency 67.41 us, ``FIFO_OVERFLOWS`` 0
     - 9,775 us
   * - 2, 3
     - not rerun since c75cc41, where both passed with 12,195 and 12,415
       packets exact, the same rates and worst latency, and medians of
       43.35 and 43.67 us. The rx copy of the host limits was then a listed
       miss in the cycle after power-up.
     - 9,775 us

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
     - not rerun since 48efa45. The record in ``runs/accuracy`` passed with
       a worst error of -0.37 dB (64QAM, size 48, 8 dB)
   * - ``python3 tools/latency_model.py``
     - latency, engine, demapper, link and buffer depths over named and
       searched sequences, the sustained engine time over 262 pairs of
       per-stream orders, segment grants against ``model/link_out.py``
     - a sync phase moved by seven slots (1,035 of 15,140 grants differ), a
       quantum of 64 (6,365), a lookahead of 3 or 5 (1,266 or 1,250 of
       1,664 on the worst-link case), and the engine before 528fcb7
       (``--readout-order admission``), which fails with 4,403 cycles
     - passed with a close admitted one cycle later for the engine's input
       register (``runs/latency``): a sustained engine time of 4,244 of
       4,320 cycles over 262 order pairs, a worst latency of 68.86 us and 0
       grants differing from ``model/link_out.py``

The engine's pass timing in the model is fitted with two parameters to six
measured sizes, so its exact match there is not an independent check.

Release checks
--------------

Three checks run outside ``make test`` before a release. Each fails when its
tool, input or report is missing, when a run stops or passes its time limit,
and when a line of its report can't be parsed. ``make release-selftest``
gives the coverage report and the four-state run a bad input each, and
``make netlist-sim`` plants its own fault after the clean run.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Planted fault
     - Result
   * - ``make coverage``
     - line coverage of every file under ``rtl/`` by the top-level testbench
       over the cases of ``make sim``, at least 90 % in every file and
       overall
     - a coverage file with an unparsed line, a file below 90 % and an
       exclusion that matches no line, each failing, and a file fully hit,
       passing (``make release-selftest``)
     - passed with 99.35 % of 3,536 lines over the 25 top-level cases of
       ``make sim``, the lowest file ``rtl/lane/lane_front.sv`` at 94.31 %
       and 32 lines excluded
   * - ``make netlist-sim``
     - the ``synth_ecp5`` netlist of ``make synth`` in a wrapper of its own
       (``tb/release/netlist_bench.sv``), case ``ci`` against the model word
       for word by ``tb/top/check.py --netlist``, which lists the checks that
       need the bench's probes and skips them
     - one LLR bit flipped in the decoded packets of symbol 1
       (``--plant llr:1``)
     - passed, case ``ci`` exact (26 checks), the planted fault caught
   * - ``make four-state``
     - the whole image in Icarus from a yosys-written netlist, 20 us from
       time 0, no unknown value on any output pin after the reset pin is
       released at 1 us, and the ID register read over SPI
     - the reset value of ``irq_n`` made unknown in a copy of the netlist
       (``make release-selftest``), reported
     - passed, no unknown value on an output from 1.0 to 20.0 us
   * - ``make release-selftest``
     - the planted inputs of the two rows above, ``make flow-selftest`` and
       ``make sim-ctrl``
     - not applicable
     - passed: the 49 flow checks, the four coverage-report inputs, the
       four-state plant and the SPI reset bench (107 cases)

Line coverage
~~~~~~~~~~~~~

The testbench of ``make sim`` is built again with ``--coverage-line``, and
``tb/release/coverage_dump.sv`` is bound into ``deprec_top`` to write the
counts from a ``final`` block, because the harness never writes them. A
line counts as hit when a line or branch point whose line set holds it
counted at least once, in any instance and any case. A point without a line
set, such as an empty ``else``, stands for its own line. Files without points
(packages and tables) are listed and not counted. The bar of 90 % applies
to every file and to the sum, so that a small untested file can't hide
behind the large ones. ``verilator_coverage --write-info`` credits a branch
point to the line where the branch starts as well, and reads six lines
higher on the same data.

Excluded lines are listed in ``tb/release/coverage_exclusions.txt`` as the
file, the text of the line and the reason. An entry applies only while its
line is unhit, and an entry that matches no line with a point fails the run.
The report prints every excluded line with its reason.

.. list-table:: Exclusions
   :header-rows: 1

   * - Lines
     - Reason
   * - 25, in functions of ``idft_pass.sv``, ``lane_demapper.sv``,
       ``lane_divider.sv`` and ``lane_estimator.sv``
     - a block that ends in ``return`` never counts in Verilator 5.046,
       although the function runs, so these lines can't be measured
   * - 5, ``crc_starts`` in ``lane_demapper.sv``
     - sets a localparam, so it runs at elaboration only
   * - 3, state defaults of ``lane_demapper.sv``, ``lane_front.sv`` and
       ``lane_writer.sv``
     - the state register is given listed states only

At d6ca831 the 20 unhit lines were the close request of an open FIFO, the
divider's range limits, the estimator's tag of a first beat into its second
slot and its second waiting upper part, and in the lane front the abort
inside a symbol, the end of a scan, both overflow events and a user marked
lost for lack of room. The state default of ``lane_writer.sv`` counted as
hit, so its exclusion did not apply. The unhit lines of ebed867 are not
listed here.

Netlist simulation
~~~~~~~~~~~~~~~~~~

``make netlist-sim`` writes ``build/flow/synth/deprec_top.json`` as Verilog
with yosys and builds it with the harness of ``make sim``. The logic cells
(``LUT4``, ``PFUMX``, ``L6MUX21``, ``CCU2C``, ``TRELLIS_FF``,
``TRELLIS_DPR16X4``) and the ``spi_miso`` buffer use the models that yosys
installs, read in place. The clock and I/O primitives use ``sim/ecp5``. Yosys
0.69 installs ``DP16KD`` as a blackbox and no ``MULT18X18D`` model, so both
come from ``tb/release``. They model only what ``synth_ecp5`` places in this
image, and any other setting stops the simulation.

.. list-table:: Primitives of the netlist without a yosys model, at 48efa45
   :header-rows: 1

   * - Primitive
     - Count
     - Form modelled
   * - ``DP16KD``
     - 89
     - 36-bit simple dual port, written on port A with byte enables on
       ``ADA[3:0]``, read on port B, asynchronous output reset
   * - ``DP16KD``
     - 110
     - 18-bit true dual port, byte enables on ``AD[1:0]``, read before
       write, asynchronous output reset, 38 with initial contents
   * - ``MULT18X18D``
     - 154
     - every register bypassed, signs from ``SIGNEDA`` and ``SIGNEDB``

Both models follow the port use of yosys's mapping files, so a pass shows
that the netlist does what yosys means by these primitives, not what the
silicon does. The netlist carries no delays.

Four-state run
~~~~~~~~~~~~~~

Icarus 13 can't parse ``rtl/idft/idft_tables.svh`` or the engine, so the
check runs a netlist that yosys writes from the RTL (``read_slang``,
``hierarchy``, ``proc``, ``bwmuxmap``, ``opt_clean``, ``write_verilog``)
with the models of ``sim/ecp5``. Every ``if`` and ``case`` becomes a
multiplexer there, which passes an unknown select on where the RTL would take
the ``else`` branch, so the run is more pessimistic than the RTL. The reset
pin is high at time 0 and falls at 10 ns, so that every asynchronous reset
sees an edge. The input link carries the idle pattern, and the ID register
is read at 8 us.

.. list-table:: Output rules of ``make four-state``, from 1 us to 20 us
   :header-rows: 1

   * - Pin
     - Rule
   * - ``tx_clk``, ``tx_data``, ``irq_n``
     - never ``x`` or ``z``
   * - ``spi_miso``
     - never ``x``, ``z`` allowed because the pin floats while
       ``spi_cs_n`` is high and its enable follows through the
       synchronizer, ``0`` or ``1`` at every SCK rising edge from the
       turnaround byte on

No data pin is left out, because with no input ``tx_data`` carries only idle
and sync words, which the interface defines bit for bit.

The check watches the output pins only. An unknown value inside the design
is reported only if it reaches a pin within the 20 us.

The run rests on two power-up values. The chain of ``sync_bit`` starts at
zero, as every flip-flop of the device does after configuration. This
matters for ``close_seen`` of each packet FIFO, which clears ``rd_request``
and comes from a chain whose reset is tied off. The DCCA model in
``sim/ecp5/DCCA.v`` is a latch that is evaluated at time zero and enabled
from power-up, which is an assumption (specification, Resets).

The check was seen to fail on both. On the RTL ahead of 0bc666e the chain
had no power-up value, and ``tx_data`` turned unknown at 3.46 us, when
``tx_rst_n`` was released. At c75cc41 the DCCA model started with its enable low, so no reset
reached the rx and core domains and ``tx_data`` was unknown as well.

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
the transmitter (``txctrl-tx-tb``), the host interface (``txctrl-ctrl-tb``),
the common cells (``sim-common``), the IDFT engine (``idft-tb``), the lane
(``lane-dev``) and ``rtl/top/deprec_top.sv`` (``plants-top-ci``), from the LPF
(``check-pins``) and from the Verilator line of the flow (``lint-rtl``).
``--groups`` limits a draw to named file groups and ``--operators`` to named
operators, and the row's ``drawn`` field records both. ``lane_tables.sv`` is
not drawn, because ``lane-tables-check`` compares it with its generator.
``clock_reset.sv``, ``rx_phy.sv`` and ``tx_phy.sv`` are not drawn yet.

``make plants-top-ci`` builds the top-level testbench and runs the
``sync_limit`` case and then the ``ci`` case with the plants of their
checker. It is the cheapest check that sees a logic fault in the top level,
with about 5 s of simulation after the 37 s testbench build.

A row is removed only when its copy no longer builds or its logic has been
deleted. The second comment line of the table names every removed row, and
``draw`` numbers new rows above every row named in the file, so a number is
never given twice.

Before the check of an RTL row runs, the planted copy is elaborated with
``read_slang`` from ``flow/files.f``, as synthesis reads it. The benches
build with Verilator's lint warnings off, so a select outside its range
would build there and could pass. An elaboration error makes the row not
built, and the unplanted copy must elaborate first.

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
     - the RTL copy does not elaborate, or the check stopped on a compile or
       read error, reported with its first error line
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
escape, a renamed line to be followed and caught, an equivalent row to be
skipped, and a lane select moved out of range (S5) to be reported as not
built by the elaboration, with a ``file:line:column: error:`` line. With the
elaboration taken out of the runner, S5 is reported by ``check-pins`` instead
and the selftest fails.

.. list-table:: Rows and results of ``make plants`` (P2 and P3 drawn with seed 1, P5 and P6 with seed 2, P7 and P8 with seed 3, P9 with seed 4, P10 to P22 with seeds 5 to 17, one seed and one group per draw)
   :header-rows: 1

   * - Row
     - Fault
     - Check
     - Result at 4f05ace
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
     - caught. The row is followed to the lane loop of the deficit compare,
       because ``end_queue_full`` is a register
   * - P9
     - ``rtl/ctrl/ctrl_regs.sv``, ``&& limit_word`` dropped from the
       ``SYNC_LOSS_LIMIT`` write decode
     - ``txctrl-ctrl-tb``
     - caught, ``SYNC_LOSS_LIMIT`` reads 1 after a write of 3
   * - P10
     - ``rtl/idft/idft_radix3.sv``, ``q1i = ai_3 - br_3`` instead of ``+``
     - ``idft-tb``
     - caught, 133 users with wrong samples
   * - P11
     - ``rtl/lane/lane_pkg.sv``, the CRC state columns of ``state_masks``
       taken with data word 1
     - ``lane-dev``
     - equivalent, because ``STATE_MASKS`` is read only by ``crc_state``,
       and no RTL file or bench calls ``crc_state`` or ``crc_data``
   * - P12
     - ``rtl/top/deprec_top.sv``, the condition of the rx copy of the clip
       level and sync loss limit inverted
     - ``plants-top-ci``
     - caught by the rx copy of the host limits, 20 wrong cycles in
       ``sync_limit``
   * - P13
     - ``constraints/deprec.lpf``, ``FREQUENCY PORT "ref_clk"`` 90 MHz
     - ``check-pins``
     - caught by the frequency rule
   * - P17
     - ``rtl/top/deprec_top.sv``, ``rx_sync_loss_limit`` taken from
       ``rx_config[3:1]``, so 3 acts as 1
     - ``plants-top-ci``
     - caught, every stream of ``sync_limit`` has symbols 1 and 2 missing
   * - P19
     - ``rtl/lane/lane_front.sv``, the record kind taken from
       ``record_data[35:34]``
     - ``lane-dev``
     - caught, the first lane case fails its entry compare
   * - P20
     - ``rtl/top/deprec_top.sv``, ``spi_miso_oe`` and ``spi_miso_data``
       exchanged in the MISO output
     - ``plants-top-ci``
     - caught by the ``spi_miso`` enable check, 8,930 wrong samples in
       ``sync_limit``
   * - P22
     - ``rtl/top/deprec_top.sv``, the rx and tx reset bits exchanged in
       ``status``
     - ``plants-top-ci``
     - caught, the LLR words of stream 0 symbol 5, after the rx clock stop,
       differ

``make plants`` passed at 4f05ace, with every catch as in the table, and again
at d6ca831, 2b9cceb and b4eed03 in ``make test``, with 13 rows caught and 2 equivalent
each time. P12 differs from the design only before the first limit transfer
after a reset and in the rx_sclk cycle after each transfer, where it keeps the
old level. P17 halves a sync loss limit written by the host, which changes
nothing at the default of 1. P20 drives MISO low outside a read whenever the
serial data bit is high, and leaves it floating for a 0 during a read, and a
two-state model gives the same bits on the pin as the design. Only the rx
copy and ``spi_miso`` checks and the ``sync_limit`` case catch these three.

.. list-table:: Removed rows
   :header-rows: 1

   * - Row
     - Fault
     - Reason
   * - P1
     - ``rtl/rx/rx_pkg.sv``, the word CRC loop started at bit 48
     - does not elaborate, because ``crc_serial`` is evaluated for the
       parallel masks and element 48 of the 48-bit word does not exist
   * - P4
     - ``rtl/tx/tx_core.sv``, ``take[l]`` and ``to_slot[l]`` exchanged in
       ``pull_next``
     - ``pull_next``, the logic it was drawn in, is not in the transmitter
   * - P14, P16, P18, P21
     - ``list_entry[12:9]``, ``magnitude[18:15]``, row 32 of
       ``data_masks``, ``divide_request`` declared ``[3:1]``
     - do not elaborate, for the same reason as P1
   * - P15
     - the lane loop of the top level started at 1
     - the top-level testbench names ``lanes[0].packet_fifo`` and does not
       build

Not covered
-----------

* The cycle at which a domain leaves reset is not seen at the pins. The
  figures come from the path of the write.
* ``tx_hold``, ``tx_hold_lost`` and ``sustained_mix`` run outside
  ``make test``, in ``make sim-faults`` and ``make sim-mix``.
* The late bank runs use the ``ci`` case only, and the forced late start is a
  fault of the model, not a result of its delays.
* ``FIFO_OVERFLOWS`` is not compared with a count of dropped samples.
* No probe shows that the receiver takes a new bit slip after the clock of
  ``clock_loss`` returns one bit late. Only the exact decoding of the later
  symbols is checked.
* No top-level case runs ``rx_clk`` fast by the allowed 1.7 %. The engine
  at that offset is checked on its own bench only (``make idft-dev-sim`` at
  4,247 cycles a symbol), and the step from -300 to +300 ppm in
  ``clock_loss`` is a chosen value, not a limit.
* A stream check stops at its first problem, so a listed miss hides every
  later packet of that stream. In ``core_hold`` the symbols after the miss
  are seen only by the recovery check, and in ``reset_core`` only by their
  latency.
* The long run has ``rx_clk`` at -300 ppm only. At a positive offset the
  input rate falls below 6.4 Gb/s with the clock, and the rate check would
  fail without a fault. Its random headers never reach the worst sequence of
  the latency model (68.86 us), no run crosses the wrap of the symbol number,
  and it holds no corrupt block, reset, clock stop or host write other than
  ``CLOCK_GOOD_TIME``, with the clip level at 15 throughout.
* ``make pnr`` holds every routed clock pair of the whole image to its
  crossing bound, but nextpnr reports only the worst path of each pair. The
  STOP figures of the crossing table come from ``make pnr-trial`` and the
  others from the phy test top. The last routed image of the whole design in
  ``runs/pnr`` is seed 1 of c75cc41, so none has been routed with the RTL of
  b563097, the SPI route bounds or the receive domain at 310.2 MHz.
* The route of the ``spi_miso`` enable through its inverter to the output
  buffer, on which the release of MISO after ``spi_cs_n`` rises rests, is
  held by no check.
* Recovery and removal of the rx_sclk and core_clk resets on their global
  lines rest on the skew between two global lines, which nextpnr does not
  model. The DCCA enable after configuration is not checked, and the
  simulation model takes it as set from power-up.
* nextpnr prints a hold count only when it is not zero, so every unit timing
  target reports hold as a violation count and gives no hold slack. Out of
  context the clock is not on a global network.
* ``make idft-dev-sim`` passes with ``LATENCY_FIRST`` set to 6 or 5, one or
  two cycles short of the bank write, and ``make idft-tb`` passes with 6 (5
  was not run there), so no bench sees that error.
* No plant is drawn from ``clock_reset.sv``, ``rx_phy.sv``, ``tx_phy.sv``,
  ``flow/synth.sh`` or the nextpnr lines of the make fragments. No check in
  ``make test`` reads the device, package or speed options, and only
  ``synth`` or ``pack`` would see a changed synthesis option, which takes
  about 12 minutes for the whole image.
* No plant row is checked by ``sim-common``, ``lint-rtl`` or ``make sim``
  yet.
* The coverage build sends one segment header of ``ci`` one word later than
  the RTL and netlist runs (139.1 us at 48efa45), so its counts come from a
  run whose order at one crossing differs from ``make sim``. Only line
  coverage is measured. Toggle, branch and expression coverage were not, and
  the 25 lines in function returns can't be measured with Verilator 5.046.
* The netlist runs one case with zero delays and with models of ``DP16KD``
  and ``MULT18X18D`` written for this check.
* The four-state run covers 20 us from power-up with an idle input link. No
  traffic, soft reset or clock loss is run with four-state values.
* The traffic cases of ``make txctrl-tx-tb`` give the transmitter model no
  symbol starts, so their reports are compared with the model's completion
  cycles. Only the four report cases and the transmitter replays of
  ``end_queue``, ``registers`` and ``cut_symbols`` compare the model's
  pairing of starts and completions with ``tx_core``.
* The receiver's CRC register relies on the framer starting every read with a
  header word, its header verdict on the last entry leaving the rule pipeline
  in the verdict cycle, the splitter's held user flags on the header rules, the
  transmitter's inspect read on grants being made only for held entries and its
  position window on a FIFO level of at most 512, its start ring on never
  filling, the engine's read-out on its address table being complete when it
  starts, and the lane's completion flags on a tag being pushed again only
  after it has been popped. Each is checked by a simulation assertion only,
  with no proof.
* The registers without a reset in the receiver, engine, lane and
  transmitter were checked by reading each use and by the top-level reset
  cases, with no four-state run in traffic.
