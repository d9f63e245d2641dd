Deprecoder interface
====================

This manual gives what is seen at the pins and through the register bus. The
pinout in ``constraints/deprec.lpf`` was written from the Trellis package
database of the LFE5U-85F in CABGA381 and is not moved.

Pins and banks
--------------

The board fixes the side of every interface. The input link arrives on the
left edge and the output link leaves on the right edge, both at 2.5 V. The
host and the reference clock are on the top edge at 3.3 V, and the
configuration flash has the bottom bank to itself. Each bank holds one VCCIO,
so every port of a bank uses a standard of that voltage.

.. list-table:: Banks
   :header-rows: 1

   * - Bank
     - Position
     - VCCIO
     - Ports
     - Edge clocks
   * - 0
     - top, columns 4 to 65
     - 3.3 V
     - none
     - none
   * - 1
     - top, columns 69 to 121
     - 3.3 V
     - ``ref_clk``, ``reset_n``, SPI, ``irq_n``
     - none
   * - 2
     - right, rows 11 to 44
     - 2.5 V
     - ``tx_data[0]`` to ``[5]``
     - ECLK0 ``tx_phy.eclk_upper`` (tx_eclk)
   * - 3
     - right, rows 47 to 92
     - 2.5 V
     - ``tx_clk``, ``tx_data[6]`` to ``[11]``
     - ECLK0 ``tx_phy.eclk90_lower`` (tx_eclk90), ECLK1
       ``tx_phy.eclk_lower`` (tx_eclk)
   * - 6
     - left, rows 47 to 92
     - 2.5 V
     - ``rx_clk``, ``rx_data[6]`` to ``[11]``
     - ECLK0 ``rx_phy.eclk_lower``
   * - 7
     - left, rows 11 to 44
     - 2.5 V
     - ``rx_data[0]`` to ``[5]``
     - ECLK0 ``rx_phy.eclk_upper``
   * - 8
     - bottom, columns 4 to 18
     - that of the flash, no VCCIO statement
     - none
     - none

A differential port is named after its true pin, and the complement pin of
the pair is given beside it. The site is the package database's pad (``PL``
left, ``PR`` right, ``PT`` top, then the row or column and the PIO). The
function column names the dedicated function that the database gives the
pin, where it has one.

.. csv-table:: Ports
   :header: Port, Direction, Pin, Complement, Bank, Site, Standard, Function, Use

   ``ref_clk``, in, A19, , 1, PT121A, "LVCMOS33, no pull", URC_GPLL1T_IN, 100 MHz board reference
   ``reset_n``, in, B12, , 1, PT71A, "LVCMOS33, pull-up", PCLKT1_0, "board reset, asserted low"
   ``spi_sck``, in, D12, , 1, PT74A, "LVCMOS33, no pull", GR_PCLK1_0, host SPI clock
   ``spi_cs_n``, in, E12, , 1, PT74B, "LVCMOS33, pull-up", GR_PCLK1_1, "host SPI select, asserted low"
   ``spi_mosi``, in, A12, , 1, PT76A, "LVCMOS33, no pull", , host SPI data in
   ``spi_miso``, out, A13, , 1, PT76B, "LVCMOS33, 8 mA", , "host SPI data out, high impedance while ``spi_cs_n`` is high"
   ``irq_n``, out, B13, , 1, PT78A, "LVCMOS33, 8 mA", , "interrupt, asserted low"
   ``rx_clk``, in, G2, F1, 6, PL47A, "LVDS, 100 ohm", PCLKT6_1, forwarded 300 MHz clock of the input link
   ``rx_data[0]``, in, G3, F3, 7, PL44A, "LVDS, 100 ohm", PCLKT7_1, input link pair 0
   ``rx_data[1]``, in, F2, E2, 7, PL44C, "LVDS, 100 ohm", PCLKT7_0, input link pair 1
   ``rx_data[2]``, in, H4, G5, 7, PL41A, "LVDS, 100 ohm", "GR_PCLK7_1, DQS of group 41", input link pair 2
   ``rx_data[3]``, in, H5, H3, 7, PL41C, "LVDS, 100 ohm", GR_PCLK7_0, input link pair 3
   ``rx_data[4]``, in, C1, D1, 7, PL38A, "LVDS, 100 ohm", , input link pair 4
   ``rx_data[5]``, in, D2, E1, 7, PL38C, "LVDS, 100 ohm", , input link pair 5
   ``rx_data[6]``, in, H2, G1, 6, PL47C, "LVDS, 100 ohm", PCLKT6_0, input link pair 6
   ``rx_data[7]``, in, J4, J5, 6, PL50A, "LVDS, 100 ohm", GR_PCLK6_0, input link pair 7
   ``rx_data[8]``, in, J3, K3, 6, PL50C, "LVDS, 100 ohm", GR_PCLK6_1, input link pair 8
   ``rx_data[9]``, in, K2, J1, 6, PL53A, "LVDS, 100 ohm", DQS of group 53, input link pair 9
   ``rx_data[10]``, in, H1, K1, 6, PL53C, "LVDS, 100 ohm", , input link pair 10
   ``rx_data[11]``, in, K4, K5, 6, PL56A, "LVDS, 100 ohm", , input link pair 11
   ``tx_data[0]``, out, C18, D17, 2, PR11A, LVDS, URC_GPLL0T_IN, output link pair 0
   ``tx_data[1]``, out, D18, E17, 2, PR14A, LVDS, , output link pair 1
   ``tx_data[2]``, out, H18, H17, 2, PR20A, LVDS, , output link pair 2
   ``tx_data[3]``, out, C20, D19, 2, PR35A, LVDS, , output link pair 3
   ``tx_data[4]``, out, E20, F19, 2, PR38A, LVDS, , output link pair 4
   ``tx_data[5]``, out, J19, K19, 2, PR44A, LVDS, PCLKT2_1, output link pair 5
   ``tx_clk``, out, L20, M20, 3, PR47A, LVDS, PCLKT3_1, forwarded 300 MHz clock of the output link
   ``tx_data[6]``, out, L16, L17, 3, PR50A, LVDS, GR_PCLK3_0, output link pair 6
   ``tx_data[7]``, out, N16, M17, 3, PR53A, LVDS, DQS of group 53, output link pair 7
   ``tx_data[8]``, out, N17, P16, 3, PR56A, LVDS, , output link pair 8
   ``tx_data[9]``, out, N19, N20, 3, PR83A, LVDS, , output link pair 9
   ``tx_data[10]``, out, P20, R20, 3, PR86A, LVDS, , output link pair 10
   ``tx_data[11]``, out, T19, R18, 3, PR89A, LVDS, DQS of group 89, output link pair 11

The 33 ports take seven single-ended pins and 26 pairs, 59 pins in all.

Input link pins
~~~~~~~~~~~~~~~

The input link needs 13 pairs. Banks 6 and 7 each bond eight A/B and eight
C/D pairs, and LVDS inputs with the 100 ohm on-die termination are placed on
both kinds. The link takes the 13 pairs nearest the boundary between the two
banks (rows 38 to 56), six in bank 7 and seven in bank 6. The forwarded clock
is on G2, the true pin of the primary clock pair PCLKT6_1, which was chosen
because a PCLK pin of bank 6 has a dedicated route to the edge clocks of both
left banks. One forwarded clock thus serves the edge clocks of the whole link
and the fabric logic on ``rx_clk``. The route that the clock takes in the
routed image is given in the specification under clocks and resets. The word
clock ``rx_sclk`` is divided from the bank 6 edge clock. Pins with a PCLK or
DQS function (``rx_data[0]`` to ``[3]`` and ``[6]`` to ``[9]``) serve as
plain inputs. The link has one clock for every pair and uses no DQSBUF.

Output link pins
~~~~~~~~~~~~~~~~

True LVDS drivers exist only on the A/B pairs of the side banks, and banks 2
and 3 bond 17 of them (nine and eight). The output link needs 13, so its
pairs are spread over rows 11 to 89. Bank 3 bonds no pair between rows 56 and
83, which puts ``tx_data[9]`` to ``[11]`` at rows 83 to 89. Bank 3 carries
``tx_clk`` and pairs 6 to 11 and uses both of its edge clocks, ECLK1 on
tx_eclk for the data and the word clock divider and ECLK0 on tx_eclk90 for
``tx_clk``. Bank 2 carries pairs 0 to 5 on ECLK0 and leaves its pairs at rows
17, 29 and 41 unused. The outputs have no termination in the FPGA, so the
100 ohm termination must sit at the decoder card.

Host and reference pins
~~~~~~~~~~~~~~~~~~~~~~~

``ref_clk`` is on A19, the true pin of URC_GPLL1T_IN, which is the dedicated
reference input of the upper-right PLL. That PLL is the tx PLL, and the core
PLL in the lower-right corner takes ``ref_clk`` over general routing
(specification, Clocks and resets). The pulls are
set on every single-ended input, because a PIO left without ``PULLMODE``
gets a pull-down. ``reset_n`` and ``spi_cs_n`` have pull-ups, so an undriven
line reads as inactive. ``spi_miso`` is driven only while ``spi_cs_n`` is
low, and ``irq_n`` is a push-pull output that cannot be wired with other
interrupt sources.

``make check-pins`` checks ``constraints/deprec.lpf`` against the package
database and the top-level ports. It requires each interface on its banks
and standard, the input termination, the pulls and drives of this table,
every LVDS port on the true pin of a bonded pair with an unused complement,
every LVDS output on an A/B pair, ``rx_clk`` on a left-side PCLK true pin,
``ref_clk`` on a PLL input true pin, one VCCIO per bank at the board's
voltage and a ``FREQUENCY`` for every clock. Its bad inputs are listed in
the verification manual, Unit benches.

Pin timing
----------

One unit interval is 1,667 ps at the nominal 600 Mb/s. The input link budget
is taken 3.4 % over nominal, the offset that the receive constraints cover.
Figures marked assumed come from neither a data sheet nor a measurement, and
they must be confirmed with the upstream card, the board and the decoder card.
Routed figures are from ``make pnr`` on the RTL of 751ed73 (static placer,
seed 5, ``runs/pnr``). Where a table cites the technical note, the figure is
the preference example of the ECP5 and ECP5-5G High-Speed I/O Interface
technical note for the interface at its 400 MHz maximum, which is the harder
case for a fixed window. The family data sheet figures at speed grade 8 and
300 MHz were not looked up.

Input link
~~~~~~~~~~

The upstream card must send the forwarded clock centred in the data eye, and
every IDDRX2F captures on both edges of its bank's edge clock.

.. list-table:: Input link budget
   :header-rows: 1

   * - Term
     - ps
     - Source
   * - Unit interval
     - 1,612
     - 620.4 Mb/s (600 Mb/s and 3.4 %)
   * - Clock to data skew at the upstream card, both sides
     - 200
     - assumed
   * - Jitter at the upstream card, peak to peak
     - 120
     - assumed
   * - Board skew between the pairs and the clock, both sides
     - 50
     - assumed
   * - Edge clock skew between banks 6 and 7, both sides
     - 100
     - assumed
   * - IDDRX2F setup plus hold
     - 640
     - technical note, GDDRX2_RX.ECLK.Centered (320 and 320)
   * - Margin
     - 502
     - 251 on each side of the sampling point

The budget leaves out the clock's insertion delay. At zero taps a data pair
reaches its IDDRX2F through the DELAYF alone, while in the routed image the
forwarded clock passes its global network before it enters the ECLKSYNCB of
each bank. The offset between the two paths is not known, nextpnr does not
time it, and it moves with voltage and temperature. The ``RX_DELAY`` taps
delay each data pair by up to 127 steps (about 25 ps each, the step of the
project's simulation model, assumed), so the sampling point must be set on
the board. Skew of whole bit times between pairs is removed by the deskew
FIFOs, up to 8 bit times, as the specification describes under alignment and
deskew. Both banks of the link start on one edge only while the STOP routes
stay within the bound that the specification gives under gearing start-up,
which rests on an assumed STOP sampling edge.

Output link
~~~~~~~~~~~

``tx_clk`` is sent on tx_eclk90, 90 degrees after the data edge clocks, so
its edges fall in the middle of the data bits at the pins.

.. list-table:: Output link budget
   :header-rows: 1

   * - Term
     - ps
     - Source
   * - Unit interval
     - 1,667
     - 600 Mb/s
   * - Output skew between data pins, both sides
     - 320
     - technical note, GDDRX2_TX.Aligned (160 either side)
   * - Phase error of tx_eclk90 against tx_eclk, both sides
     - 100
     - assumed
   * - Edge clock skew between banks 2 and 3, both sides
     - 100
     - assumed
   * - Board skew, both sides
     - 50
     - assumed
   * - Setup plus hold at the decoder card
     - 600
     - assumed
   * - Margin
     - 497
     - 248 on each side

Jitter of the tx PLL is left out, on the assumption that clock and data,
which come from one VCO, move together. The budget does not hold the
insertion delays of the two edge clocks either. In the routed image the data
edge clocks take tx_eclk from its global network through the edge clocks'
fabric entry, while tx_eclk90 reaches the ECLKSYNCB of ``tx_clk`` over the
PLL's dedicated route. The clock to data offset at the pins therefore differs
from 90 degrees by an amount that is not known and not timed.

SPI
~~~

The three SPI inputs are sampled every ctrl_clk period (20 ns) through two
flip-flops of equal depth, so MOSI and ``spi_cs_n`` are taken in the cycle
in which the synchronized SCK shows its rising edge. The host must meet the
following.

.. list-table:: Host timing
   :header-rows: 1

   * - Parameter
     - Value
   * - SCK frequency
     - at most 10 MHz
   * - SCK high time and low time
     - at least 45 ns
   * - MOSI stable around the SCK rising edge
     - 25 ns before to 25 ns after
   * - ``spi_cs_n`` low before the first SCK rising edge
     - at least 25 ns
   * - ``spi_cs_n`` low after the last SCK rising edge
     - at least 25 ns
   * - ``spi_cs_n`` high between frames
     - at least 100 ns
   * - MISO valid after the SCK rising edge that samples the previous bit
     - at most 75 ns, plus board delay
   * - MISO held after that edge
     - at least 40 ns
   * - MISO driven or released after ``spi_cs_n`` falls or rises
     - at most 75 ns

An SCK level is seen if it spans two ctrl_clk edges, which 45 ns does with
5 ns to spare. The ctrl_clk edge that takes an SCK edge lies up to 20 ns
after it. The first flip-flop behind each input and the MISO flip-flop are
placed beside their pins, and ``make pnr`` fails unless the SCK and MISO
routes are at most 3.5 ns and the MOSI and ``spi_cs_n`` routes lie within
3.5 ns of the SCK route. The three input buffers are alike and are not
timed. MOSI and ``spi_cs_n`` held for 25 ns after the SCK edge therefore
leave 1.5 ns on the late side, less the hold time of the flip-flop and the
clock skew between the synchronizers. The release of MISO after ``spi_cs_n``
rises also rests on the route of the output enable to its buffer, which no
check holds. The MISO figure is derived below.

.. list-table:: SPI read at 10 MHz
   :header-rows: 1

   * - Term
     - ns
     - Source
   * - SCK period
     - 100
     - 10 MHz
   * - SCK input buffer
     - 1
     - assumed, nextpnr does not time it
   * - SCK route to its first flip-flop
     - 3.5
     - at most, ``make pnr``
   * - Wait for the first ctrl_clk edge
     - 20
     - one ctrl_clk period
   * - Second synchronizer flip-flop and the MISO flip-flop
     - 40
     - two ctrl_clk periods, ``spi_slave``
   * - MISO route to its output buffer
     - 3.5
     - at most, ``make pnr``
   * - MISO clock to output and output buffer, LVCMOS33 8 mA
     - 6.5
     - assumed, nextpnr does not time it
   * - Board delay, SCK out and MISO back
     - 4
     - assumed
   * - MISO setup at the host
     - 10
     - assumed
   * - Margin
     - 11.5
     -

Reset
~~~~~

``reset_n`` is asynchronous. It asserts every domain reset directly and is
released through a two-flip-flop synchronizer in each clock, as the
specification describes under clocks and resets. The pin has no glitch
filter, so any low pulse that reaches a synchronizer resets some or all of
the image, and the board must keep the line clean. The output link
carries no valid word while ``reset_n`` is low and until the first output sync
word after it.

.. list-table:: Reset timing
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - ``reset_n`` low time
     - at least 20 ns
     - one ctrl_clk period, which covers the routes below and the
       flip-flop reset pulse width of the data sheet (not looked up)
   * - Pin to the four reset synchronizers
     - 3.19 to 4.57 ns
     - routed, the four pin to clock paths
   * - Core PLL lock after configuration
     - not looked up
     - data sheet
   * - ``ctrl_rst_n`` released
     - second ctrl_clk edge after ``reset_n`` is high and the core PLL is
       locked
     - ``reset_sync``
   * - ``core_rst_n`` released
     - one ctrl_clk cycle and two core_clk edges after ``ctrl_rst_n``
     - ``clock_reset``
   * - ``tx_rst_n`` released
     - 65 ctrl_clk cycles (1.3 us) after the tx PLL lock is seen in
       ctrl_clk, then three tx_sclk edges
     - output gearing start-up
   * - ``rx_rst_n`` released
     - ``CLOCK_GOOD_TIME`` ctrl_clk cycles (100 us at reset) of clean
       forwarded clock, 49 cycles of input gearing start-up, then two
       rx_sclk edges
     - clock monitor, input gearing start-up

Interrupt
~~~~~~~~~

``irq_n`` comes straight from a ctrl_clk flip-flop. The host reads it as a
level, so only its delay matters. The table gives the delay to the ``irq_n``
flip-flop, and the pin follows after the flip-flop to pin delay assumed for
MISO.

.. list-table:: Interrupt delay
   :header-rows: 1

   * - Event
     - ``irq_n`` flip-flop low after the event, at most
   * - Header error, payload CRC error or framing loss, an rx_sclk pulse
     - 127 ns: one rx_sclk cycle to the toggle, 40 ns until a ctrl_clk edge
       has taken it, then four ctrl_clk cycles through ``pulse_sync``,
       ``IRQ_STATUS`` and ``irq_n``
   * - Clock loss
     - two ctrl_clk cycles after the loss is declared
   * - FIFO overflow
     - two ctrl_clk cycles after the next copy of the overflow counts, whose
       spacing the specification bounds under clock crossings

Writing the bit to ``IRQ_STATUS`` raises ``irq_n`` two ctrl_clk cycles after
the write takes effect, unless another enabled bit is set.

Reference clock
~~~~~~~~~~~~~~~

.. list-table:: Reference clock
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - Frequency
     - 100 MHz
     - ``FREQUENCY`` in ``constraints/deprec.lpf``
   * - PLL input frequency range, duty cycle and input jitter
     - not looked up
     - data sheet
   * - Route to the tx PLL
     - dedicated PLL input
     - routed
   * - Route to the core PLL
     - general routing down the right edge of the die
     - routed
   * - Offset against the upstream card's clock, allowed by the engine
     - 1.7 %
     - specification, Budgets
   * - Offset against the upstream card's clock, allowed by the output link
     - 7.5 %
     - 537 of 7,200 word slots per symbol left at the worst legal load
       (specification, budgets)
   * - Offset against the upstream card's clock, covered by the receive
       constraints
     - 3.4 %
     - ``rx_clk`` 310.2 MHz and ``rx_sclk`` 155.1 MHz in
       ``constraints/deprec.lpf``

The upstream card's clock may be fast against ``ref_clk`` by the smallest of
these offsets, which is that of the engine. ``ref_clk`` clocks nothing but
the two PLLs, so it has no timed path of its own.

Host SPI
--------

The host uses SPI mode 0. A frame starts with ``spi_cs_n``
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
Bits beyond the frame are ignored and read as zero. MISO comes straight from
a flip-flop and must not be registered again at the pad. The host timing is
given under pin timing.

Register map
------------

The register bus is 32 bits wide on a 16-bit byte address, in ctrl_clk.
Registers sit on 4-byte boundaries, and an address whose bits 1:0 are not
zero is unmapped. Unmapped addresses and bits not listed read as zero and
ignore writes.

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
     - 0 clears the counters and ``WORST_LATENCY`` when written 1, reads zero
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
event, and one for each fall of the rx clock present state. A control reset
while the forwarded clock is stopped can add one. The monitor then takes a
divider bit that stopped high as one toggle, so ``STATUS`` bit 2 is set for
``CLOCK_LOSS_LIMIT`` cycles before the loss is counted. ``FLAGGED_USERS`` adds
the count of corrupt or lost packets carried by each latency report, so it
counts flagged packets of completed symbols only. ``FIFO_OVERFLOWS`` counts
overflow events. A lane adds one for every user it drops for lack of engine or
symbol buffer room. The receiver adds one for every run of consecutive rx_sclk
cycles in which it drops records on any lane, however long the run. The count
is exact at any event rate, and a reset of the receiver or the lanes neither
adds nor loses an event. A device reset, like a loss of the core PLL lock,
resets every domain with the control domain and clears every counter, so an
event in its last copy interval (about 110 ns) is cleared with the others.
``WORST_LATENCY`` keeps the largest latency of the reports whose incomplete
flag is clear, so a reset, a link loss or any other incomplete symbol leaves
it unchanged, and ``TRACE_DATA`` shows such symbols with their flag. A
reported latency is shorter than the latency at the pins by the amount that
the specification gives under latency measurement. A counter shows an event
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
     - latency in tx_sclk cycles, or ``0xFFFF`` when the symbol's start or
       completion is missing or its start arrived while four waited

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
     - a value above the current setting moves the pair's sampling point one
       tap every four ctrl_clk cycles, and a lower value reloads zero taps
       at once and then steps up to it, while words are received and nothing
       guards those words
   * - a soft reset of rx while a lane FIFO is mid-transfer
     - the lane reads every record written before the close, then releases
       the users without an end marker as lost
   * - a soft reset of core while FIFOs are mid-transfer
     - records in flight to the lanes are dropped without an event, the lanes
       lose the users of the symbols they hold with no packet, and a packet
       whose next segment is not whole in its output FIFO is cut on the link.
       The output FIFOs reopen once the transmitter has taken what they
       held, and the lanes wait for that without dropping
   * - a soft reset of tx while FIFOs are mid-transfer
     - the output FIFO entries are dropped, and so is every packet that a
       lane finishes from 256 core_clk cycles into the reset until the
       reopen. A packet being written at the close is sent again as lost
       after the reopen, and so is one being dropped at the reopen when no
       other lost packet waits. Packets partly sent are lost, and the slot
       grid restarts with a sync word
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
     - the start is kept, and its symbol is reported incomplete when its
       completion comes or after 61,440 cycles
   * - symbol numbers restarted by the upstream card after a link loss
     - the symbol cut by the loss is reported incomplete, and the symbols
       after it are reported by their start and completion
   * - a symbol-end entry at the head of a lane while four symbol ends of
       that lane wait for completion
     - the lane reads nothing more until the completion of its oldest waiting
       symbol has been reported, and the packets behind the entry wait with
       it. When every lane holds a waiting end and no symbol start waits,
       that completion is reported incomplete at once
