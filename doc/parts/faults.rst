Fault cases
===========

The fault cases run the whole image through its pins and SPI like the other
top-level cases, and put one fault of the input link or one host action into
traffic. Each case states, per symbol, which outcomes the documented rules of
the receiver, the lanes and the transmitter allow, and the checker holds the
output to exactly that. A listed user's packet can be:

* exact, equal to the model's packet word for word,
* lost, the packet header of the same stream, user and symbol with status
  lost and no LLR words, the empty report and a correct CRC,
* missing, never accepted by the decoder.

A symbol that the case does not name must be exact. Within a stream the
packets must keep the model's order, and no packet may arrive that the model
does not list. A packet cut short on the link is dropped by the decoder, and
it is allowed only for a user whose symbol may go missing and whose packet
does not also arrive whole. A finished packet with a wrong length or CRC fails
the case.

Allowed outcomes
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Documented behaviour
     - Outcome allowed
   * - Sync block missed
     - The symbol before the sync block has all its end markers in the lanes
       and keeps their verdicts. The frame whose sync block failed is dropped
       without a header check, and decoding resumes at the next good header.
     - exact for every decoded symbol, nothing for the dropped frame
   * - rx soft reset
     - The lanes drain the records written before the reset, and every user
       without an end marker is lost. The receiver writes nothing until the
       next symbol start, and the clip level is sent again when the domain
       leaves reset.
     - exact, with the model's word stream split at the reset
   * - core soft reset
     - The lanes forget their users. The transmitter sends the segments that
       were written whole and drops the rest of a packet. The receiver writes
       nothing until the next symbol start.
     - exact or missing for the symbol in the lanes, missing for the symbol
       arriving during the reset
   * - tx soft reset
     - The lane FIFOs close and reopen as a whole, and what they held is
       dropped. A packet that the lane was writing is sent again as lost. The
       slot grid restarts with a sync word in the first slot after the
       release.
     - exact, lost or missing for the symbol leaving, one grid restart
   * - Clip level written
     - The level is captured when a header is accepted and travels with the
       symbol start.
     - exact, with the old level up to the first header accepted after the
       write and the new level from there

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Target
     - Stimulus
     - Outcome
   * - ``sync_miss``
     - ``make sim``
     - Symbol 2 has one 1,200 user per stream, so all eight end markers
       follow the CRC of block 49. One bit of sync word 1 of frame 3 is
       wrong. No host access follows the start-up writes.
     - every symbol exact, frame 3 gives nothing, ``LINK_LOSSES`` 2 (the bad
       sync block and the end of input)
   * - ``resets``
     - ``make sim``
     - Clip level 9. rx reset in payload block 35 of frame 1 (users of 600 +
       600), released about ten rx_sclk cycles before the sync block of
       frame 2 reaches the pins. core reset at the third segment of symbol 3
       stream 0 (64QAM, 1,200), released the same way before frame 5. tx
       reset at the fourth segment of symbol 6 stream 2, released by the next
       write 5.9 us later. ``STATUS`` is read after every release.
     - symbol 3 exact or missing, symbol 4 missing, symbol 6 exact, lost or
       missing, every other symbol exact, ``STATUS`` 0x0F
   * - ``clip_switch``
     - ``make sim``
     - Full load, clip level 12. Level 5 is written at word 3,000 of frame 2,
       4,273 words from the nearest header, while symbol 1 still leaves and
       symbol 2 arrives.
     - symbols 1 and 2 exact at 12, symbols 3 and 4 exact at 5
   * - ``tx_hold``
     - ``make sim-faults``
     - Thirty frames of one 1,200 user per stream. tx reset at the fourth
       segment of symbol 2 stream 0, released at word 2,400 of frame 24, which
       is 1.008 ms later.
     - symbol 2 exact, lost or missing, symbols 3 to 28 exact or lost, so
       every listed user is reported, symbols 29 and 30 exact and within
       100 us, ``FIFO_OVERFLOWS`` at least 1
   * - late bank
     - ``make sim-faults``
     - The ``ci`` case with ``+ECLKSYNCB_LATE=`` set to each of the four link
       edge clock synchronizers in turn.
     - a late output bank must fail the case, the input banks are reported

The frame that follows each rx and core release is the first transfer that
the reopened FIFOs carry, and the transmitter's first slot after its release
carries the sync word. The first transfer of the rx domain after its release
is the clip level, sent again by the control block. The ``resets`` case runs
at level 9, and every packet of symbol 2 differs between levels 9 and 15, so a
missing transfer fails the case. The ``STATUS`` read latches at its last
address bit, 2.6 us after the releasing write, which is the earliest that an
SPI frame at 10 MHz can reach a register.

``tx_hold`` also measures recovery. The first frame after the release is
frame 25, and the case requires exact output within 100 us from frame 29 at
the latest.

Events
------

A reset or a write in these cases is placed by an event of the harness (see
Top-level testbench). The write reaches the domain's reset synchronizer after
two synchronizer stages and three registers in ctrl_clk, and the release is
seen two cycles later, about 120 ns after the event in all. The generator
takes 17 input words from the event to the reset for the model's split of
the word stream. The rx reset can move by hundreds of words without changing
the outcome, because no end marker falls within 1,500 words of it. The
releases have a margin of about ten words, and a release after the start of
the sync block would lose the whole next frame and fail the case.

Planted faults
--------------

After a case passes, ``check.py --plant`` changes the decoded packets once for
each ``plant`` line of the case, and the check must then fail. The plants work
on one packet of the given symbol.

.. list-table::
   :header-rows: 1

   * - Plant
     - Change
     - Used in
   * - ``llr:s``
     - one LLR bit flipped, CRC made good again
     - ``sync_miss``, ``resets``, ``clip_switch``
   * - ``lost:s``
     - a good packet replaced by the lost packet of its user
     - ``sync_miss``, ``resets``, ``tx_hold``
   * - ``drop:s``
     - a packet removed
     - ``sync_miss``, ``resets``, ``tx_hold`` (a lost packet of symbol 10)
   * - ``cut:s``
     - a packet removed and reported as cut on the link
     - ``resets``
   * - ``clip:s:l``
     - the LLRs of a good packet clipped again at level ``l``
     - ``clip_switch``, symbol 2 at the new level 5

Every plant was caught on the last run.

Results
-------

The figures are from runs of ``make sim`` and ``make sim-faults`` on two
cores, repeated on three builds of the RTL as it changed, with the
same outcome. Run time is the wall time of the simulation alone, which varies
with the load of the machine.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Simulated
     - Run time
   * - ``sync_miss``
     - pass, with one listed miss (``LINK_LOSSES`` reads 4, expected 2)
     - 412 us
     - 5 s
   * - ``resets``
     - pass
     - 645 us
     - 5 to 8 s
   * - ``clip_switch``
     - pass
     - 367 us
     - 2 to 5 s
   * - ``tx_hold``
     - pass, recovered at the first frame after the release
     - 1,615 us
     - 11 to 17 s
   * - late ``tx_phy.eclk_sync_upper`` or ``eclk_sync_lower``
     - fails as required, no output sync word is ever found
     - 506 us
     - 4 to 6 s
   * - late ``rx_phy.eclk_sync_upper`` or ``eclk_sync_lower``
     - passes
     - 360 us
     - 3 to 4 s

.. list-table:: Outcome per symbol
   :header-rows: 1

   * - Case
     - Symbol
     - Exact
     - Lost
     - Missing
   * - ``resets``
     - 1 (rx reset)
     - 16, of which 8 lost by the model
     - 0
     - 0
   * - ``resets``
     - 3 (core reset)
     - 0
     - 0
     - 8, four of them cut on the link
   * - ``resets``
     - 4 (arriving during the core reset)
     - 0
     - 0
     - 8
   * - ``resets``
     - 6 (tx reset)
     - 4
     - 4
     - 0
   * - ``tx_hold``
     - 2 (tx reset)
     - 4
     - 4
     - 0
   * - ``tx_hold``
     - 3 and 4
     - 8 each
     - 0
     - 0
   * - ``tx_hold``
     - 5 to 24
     - 0
     - 8 each
     - 0
   * - ``tx_hold``
     - 25 to 30
     - 8 each
     - 0
     - 0

The tx reset of ``resets`` landed after 18 of the 64 words of its segment.
In ``tx_hold`` the lanes keep symbols 3 and 4 in their symbol buffers through
the hold and lose every later user for lack of room. Symbol 24 arrives during
the release and is lost whole. Symbol 25 leaves 57.7 us after its last
sample, as in steady state, so no symbol after the release is late.
``FIFO_OVERFLOWS`` read 730 on one build and 731 on the others.

With a late output bank the six pairs of one bank are two bit times out of
step with the other six for as long as the gearing runs. With the upper bank
late, pairs 0 to 5 show the sync word two bits ahead of pairs 6 to 11, so the
decoder never sees a whole sync word. The transmitter's gearing starts
again only when the tx PLL loses lock, so the output link stays unusable
until the device is reset, and no register shows it. With a late input bank
the per-pair bit slip and deskew of the receiver take up the two bits, and
every packet is exact.

Known issues
------------

A check that a case lists as a known miss prints ``MISS`` and does not fail
the run. The run fails once that check passes, so the listing goes with the
fix.

* Each framing loss adds 2 to ``LINK_LOSSES``. In ``deprec_top`` the
  framing loss reaches ``event_link_loss`` through ``framing_event_sync`` in
  ctrl_clk cycle ``t``, and ``clock_reset`` raises ``link_lost`` in cycle
  ``t + 1`` from the same pulse (``framing_sync``), because ``rx_restart``
  includes ``framing_lost_seen``. ``link_lost && !link_lost_seen`` is high in
  that cycle, so the counter counts both. In ``sync_miss`` the register reads
  0 before frame 3 and 2 after it. This is listed as a miss of that case.
* ``FIFO_OVERFLOWS`` counts synchronizer pulses. ``rx_event_overflow`` can be
  asserted in every cycle of a stall but crosses to ctrl_clk through a
  ``pulse_sync``, which the receiver section rules out for that event, and
  the lane pulses count users, not samples. The 731 of ``tx_hold`` is
  therefore neither the number of dropped samples nor the number of events.
* A core reset loses whole user lists with no packet at all. In ``resets``
  the 16 users of symbols 3 and 4 produce nothing, lost or otherwise, so the
  decoder card learns of them only from their absence.
* ``WORST_LATENCY`` holds 0xFFFF after any incomplete symbol, which every
  reset and link loss produces, so it says nothing more until it is cleared.

Not covered
-----------

* The cycle at which a domain leaves reset is not seen at the pins. The
  figures above come from the path of the write.
* The late bank runs use the ``ci`` case only. The forced start is a fault of
  the model, not a result of its delays, so the runs show what the retimed
  STOP release prevents and not whether it meets its bound.
* ``tx_hold`` cannot compare ``FIFO_OVERFLOWS`` with a count of dropped
  samples, and no long hold of the rx or core reset is run.
