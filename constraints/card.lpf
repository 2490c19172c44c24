# ============================================================================
# card.lpf : pin locations and I/O standards of card_top
# ============================================================================

# ============================================================================
# Bank voltages
# ============================================================================
# Nextpnr skips BANK commands and derives VCCIO from the I/O types. They are
# kept because the pin check reads the bank voltages from them.
BANK 0 VCCIO 2.5 V;
BANK 1 VCCIO 2.5 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 2.5 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# configuration flash (3.3 V assumed)
BANK 8 VCCIO 3.3 V;

# ============================================================================
# Reference clock and board reset
# ============================================================================
# C5 is the dedicated input of the upper-left PLL only. The second PLL takes
# the clock over general routing, so PLL 0 should be the one placed there.
LOCATE COMP "clk_ref"          SITE "C5";
IOBUF  PORT "clk_ref"          IO_TYPE=LVCMOS25;

# board reset
LOCATE COMP "board_reset_n"    SITE "C4";
IOBUF  PORT "board_reset_n"    IO_TYPE=LVCMOS25 PULLMODE=UP;

# ============================================================================
# Link 0
# ============================================================================
# forwarded clock
LOCATE COMP "link_clk[0]"      SITE "N6";
IOBUF  PORT "link_clk[0]"      IO_TYPE=LVDS DIFFRESISTOR=100;

# data lanes
LOCATE COMP "link_data[0]"     SITE "N3";
IOBUF  PORT "link_data[0]"     IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data[1]"     SITE "L7";
IOBUF  PORT "link_data[1]"     IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data[2]"     SITE "K6";
IOBUF  PORT "link_data[2]"     IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data[3]"     SITE "K5";
IOBUF  PORT "link_data[3]"     IO_TYPE=LVDS DIFFRESISTOR=100;

# back-pressure
LOCATE COMP "link_bp[0]"       SITE "H6";
IOBUF  PORT "link_bp[0]"       IO_TYPE=LVDS;

# ============================================================================
# Link 1
# ============================================================================
# forwarded clock
LOCATE COMP "link_clk[1]"      SITE "P6";
IOBUF  PORT "link_clk[1]"      IO_TYPE=LVDS DIFFRESISTOR=100;

# data lanes
LOCATE COMP "link_data[4]"     SITE "J7";
IOBUF  PORT "link_data[4]"     IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data[5]"     SITE "L2";
IOBUF  PORT "link_data[5]"     IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data[6]"     SITE "J4";
IOBUF  PORT "link_data[6]"     IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data[7]"     SITE "K1";
IOBUF  PORT "link_data[7]"     IO_TYPE=LVDS DIFFRESISTOR=100;

# back-pressure
LOCATE COMP "link_bp[1]"       SITE "K2";
IOBUF  PORT "link_bp[1]"       IO_TYPE=LVDS;

# ============================================================================
# Link 2
# ============================================================================
# forwarded clock
LOCATE COMP "link_clk[2]"      SITE "P5";
IOBUF  PORT "link_clk[2]"      IO_TYPE=LVDS DIFFRESISTOR=100;

# data lanes
LOCATE COMP "link_data[8]"     SITE "R6";
IOBUF  PORT "link_data[8]"     IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data[9]"     SITE "U6";
IOBUF  PORT "link_data[9]"     IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data[10]"    SITE "R4";
IOBUF  PORT "link_data[10]"    IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data[11]"    SITE "T4";
IOBUF  PORT "link_data[11]"    IO_TYPE=LVDS DIFFRESISTOR=100;

# back-pressure
LOCATE COMP "link_bp[2]"       SITE "U4";
IOBUF  PORT "link_bp[2]"       IO_TYPE=LVDS;

# ============================================================================
# Link 3
# ============================================================================
# forwarded clock
LOCATE COMP "link_clk[3]"      SITE "N27";
IOBUF  PORT "link_clk[3]"      IO_TYPE=LVDS DIFFRESISTOR=100;

# data lanes
LOCATE COMP "link_data[12]"    SITE "N30";
IOBUF  PORT "link_data[12]"    IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data[13]"    SITE "L26";
IOBUF  PORT "link_data[13]"    IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data[14]"    SITE "K27";
IOBUF  PORT "link_data[14]"    IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data[15]"    SITE "K28";
IOBUF  PORT "link_data[15]"    IO_TYPE=LVDS DIFFRESISTOR=100;

# back-pressure
LOCATE COMP "link_bp[3]"       SITE "H27";
IOBUF  PORT "link_bp[3]"       IO_TYPE=LVDS;

# ============================================================================
# Link 4
# ============================================================================
# forwarded clock
LOCATE COMP "link_clk[4]"      SITE "P27";
IOBUF  PORT "link_clk[4]"      IO_TYPE=LVDS DIFFRESISTOR=100;

# data lanes
LOCATE COMP "link_data[16]"    SITE "J26";
IOBUF  PORT "link_data[16]"    IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data[17]"    SITE "L31";
IOBUF  PORT "link_data[17]"    IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data[18]"    SITE "J29";
IOBUF  PORT "link_data[18]"    IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data[19]"    SITE "K32";
IOBUF  PORT "link_data[19]"    IO_TYPE=LVDS DIFFRESISTOR=100;

# back-pressure
LOCATE COMP "link_bp[4]"       SITE "K31";
IOBUF  PORT "link_bp[4]"       IO_TYPE=LVDS;

# ============================================================================
# Link 5
# ============================================================================
# forwarded clock
LOCATE COMP "link_clk[5]"      SITE "P28";
IOBUF  PORT "link_clk[5]"      IO_TYPE=LVDS DIFFRESISTOR=100;

# data lanes
LOCATE COMP "link_data[20]"    SITE "R27";
IOBUF  PORT "link_data[20]"    IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data[21]"    SITE "U27";
IOBUF  PORT "link_data[21]"    IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data[22]"    SITE "R29";
IOBUF  PORT "link_data[22]"    IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data[23]"    SITE "T29";
IOBUF  PORT "link_data[23]"    IO_TYPE=LVDS DIFFRESISTOR=100;

# back-pressure
LOCATE COMP "link_bp[5]"       SITE "U29";
IOBUF  PORT "link_bp[5]"       IO_TYPE=LVDS;

# ============================================================================
# SRAM 0
# ============================================================================
# No DRIVE is set on 2.5 V outputs, because nextpnr applies it to 3.3 V pins
# only. They keep the default drive of the device.

# clock and controls
LOCATE COMP "sram_clk[0]"      SITE "A9";
IOBUF  PORT "sram_clk[0]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_ce_n[0]"     SITE "C9";
IOBUF  PORT "sram_ce_n[0]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_we_n[0]"     SITE "D9";
IOBUF  PORT "sram_we_n[0]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# address 16:0
LOCATE COMP "sram_addr[0]"     SITE "F9";
IOBUF  PORT "sram_addr[0]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[1]"     SITE "A8";
IOBUF  PORT "sram_addr[1]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[2]"     SITE "B8";
IOBUF  PORT "sram_addr[2]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[3]"     SITE "C8";
IOBUF  PORT "sram_addr[3]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[4]"     SITE "D8";
IOBUF  PORT "sram_addr[4]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[5]"     SITE "E8";
IOBUF  PORT "sram_addr[5]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[6]"     SITE "F8";
IOBUF  PORT "sram_addr[6]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[7]"     SITE "A7";
IOBUF  PORT "sram_addr[7]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[8]"     SITE "B7";
IOBUF  PORT "sram_addr[8]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[9]"     SITE "C7";
IOBUF  PORT "sram_addr[9]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[10]"    SITE "D7";
IOBUF  PORT "sram_addr[10]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[11]"    SITE "A5";
IOBUF  PORT "sram_addr[11]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[12]"    SITE "A4";
IOBUF  PORT "sram_addr[12]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[13]"    SITE "A3";
IOBUF  PORT "sram_addr[13]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[14]"    SITE "A2";
IOBUF  PORT "sram_addr[14]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[15]"    SITE "B4";
IOBUF  PORT "sram_addr[15]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[16]"    SITE "B3";
IOBUF  PORT "sram_addr[16]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# address 19:17 in bank 7
LOCATE COMP "sram_addr[17]"    SITE "D4";
IOBUF  PORT "sram_addr[17]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[18]"    SITE "E4";
IOBUF  PORT "sram_addr[18]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[19]"    SITE "F4";
IOBUF  PORT "sram_addr[19]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# byte lane 0
LOCATE COMP "sram_dq[0]"       SITE "F10";
IOBUF  PORT "sram_dq[0]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[1]"       SITE "E10";
IOBUF  PORT "sram_dq[1]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[2]"       SITE "D10";
IOBUF  PORT "sram_dq[2]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[3]"       SITE "C10";
IOBUF  PORT "sram_dq[3]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[4]"       SITE "B10";
IOBUF  PORT "sram_dq[4]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[5]"       SITE "A10";
IOBUF  PORT "sram_dq[5]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[6]"       SITE "F11";
IOBUF  PORT "sram_dq[6]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[7]"       SITE "E11";
IOBUF  PORT "sram_dq[7]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[32]"      SITE "D11";
IOBUF  PORT "sram_dq[32]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# byte lane 1
LOCATE COMP "sram_dq[8]"       SITE "C11";
IOBUF  PORT "sram_dq[8]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[9]"       SITE "B11";
IOBUF  PORT "sram_dq[9]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[10]"      SITE "A11";
IOBUF  PORT "sram_dq[10]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[11]"      SITE "F13";
IOBUF  PORT "sram_dq[11]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[12]"      SITE "D13";
IOBUF  PORT "sram_dq[12]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[13]"      SITE "C13";
IOBUF  PORT "sram_dq[13]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[14]"      SITE "A13";
IOBUF  PORT "sram_dq[14]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[15]"      SITE "F14";
IOBUF  PORT "sram_dq[15]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[33]"      SITE "E14";
IOBUF  PORT "sram_dq[33]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# byte lane 2
LOCATE COMP "sram_dq[16]"      SITE "D14";
IOBUF  PORT "sram_dq[16]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[17]"      SITE "C14";
IOBUF  PORT "sram_dq[17]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[18]"      SITE "B14";
IOBUF  PORT "sram_dq[18]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[19]"      SITE "A14";
IOBUF  PORT "sram_dq[19]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[20]"      SITE "F15";
IOBUF  PORT "sram_dq[20]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[21]"      SITE "D15";
IOBUF  PORT "sram_dq[21]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[22]"      SITE "C15";
IOBUF  PORT "sram_dq[22]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[23]"      SITE "A15";
IOBUF  PORT "sram_dq[23]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[34]"      SITE "F16";
IOBUF  PORT "sram_dq[34]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# byte lane 3
LOCATE COMP "sram_dq[24]"      SITE "E16";
IOBUF  PORT "sram_dq[24]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[25]"      SITE "D16";
IOBUF  PORT "sram_dq[25]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[26]"      SITE "C16";
IOBUF  PORT "sram_dq[26]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[27]"      SITE "B16";
IOBUF  PORT "sram_dq[27]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[28]"      SITE "A16";
IOBUF  PORT "sram_dq[28]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[29]"      SITE "A17";
IOBUF  PORT "sram_dq[29]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[30]"      SITE "B17";
IOBUF  PORT "sram_dq[30]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[31]"      SITE "C17";
IOBUF  PORT "sram_dq[31]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[35]"      SITE "D17";
IOBUF  PORT "sram_dq[35]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# ============================================================================
# SRAM 1
# ============================================================================
# clock and controls
LOCATE COMP "sram_clk[1]"      SITE "E25";
IOBUF  PORT "sram_clk[1]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_ce_n[1]"     SITE "F25";
IOBUF  PORT "sram_ce_n[1]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_we_n[1]"     SITE "A26";
IOBUF  PORT "sram_we_n[1]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# address 8:0
LOCATE COMP "sram_addr[20]"    SITE "B26";
IOBUF  PORT "sram_addr[20]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[21]"    SITE "C26";
IOBUF  PORT "sram_addr[21]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[22]"    SITE "D26";
IOBUF  PORT "sram_addr[22]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[23]"    SITE "A28";
IOBUF  PORT "sram_addr[23]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[24]"    SITE "A29";
IOBUF  PORT "sram_addr[24]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[25]"    SITE "A30";
IOBUF  PORT "sram_addr[25]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[26]"    SITE "A31";
IOBUF  PORT "sram_addr[26]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[27]"    SITE "B29";
IOBUF  PORT "sram_addr[27]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[28]"    SITE "B30";
IOBUF  PORT "sram_addr[28]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# address 19:9 in bank 2
LOCATE COMP "sram_addr[29]"    SITE "C28";
IOBUF  PORT "sram_addr[29]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[30]"    SITE "D28";
IOBUF  PORT "sram_addr[30]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[31]"    SITE "C29";
IOBUF  PORT "sram_addr[31]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[32]"    SITE "C30";
IOBUF  PORT "sram_addr[32]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[33]"    SITE "D29";
IOBUF  PORT "sram_addr[33]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[34]"    SITE "E29";
IOBUF  PORT "sram_addr[34]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[35]"    SITE "F29";
IOBUF  PORT "sram_addr[35]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[36]"    SITE "F28";
IOBUF  PORT "sram_addr[36]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[37]"    SITE "B32";
IOBUF  PORT "sram_addr[37]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[38]"    SITE "C31";
IOBUF  PORT "sram_addr[38]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[39]"    SITE "D30";
IOBUF  PORT "sram_addr[39]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# byte lane 0
LOCATE COMP "sram_dq[36]"      SITE "D25";
IOBUF  PORT "sram_dq[36]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[37]"      SITE "C25";
IOBUF  PORT "sram_dq[37]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[38]"      SITE "B25";
IOBUF  PORT "sram_dq[38]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[39]"      SITE "A25";
IOBUF  PORT "sram_dq[39]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[40]"      SITE "F24";
IOBUF  PORT "sram_dq[40]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[41]"      SITE "D24";
IOBUF  PORT "sram_dq[41]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[42]"      SITE "C24";
IOBUF  PORT "sram_dq[42]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[43]"      SITE "A24";
IOBUF  PORT "sram_dq[43]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[68]"      SITE "F23";
IOBUF  PORT "sram_dq[68]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# byte lane 1
LOCATE COMP "sram_dq[44]"      SITE "E23";
IOBUF  PORT "sram_dq[44]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[45]"      SITE "D23";
IOBUF  PORT "sram_dq[45]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[46]"      SITE "C23";
IOBUF  PORT "sram_dq[46]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[47]"      SITE "B23";
IOBUF  PORT "sram_dq[47]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[48]"      SITE "A23";
IOBUF  PORT "sram_dq[48]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[49]"      SITE "F22";
IOBUF  PORT "sram_dq[49]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[50]"      SITE "E22";
IOBUF  PORT "sram_dq[50]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[51]"      SITE "D22";
IOBUF  PORT "sram_dq[51]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[69]"      SITE "C22";
IOBUF  PORT "sram_dq[69]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# byte lane 2
LOCATE COMP "sram_dq[52]"      SITE "B22";
IOBUF  PORT "sram_dq[52]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[53]"      SITE "A22";
IOBUF  PORT "sram_dq[53]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[54]"      SITE "F20";
IOBUF  PORT "sram_dq[54]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[55]"      SITE "D20";
IOBUF  PORT "sram_dq[55]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[56]"      SITE "C20";
IOBUF  PORT "sram_dq[56]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[57]"      SITE "A20";
IOBUF  PORT "sram_dq[57]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[58]"      SITE "F19";
IOBUF  PORT "sram_dq[58]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[59]"      SITE "E19";
IOBUF  PORT "sram_dq[59]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[70]"      SITE "D19";
IOBUF  PORT "sram_dq[70]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# byte lane 3
LOCATE COMP "sram_dq[60]"      SITE "C19";
IOBUF  PORT "sram_dq[60]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[61]"      SITE "B19";
IOBUF  PORT "sram_dq[61]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[62]"      SITE "A19";
IOBUF  PORT "sram_dq[62]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[63]"      SITE "F18";
IOBUF  PORT "sram_dq[63]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[64]"      SITE "D18";
IOBUF  PORT "sram_dq[64]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[65]"      SITE "C18";
IOBUF  PORT "sram_dq[65]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[66]"      SITE "A18";
IOBUF  PORT "sram_dq[66]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[67]"      SITE "F17";
IOBUF  PORT "sram_dq[67]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[71]"      SITE "E17";
IOBUF  PORT "sram_dq[71]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# ============================================================================
# SRAM 2
# ============================================================================
# clock and controls
LOCATE COMP "sram_clk[2]"      SITE "AK29";
IOBUF  PORT "sram_clk[2]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_ce_n[2]"     SITE "AK30";
IOBUF  PORT "sram_ce_n[2]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_we_n[2]"     SITE "AH32";
IOBUF  PORT "sram_we_n[2]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# address 2:0
LOCATE COMP "sram_addr[40]"    SITE "AG32";
IOBUF  PORT "sram_addr[40]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[41]"    SITE "AJ29";
IOBUF  PORT "sram_addr[41]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[42]"    SITE "AJ30";
IOBUF  PORT "sram_addr[42]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# address 19:3 in bank 3
LOCATE COMP "sram_addr[43]"    SITE "AE32";
IOBUF  PORT "sram_addr[43]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[44]"    SITE "AD32";
IOBUF  PORT "sram_addr[44]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[45]"    SITE "AC32";
IOBUF  PORT "sram_addr[45]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[46]"    SITE "AB32";
IOBUF  PORT "sram_addr[46]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[47]"    SITE "AE31";
IOBUF  PORT "sram_addr[47]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[48]"    SITE "AC31";
IOBUF  PORT "sram_addr[48]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[49]"    SITE "AB31";
IOBUF  PORT "sram_addr[49]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[50]"    SITE "AC30";
IOBUF  PORT "sram_addr[50]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[51]"    SITE "AE30";
IOBUF  PORT "sram_addr[51]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[52]"    SITE "AD30";
IOBUF  PORT "sram_addr[52]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[53]"    SITE "Y32";
IOBUF  PORT "sram_addr[53]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[54]"    SITE "W31";
IOBUF  PORT "sram_addr[54]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[55]"    SITE "AD29";
IOBUF  PORT "sram_addr[55]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[56]"    SITE "AC28";
IOBUF  PORT "sram_addr[56]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[57]"    SITE "AB29";
IOBUF  PORT "sram_addr[57]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[58]"    SITE "AB30";
IOBUF  PORT "sram_addr[58]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[59]"    SITE "AE29";
IOBUF  PORT "sram_addr[59]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# byte lane 0
LOCATE COMP "sram_dq[72]"      SITE "AK31";
IOBUF  PORT "sram_dq[72]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[73]"      SITE "AL30";
IOBUF  PORT "sram_dq[73]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[74]"      SITE "AM30";
IOBUF  PORT "sram_dq[74]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[75]"      SITE "AJ32";
IOBUF  PORT "sram_dq[75]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[76]"      SITE "AK32";
IOBUF  PORT "sram_dq[76]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[77]"      SITE "AK28";
IOBUF  PORT "sram_dq[77]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[78]"      SITE "AL28";
IOBUF  PORT "sram_dq[78]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[79]"      SITE "AM29";
IOBUF  PORT "sram_dq[79]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[104]"     SITE "AM28";
IOBUF  PORT "sram_dq[104]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# byte lane 1
LOCATE COMP "sram_dq[80]"      SITE "AG30";
IOBUF  PORT "sram_dq[80]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[81]"      SITE "AH30";
IOBUF  PORT "sram_dq[81]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[82]"      SITE "AH28";
IOBUF  PORT "sram_dq[82]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[83]"      SITE "AJ28";
IOBUF  PORT "sram_dq[83]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[84]"      SITE "AG29";
IOBUF  PORT "sram_dq[84]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[85]"      SITE "AG28";
IOBUF  PORT "sram_dq[85]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[86]"      SITE "AL32";
IOBUF  PORT "sram_dq[86]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[87]"      SITE "AM31";
IOBUF  PORT "sram_dq[87]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[105]"     SITE "AJ31";
IOBUF  PORT "sram_dq[105]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# byte lane 2 in bank 3
LOCATE COMP "sram_dq[88]"      SITE "AE28";
IOBUF  PORT "sram_dq[88]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[89]"      SITE "AE27";
IOBUF  PORT "sram_dq[89]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[90]"      SITE "AD27";
IOBUF  PORT "sram_dq[90]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[91]"      SITE "AD26";
IOBUF  PORT "sram_dq[91]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[92]"      SITE "AC26";
IOBUF  PORT "sram_dq[92]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[93]"      SITE "AB27";
IOBUF  PORT "sram_dq[93]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[94]"      SITE "AB28";
IOBUF  PORT "sram_dq[94]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[95]"      SITE "AC27";
IOBUF  PORT "sram_dq[95]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[106]"     SITE "AB26";
IOBUF  PORT "sram_dq[106]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# byte lane 3 in bank 3
LOCATE COMP "sram_dq[96]"      SITE "W29";
IOBUF  PORT "sram_dq[96]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[97]"      SITE "Y29";
IOBUF  PORT "sram_dq[97]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[98]"      SITE "W28";
IOBUF  PORT "sram_dq[98]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[99]"      SITE "Y28";
IOBUF  PORT "sram_dq[99]"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[100]"     SITE "Y27";
IOBUF  PORT "sram_dq[100]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[101]"     SITE "Y26";
IOBUF  PORT "sram_dq[101]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[102]"     SITE "W32";
IOBUF  PORT "sram_dq[102]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[103]"     SITE "V32";
IOBUF  PORT "sram_dq[103]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[107]"     SITE "U32";
IOBUF  PORT "sram_dq[107]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# ============================================================================
# Ethernet 0
# ============================================================================
# receive
LOCATE COMP "rgmii_rxc[0]"     SITE "R7";
IOBUF  PORT "rgmii_rxc[0]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[0]"  SITE "T7";
IOBUF  PORT "rgmii_rx_ctl[0]"  IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[0]"     SITE "V6";
IOBUF  PORT "rgmii_rxd[0]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]"     SITE "V7";
IOBUF  PORT "rgmii_rxd[1]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]"     SITE "P2";
IOBUF  PORT "rgmii_rxd[2]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]"     SITE "P3";
IOBUF  PORT "rgmii_rxd[3]"     IO_TYPE=LVCMOS25;

# transmit
LOCATE COMP "rgmii_txc[0]"     SITE "R3";
IOBUF  PORT "rgmii_txc[0]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[0]"  SITE "T3";
IOBUF  PORT "rgmii_tx_ctl[0]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]"     SITE "N1";
IOBUF  PORT "rgmii_txd[0]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]"     SITE "P1";
IOBUF  PORT "rgmii_txd[1]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]"     SITE "U2";
IOBUF  PORT "rgmii_txd[2]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]"     SITE "U3";
IOBUF  PORT "rgmii_txd[3]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# PHY management
LOCATE COMP "phy_mdc[0]"       SITE "R1";
IOBUF  PORT "phy_mdc[0]"       IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_mdio[0]"      SITE "T2";
IOBUF  PORT "phy_mdio[0]"      IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy_reset_n[0]"   SITE "W3";
IOBUF  PORT "phy_reset_n[0]"   IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# ============================================================================
# Ethernet 1
# ============================================================================
# receive
LOCATE COMP "rgmii_rxc[1]"     SITE "R26";
IOBUF  PORT "rgmii_rxc[1]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[1]"  SITE "T26";
IOBUF  PORT "rgmii_rx_ctl[1]"  IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[4]"     SITE "V27";
IOBUF  PORT "rgmii_rxd[4]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[5]"     SITE "V26";
IOBUF  PORT "rgmii_rxd[5]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[6]"     SITE "P31";
IOBUF  PORT "rgmii_rxd[6]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[7]"     SITE "P30";
IOBUF  PORT "rgmii_rxd[7]"     IO_TYPE=LVCMOS25;

# transmit
LOCATE COMP "rgmii_txc[1]"     SITE "R30";
IOBUF  PORT "rgmii_txc[1]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[1]"  SITE "T30";
IOBUF  PORT "rgmii_tx_ctl[1]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[4]"     SITE "N32";
IOBUF  PORT "rgmii_txd[4]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[5]"     SITE "P32";
IOBUF  PORT "rgmii_txd[5]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[6]"     SITE "U31";
IOBUF  PORT "rgmii_txd[6]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[7]"     SITE "U30";
IOBUF  PORT "rgmii_txd[7]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# PHY management
LOCATE COMP "phy_mdc[1]"       SITE "R32";
IOBUF  PORT "phy_mdc[1]"       IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_mdio[1]"      SITE "T31";
IOBUF  PORT "phy_mdio[1]"      IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy_reset_n[1]"   SITE "W30";
IOBUF  PORT "phy_reset_n[1]"   IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# ============================================================================
# Configuration flash
# ============================================================================
# Bank 8 pins that master SPI configuration uses and that are user I/O once
# the device is configured. SCK leaves through USRMCLK on the dedicated MCLK
# pin, so it has no line here.
LOCATE COMP "flash_cs_n"       SITE "AJ3";
IOBUF  PORT "flash_cs_n"       IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "flash_mosi"       SITE "AK2";
IOBUF  PORT "flash_mosi"       IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "flash_miso"       SITE "AJ2";
IOBUF  PORT "flash_miso"       IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "flash_wp_n"       SITE "AM2";
IOBUF  PORT "flash_wp_n"       IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "flash_hold_n"     SITE "AL1";
IOBUF  PORT "flash_hold_n"     IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=SLOW;

# Reload, wired to PROGRAMN. WRITEN is an input of the slave parallel mode
# only, so the device leaves it undriven in master SPI configuration.
LOCATE COMP "flash_reload_n"   SITE "AL3";
IOBUF  PORT "flash_reload_n"   IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=SLOW;

# ============================================================================
# Crate slot
# ============================================================================
# The backplane leaves each pin open or grounds it, so the pull-ups set the
# ones.
LOCATE COMP "geo_address_n[0]" SITE "AB1";
IOBUF  PORT "geo_address_n[0]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "geo_address_n[1]" SITE "AB2";
IOBUF  PORT "geo_address_n[1]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "geo_address_n[2]" SITE "AB3";
IOBUF  PORT "geo_address_n[2]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "geo_address_n[3]" SITE "AB4";
IOBUF  PORT "geo_address_n[3]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "geo_address_n[4]" SITE "AB5";
IOBUF  PORT "geo_address_n[4]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "geo_parity_n"     SITE "AB6";
IOBUF  PORT "geo_parity_n"     IO_TYPE=LVCMOS25 PULLMODE=UP;
