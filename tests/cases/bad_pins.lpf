# link edge clocks, 594 Mb/s data, ddr on the forwarded clock
FREQUENCY PORT "link0_clk" 297 MHz;
FREQUENCY PORT "link1_clk" 297 MHz;
FREQUENCY PORT "link2_clk" 297 MHz;
FREQUENCY PORT "link3_clk" 297 MHz;

# link divided clocks
FREQUENCY NET "g_link[0].u_link.clk_link" 148.5 MHz;
FREQUENCY NET "g_link[1].u_link.clk_link" 148.5 MHz;
FREQUENCY NET "g_link[2].u_link.clk_link" 148.5 MHz;
FREQUENCY NET "g_link[3].u_link.clk_link" 148.5 MHz;

# output and core clocks from the genlock pll
FREQUENCY PORT "genlock_clk" 148.5 MHz;
FREQUENCY NET "clk_out" 148.5 MHz;
FREQUENCY NET "clk_core" 74.25 MHz;

# control clock
FREQUENCY PORT "osc_25m" 20 MHz;

# link 0, bank 7
LOCATE COMP "link0_clk" SITE "F2";
IOBUF PORT "link0_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link0_d[0]" SITE "H4";
IOBUF PORT "link0_d[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link0_d[1]" SITE "H5";
IOBUF PORT "link0_d[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link0_d[2]" SITE "C1";
IOBUF PORT "link0_d[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link0_d[3]" SITE "D2";
IOBUF PORT "link0_d[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link0_d[4]" SITE "A2";
IOBUF PORT "link0_d[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link0_d[5]" SITE "B2";
IOBUF PORT "link0_d[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link0_d[6]" SITE "F4";
IOBUF PORT "link0_d[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link0_d[7]" SITE "N3";
IOBUF PORT "link0_d[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# link 1, bank 6
LOCATE COMP "link1_clk" SITE "H2";
IOBUF PORT "link1_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link1_d[0]" SITE "G2";
IOBUF PORT "link1_d[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link1_d[1]" SITE "J4";
IOBUF PORT "link1_d[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link1_d[2]" SITE "J3";
IOBUF PORT "link1_d[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link1_d[3]" SITE "J1";
IOBUF PORT "link1_d[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link1_d[4]" SITE "H1";
IOBUF PORT "link1_d[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link1_d[5]" SITE "K4";
IOBUF PORT "link1_d[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link1_d[6]" SITE "L4";
IOBUF PORT "link1_d[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link1_d[7]" SITE "M4";
IOBUF PORT "link1_d[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# link 2, bank 2
LOCATE COMP "link2_clk" SITE "H18";
IOBUF PORT "link2_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link2_d[0]" SITE "J19";
IOBUF PORT "link2_d[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link2_d[1]" SITE "G19";
IOBUF PORT "link2_d[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link2_d[2]" SITE "J18";
IOBUF PORT "link2_d[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link2_d[3]" SITE "E20";
IOBUF PORT "link2_d[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link2_d[4]" SITE "F20";
IOBUF PORT "link2_d[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link2_d[5]" SITE "C20";
IOBUF PORT "link2_d[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link2_d[6]" SITE "D20";
IOBUF PORT "link2_d[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link2_d[7]" SITE "K16";
IOBUF PORT "link2_d[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# link 3, bank 3
LOCATE COMP "link3_clk" SITE "L19";
IOBUF PORT "link3_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link3_d[0]" SITE "L20";
IOBUF PORT "link3_d[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link3_d[1]" SITE "L16";
IOBUF PORT "link3_d[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link3_d[2]" SITE "L18";
IOBUF PORT "link3_d[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link3_d[3]" SITE "N16";
IOBUF PORT "link3_d[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link3_d[4]" SITE "N18";
IOBUF PORT "link3_d[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link3_d[5]" SITE "N17";
IOBUF PORT "link3_d[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link3_d[6]" SITE "R16";
IOBUF PORT "link3_d[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link3_d[7]" SITE "N19";
IOBUF PORT "link3_d[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# genlock and reference timing, bank 2
LOCATE COMP "genlock_clk" SITE "D17";
IOBUF PORT "genlock_clk" IO_TYPE=LVCMOS25;
LOCATE COMP "ref_v" SITE "F16";
IOBUF PORT "ref_v" IO_TYPE=LVCMOS25;
LOCATE COMP "ref_f" SITE "M20";
IOBUF PORT "ref_f" IO_TYPE=LVCMOS25;

# host port and board reset, bank 2
LOCATE COMP "spi_sck" SITE "E17";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS25;
LOCATE COMP "spi_mosi" SITE "E18";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS25;
LOCATE COMP "spi_cs_n" SITE "F18";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "reset_n" SITE "F17";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# local oscillator, bank 7
LOCATE COMP "osc_25m" SITE "G3";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS25;

# host read data and status, bank 0
LOCATE COMP "status[0]" SITE "E6";
IOBUF PORT "status[0]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "status[1]" SITE "D6";
IOBUF PORT "status[1]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "status[2]" SITE "Y19";
IOBUF PORT "status[2]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "spi_miso" SITE "D6";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;

# fill bus, bank 1
LOCATE COMP "fill_clk" SITE "D13";
IOBUF PORT "fill_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fill_d[0]" SITE "D11";
IOBUF PORT "fill_d[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fill_d[1]" SITE "E11";
IOBUF PORT "fill_d[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fill_d[2]" SITE "B12";
IOBUF PORT "fill_d[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fill_d[3]" SITE "C12";
IOBUF PORT "fill_d[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fill_d[4]" SITE "D12";
IOBUF PORT "fill_d[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fill_d[5]" SITE "A6";
IOBUF PORT "fill_d[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fill_d[6]" SITE "A12";
IOBUF PORT "fill_d[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fill_d[7]" SITE "A13";
IOBUF PORT "fill_d[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fill_d[8]" SITE "B13";
IOBUF PORT "fill_d[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fill_d[9]" SITE "C13";
IOBUF PORT "fill_d[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fill_d[10]" SITE "E13";
IOBUF PORT "fill_d[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fill_d[11]" SITE "A14";
IOBUF PORT "fill_d[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fill_d[12]" SITE "C14";
IOBUF PORT "fill_d[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fill_d[13]" SITE "D14";
IOBUF PORT "fill_d[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fill_d[14]" SITE "E14";
IOBUF PORT "fill_d[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fill_d[15]" SITE "A15";
IOBUF PORT "fill_d[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fill_d[16]" SITE "B15";
IOBUF PORT "fill_d[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fill_d[17]" SITE "C15";
IOBUF PORT "fill_d[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fill_d[18]" SITE "D15";
IOBUF PORT "fill_d[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fill_d[19]" SITE "E15";
IOBUF PORT "fill_d[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# key bus, bank 0
LOCATE COMP "key_clk" SITE "C9";
IOBUF PORT "key_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "key_d[0]" SITE "C6";
IOBUF PORT "key_d[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "key_d[1]" SITE "C7";
IOBUF PORT "key_d[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "key_d[2]" SITE "E8";
IOBUF PORT "key_d[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "key_d[3]" SITE "D8";
IOBUF PORT "key_d[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "key_d[4]" SITE "C8";
IOBUF PORT "key_d[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "key_d[5]" SITE "B8";
IOBUF PORT "key_d[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "key_d[6]" SITE "A7";
IOBUF PORT "key_d[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "key_d[7]" SITE "A8";
IOBUF PORT "key_d[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "key_d[8]" SITE "D9";
IOBUF PORT "key_d[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "key_d[9]" SITE "E9";
IOBUF PORT "key_d[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "key_d[10]" SITE "D10";
IOBUF PORT "key_d[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "key_d[11]" SITE "E10";
IOBUF PORT "key_d[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "key_d[12]" SITE "B9";
IOBUF PORT "key_d[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "key_d[13]" SITE "C10";
IOBUF PORT "key_d[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "key_d[14]" SITE "A9";
IOBUF PORT "key_d[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "key_d[15]" SITE "B10";
IOBUF PORT "key_d[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "key_d[16]" SITE "A10";
IOBUF PORT "key_d[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "key_d[17]" SITE "A11";
IOBUF PORT "key_d[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "key_d[18]" SITE "B11";
IOBUF PORT "key_d[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "key_d[19]" SITE "C11";
IOBUF PORT "key_d[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
