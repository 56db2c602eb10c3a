# BANKS
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# OSCILLATOR AND INTERNAL CLOCKS
LOCATE COMP "osc_25m" SITE "B12";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_25m" 25 MHZ;
FREQUENCY NET "clk_osc" 25 MHZ;
FREQUENCY NET "clk_core" 125 MHZ;
FREQUENCY NET "clk_sched" 93.75 MHZ;
FREQUENCY NET "clk_time" 100 MHZ;
FREQUENCY NET "eclk_egress" 300 MHZ;
FREQUENCY NET "clk_egress" 150 MHZ;

# CARD 0, BANK 7, PCLKT7_1 TO ECLK AND CLKDIVF
LOCATE COMP "card0_clk" SITE "G3";
LOCATE COMP "card0_lane[0]" SITE "F2";
LOCATE COMP "card0_lane[1]" SITE "H4";
LOCATE COMP "card0_lane[2]" SITE "H5";
IOBUF PORT "card0_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "card0_lane[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "card0_lane[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "card0_lane[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "card0_clk" 300 MHZ;
FREQUENCY NET "card0_sclk" 150 MHZ;

# CARD 1, BANK 7, UL PLL INPUT
LOCATE COMP "card1_clk" SITE "A4";
LOCATE COMP "card1_lane[0]" SITE "B5";
LOCATE COMP "card1_lane[1]" SITE "C4";
LOCATE COMP "card1_lane[2]" SITE "A3";
IOBUF PORT "card1_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "card1_lane[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "card1_lane[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "card1_lane[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "card1_clk" 300 MHZ;
FREQUENCY NET "card1_sclk" 150 MHZ;

# CARD 2, BANK 6, PCLKT6_1 TO ECLK AND CLKDIVF
LOCATE COMP "card2_clk" SITE "G2";
LOCATE COMP "card2_lane[0]" SITE "H2";
LOCATE COMP "card2_lane[1]" SITE "J4";
LOCATE COMP "card2_lane[2]" SITE "J3";
IOBUF PORT "card2_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "card2_lane[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "card2_lane[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "card2_lane[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "card2_clk" 300 MHZ;
FREQUENCY NET "card2_sclk" 150 MHZ;

# CARD 3, BANK 6, LL PLL INPUT
LOCATE COMP "card3_clk" SITE "P3";
LOCATE COMP "card3_lane[0]" SITE "P1";
LOCATE COMP "card3_lane[1]" SITE "N2";
LOCATE COMP "card3_lane[2]" SITE "L1";
IOBUF PORT "card3_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "card3_lane[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "card3_lane[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "card3_lane[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "card3_clk" 300 MHZ;
FREQUENCY NET "card3_sclk" 150 MHZ;

# EGRESS LINK, BANK 2
LOCATE COMP "egress_lane[0]" SITE "C18";
LOCATE COMP "egress_lane[1]" SITE "D18";
LOCATE COMP "egress_lane[2]" SITE "F17";
LOCATE COMP "egress_lane[3]" SITE "H18";
LOCATE COMP "egress_lane[4]" SITE "C20";
LOCATE COMP "egress_lane[5]" SITE "E20";
LOCATE COMP "egress_lane[6]" SITE "G19";
LOCATE COMP "egress_lane[7]" SITE "J19";
LOCATE COMP "egress_clk[0]" SITE "J17";
LOCATE COMP "bridge_pause" SITE "E16";
IOBUF PORT "egress_lane[0]" IO_TYPE=LVDS;
IOBUF PORT "egress_lane[1]" IO_TYPE=LVDS;
IOBUF PORT "egress_lane[2]" IO_TYPE=LVDS;
IOBUF PORT "egress_lane[3]" IO_TYPE=LVDS;
IOBUF PORT "egress_lane[4]" IO_TYPE=LVDS;
IOBUF PORT "egress_lane[5]" IO_TYPE=LVDS;
IOBUF PORT "egress_lane[6]" IO_TYPE=LVDS;
IOBUF PORT "egress_lane[7]" IO_TYPE=LVDS;
IOBUF PORT "egress_clk[0]" IO_TYPE=LVDS25E;
IOBUF PORT "bridge_pause" IO_TYPE=LVCMOS25;

# EGRESS LINK, BANK 3
LOCATE COMP "egress_lane[8]" SITE "L20";
LOCATE COMP "egress_lane[9]" SITE "L16";
LOCATE COMP "egress_lane[10]" SITE "N16";
LOCATE COMP "egress_lane[11]" SITE "N17";
LOCATE COMP "egress_lane[12]" SITE "N19";
LOCATE COMP "egress_lane[13]" SITE "P20";
LOCATE COMP "egress_lane[14]" SITE "T19";
LOCATE COMP "egress_lane[15]" SITE "U18";
LOCATE COMP "egress_clk[1]" SITE "R16";
IOBUF PORT "egress_lane[8]" IO_TYPE=LVDS;
IOBUF PORT "egress_lane[9]" IO_TYPE=LVDS;
IOBUF PORT "egress_lane[10]" IO_TYPE=LVDS;
IOBUF PORT "egress_lane[11]" IO_TYPE=LVDS;
IOBUF PORT "egress_lane[12]" IO_TYPE=LVDS;
IOBUF PORT "egress_lane[13]" IO_TYPE=LVDS;
IOBUF PORT "egress_lane[14]" IO_TYPE=LVDS;
IOBUF PORT "egress_lane[15]" IO_TYPE=LVDS;
IOBUF PORT "egress_clk[1]" IO_TYPE=LVDS25E;

# TIME REFERENCE, BANK 1
LOCATE COMP "ref_10m" SITE "D11";
LOCATE COMP "pps_in" SITE "A12";
IOBUF PORT "ref_10m" IO_TYPE=LVCMOS33;
IOBUF PORT "pps_in" IO_TYPE=LVCMOS33;

# HOST SPI AND BOARD RESET, BANK 0
LOCATE COMP "spi_sclk" SITE "B11";
LOCATE COMP "spi_cs_n" SITE "D10";
LOCATE COMP "spi_mosi" SITE "E10";
LOCATE COMP "spi_miso" SITE "B9";
LOCATE COMP "host_irq_n" SITE "C10";
LOCATE COMP "board_rst_n" SITE "C9";
IOBUF PORT "spi_sclk" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;
IOBUF PORT "host_irq_n" IO_TYPE=LVCMOS33;
IOBUF PORT "board_rst_n" IO_TYPE=LVCMOS33;
FREQUENCY PORT "spi_sclk" 25 MHZ;
FREQUENCY NET "clk_spi" 25 MHZ;
