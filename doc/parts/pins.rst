Pins, clocks and link physical layer
====================================

The input link enters on the left side of the die in banks 6 and 7, the
output link leaves on the right side in banks 2 and 3, and the reference
clock and the host interface use banks 0 and 1 on top. Bank 8 carries the
configuration flash and has no user pins. The pinout in
``constraints/deprec.lpf`` was written once from the Trellis package database
of the LFE5U-85F in CABGA381 and is not moved afterwards. ``make check-pins``
checks it against the same database and against the ports of the top level.

Pins and banks
--------------

Every bank holds one I/O standard, so VCCIO follows from the table: 2.5 V on
banks 2, 3, 6 and 7 and 3.3 V on banks 0 and 1. A differential port is named
by its true pin, and the complement is the other pin of the pair.

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - Pair (complement)
     - Standard
   * - ``ref_clk``
     - A19
     - 1
     - URC_GPLL1T_IN
     - LVCMOS33
   * - ``reset_n``
     - B12
     - 1
     -
     - LVCMOS33, pull-up
   * - ``spi_sck``
     - D12
     - 1
     -
     - LVCMOS33
   * - ``spi_cs_n``
     - E12
     - 1
     -
     - LVCMOS33, pull-up
   * - ``spi_mosi``
     - A12
     - 1
     -
     - LVCMOS33
   * - ``spi_miso``
     - A13
     - 1
     -
     - LVCMOS33, 8 mA
   * - ``irq_n``
     - B13
     - 1
     -
     - LVCMOS33, 8 mA
   * - ``rx_clk``
     - G2
     - 6
     - A/B (F1), PCLKT6_1
     - LVDS, 100 ohm
   * - ``rx_data[0]`` to ``[5]``
     - G3, F2, H4, H5, C1, D2
     - 7
     - A/B or C/D (F3, E2, G5, H3, D1, E1)
     - LVDS, 100 ohm
   * - ``rx_data[6]`` to ``[11]``
     - H2, J4, J3, K2, H1, K4
     - 6
     - A/B or C/D (G1, J5, K3, J1, K1, K5)
     - LVDS, 100 ohm
   * - ``tx_data[0]`` to ``[5]``
     - C18, D18, H18, C20, E20, J19
     - 2
     - A/B (D17, E17, H17, D19, F19, K19)
     - LVDS
   * - ``tx_clk``
     - L20
     - 3
     - A/B (M20)
     - LVDS
   * - ``tx_data[6]`` to ``[11]``
     - L16, N16, N17, N19, P20, T19
     - 3
     - A/B (L17, M17, P16, N20, R20, R18)
     - LVDS

The pins of each link sit on the rows next to the boundary between its two
banks, so that the pairs of one link are close to each other and to the
edge clock sources. True LVDS outputs exist only on A/B pairs of the left and
right banks, which is why the output link uses the A/B pairs of banks 2 and 3
(17 are bonded, 13 are needed). ``ref_clk`` sits on the dedicated input of
the upper-right PLL, which is the tx PLL, because the output link is the
clock that most needs a clean reference. The core PLL is placed in the
lower-right corner and takes the reference through general routing, which
adds jitter to core_clk and ctrl_clk only.

The checker reads the LPF, the package database and the top-level ports and
reports each broken rule on a line of its own.

.. list-table::
   :header-rows: 1

   * - Rule
     - Condition
   * - ``missing-locate``, ``missing-iobuf``, ``unknown-port``
     - every top-level port has exactly one ``LOCATE`` and an ``IOBUF`` with
       ``IO_TYPE``, and nothing else is constrained
   * - ``pin-reused``, ``duplicate-locate``
     - no pin, and no complement of a differential pin, is used twice
   * - ``bank-side``, ``io-type``, ``termination``
     - input link on banks 6 and 7 as LVDS with ``DIFFRESISTOR=100``, output
       link on banks 2 and 3 as LVDS, host pins on banks 0 and 1 as LVCMOS33
   * - ``lvds-pair``
     - a differential port is on the true pin of a bonded pair, an LVDS
       output on an A/B pair
   * - ``vccio``
     - one VCCIO per bank, declared with ``BANK n VCCIO``, equal to the
       board's supply
   * - ``config-bank``
     - no pin and no VCCIO statement in bank 8
   * - ``rx-clock-pin``, ``ref-clock-pin``
     - ``rx_clk`` on a PCLK true pin of bank 6 or 7, ``ref_clk`` on a PLL
       input true pin
   * - ``frequency``
     - ``FREQUENCY`` for each clock port and generated clock, at its nominal
       value

A line of the LPF that the checker does not understand, a missing file and a
missing yosys end the check with exit code 2. ``tests/cases/pins`` holds bad
copies of the LPF, each naming on its first line the rules it must break,
and ``make check-pins`` requires each to fail with exactly those rules.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Setting
   * - ``core_clk``
     - 90 MHz
     - core PLL CLKOP
     - CLKI_DIV 10, CLKFB_DIV 9, CLKOP_DIV 5, VCO 450 MHz
   * - ``ctrl_clk``
     - 50 MHz
     - core PLL CLKOS
     - CLKOS_DIV 9
   * - ``tx_eclk``
     - 300 MHz
     - tx PLL CLKOP
     - CLKI_DIV 1, CLKFB_DIV 3, CLKOP_DIV 2, VCO 600 MHz
   * - ``tx_eclk90``
     - 300 MHz, 90 degrees late
     - tx PLL CLKOS
     - CLKOS_DIV 2, CLKOS_FPHASE 4 (four eighths of a VCO cycle, 0.833 ns)
   * - ``tx_sclk``
     - 150 MHz
     - CLKDIVF on the bank 3 edge clock
     - DIV 2.0
   * - ``rx_sclk``
     - 150 MHz, from the forwarded clock
     - CLKDIVF on the bank 6 edge clock
     - DIV 2.0

Each link bank has its own ECLKSYNCB. The forwarded ``rx_clk`` drives the
edge clock synchronizers of banks 6 and 7 directly from its PCLK pin, and the
global network for a small amount of logic that runs on the raw clock (the
clock monitor divider and the STOP retiming). Bank 3 has a second
ECLKSYNCB for the 90 degree clock, which drives the ODDRX2F of ``tx_clk``
with the constant pattern 1, 0, 1, 0, so that the forwarded clock edges fall
in the middle of the data bits.

Gearing
-------

Each data pair has a DELAYF and an IDDRX2F on the input link and an ODDRX2F on
the output link, with 4:1 gearing. ``pair_bits[p]`` carries the four bits of
pair ``p`` received in one rx_sclk cycle, bit 3 the earliest on the wire, and
``link_word[4p+3:4p]`` the four bits of pair ``p`` sent in one tx_sclk cycle,
bit ``4p+3`` first. The input delay of pair ``p`` follows ``RX_DELAY[p]``. The
phy reloads the cell to zero taps when the register value is lower than the
current setting and then adds one tap every four ctrl_clk cycles until they
agree. ``RX_DELAY`` of the forwarded clock has no effect, because the clock
reaches the edge clock synchronizers on their dedicated route, which has no
delay cell.

The gearing of a link starts in the order that the High-Speed I/O guide
requires, sequenced in ctrl_clk with 16 cycles per step:

#. The edge clock runs while CLKDIVF and the IDDRX2F or ODDRX2F cells are in
   reset.
#. STOP is raised on both ECLKSYNCB, which stops the edge clocks.
#. The CLKDIVF and gearing resets are released with the edge clocks stopped.
#. STOP is released and every cell of the link starts on the same edge.
#. The domain reset of rx_sclk or tx_sclk is released.

The banks of one link start on the same edge only if both ECLKSYNCB see the
release of STOP before the same sampling edge. The release is therefore
retimed on the source clock (``rx_clk`` or ``tx_eclk``) by one flop per bank,
and both flops are fed from one synchronizer. The edge at which ECLKSYNCB
samples STOP is not published, so the bound assumes the falling edge. The
clock-to-pin delay of each retiming flop must stay below 1.4 ns, half an edge
clock period less 0.27 ns for the synchronizer's setup, which is an assumed
figure. The bound does not cover a difference in clock arrival between the
global network and the dedicated edge clock route.

Resets
------

Every reset is asserted asynchronously and released through ``reset_sync``
in its own clock. The ctrl_clk logic decides when each other domain is held,
and that decision is registered before it reaches the domain.

.. list-table::
   :header-rows: 1

   * - Domain
     - Held by
     - Clears
     - Meanwhile, elsewhere
   * - ctrl_clk
     - ``reset_n``, core PLL lock
     - register bank, clock monitor, start-up sequencers
     - every other domain is held as well
   * - core_clk
     - ``reset_n``, ctrl_clk reset, ``CONTROL`` bit 1
     - lanes
     - the rx side sees its lane FIFOs closed (``wr_ready`` low), the tx
       side drains what the lanes wrote before the reset and then waits
   * - rx_sclk
     - as core_clk with ``CONTROL`` bit 0, plus clock loss, framing loss and
       the input gearing start-up
     - receiver, header parser, splitter
     - the lanes drain the records written before the reset and then see
       their FIFOs closed
   * - tx_sclk
     - as core_clk with ``CONTROL`` bit 2, plus tx PLL lock and the output
       gearing start-up
     - transmitter
     - the lanes see their output FIFOs closed, and what they held is
       dropped

A soft reset of rx or tx holds that domain only and leaves its gearing
running. Clock loss, framing loss and loss of the tx PLL lock also restart
the gearing of their link. After a clock or framing loss the rx domain stays
in reset until the forwarded clock has run for ``CLOCK_GOOD_TIME`` ctrl_clk
cycles without a gap of ``CLOCK_LOSS_LIMIT`` cycles, and ``link_lost`` pulses
once. The monitor watches bit 4 of a free-running
counter on the raw forwarded clock, which no reset and no STOP can hold. That
bit toggles every 53 ns, so ``CLOCK_LOSS_LIMIT`` must be 3 or more.

No FIFO port accepts a transfer in the first cycle after its reset ends. The
domain leaves reset with the FIFO still closed, and the FIFO reopens only
after its close handshake has passed through both clocks, about four cycles
of each. ``pair_bits`` is valid in the first rx_sclk cycle after the release,
because the gearing has run for 16 ctrl_clk cycles by then.

Common cells
------------

The cells in ``rtl/common`` are shared by every unit.

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
     - Behaviour at a reset
   * - ``sync_bit``
     - level synchronizer, two stages by default
     - output low in reset
   * - ``reset_sync``
     - asynchronous assertion, release after two clock edges
     -
   * - ``pulse_sync``
     - one event per four destination cycles at most
     - a reset of either side never creates an event, and an event in flight
       when the destination is reset can be lost
   * - ``handshake_sync``
     - one word per transfer, request and acknowledge toggles
     - a source reset never loses or repeats the word in flight, and a
       destination reset can lose the word whose delivery it interrupts
   * - ``async_fifo``
     - Gray-pointer FIFO with first-word-fall-through read
     - reset as a whole, described below

A reset of either side of ``async_fifo`` closes both ports. The write pointer
is frozen rather than cleared, so the read side can still take the entries
written before the close, with ``rd_valid`` high and ``rd_open`` already low.
The read side acknowledges the close once it has drained and ``rd_hold`` is
low, or at once while it is itself in reset. Both pointers are cleared at the
acknowledge, and the FIFO reopens when both sides are out of reset and have
seen the acknowledge. Close, acknowledge and the reset request of the read
side are levels that each side holds until the other has answered, so a
reset of one cycle is never missed, and a stopped write clock only delays
the reopening. ``rd_level`` counts the entries the reader can still take,
the head entry included. The FIFO holds exactly ``2**DEPTH_LOG2`` entries.

Clock crossings
---------------

Each path below is bounded from the clock edge of the source flop to the
first synchronizer flop (or the primitive pin). The routed figures come from
one run of ``make pnr-pins``, which fails when a STOP path reaches its bound.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Synchronizer
     - Bound
     - Routed
   * - ctrl_clk
     - ``rx_clk``, ``tx_eclk``, ``tx_eclk90``
     - gearing STOP request
     - ``sync_bit``, three stages
     - 3.3 ns
     - 1.22, 1.23, 1.62 ns
   * - retiming flops
     - ECLKSYNCB STOP
     - STOP
     - retimed per bank
     - 1.4 ns
     - 1.14, 1.30, 1.29 ns
   * - ctrl_clk
     - CLKDIVF, IDDRX2F, ODDRX2F
     - gearing reset
     - none, changes only while the edge clock is stopped
     - 300 ns
     - below 6.5 ns
   * - ctrl_clk
     - DELAYF
     - ``LOADN``, ``MOVE``
     - none, the cell has no clock
     -
     -
   * - ``rx_clk``
     - ctrl_clk
     - divided forwarded clock
     - ``sync_bit``, two stages
     - 20 ns
     - 0.91 ns
   * - tx PLL
     - ctrl_clk
     - ``LOCK``
     - ``sync_bit``, two stages
     - 20 ns
     -
   * - rx_sclk
     - ctrl_clk
     - framing loss
     - ``pulse_sync``
     - 20 ns
     -
   * - ctrl_clk
     - rx_sclk, core_clk, tx_sclk
     - domain resets
     - ``reset_sync``
     - asynchronous assertion
     -
   * - write clock
     - read clock, and back
     - ``async_fifo`` Gray pointers, close, acknowledge, read request
     - two stages
     - one period of the faster clock
     - 0.94 and 0.97 ns between rx_sclk and tx_sclk
   * - source clock
     - destination clock
     - ``handshake_sync`` held word
     - captured two destination cycles after the request
     - one destination period
     -

The ``async_fifo`` bound keeps the skew between the bits of a Gray pointer,
and between the final pointer and the close that follows it one cycle later,
within one cycle. The top level must meet it on every FIFO instance, which
``make pnr-pins`` checks only for its own test FIFO.

Link timing at 600 Mb/s
-----------------------

One unit interval is 1.667 ns. The input link is centre-aligned by the
sender and captured on both edges of the edge clock. Figures marked assumed
are not from a data sheet and must be confirmed with the upstream card, the
board and the decoder card.

.. list-table:: Input link
   :header-rows: 1

   * - Item
     - ps
     - Source
   * - Unit interval
     - 1667
     -
   * - Clock to data skew at the sender, both sides
     - 200
     - assumed, upstream card
   * - Jitter at the sender, peak to peak
     - 120
     - assumed, upstream card
   * - Board skew between pairs and clock, both sides
     - 50
     - assumed
   * - Edge clock skew between banks 6 and 7, both sides
     - 100
     - assumed
   * - IDDRX2F setup plus hold
     - 640
     - High-Speed I/O guide, GDDRX2_RX.ECLK.Centered example at 400 MHz
   * - Margin
     - 557
     - 278 ps on each side of the sampling point

The DELAYF taps move the sampling point in steps of about 25 ps per pair to
take up a fixed skew that the margin does not cover.

.. list-table:: Output link
   :header-rows: 1

   * - Item
     - ps
     - Source
   * - Unit interval
     - 1667
     -
   * - Output skew between data pins, both sides
     - 320
     - High-Speed I/O guide, GDDRX2_TX.Aligned example at 400 MHz
   * - 90 degree phase error of the tx PLL, both sides
     - 100
     - assumed
   * - Edge clock skew between banks 2 and 3, both sides
     - 100
     - assumed
   * - Board skew, both sides
     - 50
     - assumed
   * - Receiver setup plus hold at the decoder card
     - 600
     - assumed
   * - Margin
     - 497
     - 248 ps on each side

The data sheet figures at speed grade 8 and 300 MHz have not been looked up.
The guide's examples are for the interface at its 400 MHz maximum, which is
the harder case for a fixed window.

Models and results
------------------

``sim/ecp5`` holds behavioural models of EHXPLLL, ECLKSYNCB, CLKDIVF, DELAYF,
IDDRX2F, ODDRX2F and DCCA with Lattice's port and parameter names, for
Verilator with ``--timing`` and for Icarus. ``sim/ecp5/models.vlt`` waives
their lint warnings. An ECLKSYNCB whose hierarchical name contains the text
of the plusarg ``+ECLKSYNCB_LATE=`` restarts one edge clock cycle late, which
shifts the words of its bank by two bits against the other bank.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Result
   * - ``make check-pins``
     - committed LPF against the package and the top ports, 13 bad LPFs
     - pass, every bad LPF fails with exactly its rule
   * - ``make sim-common``
     - ``async_fifo_tb`` (three seeds in Verilator, one in Icarus) and
       ``sync_cells_tb``
     - pass
   * - ``make sim-phy``
     - generated clocks, both links bit by bit, clock loss, framing loss and
       restart, each link with one bank started late
     - pass
   * - ``make pnr-pins``
     - PLLs and both phys with the committed LPF, nextpnr without allow-fail
     - routes, every clock met, STOP bound met

``async_fifo_tb`` runs the two clocks with random periods and a random walk,
resets each side alone 20 times in traffic, resets both sides together, and
stops the write clock with the FIFO full while the write side is reset. It
asserts that a Gray pointer moves by more than one bit only while the far
side ignores it, that neither side ever sees more than ``2**DEPTH_LOG2``
entries, that every entry read is the next one written, that a write reset
drops no entry, that no access is accepted in the first cycle after a reset,
and that the close is not acknowledged while ``rd_hold`` is high. Eight
modified copies of the FIFO were run against it.

.. list-table::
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

Two further changes were not detected and are taken as equivalent. Without
the ``rd_request_seen`` term in ``wr_ready``, a write can be accepted in the
cycle in which a read reset is seen, and that entry is dropped by the close
like every other. Without the same term in the ``W_CLEARED`` state, the write
side can reopen for a few cycles before a second close, and what it writes
then is also dropped.

In ``phy_tb`` the generated clocks measure 90.00, 50.00, 300.00, 300.00 and
150.00 MHz, ``tx_eclk90`` lags ``tx_eclk`` by 0.834 ns, and ``rx_sclk``
follows the forwarded clock at 150.06 MHz (the upstream card is run 150 ppm
fast). Place and route on the phy test top gives these maximum frequencies.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target MHz
     - nextpnr MHz
   * - ``tx_eclk``
     - 300
     - 1093
   * - ``tx_eclk90``
     - 300
     - 1406
   * - ``rx_clk`` fabric
     - 300
     - 483
   * - ``tx_sclk``
     - 150
     - 239
   * - ``rx_sclk``
     - 150
     - 193
   * - ``ctrl_clk``
     - 50
     - 151

nextpnr places the tx PLL at the upper-right corner and the core PLL at the
lower-right, promotes the edge clocks to ECLK0 of banks 2, 6 and 7 and to
ECLK0 and ECLK1 of bank 3, and routes every edge clock on its dedicated path.
The models are not timing models. They cannot show a failure of the STOP
bound or of the setup and hold window, and the late start is a forced fault,
not a result of the model's delays.
