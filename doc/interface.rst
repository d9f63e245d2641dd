Deprecoder interface
====================

This manual gives what is seen at the pins and through the register bus. The
pinout in ``constraints/deprec.lpf`` was written from the Trellis package
database of the LFE5U-85F in CABGA381 and is not moved.

Top-level ports
---------------

A differential port is named by its true pin, and the complement is the
other pin of the pair. Every bank holds one I/O standard, so VCCIO is 2.5 V on
banks 2, 3, 6 and 7 and 3.3 V on banks 0 and 1. Bank 8 carries the
configuration flash and has no user pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Pin
     - Bank
     - Pair (complement)
     - Standard
     - Use
   * - ``ref_clk``
     - in
     - A19
     - 1
     - URC_GPLL1T_IN
     - LVCMOS33, no pull
     - 100 MHz board reference
   * - ``reset_n``
     - in
     - B12
     - 1
     -
     - LVCMOS33, pull-up
     - board reset, asserted low
   * - ``spi_sck``
     - in
     - D12
     - 1
     -
     - LVCMOS33, no pull
     - host SPI clock
   * - ``spi_cs_n``
     - in
     - E12
     - 1
     -
     - LVCMOS33, pull-up
     - host SPI select, asserted low
   * - ``spi_mosi``
     - in
     - A12
     - 1
     -
     - LVCMOS33, no pull
     - host SPI data in
   * - ``spi_miso``
     - out
     - A13
     - 1
     -
     - LVCMOS33, 8 mA
     - host SPI data out, high impedance while ``spi_cs_n`` is high
   * - ``irq_n``
     - out
     - B13
     - 1
     -
     - LVCMOS33, 8 mA
     - interrupt, asserted low
   * - ``rx_clk``
     - in
     - G2
     - 6
     - A/B (F1), PCLKT6_1
     - LVDS, 100 ohm
     - forwarded 300 MHz clock of the input link
   * - ``rx_data[0]`` to ``[5]``
     - in
     - G3, F2, H4, H5, C1, D2
     - 7
     - F3, E2, G5, H3, D1, E1
     - LVDS, 100 ohm
     - input link pairs
   * - ``rx_data[6]`` to ``[11]``
     - in
     - H2, J4, J3, K2, H1, K4
     - 6
     - G1, J5, K3, J1, K1, K5
     - LVDS, 100 ohm
     - input link pairs
   * - ``tx_data[0]`` to ``[5]``
     - out
     - C18, D18, H18, C20, E20, J19
     - 2
     - A/B (D17, E17, H17, D19, F19, K19)
     - LVDS
     - output link pairs
   * - ``tx_clk``
     - out
     - L20
     - 3
     - A/B (M20)
     - LVDS
     - forwarded 300 MHz clock of the output link
   * - ``tx_data[6]`` to ``[11]``
     - out
     - L16, N16, N17, N19, P20, T19
     - 3
     - A/B (L17, M17, P16, N20, R20, R18)
     - LVDS
     - output link pairs

Each link spans both banks of its side, on the rows next to the boundary
between them. True LVDS outputs exist only on A/B pairs, so the output link
uses A/B pairs of banks 2 and 3 (17 bonded, 13 needed). The input pairs use
A/B or C/D pairs. ``make check-pins`` checks the pinout against the package
database and the top-level ports.

Host SPI
--------

The host uses SPI mode 0 at up to 10 MHz. A frame starts with ``spi_cs_n``
falling and carries a command byte, a 16-bit byte address and 32-bit data,
most significant bit first.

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
     - turnaround, MISO low
   * - 4 to 6
     - data 23:0
     - data 31:8 on MISO
   * - 7
     -
     - data 7:0 on MISO

A write takes effect when its last data bit has been sampled, and a frame
that ends earlier writes nothing. A read latches the whole register when the
last address bit is in. Any other command byte makes the frame be ignored.
Bits beyond the frame are ignored and read as zero. The three inputs pass
through two flip-flops in ctrl_clk, and MOSI is taken at the rising SCK edge
seen at the synchronizer output. MISO comes straight from a flip-flop and must
not be registered again at the pad.

.. list-table:: Host timing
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

Register map
------------

The register bus is 32 bits wide on a 16-bit byte address, in ctrl_clk.
Registers sit on 4-byte boundaries. Bits not listed read as zero and ignore
writes, reads of unmapped addresses return zero and writes to them are
ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4450_5243``
     - identification
   * - ``0x0004``
     - ``VERSION``
     - RO
     - ``0x0001_0000``
     - 31:16 major, 15:0 minor
   * - ``0x0008``
     - ``STATUS``
     - RO
     -
     - 0 reads 1, 1 tx PLL locked, 2 rx clock present, 3 framer
       locked, 4 rx domain in reset, 5 core domain in reset, 6 tx domain in
       reset
   * - ``0x000C``
     - ``CONTROL``
     - RW
     - 0
     - 0 rx soft reset, 1 core soft reset, 2 tx soft reset
   * - ``0x0010``
     - ``CLIP_LEVEL``
     - RW, per symbol
     - 15
     - 3:0 LLR clip level, 0 taken as 1
   * - ``0x0014``
     - ``CLOCK_LOSS_LIMIT``
     - RW
     - 100
     - 15:0 ctrl_clk cycles without a forwarded-clock toggle before the clock
       is lost, at least 3
   * - ``0x0018``
     - ``SYNC_LOSS_LIMIT``
     - RW
     - 1
     - 3:0 consecutive missed sync blocks before framing is lost, 0 taken as 1
   * - ``0x001C``
     - ``CLOCK_GOOD_TIME``
     - RW
     - 5000
     - 15:0 ctrl_clk cycles of clean forwarded clock before the rx domain is
       released
   * - ``0x0020``
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - 0 link lost, 1 header error, 2 payload CRC error, 3 FIFO overflow
   * - ``0x0024``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - ``0x0040 + 4p``
     - ``RX_DELAY[p]``
     - RW
     - 0
     - 6:0 input delay taps of pair ``p`` (0 to 11)
   * - ``0x0070``
     - ``RX_DELAY[12]``
     - RW
     - 0
     - 6:0 forwarded clock, stored and read back without effect
   * - ``0x0100``
     - ``SYMBOLS``
     - RO
     - 0
     - accepted headers
   * - ``0x0104``
     - ``HEADER_ERRORS``
     - RO
     - 0
     - discarded headers
   * - ``0x0108``
     - ``PAYLOAD_CRC_ERRORS``
     - RO
     - 0
     - failed payload blocks of accepted symbols
   * - ``0x010C``
     - ``FLAGGED_USERS``
     - RO
     - 0
     - flagged packets of completed symbols
   * - ``0x0110``
     - ``LINK_LOSSES``
     - RO
     - 0
     - framing losses plus clock losses
   * - ``0x0114``
     - ``FIFO_OVERFLOWS``
     - RO
     - 0
     - overflow events of the receiver and the lanes
   * - ``0x0118``
     - ``WORST_LATENCY``
     - RO
     - 0
     - 15:0 largest symbol latency reported, in tx_sclk cycles
   * - ``0x011C``
     - ``COUNTER_CLEAR``
     - WO
     -
     - 0 clears the counters and ``WORST_LATENCY`` when written 1
   * - ``0x0200``
     - ``TRACE_INDEX``
     - RW
     - 0
     - 5:0 trace entry, counted back from the newest
   * - ``0x0204``
     - ``TRACE_DATA``
     - RO
     - 0
     - entry selected by ``TRACE_INDEX``

``CONTROL`` bits are levels. A bit at 1 holds its domain in reset until it is
written 0. ``CLIP_LEVEL`` and ``SYNC_LOSS_LIMIT`` read back as written. Both
are sent to rx_sclk as one 8-bit transfer after every write to either and
whenever the rx domain leaves reset (``STATUS`` bit 4 falls), because an rx
reset returns the receiver's copy to 15 and 1. The framer uses a new
``SYNC_LOSS_LIMIT`` as soon as it arrives. ``CLOCK_LOSS_LIMIT``,
``CLOCK_GOOD_TIME`` and ``RX_DELAY`` act in ctrl_clk at once. The reset value
of ``CLOCK_LOSS_LIMIT`` is 2 us and that of ``CLOCK_GOOD_TIME`` 100 us.
``STATUS`` bit 0 reads 1. The register bank runs on ctrl_clk from the core
PLL and is held in reset while that PLL is unlocked, so a lost lock shows as a
control reset, after which every read-write register reads its reset value. ``irq_n`` is low from the cycle after any enabled
``IRQ_STATUS`` bit is set, and an ``IRQ_STATUS`` bit is set by any event of
its kind, bit 3 by any overflow event.

Counters and trace
------------------

Counters are 32 bits wide and wrap at 2^32. ``COUNTER_CLEAR`` with bit 0 set
clears every counter and ``WORST_LATENCY`` but not the trace.

``LINK_LOSSES`` adds one for each framing loss, taken from the receiver's
event, and one for each fall of the rx clock present state.
``FLAGGED_USERS`` adds the count of corrupt or lost packets carried by each
latency report, so it counts flagged packets of completed symbols only.
``FIFO_OVERFLOWS`` counts overflow events. A lane adds one for every user it
drops for lack of engine or symbol buffer room. The receiver adds one for
every run of consecutive rx_sclk cycles in which it drops records on any lane,
however long the run. The count is exact at any event rate, and a reset of the
receiver or the lanes neither adds nor loses an event. ``WORST_LATENCY`` keeps
the largest latency of the reports whose incomplete flag is clear, so a reset,
a link loss or any other incomplete symbol leaves it unchanged, and
``TRACE_DATA`` shows such symbols with their flag. A counter shows an event
within ten ctrl_clk cycles of its arrival in ctrl_clk.

The trace holds the last 64 latency reports. ``TRACE_INDEX`` selects an entry
counted back from the newest at the time of the write (0 the newest, 63 the
slot that the next report overwrites), and the selection does not move as
later reports arrive. An entry not written since the control reset reads as
zero.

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

Per-symbol capture
------------------

``CLIP_LEVEL`` is the only register captured per symbol. The receiver takes
its rx_sclk copy when a header is accepted, as the specification describes
under lane records, so every user of a symbol uses one level.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - an event and a ``COUNTER_CLEAR`` write in one cycle
     - the event is counted after the clear
   * - an event and an ``IRQ_STATUS`` write clearing its bit in one cycle
     - the bit stays set
   * - a read and a counter increment
     - the read returns the old or the new value, whole
   * - a latency report and a ``COUNTER_CLEAR`` write in one cycle
     - ``WORST_LATENCY`` takes the report's latency if the report is
       complete, and reads zero otherwise
   * - an overflow event and a reset of its source domain
     - the event is counted once, before or after the reset
   * - an overflow event and a control reset
     - events not yet copied into ctrl_clk are not counted
   * - a latency report and a ``TRACE_INDEX`` write in one cycle
     - the index is taken first, so index 0 selects the entry before the
       report
   * - a ``CLIP_LEVEL`` transfer and a header acceptance in one rx_sclk cycle
     - the new level applies to that symbol or to the next, and the order is
       free
   * - a ``CLIP_LEVEL`` write during a symbol
     - that symbol keeps its captured level
   * - an ``RX_DELAY`` write during traffic
     - the pair's sampling point moves one tap every four ctrl_clk cycles
       while words are received, and nothing guards those words
   * - a soft reset of rx while a lane FIFO is mid-transfer
     - the lane reads every record written before the close, then releases
       the users without an end marker as lost
   * - a soft reset of core while FIFOs are mid-transfer
     - records in flight to the lanes are dropped without an event, the lanes
       lose the users of the symbols they hold with no packet, and a packet
       whose next segment is not whole in its output FIFO is cut on the link
   * - a soft reset of tx while FIFOs are mid-transfer
     - the output FIFO entries are dropped, a packet being written is sent
       again as lost after the reopen, packets partly sent are lost, and the
       slot grid restarts with a sync word
   * - a control reset during an SPI frame
     - the frame is discarded and the next frame that starts with a falling
       ``spi_cs_n`` is served
   * - lanes contending for the output link
     - the oldest symbol goes first and lanes of one symbol share by deficit
       round-robin in words, so packets of one stream leave in header order
       and the order between streams is free
   * - two streams of one lane ending users in one payload block
     - end markers of stream ``2k`` are written first, and the lane computes
       and sends users in end-marker order
   * - two samples of one lane in one link word
     - the second sample waits one cycle, with no effect on the output
   * - a symbol start while four symbols wait for completion
     - the start is dropped and its symbol is reported incomplete
