LOCATE COMP "clk_a" SITE "B12";
LOCATE COMP "clk_b" SITE "B11";
LOCATE COMP "in_a" SITE "D10";
LOCATE COMP "out_b" SITE "E10";
LOCATE COMP "status_b" SITE "E9";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_b" IO_TYPE=LVCMOS33;
IOBUF PORT "in_a" IO_TYPE=LVCMOS33;
IOBUF PORT "out_b" IO_TYPE=LVCMOS33;
IOBUF PORT "status_b" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_a" 100 MHZ;
FREQUENCY PORT "clk_b" 150 MHZ;
