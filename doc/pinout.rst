.. ===========================================================================
.. pinout.rst : pin and bank plan of the card
.. ===========================================================================

==============================================
Six-Link Readout Buffer Card Pin and Bank Plan
==============================================

1 Bank plan
===========

The card uses the LFE5U-85F in the CABGA756 package, which bonds 365 I/O
pins in eight banks. The six links are placed on the left and right sides,
because only banks 2, 3, 6 and 7 drive true LVDS. The three SRAMs sit at the
top-left, top-right and bottom-right corners, and each Ethernet port shares a
side bank with one link. Every user bank runs at 2.5 V. Bank 8 holds the
configuration pins at 3.3 V, and after configuration six of them carry the
configuration flash and the reload pin.

The banks are listed in the following table. Blocked pins are the complements
of LVDS pins, which cannot carry a signal of their own.

.. generated banks begin

==== ====== ==== ==== ======= ==== ===== ================================================================
Bank Side   Pins Used Blocked Free VCCIO Use
==== ====== ==== ==== ======= ==== ===== ================================================================
0    Top    56   56   0       0    2.5 V SRAM 0 (56 of 59)
1    Top    48   48   0       0    2.5 V SRAM 1 (48 of 59)
2    Right  48   23   12      13   2.5 V Links 3 and 4, SRAM 1 overflow (11)
3    Right  64   56   6       2    2.5 V Link 5, Ethernet 1 (15), SRAM 2 overflow (35)
4    Bottom 24   24   0       0    2.5 V SRAM 2 (24 of 59)
6    Left   64   27   6       31   2.5 V Link 2, Ethernet 0 (15), crate slot (6)
7    Left   48   17   12      19   2.5 V Links 0 and 1, SRAM 0 overflow (3), reference clock, board reset
8    Bottom 13   6    0       7    3.3 V Configuration flash and reload (6)
All         365  257  36      72
==== ====== ==== ==== ======= ==== ===== ================================================================

.. generated banks end

The pin counts are those of the device database. The board reset is placed
in bank 7 beside the reference clock. Bank 8 is recorded at 3.3 V, which is
the assumed voltage of the configuration flash.

2 Links
=======

Every link takes six pairs inside one bank. The four data lanes and the
forwarded clock are LVDS inputs on the true (A or C) pin of their pairs, with
the on-chip 100 ohm termination switched on. The back-pressure output is
placed on the A pin of an A/B pair, because C/D pairs have no true LVDS
driver. Links 0 to 2 are on the left side and links 3 to 5 on the right.

Each side has four PCLK pairs, two in each bank. Links 0 and 1 use both pairs
of bank 7, and links 3 and 4 both pairs of bank 2. Link 2 and link 5 take the
A pair of the PCLK group in bank 6 and bank 3, and the C pin of the same group
carries the RGMII receive clock of the port in that bank. Lane skew inside a
link is removed by the input delays during training, so the lanes are only
kept in the PIO groups next to their clock.

3 SRAMs
=======

3.1 Shortfall
-------------

Each SRAM needs 59 pins: 20 address, 36 data, the clock, chip enable and
write enable. The other SRAM controls are strapped on the board. The pins of
the top and bottom banks do not cover three SRAMs, as the following table
shows.

============================== ======
Item                           Pins
============================== ======
Three SRAMs (3 x 59)           177
Top banks 0 and 1 (56 + 48)    104
Bottom bank 4                  24
Shortfall (177 - 104 - 24)     49
============================== ======

Bank 8 is not counted, because its pins serve configuration and the flash. Every
pin of banks 0, 1 and 4 carries an SRAM signal, and the 49 pins that are left
over are placed in the side bank at the same corner as their SRAM.

3.2 Overflow
------------

The split of each SRAM between its top or bottom bank and its side bank is
given in the following table. Address bit *a* of SRAM *s* is port bit
``sram_addr[20s + a]``, and data bit *b* is ``sram_dq[36s + b]``.

==== ============ ====== ========= ======== =================================
SRAM Main bank    Pins   Side bank Overflow Signals in the side bank
==== ============ ====== ========= ======== =================================
0    0 (top)      56     7         3        Address 19:17
1    1 (top)      48     2         11       Address 19:9
2    4 (bottom)   24     3         35       Address 19:3, byte lanes 2 and 3
==== ============ ====== ========= ======== =================================

A byte lane is the eight data bits of a byte and its parity bit in bits
35:32, and every lane stays inside one bank. Address bits move to the side
bank first, because they are outputs only and take no part in the read
capture. The overflow of SRAM 2 is larger than its address bus, so two whole
byte lanes (18 pins) move to bank 3 and 17 address bits fill the rest. Its
clock, chip enable, write enable, address 2:0 and byte lanes 0 and 1 stay in
bank 4.

4 Ethernet and board pins
=========================

Ethernet port 0 is placed in bank 6 and port 1 in bank 3, each on the PIO
groups next to its receive clock. The receive clock is on a PCLK true pin
(PCLKT6_0 and PCLKT3_0), and the other receive pins, the transmit pins, MDC,
MDIO and the PHY reset follow in that order. MDIO and the board reset have
the internal pull-up enabled.

The 25 MHz reference clock is placed on C5, the true pin of ULC_GPLL0, which
is the dedicated input of the upper-left PLL.

The configuration flash is wired to the bank 8 pins that master SPI
configuration uses, so the device loads its image from the flash that the
flash unit reads and writes. These pins are user I/O once the device is
configured. SCK reaches the flash on the dedicated MCLK pin through the
USRMCLK cell, and D2 and D3 are held high as the write-protect and hold
inputs.

The reload pin is placed on WRITEN (AL3), which the board ties to PROGRAMN.
WRITEN is an input of the slave parallel mode only, and the design assumes
that the device leaves it undriven in master SPI configuration. This follows
from the pin function in the device database and is to be confirmed on the
board. The card drives the pin low only during the reload pulse and leaves it
floating otherwise, and PROGRAMN carries its own pull-up. DOUT/CSON (AK3) is
avoided, because the device drives it during configuration.

The six crate slot pins are inputs on free pins of bank 6 with the internal
pull-up enabled. The backplane leaves each pin open or grounds it, and a
grounded pin reads as a one of the slot number. No configuration pin is used,
so nothing drives these pins during configuration.

The board wiring of these pins is listed in the following table.

================ ========== ======================================================
Port             Pin        Board connection
================ ========== ======================================================
(SCK)            MCLK       Flash clock, from USRMCLK
flash_cs_n       AJ3        Flash chip select
flash_mosi       AK2        Flash data in (IO0)
flash_miso       AJ2        Flash data out (IO1)
flash_wp_n       AM2        Flash write protect (IO2)
flash_hold_n     AL1        Flash hold (IO3)
flash_reload_n   AL3        PROGRAMN, with the board pull-up of PROGRAMN
geo_address_n    AB1 to AB5 Backplane slot bits 0 to 4, open or grounded
geo_parity_n     AB6        Backplane slot parity, open or grounded
================ ========== ======================================================

5 Clocks
========

5.1 Clock input pins
--------------------

The clock input pins are listed in the following table.

.. generated clocks begin

============ === ==== ===== ============= ========
Clock        Pin Bank Site  Function      I/O type
============ === ==== ===== ============= ========
clk_ref      C5  7    PL11A ULC_GPLL0T_IN LVCMOS25
link_clk[0]  N6  7    PL44A PCLKT7_1      LVDS
link_clk[1]  P6  7    PL44C PCLKT7_0      LVDS
link_clk[2]  P5  6    PL47A PCLKT6_1      LVDS
link_clk[3]  N27 2    PR44A PCLKT2_1      LVDS
link_clk[4]  P27 2    PR44C PCLKT2_0      LVDS
link_clk[5]  P28 3    PR47A PCLKT3_1      LVDS
rgmii_rxc[0] R7  6    PL47C PCLKT6_0      LVCMOS25
rgmii_rxc[1] R26 3    PR47C PCLKT3_0      LVCMOS25
============ === ==== ===== ============= ========

.. generated clocks end

5.2 Primary clocks
------------------

The design uses 12 of the 16 primary clocks of the device, as the following
table shows.

================================================= =====
Clock                                             Count
================================================= =====
Link clocks on PCLK pins                          6
RGMII receive clocks on PCLK pins                 2
PLL 0 outputs (125, 125 at 90 degrees and 50 MHz) 3
PLL 1 output (90 MHz)                             1
Total                                             12
================================================= =====

5.3 PLL input
-------------

Nextpnr places each PLL that has no BEL attribute at the free PLL nearest to
the pin that drives its input, taking the PLLs in netlist order. With the
reference clock on C5, the first PLL goes to the upper-left PLL
(``X1/Y4/EHXPLL_UL``) on its dedicated input and the second to the
lower-left PLL (``X2/Y94/EHXPLL_LL``), which takes the clock over general
routing. The general route adds jitter at the input of that PLL. PLL 0, which
clocks the SRAMs and RGMII transmit, should therefore carry the attribute
``BEL="X1/Y4/EHXPLL_UL"``. With it, nextpnr places PLL 1 at the lower-left
PLL, and both routed without a warning in a trial run of this constraint
file.

6 I/O settings
==============

The I/O settings of each class of pin are given in the following table.

=============================== ========== ================================
Pins                            I/O type   Settings
=============================== ========== ================================
Link clocks and data lanes      LVDS       DIFFRESISTOR=100
Back-pressure outputs           LVDS       None
SRAM outputs and data           LVCMOS25   SLEWRATE=FAST
RGMII transmit                  LVCMOS25   SLEWRATE=FAST
MDC and PHY reset               LVCMOS25   SLEWRATE=SLOW
MDIO                            LVCMOS25   SLEWRATE=SLOW, PULLMODE=UP
Board reset                     LVCMOS25   PULLMODE=UP
Crate slot                      LVCMOS25   PULLMODE=UP
Flash outputs and reload        LVCMOS33   PULLMODE=UP, DRIVE=8,
                                           SLEWRATE=SLOW
Flash data out                  LVCMOS33   PULLMODE=UP
Other inputs                    LVCMOS25   None
=============================== ========== ================================

A drive strength is set on the 3.3 V flash pins only. Nextpnr applies DRIVE
to 3.3 V pins only and warns on any other, so every 2.5 V output keeps the
default drive of the device.

The SRAM data pins are bidirectional. Nextpnr accepts an IDDRX1F on such a
pin only when its output is driven by an ODDRX1F, so that both share one I/O
logic cell (mode IDDRX1_ODDRX1). It rejects an IDDRX1F behind a fabric output
register, and a DELAYG on any bidirectional pin. Both the ODDRX1F and
IDDRX1F pair and plain I/O flip-flops (registers with the ``syn_useioff``
attribute) were placed in trial runs on the top, bottom and side banks.

The bank voltages are written as BANK lines in the constraint file. Nextpnr
skips them and derives each bank voltage from the I/O types, but the pin
check reads them, so the voltages are held in one place.

7 Pin check
===========

``tools/check_pins.py`` reads the constraint file and the device database and
fails on any line that it cannot parse. It takes the port list of
``card_top`` from a synthesized netlist when one is given, and otherwise from
the port table in section 2 of the Six-Link Readout Buffer Card Interface.
Its rules are listed in the following table.

====================================== ========================================
Rule                                   Failure
====================================== ========================================
Port coverage                          A port bit without exactly one LOCATE and
                                       one IO_TYPE, or a constraint on a name
                                       that is no port
Pins                                   A pin missing from CABGA756, or a pin
                                       used twice
Bank voltage                           A bank without a BANK line, a user bank
                                       not at 2.5 V, or an I/O type that needs
                                       another VCCIO
I/O type                               An I/O type other than the one in the
                                       interface port table, an unknown
                                       attribute, or DRIVE on a 2.5 V pin
LVDS                                   LVDS outside banks 2, 3, 6 and 7, on a
                                       complement pin, or with its complement
                                       in use
LVDS output                            An LVDS output on a C/D pair
Clock pins                             A link or RGMII receive clock off a PCLK
                                       true pin, or the reference clock off a
                                       PLL input
Links                                  Links 0 to 2 off the left side, 3 to 5
                                       off the right, or a link in two banks
SRAMs                                  An SRAM in more than one top or bottom
                                       bank, overflow in a bank that is not at
                                       its corner, overflow while a top or
                                       bottom pin is free, or a byte lane split
Configuration bank                     A pin other than the flash pins in bank
                                       8, or a flash pin off its function
                                       (D0/MOSI, D1/MISO, CSSPIN, D2, D3, and
                                       WRITEN for the reload pin)
Pull-ups                               A slot pin or the reload pin without
                                       PULLMODE=UP
Port order                             An ascending unpacked range on a port of
                                       the top module (netlist check only)
====================================== ========================================

``make pins`` runs the check on the constraint file with the port list of
the interface and with a recorded netlist port list, runs every bad
input in ``tests/cases/pins`` and confirms that the generated tables of this
document are current. A bad input is a sed script that edits the real
constraint file, a netlist with a faulty port list, or a top module with a
faulty port declaration, and it names the message that it must produce. It
passes only when the check exits with status 1 and prints that message.
``make pins-netlist`` repeats the check after synthesis with the port list of
the synthesized netlist, and reads the top module for port ranges that would
reverse the bit order (section 8).

The check covers faults that the place and route run lets through. Nextpnr
accepts an LVDS output on a C/D pair and a signal on the complement of an
LVDS input without a message, and it skips a constraint on an unknown port
name. It does reject an LVDS input in a top or bottom bank.

The constraint file has been placed and routed with a stand-in of
``card_top`` that has every port, both PLLs, IDDRX1F and DELAYF on the link
lanes and ODDRX1F on the SRAM clocks and RGMII transmit. It routed without a
warning, and every clock was promoted to the primary network (12 in all).

8 Pin tables
============

The tables of this section, the bank table and the clock input table are
generated from the constraint file by ``tools/pin_tables.py``. The site is
the PIO name of the device (``PL44A`` is PIO A at row 44 of the left side).

Port bits carry the names that nextpnr gives them in the synthesized netlist.
A bus over several links, SRAMs or Ethernet ports is flattened so that bit
*b* of unit *n* is port bit *nw + b*, where *w* is the width per unit
(``link_data[5]`` is lane 1 of link 1). This holds when ``card_top`` declares
such a bus as a packed array (``[5:0][3:0]``) or with a descending unpacked
range. An ascending unpacked range such as ``[6]`` reverses the unit order in
the flattened port, which would swap the pins of link 0 and link 5 without
any check noticing.

.. generated pins begin

8.1 Board clock and reset
-------------------------

The pins of board clock and reset are listed in the following table.

============= =============== === ==== ===== ============================ =============
Port          Signal          Pin Bank Site  Buffer                       Note
============= =============== === ==== ===== ============================ =============
clk_ref       Reference clock C5  7    PL11A IO_TYPE=LVCMOS25             ULC_GPLL0T_IN
board_reset_n Board reset     C4  7    PL11C IO_TYPE=LVCMOS25 PULLMODE=UP
============= =============== === ==== ===== ============================ =============

8.2 Links 0 to 2
----------------

The pins of links 0 to 2 are listed in the following table.

============= ==================== === ==== ===== ============================= =========================
Port          Signal               Pin Bank Site  Buffer                        Note
============= ==================== === ==== ===== ============================= =========================
link_clk[0]   Link 0 clock         N6  7    PL44A IO_TYPE=LVDS DIFFRESISTOR=100 PCLKT7_1, complement N7
link_data[0]  Link 0 lane 0        N3  7    PL41A IO_TYPE=LVDS DIFFRESISTOR=100 GR_PCLK7_1, complement N4
link_data[1]  Link 0 lane 1        L7  7    PL41C IO_TYPE=LVDS DIFFRESISTOR=100 GR_PCLK7_0, complement L6
link_data[2]  Link 0 lane 2        K6  7    PL38A IO_TYPE=LVDS DIFFRESISTOR=100 complement K7
link_data[3]  Link 0 lane 3        K5  7    PL38C IO_TYPE=LVDS DIFFRESISTOR=100 complement L4
link_bp[0]    Link 0 back-pressure H6  7    PL35A IO_TYPE=LVDS                  complement H5
link_clk[1]   Link 1 clock         P6  7    PL44C IO_TYPE=LVDS DIFFRESISTOR=100 PCLKT7_0, complement P7
link_data[4]  Link 1 lane 0        J7  7    PL35C IO_TYPE=LVDS DIFFRESISTOR=100 VREF1_7, complement J6
link_data[5]  Link 1 lane 1        L2  7    PL32A IO_TYPE=LVDS DIFFRESISTOR=100 complement L3
link_data[6]  Link 1 lane 2        J4  7    PL32C IO_TYPE=LVDS DIFFRESISTOR=100 complement K4
link_data[7]  Link 1 lane 3        K1  7    PL29C IO_TYPE=LVDS DIFFRESISTOR=100 complement L1
link_bp[1]    Link 1 back-pressure K2  7    PL29A IO_TYPE=LVDS                  complement J1
link_clk[2]   Link 2 clock         P5  6    PL47A IO_TYPE=LVDS DIFFRESISTOR=100 PCLKT6_1, complement P4
link_data[8]  Link 2 lane 0        R6  6    PL50A IO_TYPE=LVDS DIFFRESISTOR=100 GR_PCLK6_0, complement T6
link_data[9]  Link 2 lane 1        U6  6    PL50C IO_TYPE=LVDS DIFFRESISTOR=100 GR_PCLK6_1, complement U7
link_data[10] Link 2 lane 2        R4  6    PL53A IO_TYPE=LVDS DIFFRESISTOR=100 complement T5
link_data[11] Link 2 lane 3        T4  6    PL53C IO_TYPE=LVDS DIFFRESISTOR=100 complement U5
link_bp[2]    Link 2 back-pressure U4  6    PL56A IO_TYPE=LVDS                  complement V4
============= ==================== === ==== ===== ============================= =========================

8.3 Links 3 to 5
----------------

The pins of links 3 to 5 are listed in the following table.

============= ==================== === ==== ===== ============================= ==========================
Port          Signal               Pin Bank Site  Buffer                        Note
============= ==================== === ==== ===== ============================= ==========================
link_clk[3]   Link 3 clock         N27 2    PR44A IO_TYPE=LVDS DIFFRESISTOR=100 PCLKT2_1, complement N26
link_data[12] Link 3 lane 0        N30 2    PR41A IO_TYPE=LVDS DIFFRESISTOR=100 GR_PCLK2_1, complement N29
link_data[13] Link 3 lane 1        L26 2    PR41C IO_TYPE=LVDS DIFFRESISTOR=100 GR_PCLK2_0, complement L27
link_data[14] Link 3 lane 2        K27 2    PR38A IO_TYPE=LVDS DIFFRESISTOR=100 complement K26
link_data[15] Link 3 lane 3        K28 2    PR38C IO_TYPE=LVDS DIFFRESISTOR=100 complement L29
link_bp[3]    Link 3 back-pressure H27 2    PR35A IO_TYPE=LVDS                  complement H28
link_clk[4]   Link 4 clock         P27 2    PR44C IO_TYPE=LVDS DIFFRESISTOR=100 PCLKT2_0, complement P26
link_data[16] Link 4 lane 0        J26 2    PR35C IO_TYPE=LVDS DIFFRESISTOR=100 VREF1_2, complement J27
link_data[17] Link 4 lane 1        L31 2    PR32A IO_TYPE=LVDS DIFFRESISTOR=100 complement L30
link_data[18] Link 4 lane 2        J29 2    PR32C IO_TYPE=LVDS DIFFRESISTOR=100 complement K29
link_data[19] Link 4 lane 3        K32 2    PR29C IO_TYPE=LVDS DIFFRESISTOR=100 complement L32
link_bp[4]    Link 4 back-pressure K31 2    PR29A IO_TYPE=LVDS                  complement J32
link_clk[5]   Link 5 clock         P28 3    PR47A IO_TYPE=LVDS DIFFRESISTOR=100 PCLKT3_1, complement P29
link_data[20] Link 5 lane 0        R27 3    PR50A IO_TYPE=LVDS DIFFRESISTOR=100 GR_PCLK3_0, complement T27
link_data[21] Link 5 lane 1        U27 3    PR50C IO_TYPE=LVDS DIFFRESISTOR=100 GR_PCLK3_1, complement U26
link_data[22] Link 5 lane 2        R29 3    PR53A IO_TYPE=LVDS DIFFRESISTOR=100 complement T28
link_data[23] Link 5 lane 3        T29 3    PR53C IO_TYPE=LVDS DIFFRESISTOR=100 complement U28
link_bp[5]    Link 5 back-pressure U29 3    PR56A IO_TYPE=LVDS                  complement V29
============= ==================== === ==== ===== ============================= ==========================

8.4 SRAM 0
----------

The pins of SRAM 0 are listed in the following table.

============= ======================= === ==== ===== ============================== =============
Port          Signal                  Pin Bank Site  Buffer                         Note
============= ======================= === ==== ===== ============================== =============
sram_clk[0]   SRAM 0 clock            A9  0    PT24B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[0]  SRAM 0 address 0        F9  0    PT22A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[1]  SRAM 0 address 1        A8  0    PT20B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[2]  SRAM 0 address 2        B8  0    PT20A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[3]  SRAM 0 address 3        C8  0    PT18B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[4]  SRAM 0 address 4        D8  0    PT18A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[5]  SRAM 0 address 5        E8  0    PT15B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[6]  SRAM 0 address 6        F8  0    PT15A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[7]  SRAM 0 address 7        A7  0    PT13B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[8]  SRAM 0 address 8        B7  0    PT13A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[9]  SRAM 0 address 9        C7  0    PT11B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[10] SRAM 0 address 10       D7  0    PT11A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[11] SRAM 0 address 11       A5  0    PT9B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[12] SRAM 0 address 12       A4  0    PT9A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[13] SRAM 0 address 13       A3  0    PT6B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[14] SRAM 0 address 14       A2  0    PT6A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[15] SRAM 0 address 15       B4  0    PT4B  IO_TYPE=LVCMOS25 SLEWRATE=FAST ULC_GPLL1C_IN
sram_addr[16] SRAM 0 address 16       B3  0    PT4A  IO_TYPE=LVCMOS25 SLEWRATE=FAST ULC_GPLL1T_IN
sram_addr[17] SRAM 0 address 17       D4  7    PL14A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[18] SRAM 0 address 18       E4  7    PL14B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[19] SRAM 0 address 19       F4  7    PL14C IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[0]    SRAM 0 data 0 (lane 0)  F10 0    PT27A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[1]    SRAM 0 data 1 (lane 0)  E10 0    PT27B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[2]    SRAM 0 data 2 (lane 0)  D10 0    PT29A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[3]    SRAM 0 data 3 (lane 0)  C10 0    PT29B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[4]    SRAM 0 data 4 (lane 0)  B10 0    PT31A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[5]    SRAM 0 data 5 (lane 0)  A10 0    PT31B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[6]    SRAM 0 data 6 (lane 0)  F11 0    PT33A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[7]    SRAM 0 data 7 (lane 0)  E11 0    PT33B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[8]    SRAM 0 data 8 (lane 1)  C11 0    PT36B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[9]    SRAM 0 data 9 (lane 1)  B11 0    PT38A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[10]   SRAM 0 data 10 (lane 1) A11 0    PT38B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[11]   SRAM 0 data 11 (lane 1) F13 0    PT40A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[12]   SRAM 0 data 12 (lane 1) D13 0    PT40B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[13]   SRAM 0 data 13 (lane 1) C13 0    PT42A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[14]   SRAM 0 data 14 (lane 1) A13 0    PT42B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[15]   SRAM 0 data 15 (lane 1) F14 0    PT45A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[16]   SRAM 0 data 16 (lane 2) D14 0    PT47A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[17]   SRAM 0 data 17 (lane 2) C14 0    PT47B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[18]   SRAM 0 data 18 (lane 2) B14 0    PT49A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[19]   SRAM 0 data 19 (lane 2) A14 0    PT49B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[20]   SRAM 0 data 20 (lane 2) F15 0    PT51A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[21]   SRAM 0 data 21 (lane 2) D15 0    PT51B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[22]   SRAM 0 data 22 (lane 2) C15 0    PT54A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[23]   SRAM 0 data 23 (lane 2) A15 0    PT54B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[24]   SRAM 0 data 24 (lane 3) E16 0    PT56B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[25]   SRAM 0 data 25 (lane 3) D16 0    PT58A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[26]   SRAM 0 data 26 (lane 3) C16 0    PT58B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[27]   SRAM 0 data 27 (lane 3) B16 0    PT60A IO_TYPE=LVCMOS25 SLEWRATE=FAST GR_PCLK0_1
sram_dq[28]   SRAM 0 data 28 (lane 3) A16 0    PT60B IO_TYPE=LVCMOS25 SLEWRATE=FAST GR_PCLK0_0
sram_dq[29]   SRAM 0 data 29 (lane 3) A17 0    PT63A IO_TYPE=LVCMOS25 SLEWRATE=FAST PCLKT0_1
sram_dq[30]   SRAM 0 data 30 (lane 3) B17 0    PT63B IO_TYPE=LVCMOS25 SLEWRATE=FAST PCLKC0_1
sram_dq[31]   SRAM 0 data 31 (lane 3) C17 0    PT65A IO_TYPE=LVCMOS25 SLEWRATE=FAST PCLKT0_0
sram_dq[32]   SRAM 0 data 32 (lane 0) D11 0    PT36A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[33]   SRAM 0 data 33 (lane 1) E14 0    PT45B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[34]   SRAM 0 data 34 (lane 2) F16 0    PT56A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[35]   SRAM 0 data 35 (lane 3) D17 0    PT65B IO_TYPE=LVCMOS25 SLEWRATE=FAST PCLKC0_0
sram_ce_n[0]  SRAM 0 chip enable      C9  0    PT24A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_we_n[0]  SRAM 0 write enable     D9  0    PT22B IO_TYPE=LVCMOS25 SLEWRATE=FAST
============= ======================= === ==== ===== ============================== =============

8.5 SRAM 1
----------

The pins of SRAM 1 are listed in the following table.

============= ======================= === ==== ====== ============================== =============
Port          Signal                  Pin Bank Site   Buffer                         Note
============= ======================= === ==== ====== ============================== =============
sram_clk[1]   SRAM 1 clock            E25 1    PT110A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[20] SRAM 1 address 0        B26 1    PT112B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[21] SRAM 1 address 1        C26 1    PT114A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[22] SRAM 1 address 2        D26 1    PT114B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[23] SRAM 1 address 3        A28 1    PT116A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[24] SRAM 1 address 4        A29 1    PT116B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[25] SRAM 1 address 5        A30 1    PT119A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[26] SRAM 1 address 6        A31 1    PT119B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[27] SRAM 1 address 7        B29 1    PT121A IO_TYPE=LVCMOS25 SLEWRATE=FAST URC_GPLL1T_IN
sram_addr[28] SRAM 1 address 8        B30 1    PT121B IO_TYPE=LVCMOS25 SLEWRATE=FAST URC_GPLL1C_IN
sram_addr[29] SRAM 1 address 9        C28 2    PR11A  IO_TYPE=LVCMOS25 SLEWRATE=FAST URC_GPLL0T_IN
sram_addr[30] SRAM 1 address 10       D28 2    PR11B  IO_TYPE=LVCMOS25 SLEWRATE=FAST URC_GPLL0C_IN
sram_addr[31] SRAM 1 address 11       C29 2    PR11C  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[32] SRAM 1 address 12       C30 2    PR11D  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[33] SRAM 1 address 13       D29 2    PR14A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[34] SRAM 1 address 14       E29 2    PR14B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[35] SRAM 1 address 15       F29 2    PR14C  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[36] SRAM 1 address 16       F28 2    PR14D  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[37] SRAM 1 address 17       B32 2    PR17A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[38] SRAM 1 address 18       C31 2    PR17B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[39] SRAM 1 address 19       D30 2    PR17C  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[36]   SRAM 1 data 0 (lane 0)  D25 1    PT107B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[37]   SRAM 1 data 1 (lane 0)  C25 1    PT107A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[38]   SRAM 1 data 2 (lane 0)  B25 1    PT105B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[39]   SRAM 1 data 3 (lane 0)  A25 1    PT105A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[40]   SRAM 1 data 4 (lane 0)  F24 1    PT103B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[41]   SRAM 1 data 5 (lane 0)  D24 1    PT103A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[42]   SRAM 1 data 6 (lane 0)  C24 1    PT101B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[43]   SRAM 1 data 7 (lane 0)  A24 1    PT101A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[44]   SRAM 1 data 8 (lane 1)  E23 1    PT98A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[45]   SRAM 1 data 9 (lane 1)  D23 1    PT96B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[46]   SRAM 1 data 10 (lane 1) C23 1    PT96A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[47]   SRAM 1 data 11 (lane 1) B23 1    PT94B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[48]   SRAM 1 data 12 (lane 1) A23 1    PT94A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[49]   SRAM 1 data 13 (lane 1) F22 1    PT92B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[50]   SRAM 1 data 14 (lane 1) E22 1    PT92A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[51]   SRAM 1 data 15 (lane 1) D22 1    PT89B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[52]   SRAM 1 data 16 (lane 2) B22 1    PT87B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[53]   SRAM 1 data 17 (lane 2) A22 1    PT87A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[54]   SRAM 1 data 18 (lane 2) F20 1    PT85B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[55]   SRAM 1 data 19 (lane 2) D20 1    PT85A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[56]   SRAM 1 data 20 (lane 2) C20 1    PT83B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[57]   SRAM 1 data 21 (lane 2) A20 1    PT83A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[58]   SRAM 1 data 22 (lane 2) F19 1    PT80B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[59]   SRAM 1 data 23 (lane 2) E19 1    PT80A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[60]   SRAM 1 data 24 (lane 3) C19 1    PT78A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[61]   SRAM 1 data 25 (lane 3) B19 1    PT76B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[62]   SRAM 1 data 26 (lane 3) A19 1    PT76A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[63]   SRAM 1 data 27 (lane 3) F18 1    PT74B  IO_TYPE=LVCMOS25 SLEWRATE=FAST GR_PCLK1_1
sram_dq[64]   SRAM 1 data 28 (lane 3) D18 1    PT74A  IO_TYPE=LVCMOS25 SLEWRATE=FAST GR_PCLK1_0
sram_dq[65]   SRAM 1 data 29 (lane 3) C18 1    PT71B  IO_TYPE=LVCMOS25 SLEWRATE=FAST PCLKC1_0
sram_dq[66]   SRAM 1 data 30 (lane 3) A18 1    PT71A  IO_TYPE=LVCMOS25 SLEWRATE=FAST PCLKT1_0
sram_dq[67]   SRAM 1 data 31 (lane 3) F17 1    PT69B  IO_TYPE=LVCMOS25 SLEWRATE=FAST PCLKC1_1
sram_dq[68]   SRAM 1 data 32 (lane 0) F23 1    PT98B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[69]   SRAM 1 data 33 (lane 1) C22 1    PT89A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[70]   SRAM 1 data 34 (lane 2) D19 1    PT78B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[71]   SRAM 1 data 35 (lane 3) E17 1    PT69A  IO_TYPE=LVCMOS25 SLEWRATE=FAST PCLKT1_1
sram_ce_n[1]  SRAM 1 chip enable      F25 1    PT110B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_we_n[1]  SRAM 1 write enable     A26 1    PT112A IO_TYPE=LVCMOS25 SLEWRATE=FAST
============= ======================= === ==== ====== ============================== =============

8.6 SRAM 2
----------

The pins of SRAM 2 are listed in the following table.

============= ======================= ==== ==== ====== ============================== =============
Port          Signal                  Pin  Bank Site   Buffer                         Note
============= ======================= ==== ==== ====== ============================== =============
sram_clk[2]   SRAM 2 clock            AK29 4    PB116A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[40] SRAM 2 address 0        AG32 4    PB119B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[41] SRAM 2 address 1        AJ29 4    PB121A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[42] SRAM 2 address 2        AJ30 4    PB121B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[43] SRAM 2 address 3        AE32 3    PR92D  IO_TYPE=LVCMOS25 SLEWRATE=FAST LRC_GPLL0C_IN
sram_addr[44] SRAM 2 address 4        AD32 3    PR92C  IO_TYPE=LVCMOS25 SLEWRATE=FAST LRC_GPLL0T_IN
sram_addr[45] SRAM 2 address 5        AC32 3    PR92B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[46] SRAM 2 address 6        AB32 3    PR92A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[47] SRAM 2 address 7        AE31 3    PR89D  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[48] SRAM 2 address 8        AC31 3    PR89C  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[49] SRAM 2 address 9        AB31 3    PR89B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[50] SRAM 2 address 10       AC30 3    PR89A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[51] SRAM 2 address 11       AE30 3    PR86D  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[52] SRAM 2 address 12       AD30 3    PR86C  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[53] SRAM 2 address 13       Y32  3    PR86B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[54] SRAM 2 address 14       W31  3    PR86A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[55] SRAM 2 address 15       AD29 3    PR83D  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[56] SRAM 2 address 16       AC28 3    PR83C  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[57] SRAM 2 address 17       AB29 3    PR83B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[58] SRAM 2 address 18       AB30 3    PR83A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_addr[59] SRAM 2 address 19       AE29 3    PR80D  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[72]   SRAM 2 data 0 (lane 0)  AK31 4    PB105A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[73]   SRAM 2 data 1 (lane 0)  AL30 4    PB103B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[74]   SRAM 2 data 2 (lane 0)  AM30 4    PB103A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[75]   SRAM 2 data 3 (lane 0)  AJ32 4    PB101B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[76]   SRAM 2 data 4 (lane 0)  AK32 4    PB101A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[77]   SRAM 2 data 5 (lane 0)  AK28 4    PB98B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[78]   SRAM 2 data 6 (lane 0)  AL28 4    PB98A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[79]   SRAM 2 data 7 (lane 0)  AM29 4    PB96B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[80]   SRAM 2 data 8 (lane 1)  AG30 4    PB114B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[81]   SRAM 2 data 9 (lane 1)  AH30 4    PB114A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[82]   SRAM 2 data 10 (lane 1) AH28 4    PB112B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[83]   SRAM 2 data 11 (lane 1) AJ28 4    PB112A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[84]   SRAM 2 data 12 (lane 1) AG29 4    PB110B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[85]   SRAM 2 data 13 (lane 1) AG28 4    PB110A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[86]   SRAM 2 data 14 (lane 1) AL32 4    PB107B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[87]   SRAM 2 data 15 (lane 1) AM31 4    PB107A IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[88]   SRAM 2 data 16 (lane 2) AE28 3    PR80C  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[89]   SRAM 2 data 17 (lane 2) AE27 3    PR80B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[90]   SRAM 2 data 18 (lane 2) AD27 3    PR80A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[91]   SRAM 2 data 19 (lane 2) AD26 3    PR77D  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[92]   SRAM 2 data 20 (lane 2) AC26 3    PR77C  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[93]   SRAM 2 data 21 (lane 2) AB27 3    PR77B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[94]   SRAM 2 data 22 (lane 2) AB28 3    PR77A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[95]   SRAM 2 data 23 (lane 2) AC27 3    PR74D  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[96]   SRAM 2 data 24 (lane 3) W29  3    PR74B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[97]   SRAM 2 data 25 (lane 3) Y29  3    PR74A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[98]   SRAM 2 data 26 (lane 3) W28  3    PR71D  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[99]   SRAM 2 data 27 (lane 3) Y28  3    PR71C  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[100]  SRAM 2 data 28 (lane 3) Y27  3    PR71B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[101]  SRAM 2 data 29 (lane 3) Y26  3    PR71A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[102]  SRAM 2 data 30 (lane 3) W32  3    PR68D  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[103]  SRAM 2 data 31 (lane 3) V32  3    PR68C  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[104]  SRAM 2 data 32 (lane 0) AM28 4    PB96A  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[105]  SRAM 2 data 33 (lane 1) AJ31 4    PB105B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[106]  SRAM 2 data 34 (lane 2) AB26 3    PR74C  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_dq[107]  SRAM 2 data 35 (lane 3) U32  3    PR68B  IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_ce_n[2]  SRAM 2 chip enable      AK30 4    PB116B IO_TYPE=LVCMOS25 SLEWRATE=FAST
sram_we_n[2]  SRAM 2 write enable     AH32 4    PB119A IO_TYPE=LVCMOS25 SLEWRATE=FAST
============= ======================= ==== ==== ====== ============================== =============

8.7 Ethernet 0
--------------

The pins of Ethernet 0 are listed in the following table.

=============== ================ === ==== ===== ============================== ========
Port            Signal           Pin Bank Site  Buffer                         Note
=============== ================ === ==== ===== ============================== ========
rgmii_rxc[0]    Port 0 RXC       R7  6    PL47C IO_TYPE=LVCMOS25               PCLKT6_0
rgmii_rxd[0]    Port 0 RXD0      V6  6    PL56C IO_TYPE=LVCMOS25
rgmii_rxd[1]    Port 0 RXD1      V7  6    PL56D IO_TYPE=LVCMOS25
rgmii_rxd[2]    Port 0 RXD2      P2  6    PL59A IO_TYPE=LVCMOS25
rgmii_rxd[3]    Port 0 RXD3      P3  6    PL59B IO_TYPE=LVCMOS25
rgmii_rx_ctl[0] Port 0 RX_CTL    T7  6    PL47D IO_TYPE=LVCMOS25               PCLKC6_0
rgmii_txc[0]    Port 0 TXC       R3  6    PL59C IO_TYPE=LVCMOS25 SLEWRATE=FAST
rgmii_txd[0]    Port 0 TXD0      N1  6    PL62A IO_TYPE=LVCMOS25 SLEWRATE=FAST
rgmii_txd[1]    Port 0 TXD1      P1  6    PL62B IO_TYPE=LVCMOS25 SLEWRATE=FAST
rgmii_txd[2]    Port 0 TXD2      U2  6    PL62C IO_TYPE=LVCMOS25 SLEWRATE=FAST
rgmii_txd[3]    Port 0 TXD3      U3  6    PL62D IO_TYPE=LVCMOS25 SLEWRATE=FAST
rgmii_tx_ctl[0] Port 0 TX_CTL    T3  6    PL59D IO_TYPE=LVCMOS25 SLEWRATE=FAST
phy_mdc[0]      Port 0 MDC       R1  6    PL65A IO_TYPE=LVCMOS25 SLEWRATE=SLOW
phy_mdio[0]     Port 0 MDIO      T2  6    PL65B IO_TYPE=LVCMOS25 PULLMODE=UP
phy_reset_n[0]  Port 0 PHY reset W3  6    PL65C IO_TYPE=LVCMOS25 SLEWRATE=SLOW
=============== ================ === ==== ===== ============================== ========

8.8 Ethernet 1
--------------

The pins of Ethernet 1 are listed in the following table.

=============== ================ === ==== ===== ============================== ========
Port            Signal           Pin Bank Site  Buffer                         Note
=============== ================ === ==== ===== ============================== ========
rgmii_rxc[1]    Port 1 RXC       R26 3    PR47C IO_TYPE=LVCMOS25               PCLKT3_0
rgmii_rxd[4]    Port 1 RXD0      V27 3    PR56C IO_TYPE=LVCMOS25
rgmii_rxd[5]    Port 1 RXD1      V26 3    PR56D IO_TYPE=LVCMOS25
rgmii_rxd[6]    Port 1 RXD2      P31 3    PR59A IO_TYPE=LVCMOS25
rgmii_rxd[7]    Port 1 RXD3      P30 3    PR59B IO_TYPE=LVCMOS25
rgmii_rx_ctl[1] Port 1 RX_CTL    T26 3    PR47D IO_TYPE=LVCMOS25               PCLKC3_0
rgmii_txc[1]    Port 1 TXC       R30 3    PR59C IO_TYPE=LVCMOS25 SLEWRATE=FAST
rgmii_txd[4]    Port 1 TXD0      N32 3    PR62A IO_TYPE=LVCMOS25 SLEWRATE=FAST
rgmii_txd[5]    Port 1 TXD1      P32 3    PR62B IO_TYPE=LVCMOS25 SLEWRATE=FAST
rgmii_txd[6]    Port 1 TXD2      U31 3    PR62C IO_TYPE=LVCMOS25 SLEWRATE=FAST
rgmii_txd[7]    Port 1 TXD3      U30 3    PR62D IO_TYPE=LVCMOS25 SLEWRATE=FAST
rgmii_tx_ctl[1] Port 1 TX_CTL    T30 3    PR59D IO_TYPE=LVCMOS25 SLEWRATE=FAST
phy_mdc[1]      Port 1 MDC       R32 3    PR65A IO_TYPE=LVCMOS25 SLEWRATE=SLOW
phy_mdio[1]     Port 1 MDIO      T31 3    PR65B IO_TYPE=LVCMOS25 PULLMODE=UP
phy_reset_n[1]  Port 1 PHY reset W30 3    PR65C IO_TYPE=LVCMOS25 SLEWRATE=SLOW
=============== ================ === ==== ===== ============================== ========

8.9 Configuration flash
-----------------------

The pins of the configuration flash are listed in the following table.

============== ======================== === ==== ===== ================================================== ========================
Port           Signal                   Pin Bank Site  Buffer                                             Note
============== ======================== === ==== ===== ================================================== ========================
flash_cs_n     Flash select             AJ3 8    PB15A IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=SLOW HOLDN/DI/BUSY/CSSPIN/CEN
flash_mosi     Flash data in (D0)       AK2 8    PB11B IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=SLOW D0/MOSI/IO0
flash_miso     Flash data out (D1)      AJ2 8    PB11A IO_TYPE=LVCMOS33 PULLMODE=UP                       D1/MISO/IO1
flash_wp_n     Flash write protect (D2) AM2 8    PB9B  IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=SLOW D2/IO2
flash_hold_n   Flash hold (D3)          AL1 8    PB9A  IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=SLOW D3/IO3
flash_reload_n Reload, to PROGRAMN      AL3 8    PB18A IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=SLOW WRITEN
============== ======================== === ==== ===== ================================================== ========================

8.10 Crate slot
---------------

The pins of the crate slot are listed in the following table.

================ ===================== === ==== ===== ============================ ====
Port             Signal                Pin Bank Site  Buffer                       Note
================ ===================== === ==== ===== ============================ ====
geo_address_n[0] Slot bit 0, inverted  AB1 6    PL92A IO_TYPE=LVCMOS25 PULLMODE=UP
geo_address_n[1] Slot bit 1, inverted  AB2 6    PL89B IO_TYPE=LVCMOS25 PULLMODE=UP
geo_address_n[2] Slot bit 2, inverted  AB3 6    PL83A IO_TYPE=LVCMOS25 PULLMODE=UP
geo_address_n[3] Slot bit 3, inverted  AB4 6    PL83B IO_TYPE=LVCMOS25 PULLMODE=UP
geo_address_n[4] Slot bit 4, inverted  AB5 6    PL77A IO_TYPE=LVCMOS25 PULLMODE=UP
geo_parity_n     Slot parity, inverted AB6 6    PL77B IO_TYPE=LVCMOS25 PULLMODE=UP
================ ===================== === ==== ===== ============================ ====

.. generated pins end
