# expect: spare pair C2/C1 is taken by link_in[9]
SYSCONFIG CONFIG_IOVOLTAGE=3.3 MASTER_SPI_PORT=DISABLE SLAVE_SPI_PORT=DISABLE SLAVE_PARALLEL_PORT=DISABLE;

# crossing clock, llc pll input
LOCATE COMP "crossing_clock" SITE "W2";
IOBUF PORT "crossing_clock" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "crossing_clock" 40.08 MHz;

# input links, bank 6
LOCATE COMP "link_in[0]" SITE "H2";
IOBUF PORT "link_in[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[1]" SITE "K1";
IOBUF PORT "link_in[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[2]" SITE "P6";
IOBUF PORT "link_in[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[3]" SITE "U6";
IOBUF PORT "link_in[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[4]" SITE "R3";
IOBUF PORT "link_in[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[5]" SITE "U1";
IOBUF PORT "link_in[5]" IO_TYPE=LVDS DIFFRESISTOR=100;

# input links, bank 7
LOCATE COMP "link_in[6]" SITE "C4";
IOBUF PORT "link_in[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[7]" SITE "E3";
IOBUF PORT "link_in[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[8]" SITE "H5";
IOBUF PORT "link_in[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[9]" SITE "C2";
IOBUF PORT "link_in[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[20]" SITE "N6";
IOBUF PORT "link_in[20]" IO_TYPE=LVDS DIFFRESISTOR=100;

# input links, bank 3
LOCATE COMP "link_in[10]" SITE "H25";
IOBUF PORT "link_in[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[11]" SITE "K26";
IOBUF PORT "link_in[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[12]" SITE "P21";
IOBUF PORT "link_in[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[13]" SITE "U21";
IOBUF PORT "link_in[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[14]" SITE "R24";
IOBUF PORT "link_in[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[15]" SITE "U26";
IOBUF PORT "link_in[15]" IO_TYPE=LVDS DIFFRESISTOR=100;

# input links, bank 2
LOCATE COMP "link_in[16]" SITE "C23";
IOBUF PORT "link_in[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[17]" SITE "E24";
IOBUF PORT "link_in[17]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[18]" SITE "H22";
IOBUF PORT "link_in[18]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[19]" SITE "M21";
IOBUF PORT "link_in[19]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[21]" SITE "N21";
IOBUF PORT "link_in[21]" IO_TYPE=LVDS DIFFRESISTOR=100;

# processor links, bank 6
LOCATE COMP "processor_out[0]" SITE "K2";
IOBUF PORT "processor_out[0]" IO_TYPE=LVDS;
LOCATE COMP "processor_out[1]" SITE "N1";
IOBUF PORT "processor_out[1]" IO_TYPE=LVDS;
LOCATE COMP "processor_out[2]" SITE "R4";
IOBUF PORT "processor_out[2]" IO_TYPE=LVDS;
LOCATE COMP "processor_out[3]" SITE "W4";
IOBUF PORT "processor_out[3]" IO_TYPE=LVDS;
LOCATE COMP "processor_out[4]" SITE "P2";
IOBUF PORT "processor_out[4]" IO_TYPE=LVDS;

# processor links, bank 7
LOCATE COMP "processor_out[5]" SITE "D4";
IOBUF PORT "processor_out[5]" IO_TYPE=LVDS;
LOCATE COMP "processor_out[6]" SITE "F2";
IOBUF PORT "processor_out[6]" IO_TYPE=LVDS;
LOCATE COMP "processor_out[7]" SITE "J6";
IOBUF PORT "processor_out[7]" IO_TYPE=LVDS;

# processor links, bank 3
LOCATE COMP "processor_out[8]" SITE "K25";
IOBUF PORT "processor_out[8]" IO_TYPE=LVDS;
LOCATE COMP "processor_out[9]" SITE "N26";
IOBUF PORT "processor_out[9]" IO_TYPE=LVDS;
LOCATE COMP "processor_out[10]" SITE "R23";
IOBUF PORT "processor_out[10]" IO_TYPE=LVDS;
LOCATE COMP "processor_out[11]" SITE "W23";
IOBUF PORT "processor_out[11]" IO_TYPE=LVDS;
LOCATE COMP "processor_out[12]" SITE "P25";
IOBUF PORT "processor_out[12]" IO_TYPE=LVDS;

# processor links, bank 2
LOCATE COMP "processor_out[13]" SITE "D23";
IOBUF PORT "processor_out[13]" IO_TYPE=LVDS;
LOCATE COMP "processor_out[14]" SITE "F25";
IOBUF PORT "processor_out[14]" IO_TYPE=LVDS;
LOCATE COMP "processor_out[15]" SITE "J21";
IOBUF PORT "processor_out[15]" IO_TYPE=LVDS;

# monitor oscillator and trigger, bank 1
LOCATE COMP "osc_25mhz" SITE "D13";
IOBUF PORT "osc_25mhz" IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_25mhz" 25 MHz;
LOCATE COMP "accept" SITE "A14";
IOBUF PORT "accept" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "crossing_reset" SITE "A15";
IOBUF PORT "crossing_reset" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "event_reset" SITE "B13";
IOBUF PORT "event_reset" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "busy" SITE "B14";
IOBUF PORT "busy" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "programn_n" SITE "A18";
IOBUF PORT "programn_n" IO_TYPE=LVCMOS33 DRIVE=8 OPENDRAIN=ON;

# rgmii receive, bank 0
LOCATE COMP "rgmii_rx_clock" SITE "A12";
IOBUF PORT "rgmii_rx_clock" IO_TYPE=LVCMOS33;
FREQUENCY PORT "rgmii_rx_clock" 125 MHz;
LOCATE COMP "rgmii_rx_ctl" SITE "A13";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[0]" SITE "E11";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[1]" SITE "D11";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[2]" SITE "C11";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[3]" SITE "B11";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS33;

# rgmii transmit and management, bank 0
LOCATE COMP "rgmii_tx_clock" SITE "A10";
IOBUF PORT "rgmii_tx_clock" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "A11";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "C10";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "B10";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "E10";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "D10";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "mdc" SITE "D9";
IOBUF PORT "mdc" IO_TYPE=LVCMOS33 DRIVE=4;
LOCATE COMP "mdio" SITE "C9";
IOBUF PORT "mdio" IO_TYPE=LVCMOS33 DRIVE=4 PULLMODE=UP;
LOCATE COMP "phy_reset_n" SITE "E8";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS33 DRIVE=4;

# spi flash, bank 8 configuration pins
LOCATE COMP "flash_cs_n" SITE "AA2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 PULLMODE=UP;
LOCATE COMP "flash_mosi" SITE "AE2";
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "flash_miso" SITE "AD2";
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33;

# status leds, bank 4
LOCATE COMP "led[0]" SITE "AA22";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "led[1]" SITE "AA23";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "led[2]" SITE "AB24";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "led[3]" SITE "AA24";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=8;
