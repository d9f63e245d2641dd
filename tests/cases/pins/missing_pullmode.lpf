# expect: pullmode
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# reference and host, top banks
LOCATE COMP "ref_clk" SITE "A19";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "ref_clk" 100 MHz;

LOCATE COMP "reset_n" SITE "B12";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_sck" SITE "D12";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "spi_cs_n" SITE "E12";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "spi_mosi" SITE "A12";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "spi_miso" SITE "A13";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "irq_n" SITE "B13";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 DRIVE=8;

# core and control clocks from the core PLL
FREQUENCY NET "core_clk" 90 MHz;
FREQUENCY NET "ctrl_clk" 50 MHz;

# input link, left banks 7 (pairs 0 to 5) and 6 (clock, pairs 6 to 11)
# the forwarded clock is timed 3.4 % over nominal, the fastest that the
# upstream card may run
LOCATE COMP "rx_clk" SITE "G2";
IOBUF PORT "rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk" 310.2 MHz;
FREQUENCY NET "rx_phy.eclk_upper" 310.2 MHz;
FREQUENCY NET "rx_phy.eclk_lower" 310.2 MHz;
FREQUENCY NET "rx_sclk" 155.1 MHz;

LOCATE COMP "rx_data[0]" SITE "G3";
LOCATE COMP "rx_data[1]" SITE "F2";
LOCATE COMP "rx_data[2]" SITE "H4";
LOCATE COMP "rx_data[3]" SITE "H5";
LOCATE COMP "rx_data[4]" SITE "C1";
LOCATE COMP "rx_data[5]" SITE "D2";
LOCATE COMP "rx_data[6]" SITE "H2";
LOCATE COMP "rx_data[7]" SITE "J4";
LOCATE COMP "rx_data[8]" SITE "J3";
LOCATE COMP "rx_data[9]" SITE "K2";
LOCATE COMP "rx_data[10]" SITE "H1";
LOCATE COMP "rx_data[11]" SITE "K4";
IOBUF PORT "rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[11]" IO_TYPE=LVDS DIFFRESISTOR=100;

# output link, right banks 2 (pairs 0 to 5) and 3 (pairs 6 to 11, clock)
FREQUENCY NET "tx_eclk" 300 MHz;
FREQUENCY NET "tx_eclk90" 300 MHz;
FREQUENCY NET "tx_phy.eclk_upper" 300 MHz;
FREQUENCY NET "tx_phy.eclk_lower" 300 MHz;
FREQUENCY NET "tx_phy.eclk90_lower" 300 MHz;
FREQUENCY NET "tx_sclk" 150 MHz;

LOCATE COMP "tx_clk" SITE "L20";
IOBUF PORT "tx_clk" IO_TYPE=LVDS;

LOCATE COMP "tx_data[0]" SITE "C18";
LOCATE COMP "tx_data[1]" SITE "D18";
LOCATE COMP "tx_data[2]" SITE "H18";
LOCATE COMP "tx_data[3]" SITE "C20";
LOCATE COMP "tx_data[4]" SITE "E20";
LOCATE COMP "tx_data[5]" SITE "J19";
LOCATE COMP "tx_data[6]" SITE "L16";
LOCATE COMP "tx_data[7]" SITE "N16";
LOCATE COMP "tx_data[8]" SITE "N17";
LOCATE COMP "tx_data[9]" SITE "N19";
LOCATE COMP "tx_data[10]" SITE "P20";
LOCATE COMP "tx_data[11]" SITE "T19";
IOBUF PORT "tx_data[0]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[1]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[2]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[3]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[4]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[5]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[6]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[7]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[8]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[9]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[10]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[11]" IO_TYPE=LVDS;
