# Board constraints with a multicycle path inside the core clock


FREQUENCY PORT "clk25" 25.000 MHz;
FREQUENCY PORT "fclk_rx_p" 200.000 MHz;
FREQUENCY PORT "usb_clkout" 60.000 MHz;
FREQUENCY NET "eclk_tx_left" 200.000 MHz;
FREQUENCY NET "eclk_tx_right" 200.000 MHz;
FREQUENCY NET "eclk_rx_left" 200.000 MHz;
FREQUENCY NET "eclk_rx_right" 200.000 MHz;
FREQUENCY NET "clk_tx_left" 100.000 MHz;
FREQUENCY NET "clk_tx_right" 100.000 MHz;
FREQUENCY NET "clk_rx_left" 100.000 MHz;
FREQUENCY NET "clk_rx_right" 100.000 MHz;
FREQUENCY NET "clk_core" 50.000 MHz;
MULTICYCLE FROM CELL "*u_initiator*" TO CELL "*u_initiator*" 2 X;
FREQUENCY NET "clk_sdram" 143.000 MHz;
FREQUENCY NET "clk_sdram_capture" 143.000 MHz;

LOCATE COMP "lane_tx_p[0]" SITE "C5";
IOBUF PORT "lane_tx_p[0]" IO_TYPE=LVDS;
LOCATE COMP "lane_tx_p[1]" SITE "D4";
IOBUF PORT "lane_tx_p[1]" IO_TYPE=LVDS;
LOCATE COMP "lane_tx_p[2]" SITE "B1";
IOBUF PORT "lane_tx_p[2]" IO_TYPE=LVDS;
LOCATE COMP "lane_tx_p[3]" SITE "F3";
IOBUF PORT "lane_tx_p[3]" IO_TYPE=LVDS;
LOCATE COMP "lane_rx_p[0]" SITE "H2";
IOBUF PORT "lane_rx_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_rx_p[1]" SITE "K2";
IOBUF PORT "lane_rx_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_rx_p[2]" SITE "L2";
IOBUF PORT "lane_rx_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_rx_p[3]" SITE "H6";
IOBUF PORT "lane_rx_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fclk_rx_p" SITE "P6";
IOBUF PORT "fclk_rx_p" IO_TYPE=LVDS DIFFRESISTOR=100;

LOCATE COMP "lane_tx_p[4]" SITE "C28";
IOBUF PORT "lane_tx_p[4]" IO_TYPE=LVDS;
LOCATE COMP "lane_tx_p[5]" SITE "D29";
IOBUF PORT "lane_tx_p[5]" IO_TYPE=LVDS;
LOCATE COMP "lane_tx_p[6]" SITE "B32";
IOBUF PORT "lane_tx_p[6]" IO_TYPE=LVDS;
LOCATE COMP "lane_tx_p[7]" SITE "F30";
IOBUF PORT "lane_tx_p[7]" IO_TYPE=LVDS;
LOCATE COMP "fclk_tx_p" SITE "F31";
IOBUF PORT "fclk_tx_p" IO_TYPE=LVDS;
LOCATE COMP "lane_rx_p[4]" SITE "H31";
IOBUF PORT "lane_rx_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_rx_p[5]" SITE "K31";
IOBUF PORT "lane_rx_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_rx_p[6]" SITE "L31";
IOBUF PORT "lane_rx_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_rx_p[7]" SITE "H27";
IOBUF PORT "lane_rx_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

LOCATE COMP "sdram_clk" SITE "AM28";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "AM29";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cs_n" SITE "AL28";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "AK28";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "AK32";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "AJ32";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "AM30";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "AL30";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[0]" SITE "AK31";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "AJ31";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[2]" SITE "AM31";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[3]" SITE "AL32";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[4]" SITE "AG28";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[5]" SITE "AG29";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[6]" SITE "AJ28";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[7]" SITE "AH28";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[8]" SITE "AH30";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[9]" SITE "AG30";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[10]" SITE "AK29";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[11]" SITE "AK30";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[12]" SITE "AH32";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

LOCATE COMP "sdram_dq[0]" SITE "P5";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[1]" SITE "P4";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[2]" SITE "R7";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[3]" SITE "T7";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[4]" SITE "R6";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[5]" SITE "T6";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[6]" SITE "U6";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[7]" SITE "U7";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[0]" SITE "R4";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[8]" SITE "T5";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[9]" SITE "T4";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[10]" SITE "U5";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[11]" SITE "U4";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[12]" SITE "V4";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[13]" SITE "V6";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[14]" SITE "V7";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[15]" SITE "P2";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[1]" SITE "P3";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[16]" SITE "R3";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[17]" SITE "T3";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[18]" SITE "N1";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[19]" SITE "P1";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[20]" SITE "U2";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[21]" SITE "U3";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[22]" SITE "R1";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[23]" SITE "T2";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[2]" SITE "W3";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[24]" SITE "Y3";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[25]" SITE "T1";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[26]" SITE "U1";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[27]" SITE "V1";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[28]" SITE "W1";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[29]" SITE "Y7";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[30]" SITE "Y6";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[31]" SITE "Y5";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[3]" SITE "W5";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

LOCATE COMP "sdram_dq[32]" SITE "P28";
IOBUF PORT "sdram_dq[32]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[33]" SITE "P29";
IOBUF PORT "sdram_dq[33]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[34]" SITE "R26";
IOBUF PORT "sdram_dq[34]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[35]" SITE "T26";
IOBUF PORT "sdram_dq[35]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[36]" SITE "R27";
IOBUF PORT "sdram_dq[36]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[37]" SITE "T27";
IOBUF PORT "sdram_dq[37]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[38]" SITE "U27";
IOBUF PORT "sdram_dq[38]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[39]" SITE "U26";
IOBUF PORT "sdram_dq[39]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[4]" SITE "R29";
IOBUF PORT "sdram_dqm[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[40]" SITE "T28";
IOBUF PORT "sdram_dq[40]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[41]" SITE "T29";
IOBUF PORT "sdram_dq[41]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[42]" SITE "U28";
IOBUF PORT "sdram_dq[42]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[43]" SITE "U29";
IOBUF PORT "sdram_dq[43]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[44]" SITE "V29";
IOBUF PORT "sdram_dq[44]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[45]" SITE "V27";
IOBUF PORT "sdram_dq[45]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[46]" SITE "V26";
IOBUF PORT "sdram_dq[46]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[47]" SITE "P31";
IOBUF PORT "sdram_dq[47]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[5]" SITE "P30";
IOBUF PORT "sdram_dqm[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[48]" SITE "R30";
IOBUF PORT "sdram_dq[48]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[49]" SITE "T30";
IOBUF PORT "sdram_dq[49]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[50]" SITE "N32";
IOBUF PORT "sdram_dq[50]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[51]" SITE "P32";
IOBUF PORT "sdram_dq[51]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[52]" SITE "U31";
IOBUF PORT "sdram_dq[52]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[53]" SITE "U30";
IOBUF PORT "sdram_dq[53]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[54]" SITE "R32";
IOBUF PORT "sdram_dq[54]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[55]" SITE "T31";
IOBUF PORT "sdram_dq[55]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[6]" SITE "W30";
IOBUF PORT "sdram_dqm[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[56]" SITE "Y30";
IOBUF PORT "sdram_dq[56]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[57]" SITE "T32";
IOBUF PORT "sdram_dq[57]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[58]" SITE "U32";
IOBUF PORT "sdram_dq[58]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[59]" SITE "V32";
IOBUF PORT "sdram_dq[59]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[60]" SITE "W32";
IOBUF PORT "sdram_dq[60]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[61]" SITE "Y26";
IOBUF PORT "sdram_dq[61]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[62]" SITE "Y27";
IOBUF PORT "sdram_dq[62]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[63]" SITE "Y28";
IOBUF PORT "sdram_dq[63]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[7]" SITE "W28";
IOBUF PORT "sdram_dqm[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

LOCATE COMP "usb_clkout" SITE "C17";
IOBUF PORT "usb_clkout" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_d[0]" SITE "D17";
IOBUF PORT "usb_d[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_d[1]" SITE "B17";
IOBUF PORT "usb_d[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_d[2]" SITE "A17";
IOBUF PORT "usb_d[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_d[3]" SITE "A16";
IOBUF PORT "usb_d[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_d[4]" SITE "B16";
IOBUF PORT "usb_d[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_d[5]" SITE "C16";
IOBUF PORT "usb_d[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_d[6]" SITE "D16";
IOBUF PORT "usb_d[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_d[7]" SITE "E16";
IOBUF PORT "usb_d[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_rxf_n" SITE "F16";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_txe_n" SITE "A15";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rd_n" SITE "C15";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_wr_n" SITE "D15";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_oe_n" SITE "F15";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_siwu_n" SITE "A14";
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

LOCATE COMP "clk25" SITE "A18";
IOBUF PORT "clk25" IO_TYPE=LVCMOS33;
LOCATE COMP "rst_n_pin" SITE "E17";
IOBUF PORT "rst_n_pin" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "led[0]" SITE "F17";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[1]" SITE "C18";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[2]" SITE "D18";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[3]" SITE "F18";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
