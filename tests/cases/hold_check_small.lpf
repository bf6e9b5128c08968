LOCATE COMP "clk_a" SITE "A12";
LOCATE COMP "clk_b" SITE "E11";
LOCATE COMP "din" SITE "C10";
LOCATE COMP "parity_out" SITE "D10";
LOCATE COMP "sampled_out" SITE "E10";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_b" IO_TYPE=LVCMOS33;
IOBUF PORT "din" IO_TYPE=LVCMOS33;
IOBUF PORT "parity_out" IO_TYPE=LVCMOS33;
IOBUF PORT "sampled_out" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_a" 100 MHz;
FREQUENCY PORT "clk_b" 100 MHz;
