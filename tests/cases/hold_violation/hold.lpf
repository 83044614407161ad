# CLOCKS
FREQUENCY PORT "clk" 100.000 MHz;

# PINS
LOCATE COMP "clk" SITE "A18";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "din" SITE "F17";
IOBUF PORT "din" IO_TYPE=LVCMOS33;
LOCATE COMP "dout" SITE "C18";
IOBUF PORT "dout" IO_TYPE=LVCMOS33;
