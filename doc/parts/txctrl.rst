Link transmitter
================

The transmitter (``tx_core``, tx_sclk) reads the four lane output FIFOs and
sends one 48-bit word to the output gearing in every tx_sclk cycle. Each word
is one of four kinds: the output sync word, a segment header, a packet word
taken from a lane FIFO, or the idle word. The sequence of words from reset is
bit-exact to ``transmit()`` in ``model/link_out.py``, which models the same
registers cycle by cycle, and ``decode_link()`` in the same file reassembles
the packets as the decoder card does.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use
   * - ``fifo_valid``, ``fifo_data``, ``fifo_ready``
     - 4, 4 x 50, 4
     - in, in, out
     - read side of the lane FIFOs, first-word fall-through
   * - ``fifo_open``, ``fifo_level``, ``fifo_hold``
     - 4, 4 x 10, 4
     - in, in, out
     - FIFO state, entries visible to the reader, and the hold that keeps a
       FIFO from closing while the transmitter still holds or sends its
       entries
   * - ``symbol_end_valid``, ``symbol_end_number``
     - 1, 8
     - in
     - last payload word of a symbol seen by the receiver, already in tx_sclk
   * - ``latency_valid``, ``latency_ready``
     - 1, 1
     - out, in
     - latency report, held until taken
   * - ``latency_symbol``, ``latency_cycles``
     - 8, 16
     - out
     - symbol number and latency in tx_sclk cycles
   * - ``latency_flags``
     - 3
     - out
     - bit 2 incomplete, bit 1 a packet was lost, bit 0 a packet was corrupt
   * - ``latency_flagged``
     - 8
     - out
     - packets of the symbol sent with status corrupt or lost
   * - ``link_word``
     - 48
     - out
     - word for the output gearing, registered

Lookahead
---------

Each lane has a pull register and four lookahead slots in front of the link.
An entry taken from the FIFO spends one cycle in the pull register and is
decoded on its way into a slot, where it keeps its first segment length, the
packet words after that segment, the lane position one past the segment and
whether it is a packet start or a symbol end. ``fifo_ready`` is formed from
transmitter registers and ``fifo_valid`` only, and the FIFO data and level
enter registers directly, so no path runs from the FIFO head through the
arbiter back into the FIFO read pointer.

The pull register refills a slot in the cycle the sending lane reads one, so
a sending lane keeps four entries in its slots. The entry behind the last word
of a segment is therefore in a slot when the third-last word is read, which is
when the arbiter has to see it. An entry that is read without a link slot
(a symbol end or a stray entry) frees its slot one cycle later than a segment
word does.

Segments
--------

The packet header gives the LLR word count ``n``, so the packet is ``n + 3``
entries long. It is cut into segments of 64 packet words, the last one holding
the rest, and each segment goes out behind its segment header. Once started, a
segment runs to its end without a gap, except that a sync slot delays it by
one word.

A segment is started only when the lane FIFO holds all of it. The transmitter
counts the entries present on a lane as the entries it has pulled plus the
FIFO level, sampled in one cycle and added in the next, which can only
understate. A slot is ready once that count reaches the position one past its
segment. An entry written into a slot takes its readiness from the count of
the cycle before less three (``slack``), which is a lower bound for the new
slot, so an entry whose segment was whole in that count is ready as it
arrives. The
continuation of a packet is checked the same way against its own end
position.

Entries that take no link slot are read when they reach the head of a lane
that is between packets:

* a symbol-end entry (both flags set, ``0xE0`` in bits 47 to 40) is read and
  queued for the latency measurement, while fewer than four wait on the lane,
* any other entry without the first-word flag, or with both flags set, is
  read and dropped.

Arbitration
-----------

The arbiter works on two register stages per lane. The view holds the lane's
next segment: the continuation kept in the lane's registers while a packet is
open, otherwise the slot at the inspect position, which is the first entry not
yet granted and lies ``segment_left`` entries behind the head of the sending
lane. The choice stage holds what the decision needs from it: whether the
segment is ready, whether it belongs to the oldest symbol among the ready
lanes, whether the lane's deficit covers it, and the deficit after paying or
after a refill. The decision is registered as a one-hot grant. In the cycle
after the decision the segment header goes out and the lane and deficit
registers are updated from the view and choice registers, which still
predate the grant.

A decision is taken when no segment is being sent and on the last word of a
segment, but not in the three cycles after a grant, because the choice stage
shows a grant from the third cycle on. Segments of three words or more
therefore follow each other with no idle slot, whether or not a packet ends
between them. A segment of two words is followed by one idle slot and a
segment of one word by two. Among legal users only the QPSK user of 300
(66 packet words) ends in such a segment.

Among the ready lanes, the lanes whose segments belong to the oldest symbol
are the candidates. Symbol ``a`` is older than ``b`` when ``(b - a) mod 256``
lies in 1 to 127. A lane of a younger symbol is served when no lane of an
older symbol has a whole segment ready, so the link is never held idle for a
segment that has not yet arrived.

The candidates share the link by deficit round-robin counted in link words.
A segment costs its packet words plus one for its header. The quantum is 65
words, which covers the longest segment.

* The lane holding the turn keeps it while it is a candidate and its deficit
  covers its next segment. The cost is taken from its deficit.
* Otherwise the turn passes to the first candidate after it in lane order.
  That lane's deficit becomes ``min(deficit, 65) + 65 - cost``. The lane that
  lost the turn keeps its deficit if it was ready and loses it if it was not.

A symbol-end entry right behind a packet is read only once its lane has
stopped sending, so that lane is not a candidate at the decision on the
packet's last word. Another lane is served if one is ready, otherwise the link
idles for four slots. In that case a ready lane of a younger symbol can also
be served ahead of the lane's next packet.

Registers that enable wide banks (``pop_lane``, ``sending`` and the slot
write strobes ``write_one``) are computed a cycle ahead from next-state logic,
and each lane keeps the word at its head in a register (``head_word``), so the
link word is picked by one-hot strobes. The bench checks every cycle that these
registers equal the signals they stand for.

Sync and idle
-------------

A slot counter runs from the transmitter's reset. Every slot whose number is
a multiple of 1,024 carries the output sync word, starting with the first
word after reset. Slots with no segment word are idle. The decoder card takes
the first sync word as the origin of the grid and expects the sync word in
every 1,024th slot after it.

Link load
---------

The worst legal load of one stream is sixteen 64QAM users of sizes 108 (ten
users), 12 (five) and 60, which cost 832 slots per symbol including segment
headers. Eight streams and seven sync slots give 6,663 slots against 7,200
slots per 48.0 us symbol, a load of 92.5 %, and a drain time of 44.4 us for a
full symbol when every lane is ready. The model sends that mix with no idle
slot between its first segment header and its last word and reads the last
symbol-end entry 6,669 cycles after reset, six of them being the pipeline
from the FIFOs to the first header.

Latency measurement
-------------------

The top brings the receiver's last-payload-word event into tx_sclk through
``handshake_sync`` and pulses ``symbol_end_valid``. The transmitter queues the
symbol number with the time of arrival (up to four symbols, and a fifth start
is dropped so that its symbol is later reported incomplete). A symbol is
complete when every lane's symbol-end entry for it has been read, which is
after its last packet word has left on ``link_word``. Up to four symbol-end
entries per lane can wait for the other lanes. A completion is paired with
the oldest waiting start, and the report carries the cycles between the two.

.. list-table:: Pairing of starts and completions
   :header-rows: 1

   * - Case
     - Report
   * - start and completion of the same symbol
     - latency in tx_sclk cycles, flags from the symbol's packets
   * - completion before its start (every user of the symbol ended early)
     - latency of one cycle, reported when the start arrives
   * - completion of a symbol older than the waiting start
     - ``0xFFFF`` with the incomplete flag, the start waits on
   * - start of a symbol older than the waiting completion
     - ``0xFFFF`` with the incomplete flag, the completion waits on
   * - start with no completion for 61,440 cycles (409.6 us)
     - ``0xFFFF`` with the incomplete flag
   * - completion with no start for 16,383 cycles (109.2 us)
     - ``0xFFFF`` with the incomplete flag
   * - symbol-end entries of one completion carry different numbers
     - latency as measured, with the incomplete flag

The figure excludes the crossing of the start event into tx_sclk and the
output gearing, which the latency budget adds. The bench checks every
report against the model's completion cycles to the cycle.

Resets and closed FIFOs
-----------------------

A core reset closes the lane FIFOs. The transmitter keeps reading what was
written before the close. ``fifo_hold`` stays high while the lane sends or
has a grant in flight and while its pull register or lookahead holds
entries, so the FIFO acknowledges the close only after the lookahead is
empty. A segment whose words are all present is sent as usual. Seven cycles
after the close the present count can no longer rise, and from then on a
packet whose next segment is not whole is dropped: an open packet is left,
and a packet start that is not ready is read and dropped, so the rest of the
packet is read as stray entries. Segments of that packet already on the link
stay there, so the decoder card sees a packet without its last segment and
must drop it when the stream's next first segment arrives or the packet's
symbol is over. When a FIFO reopens, the lane's symbol-end queue and flag
counts start again, and symbols that were in flight are reported incomplete.
Entries that follow the reopen before the next packet header are dropped.

A tx reset clears the transmitter, which sends idle words until the reset is
released and takes no FIFO entry in the first cycle after it. The FIFOs close
and reopen as a whole. The slot grid restarts with a sync word in the first
slot after the release, so the decoder card must find the sync word again.
Packets that were partly sent are lost.

Control
=======

The control block (``ctrl_top``, ctrl_clk) contains the SPI slave, the
register bank, the counters, the trace buffer and the interrupt.

SPI frame
---------

The host uses SPI mode 0 at up to 10 MHz. Every frame starts with ``spi_cs_n``
falling and carries the command byte, a 16-bit byte address and 32-bit data,
all most significant bit first.

.. list-table::
   :header-rows: 1

   * - Byte
     - Write frame
     - Read frame
   * - 0
     - ``0x02``
     - ``0x03``
   * - 1, 2
     - address 15:8, 7:0
     - address 15:8, 7:0
   * - 3
     - data 31:24
     - dummy, MISO low
   * - 4 to 6
     - data 23:0
     - data 31:8 on MISO
   * - 7
     - none
     - data 7:0 on MISO

A write takes effect when the last data bit has been sampled. A frame that
ends early writes nothing. A read latches the whole register when the last
address bit is in, so a counter is never read half old and half new. Other
command bytes make the frame be ignored. Bits beyond the frame are ignored and
read as zero.

All three inputs pass through two flip-flops in ctrl_clk and MOSI is taken at
the rising SCK edge seen at the synchronizer output. The host must meet the
timing below.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - SCK high time and low time
     - at least 45 ns
   * - MOSI stable around the SCK rising edge
     - 25 ns before to 25 ns after
   * - ``spi_cs_n`` high between frames
     - at least 100 ns
   * - MISO valid after the SCK rising edge that samples the previous bit
     - at most 70 ns, plus board delay

MISO is driven from ``spi_cs_n`` low (as seen through the synchronizer) and
is high impedance otherwise (``spi_miso_oe``). It comes straight from a
flip-flop and must not be registered again at the pad, because that would
add a ctrl_clk cycle to the 70 ns.

Register implementation
-----------------------

Fields not listed read as zero and ignore writes. Widths below are those of
the implementation.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Side effect of a write
     - Crossing at the top
   * - ``CONTROL``
     - 2:0
     - a bit at 1 holds its domain (rx, core, tx) in reset until written 0
     - drives the domain's ``reset_sync`` input directly
   * - ``CLIP_LEVEL``
     - 3:0
     - sent to rx_sclk, captured by the header parser at header acceptance
     - ``handshake_sync`` of 8 bits with ``SYNC_LOSS_LIMIT``
   * - ``SYNC_LOSS_LIMIT``
     - 3:0
     - sent to rx_sclk, used by the framer as soon as it arrives
     - same transfer as ``CLIP_LEVEL``
   * - ``CLOCK_LOSS_LIMIT``
     - 15:0
     - used at once by the clock monitor
     - none, ctrl_clk
   * - ``CLOCK_GOOD_TIME``
     - 15:0
     - used at once by the clock monitor
     - none, ctrl_clk
   * - ``RX_DELAY[p]``
     - 6:0
     - new tap count for the gearing sequencer
     - none, ctrl_clk
   * - ``IRQ_STATUS``
     - 3:0
     - a 1 clears the bit
     - none
   * - ``IRQ_ENABLE``
     - 3:0
     - ``irq_n`` is low while any enabled status bit is set
     - none
   * - ``COUNTER_CLEAR``
     - 0
     - clears the counters and ``WORST_LATENCY``, not the trace
     - none
   * - ``TRACE_INDEX``
     - 5:0
     - selects an entry, counted back from the newest at the time of the write
     - none

``CLIP_LEVEL`` and ``SYNC_LOSS_LIMIT`` read back as written, and a value of 0
is sent as 1. Both are sent again after every write to either and whenever
the rx domain leaves reset (``STATUS`` bit 4 falls), because an rx reset
returns the receiver's copy to its reset value. The clip level is the only
register captured per symbol. It travels with the symbol start record, so a
host write takes effect from the first header accepted after the transfer has
reached rx_sclk, and every user of a symbol uses one level.

``RX_DELAY`` has 13 registers, pair ``p`` (0 to 11) at ``0x0040 + 4p`` and the
forwarded clock at ``0x0070``.

Counters are 32 bits wide and wrap. ``FIFO_OVERFLOWS`` adds the sample count
that the core sends with each overflow report. ``FLAGGED_USERS`` adds the
count carried by each latency report, so it counts flagged packets of
completed symbols. ``WORST_LATENCY`` keeps the largest ``latency_cycles`` of
any report, an incomplete one (``0xFFFF``) included.

Trace buffer
------------

The trace holds the last 64 latency reports in one block RAM. Index 0 is the
newest entry when ``TRACE_INDEX`` is written, and the selection does not move
as later entries arrive. Index 63 is the slot that the next report overwrites.
An entry never written since the control reset reads as zero.

.. list-table:: ``TRACE_DATA``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - symbol number
   * - 23
     - incomplete
   * - 22
     - a packet of the symbol was lost
   * - 21
     - a packet of the symbol was corrupt
   * - 20
     - entry written
   * - 19:16
     - flagged packets, saturating at 15
   * - 15:0
     - latency in tx_sclk cycles, ``0xFFFF`` when incomplete

Event inputs
------------

Every event input of ``ctrl_top`` is a one-cycle pulse in ctrl_clk. The table
gives the source domain and the synchronizer that the top must place.

.. list-table::
   :header-rows: 1

   * - Input
     - Source
     - Synchronizer
   * - ``event_symbol``
     - header accepted, rx_sclk
     - ``pulse_sync``
   * - ``event_header_error``
     - header discarded, rx_sclk
     - ``pulse_sync``
   * - ``event_payload_crc_error``
     - payload block failed, rx_sclk (at most one per 129 words)
     - ``pulse_sync``
   * - ``event_link_loss``
     - clock loss (ctrl_clk) or framing loss (rx_sclk)
     - ``pulse_sync`` for framing loss, ORed with the clock monitor's pulse
   * - ``overflow_valid``, ``overflow_samples``
     - dropped samples accumulated in core_clk
     - ``handshake_sync`` of 16 bits
   * - ``report_*``
     - ``tx_core`` latency report
     - ``handshake_sync`` of 35 bits, ``src_ready`` to ``latency_ready``
   * - ``status``
     - levels from every domain
     - ``sync_bit`` per bit

Host writes that meet traffic
-----------------------------

* An event in the cycle of a ``COUNTER_CLEAR`` write is counted after the
  clear, so no event is lost.
* An event in the cycle of an ``IRQ_STATUS`` write keeps its bit set, even if
  the write clears it.
* A read latches the register once, so a counter read during an increment
  returns either the old or the new value, whole.
* A ``CLIP_LEVEL`` write during a symbol leaves that symbol at its captured
  level. A write that reaches rx_sclk in the cycle of a header acceptance
  applies to that symbol or to the next, and either outcome is allowed.
* A report in the cycle of a ``TRACE_INDEX`` write is written after the index
  is taken, so index 0 then selects the entry before it.
* A ``CONTROL`` write that sets a soft reset bit takes effect at once in the
  target domain. The effects on the lane FIFOs and the output link are those
  of the resets described above.
* A control reset in mid-frame discards the frame. The SPI slave then waits
  for ``spi_cs_n`` to rise, and a frame that starts in the first cycle after
  the reset is served.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make txctrl-model-test``, model and decoder self-tests, including
       rejected sync, CRC and split-segment faults, the worst legal load with
       no idle slot inside it, and eight random runs in which no decision
       passes over a whole segment of an older symbol (with a test that this
       detector fires)
     - 31 passed
   * - ``make txctrl-tx-tb``, seven traffic cases compared word for word with
       the model and per stream through the decoder, latency reports to the
       cycle, two closed-FIFO cases, one planted link fault, and per-cycle
       checks of the registered strobes and head words
     - pass, planted fault caught
   * - ``make txctrl-ctrl-tb``, SPI access to every register kind, events,
       interrupt, trace, resets in mid-frame and an access in the first cycle
       after a reset, one planted wrong value
     - pass, planted value caught

``make txctrl-pnr`` places and routes each block alone with
``nextpnr-ecp5 --out-of-context``, the control block on seed 1 and the
transmitter on seeds 1 to 3. It fails unless the transmitter reaches 200 MHz
on two of the three seeds. LUT4 counts CCU2C cells as two.

.. list-table::
   :header-rows: 1

   * - Block
     - Target
     - Reached, seeds 1, 2, 3
     - LUT4
     - FF
     - EBR
   * - ``tx_core``
     - 200 MHz on two seeds
     - 197.3, 199.0, 181.9 MHz, target missed
     - 4,246
     - 3,278
     - 0
   * - ``ctrl_top``
     - 67 MHz
     - 129.1 MHz (seed 1)
     - 1,411
     - 642
     - 1

.. list-table:: Transmitter before and after the lookahead
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Reached, seeds 1, 2, 3
     - 153.6, 159.7, 164.5 MHz
     - 197.3, 199.0, 181.9 MHz
   * - LUT4, FF
     - 2,114, 1,150
     - 4,246, 3,278
   * - Idle slots per packet
     - 2
     - 0 for segments of three words or more
   * - Worst legal load
     - 6,919 of 7,200 slots
     - 6,663 of 7,200 slots

The earlier design took its arbitration view straight from the FIFO heads.
Its worst paths ran from the lane state through the segment length, its cost
and two carry chains into the view registers, and from the FIFO head through
the symbol-end decode and the read strobe into the level register. In the
full design that strobe also drives the FIFO read pointer. The transmitter
now misses 200 MHz by 0.07 ns on seed 1 and 0.03 ns on seed 2. Its remaining
worst paths run from the inspect-held select through the slot flags into
``view_ready`` and from the end-queue count through ``end_pop`` into the
end-queue enables, and routing is about three quarters of each. All three
seeds keep more than 20 % margin on the 150 MHz clock. The lookahead slots,
the two view stages and the head words double the logic, and the
transmitter now exceeds the 2,600 LUT estimate by about 60 %.
