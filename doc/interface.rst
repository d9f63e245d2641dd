Deprecoder interface
====================

This manual gives what is seen at the pins and through the register bus. The
pin numbers, banks and I/O standards are fixed in ``constraints/deprec.lpf``.

Top-level ports
---------------

Differential ports are named by their true pin. The complement pin of the pair
is implied by the I/O standard.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Standard
     - Use
   * - ``ref_clk``
     - in
     - LVCMOS33
     - 100 MHz board reference, on a PLL input pin
   * - ``reset_n``
     - in
     - LVCMOS33
     - board reset, asserted low
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - LVCMOS33
     - host SPI, mode 0, at most 10 MHz
   * - ``spi_miso``
     - out
     - LVCMOS33
     - host SPI read data, high impedance while ``spi_cs_n`` is high
   * - ``irq_n``
     - out
     - LVCMOS33
     - interrupt, asserted low
   * - ``rx_clk``
     - in
     - LVDS, 100 ohm termination
     - forwarded 300 MHz clock of the input link, on a PCLK pair
   * - ``rx_data[11:0]``
     - in
     - LVDS, 100 ohm termination
     - input link pairs
   * - ``tx_clk``
     - out
     - LVDS
     - forwarded 300 MHz clock of the output link
   * - ``tx_data[11:0]``
     - out
     - LVDS
     - output link pairs

Register map
------------

The register bus is 32 bits wide on a 16-bit byte address, in ctrl_clk.
Registers sit on 4-byte boundaries. Reads of unmapped addresses return zero
and writes to them are ignored.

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
     - major in 31:16, minor in 15:0
   * - ``0x0008``
     - ``STATUS``
     - RO
     - 0
     - 0 core PLL locked, 1 tx PLL locked, 2 rx clock present, 3 framer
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
     - 3:0 LLR clip level, 1 to 15 (0 is taken as 1)
   * - ``0x0014``
     - ``CLOCK_LOSS_LIMIT``
     - RW
     - 100
     - ctrl_clk cycles without a forwarded-clock edge before the clock is
       declared lost
   * - ``0x0018``
     - ``SYNC_LOSS_LIMIT``
     - RW
     - 1
     - missed sync blocks before framing is declared lost, 1 to 15
   * - ``0x001C``
     - ``CLOCK_GOOD_TIME``
     - RW
     - 5000
     - ctrl_clk cycles of clean forwarded clock before the rx domain is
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
   * - ``0x0040`` to ``0x006C``
     - ``RX_DELAY[p]``
     - RW
     - 0
     - 6:0 input delay taps of pair ``p`` (``0x006C`` is the forwarded clock)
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
     - failed payload blocks
   * - ``0x010C``
     - ``FLAGGED_USERS``
     - RO
     - 0
     - packets sent with status corrupt or lost
   * - ``0x0110``
     - ``LINK_LOSSES``
     - RO
     - 0
     - clock or framing losses
   * - ``0x0114``
     - ``FIFO_OVERFLOWS``
     - RO
     - 0
     - samples dropped for lack of buffer space
   * - ``0x0118``
     - ``WORST_LATENCY``
     - RO
     - 0
     - largest symbol latency seen, in tx_sclk cycles
   * - ``0x011C``
     - ``COUNTER_CLEAR``
     - WO
     - 
     - writing 1 clears every counter and ``WORST_LATENCY``
   * - ``0x0200``
     - ``TRACE_INDEX``
     - RW
     - 0
     - 5:0 trace entry to read
   * - ``0x0204``
     - ``TRACE_DATA``
     - RO
     - 0
     - trace entry selected by ``TRACE_INDEX``
