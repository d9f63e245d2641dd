Implementation flow
-------------------

One file list, ``flow/files.f``, names every RTL source in compilation order.
Lint, synthesis and the top-level testbench all read it, so a unit that is
missing from it is missing everywhere. The ECP5 primitives come from the
simulation models in ``sim/ecp5`` for lint and simulation, and from the
blackbox library that yosys ships for synthesis.

.. list-table:: Flow targets
   :header-rows: 1

   * - Target
     - Tool step
     - Pass condition
   * - ``make lint``
     - ``check-pins``, then ``verilator --lint-only -Wall`` of ``deprec_top``
     - no warning outside ``flow/lint.vlt``
   * - ``make synth``
     - ``flow/synth.sh``: ``read_slang`` and ``synth_ecp5 -top deprec_top``
     - every resource within the device (table below)
   * - ``make pack``
     - ``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --pack-only``
     - every bel type within the device
   * - ``make pnr``
     - full place and route with ``SEED`` (1) and ``PLACER`` (heap)
     - every clock at or above its target, no hold violation reported
   * - ``make pnr-seeds``
     - ``make pnr`` on seed 1 and on seeds 2, 3 and 4
     - seed 1 and at least one other seed pass, all four reported

Each stage writes its results under ``build/flow`` and a stamp file whose
name is a hash of the content of its inputs, the tool version and the options.
A stage reruns only when that hash changes, never because of a file date.
Neither place and route nor pack is given an option that allows a timing
failure or an unconstrained port.

The synthesis check counts a CCU2C carry cell as two LUT4 and a differential
port as two pins. The device limits are those of the LFE5U-85F in CABGA381.
The pack check reads used and available bels from the report of the pack
step, because ``nextpnr-ecp5 --pack-only`` exits without error on a design
that does not fit.

.. list-table:: Synthesis limits
   :header-rows: 1

   * - Resource
     - Device
     - Estimate
   * - LUT4
     - 83,640
     - 54,000
   * - TRELLIS_FF
     - 83,640
     -
   * - DP16KD
     - 208
     - 138
   * - MULT18X18D
     - 156
     - 120
   * - I/O pins
     - 205
     -

``flow/timing.py`` takes the frequency reached by each clock from the report
that ``--report`` writes and from the log, because nextpnr stops without a
report when a clock fails. The clocks ``core_clk``, ``ctrl_clk``, ``rx_sclk``
and ``tx_sclk`` must all appear. nextpnr-ecp5 prints hold violations only
when it finds one, so a hold pass is the absence of such lines in the log.
The place and route time is kept with the results. ``flow/placement.py``
draws the placed cells from the routed netlist as a PNG of one colour per
top-level instance, four pixels per tile.

``flow/selftest.py`` runs before every synthesis and feeds each parser a
report that must fail (a clock below target, a hold violation, a missing
clock, too many block RAMs, an empty report) and one that must pass.

Top-level testbench
-------------------

The testbench is a C++ harness around the Verilator model of
``deprec_top``, built with ``--timing`` so that the PLL and gearing models in
``sim/ecp5`` keep their own delays. The harness drives every input pin at
picosecond resolution and watches the output pins. A Python checker then
compares what left the pins with the model.

.. list-table:: Pin stimulus
   :header-rows: 1

   * - Pin
     - Drive
   * - ``ref_clk``
     - 100 MHz, exact
   * - ``reset_n``
     - low for the first 1 us
   * - ``rx_clk``
     - 300 MHz offset by -300 ppm against ``ref_clk``, with a triangular
       wander of 100 ppm over 80 us
   * - ``rx_data``
     - 600 Mb/s, each bit changing midway between two ``rx_clk`` edges
   * - ``spi_*``
     - mode 0 at 10 MHz

The input bit streams are the model's own (``frame_to_pair_bits``), played
after an idle lead-in of 20 us and followed by idle words. The first frame of
every case lists no user, so the expected output does not depend on which
frame the framer locks to first. The same holds for the frame that follows a
clock stop. A clock stop holds ``rx_clk`` and the next bit on the pins. The
rest of the interrupted frame is sent as idle words, and the model splits the
word stream at the stop (``model/top.py``, ``lane_records``).

The case sets ``CLOCK_GOOD_TIME`` to 200 cycles (4 us) over SPI before the
first frame, because the reset value of 100 us would cost a frame of
simulation after every stop.

An SPI access is started at a time in microseconds, right after the previous
access (``next``), after the last output word (``end``), or on an event. An
access on an event clocks in every bit but the last, holds ``spi_sck`` low
and gives the last rising edge when the event occurs, so that the write lands
a fixed 100 ns or so after it. The events are an input word position
(``input:frame:word``) and an output segment header (``segment:symbol:stream:n``
for the ``n``-th segment of that symbol and stream, counted from 0). An event
that never comes is logged as missed and fails the run.

The harness samples ``tx_data`` on both edges of ``tx_clk`` and assembles
48-bit words with pair ``p`` carrying bits ``4p+3`` to ``4p``, most
significant first. The word boundary is taken from the first output sync
word. A later sync word at another bit offset is counted as a slip. The
checker decodes the words as the decoder card does and compares every packet
of each stream with ``model/top.py``, in order within a stream. A sync slot
that holds another word ends the slot grid, as after a transmit reset. The
decoder then drops the segment in progress and every partial packet and takes
the grid again from the next sync word. A partial packet is also dropped when
a first segment of the same stream arrives.

The latency of a symbol is measured on the pins, from the end of input word
6558 of its frame (the last sample) to the ``tx_clk`` edge that samples the
last bit of the symbol's last segment. A symbol whose users all sit early in
the band can leave before its last sample arrives, so its latency is
negative. The run ends when every expected
packet has left and the final register reads are done, or 150 us after the
last frame.

SPI accesses use the frames of ``rtl/ctrl/spi_slave.sv``. A write is the
command ``0x02``, a 16-bit address and 32 bits of data. A read is the command
``0x03``, the address, one turnaround byte and 32 bits of read data.

.. list-table:: Top-level checks
   :header-rows: 1

   * - Check
     - Pass condition
   * - Output link
     - no decode error, no alignment slip, no more grid restarts than the
       case has transmit resets
   * - Packets
     - equal to the model, word for word, per stream and in order, or, for a
       symbol that the case names, lost or missing as the case allows
   * - Dropped partial packets
     - only for a user whose symbol may go missing, and never for a user
       whose packet also arrives whole
   * - Latency
     - at most 100 us for every symbol that the case lists
   * - Registers
     - ``ID``, ``HEADER_ERRORS``, ``PAYLOAD_CRC_ERRORS``, ``FLAGGED_USERS``
       and ``FIFO_OVERFLOWS`` as the case expects
   * - Dropped samples
     - ``FIFO_OVERFLOWS`` reads zero and every packet matches
   * - Host accesses
     - every access done and every event fired, and each read that the case
       gives a value for matches it under its mask

``make sim`` first checks the checker. A stand-in top (``tb/top/link_replay.sv``)
plays a link recorded from ``model/link_out.py`` onto the output pins and
serves SPI through the project's own slave. The clean replay must pass, and
the same replay with one bit flipped in one word must fail on a stream. Each
fault case also names faults that ``check.py --plant`` puts into its decoded
packets, and the check must fail on every one of them (see Fault cases).

.. list-table:: Top-level cases
   :header-rows: 1

   * - Case
     - Target
     - Content
   * - ``replay``
     - ``make sim``
     - synthetic packets on all eight streams, no input
   * - ``ci``
     - ``make sim``
     - every modulation and mixed sizes on all eight streams, 1,152 then 48
       on stream 0, one corrupt payload block flagging two users, clip level
       9 changed to 12 between symbols, and a 5 us stop of ``rx_clk`` in the
       middle of a payload block, after which decoding resumes with no host
       access
   * - ``full``
     - ``make sim-full``
     - six symbols of one 64QAM user of 1,152 or 1,200 per stream, a symbol
       of 16 users per stream, then the sequence of one 1,200 user per stream
       followed by three symbols of 600 + 600 on streams 0 to 5 and ten 108
       plus six 12 on streams 6 and 7
   * - ``sync_miss``, ``resets``, ``clip_switch``
     - ``make sim``
     - a missed sync block, a soft reset of each domain in traffic and a clip
       level written in traffic (see Fault cases)
   * - ``tx_hold``, late bank
     - ``make sim-faults``
     - a transmit reset held for 1 ms at full input load, and the ``ci`` case
       with one edge clock synchronizer started late

The cases are written by ``tools/make_top_cases.py`` from ``model/stimulus.py``
and are committed, except ``tx_hold``, which ``make sim-faults`` writes into
the build folder because its 31 frames take 5 MB. ``make top-cases`` writes
them again, and ``make sim`` fails when a committed case of ``make sim``
differs from what the models give, so a model change must be followed by
``make top-cases``. In the
``full`` case ``WORST_LATENCY`` must also read at most 15,000 tx_sclk cycles.

The harness was chosen over a SystemVerilog testbench with delays because it
adds almost nothing to the run time. The replay stand-in simulates 20 us of
link in 0.03 s, and the whole image runs the ``ci`` case (360 us) in about
4 s and the ``full`` case (690 us) in about 6 s, after a Verilator build of
about 50 s on two cores. The four cases of ``make sim`` take about 20 s of
simulation, and ``make sim-faults`` about 35 s.
