# Bad pin constraints for the pin check's own test: a port in the wrong bank, an LVDS input on a complement pin, a shared site and a port with no site

# clocks
FREQUENCY PORT "clk_25m" 25 MHZ;
FREQUENCY PORT "link_clk_p" 200 MHZ;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
FREQUENCY NET "proc_clk" 90 MHZ;
FREQUENCY NET "mem_clk" 125 MHZ;
FREQUENCY NET "link_clk" 100 MHZ;


# clk
LOCATE COMP "clk_25m" SITE "A24";
IOBUF PORT "clk_25m" IO_TYPE=LVCMOS25;

# rgmii
LOCATE COMP "rgmii_rxc" SITE "D13";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl" SITE "C13";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[0]" SITE "C14";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]" SITE "B13";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]" SITE "B14";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]" SITE "A14";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc" SITE "D16";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "E16";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "B16";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "C16";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "A16";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "A17";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# mdc
LOCATE COMP "mdc" SITE "B17";
IOBUF PORT "mdc" IO_TYPE=LVCMOS25;

# mdio
LOCATE COMP "mdio" SITE "C17";
IOBUF PORT "mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;

# phy
LOCATE COMP "phy_rst_n" SITE "D17";
IOBUF PORT "phy_rst_n" IO_TYPE=LVCMOS25;

# rst
LOCATE COMP "rst_n" SITE "C13";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# led
LOCATE COMP "led[0]" SITE "B4";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[1]" SITE "A4";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[2]" SITE "D5";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;

# link
LOCATE COMP "link_clk_p" SITE "H2";
IOBUF PORT "link_clk_p" IO_TYPE=LVDS;
LOCATE COMP "link_frame_p" SITE "K2";
IOBUF PORT "link_frame_p" IO_TYPE=LVDS;
LOCATE COMP "link_data_p[0]" SITE "L3";
IOBUF PORT "link_data_p[0]" IO_TYPE=LVDS;
LOCATE COMP "link_data_p[1]" SITE "L2";
IOBUF PORT "link_data_p[1]" IO_TYPE=LVDS;
LOCATE COMP "link_data_p[2]" SITE "K1";
IOBUF PORT "link_data_p[2]" IO_TYPE=LVDS;
LOCATE COMP "link_data_p[3]" SITE "N3";
IOBUF PORT "link_data_p[3]" IO_TYPE=LVDS;

# sdram
LOCATE COMP "sdram_clk" SITE "C25";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "C26";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cs_n" SITE "C23";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "C24";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "D23";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "D24";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "B26";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "B24";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[0]" SITE "D25";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "E26";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[2]" SITE "E24";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[3]" SITE "D26";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[4]" SITE "F25";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[5]" SITE "F26";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[6]" SITE "E23";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[7]" SITE "F24";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[8]" SITE "F22";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[9]" SITE "F23";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[10]" SITE "H22";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[11]" SITE "H21";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[12]" SITE "J21";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[0]" SITE "K21";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[1]" SITE "H23";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[2]" SITE "L22";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[3]" SITE "K22";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[0]" SITE "H24";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[1]" SITE "J24";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[2]" SITE "H25";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[3]" SITE "H26";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[4]" SITE "K25";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[5]" SITE "J26";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[6]" SITE "K24";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[7]" SITE "L24";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[8]" SITE "L25";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[9]" SITE "M26";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[10]" SITE "K26";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[11]" SITE "L26";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[12]" SITE "N26";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[13]" SITE "N25";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[14]" SITE "N24";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[15]" SITE "M24";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[16]" SITE "P23";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[17]" SITE "P22";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[18]" SITE "P21";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[19]" SITE "N23";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[20]" SITE "R23";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[21]" SITE "T22";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[22]" SITE "R21";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[23]" SITE "T23";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[24]" SITE "V23";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[25]" SITE "U22";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[26]" SITE "U21";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[27]" SITE "U23";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[28]" SITE "W23";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[29]" SITE "V21";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[30]" SITE "W22";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[31]" SITE "W21";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# flash
LOCATE COMP "flash_cs_n" SITE "AA2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_mosi" SITE "AE2";
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_miso" SITE "AD2";
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_wp_n" SITE "AF2";
IOBUF PORT "flash_wp_n" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_hold_n" SITE "AE1";
IOBUF PORT "flash_hold_n" IO_TYPE=LVCMOS33;
