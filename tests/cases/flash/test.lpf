# Pins of the two flash test designs on LFE5U-85F-8BG554

FREQUENCY PORT "clk_25m" 25 MHZ;
LOCATE COMP "clk_25m" SITE "A24";
IOBUF PORT "clk_25m" IO_TYPE=LVCMOS25;

LOCATE COMP "led[0]" SITE "C14";
LOCATE COMP "led[1]" SITE "B13";
LOCATE COMP "led[2]" SITE "B14";
LOCATE COMP "led[3]" SITE "A14";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS25;
