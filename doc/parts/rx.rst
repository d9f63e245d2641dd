Input link receiver
===================

The receiver (``rx_core``) runs in rx_sclk at 150 MHz. It takes four bits a
cycle from each of the twelve pairs behind the IDDRX2F gearing, aligns and
deskews them into one 48-bit word a cycle, finds the symbol frame, checks the
header and the payload CRCs and writes the lane records of the specification
into the four lane FIFOs. The Python functions ``split`` and ``link_events`` in
``model/frame.py`` give, for any stream of link words, exactly the records and
the event counts that the receiver produces.

.. list-table:: rx_core ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``pair_bits``
     - 12 x 4
     - in
     - bits of each pair from the gearing, bit 3 the earliest, no word alignment
   * - ``lane_valid``, ``lane_data``, ``lane_ready``, ``lane_open``
     - 4, 4 x 36, 4, 4
     - out, out, in, in
     - write sides of the four lane FIFOs
   * - ``clip_level``
     - 4
     - in
     - quasi-static, captured when a header is accepted
   * - ``sync_loss_limit``
     - 4
     - in
     - quasi-static, consecutive missed sync blocks before framing is lost
   * - ``framer_locked``
     - 1
     - out
     - framer in the locked state
   * - ``event_symbol``
     - 1
     - out
     - one cycle per accepted header
   * - ``event_header_error``
     - 1
     - out
     - one cycle per discarded header
   * - ``event_crc_error``
     - 1
     - out
     - one cycle per failed payload block of an accepted symbol
   * - ``event_framing_loss``
     - 1
     - out
     - one cycle per framing loss
   * - ``event_overflow``
     - 1
     - out
     - asserted in every cycle in which at least one lane dropped a record
   * - ``symbol_end``, ``symbol_end_number``
     - 1, 8
     - out
     - one cycle, two cycles after the last payload word of an accepted symbol
       left the framer, with that symbol's number

Events can be asserted in consecutive cycles (``event_overflow`` in every
cycle of a long stall), so their counters must count in rx_sclk and reach the
register bank as handshake snapshots. A pulse synchronizer is only adequate
for ``event_symbol``, ``event_header_error`` and ``event_framing_loss``.

Alignment and deskew
--------------------

Each pair keeps the last 19 bits it received and compares the four 16-bit
windows that end in the newest nibble with the pair pattern ``0x02DF``. While
the framer hunts, a match sets the pair's bit slip (0 to 3) and restarts the
write pointer of the pair's deskew FIFO, so the first nibble after the pattern
is written at address 0. The deskew FIFO of a pair is 8 nibbles deep in
distributed RAM.

The framer locks when every pair has seen the pattern within three
consecutive cycles and then reads all twelve FIFOs from address 0 with one
pointer. Any skew up to 8 bit times between pairs spreads the sightings over
at most three cycles, so it is removed. The lock is taken two registers after
the last sighting, so a pair can lead the common read pointer by at most five
nibbles of its eight. Bit slip and deskew stay fixed while the framer is
locked.

Framer
------

.. list-table:: Framer states
   :header-rows: 1

   * - State
     - Behaviour
     - Leaves
   * - Hunt
     - no words are passed on, every pair searches for the pattern
     - to Locked when all twelve pairs have seen it within three cycles
   * - Locked
     - one word a cycle with its frame position, starting at position 4
     - to Hunt when the misses reach the limit

The frame position counts 0 to 7,199 from the sync block. In the locked state
the four words at positions 0 to 3 are compared with the sync block in all 48
bits. A sync block with any differing bit is a miss, and a good sync block
clears the miss count. Framing is lost when the consecutive misses reach
``sync_loss_limit`` (0 acts as 1). The decision is taken two words after the
sync block and applied one word later, and the frame whose sync block failed
is dropped without a header check. A frame whose sync block missed below the
limit is processed normally. After a loss the framer hunts from the next
cycle, so the next frame with an intact sync block is found.

Header check
------------

One CRC engine serves the header and the payload blocks, because their spans
never overlap. The header rules of the specification are checked in a
three-stage pipeline as the entries arrive, two entries a word, and the
entries are stored in one 16 x 20-bit table per stream in distributed RAM. A
discarded header leaves the tables unused, and the symbol writes nothing.

.. list-table:: Guard timing, by frame position of the word leaving the framer
   :header-rows: 1

   * - Position
     - Event
   * - 69
     - header CRC word
   * - 71
     - CRC result and rule result known
   * - 72
     - verdict, clip level captured
   * - 73
     - accept or reject pulse inside the receiver
   * - 74
     - symbol start written to all four lanes
   * - 76 to 107
     - user entries, one a cycle per lane, stream ``2k`` before ``2k+1``
   * - 110
     - first payload word
   * - 117
     - first sample record, at the earliest

With 32 users in a lane the guard writes run to position 107, so 38 of the 40
guard words are used and two words are spare.

Splitter and verdict timing
---------------------------

The payload reaches the splitter six words after it leaves the framer (a
five-word delay line and the extraction register). The CRC engine reports a
block verdict two words after the block CRC word leaves the framer, so the
verdict is known four words before the splitter reaches that CRC word. Samples are unpacked three
to two words and each sample goes to the lane of its stream. A lane can
receive two samples in one word (streams ``2k`` and ``2k+1``), and the second
waits one cycle in a skid register. The lane's next sample comes five words
later, so the skid is always empty by then.

Each stream follows its user list with registered compares. A stream's samples
are at least five words apart, which is exactly the time from one user's last
sample to the next user's compares being valid. A simulation check fails if a
sample arrives earlier.

A user's end marker is queued when its last sample passes and is written in
the gap after the lane's last sample of that block. Its verdict is corrupt if
the block verdict or any earlier block of the user failed. Within a lane,
markers of stream ``2k`` go before those of ``2k+1``, each in user order.

.. list-table:: End marker windows, by block word at the splitter
   :header-rows: 1

   * - Lane
     - Last sample of block ``b``
     - Markers
     - First sample of block ``b+1``
   * - 0
     - 124 (through the skid)
     - 125 to 128
     - 0
   * - 1
     - 125
     - 126 to 0
     - 1
   * - 2
     - 126
     - 127 to 2
     - 3
   * - 3
     - 128 (through the skid)
     - 0 to 3
     - 4

Block words wrap from 128 to 0 of the next block. At most two users of a
stream can end in one block of 24 subcarriers, so a lane writes at most four
markers, and every window holds four. A simulation
check fails if a sample meets a waiting marker.

Abort and recovery
------------------

On a framing loss, each lane whose last symbol start has not yet been closed
by an abort gets one abort record behind everything written so far. Because
loss is only declared at a sync block, the symbol before it has all its end
markers in the lanes, and they keep their verdicts. The aborted lane then
writes nothing until the next symbol start. Records of the next good frame
follow with no other action.

Lane queues and overflow
------------------------

Each lane has a 512-entry record queue in one EBR in front of its lane FIFO.
The queue writes one record a cycle and passes the head on as soon as the lane
FIFO is ready. Samples are admitted only while the queue holds fewer than 446
entries, and other records while it holds fewer than 510, so the last 64
entries are kept for symbol starts, user entries, end markers and aborts (33 at
most in a guard). A dropped sample asserts ``event_overflow``.

If a control record finds no room, the lane drops it and every record after
it, asserts ``event_overflow``, writes an abort as soon as an entry is free and
then waits for the next symbol start. The abort tells the lane front end that
the users without an end marker are lost.

While ``lane_open`` is low, the queue is emptied and the lane discards its
records without an event. After ``lane_open`` rises, the lane writes nothing
until the next symbol start, so the records in the reopened FIFO are aligned
to a symbol.

The lane front end reads up to 90 M entries/s. A lane receives at most 48
samples and 4 end markers per 129-word block (60.5 M records/s), 51.4 M
records/s over a whole frame, and a burst of 33 records in the guard. Overflow can therefore
only follow a stall of the core side.

Budget and results
------------------

.. list-table:: rx_core alone, synth_ecp5 and nextpnr-ecp5 out of context at 200 MHz
   :header-rows: 1

   * - Item
     - Figure
   * - LUT4
     - 4,135 (plus 740 PFUMX and 374 CCU2C)
   * - Distributed RAM
     - 92 TRELLIS_DPR16X4 (user tables 80, deskew 12)
   * - Flip-flops
     - 3,366
   * - EBR
     - 4 (lane queues)
   * - Fmax, seeds 1, 2, 3 and 4
     - 202.6, 202.2, 208.5 and 200.0 MHz

The 200 MHz target is a third above rx_sclk, and every seed meets it with
little to spare. The critical path is the CRC register loop. The plan gives
2,800 LUTs and 4 EBR to the link receiver and 1,500 LUTs and 4 EBR to the
header parser. The receiver uses 4,135 LUT4 and 4 EBR for both, because the
user tables sit in distributed RAM.

Development bench
-----------------

``make rx-tb`` drives ``rx_core`` in Verilator with link streams built by
``model/frame.py``, each pair delayed by its own number of bit times (a spread
of 8 bit times and a random common slip), and compares every lane record with
``split`` and every event count with ``link_events``. ``make rx-tb-icarus``
runs one case in Icarus and fails on any unknown control output after reset.

.. list-table:: Bench cases
   :header-rows: 1

   * - Case
     - Content
   * - traffic
     - random users, corrupt blocks at user ends and inside users, a bad
       header rule, a bad header CRC, 16 users of 12 per stream, a broken sync
       block right after a good symbol, recovery, core-side stalls in 30 % of
       cycles
   * - header_rules
     - one frame for each header rule
   * - loss_limit
     - ``sync_loss_limit`` 2, one tolerated miss, then loss and recovery
   * - backpressure
     - one lane stalled long enough to drop samples but no other record, one
       lane closed and reopened in the middle of a symbol
   * - reserve
     - one lane stalled across two guards, so it aborts and restarts at a
       symbol start
