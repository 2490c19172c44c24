.. ===========================================================================
.. interface.rst : ports, link protocol, messages and registers
.. ===========================================================================

======================================
Six-Link Readout Buffer Card Interface
======================================

1 Overview
==========

The card receives event fragments on six LVDS links, stores them in three
external synchronous SRAMs and answers request and clear messages that arrive
over UDP on two gigabit Ethernet ports. This document gives everything that
can be seen at the pins, in the messages and in the registers, in enough detail
to verify the card from it. Sizes and derivations are in the specification.

Both Ethernet ports are equal. Port 0 is normally cabled to the level-2 farm
and port 1 to event building, but either port accepts every message.

2 Top-level ports
=================

The ports of ``card_top`` are listed in the following table. Bus indices are
link, lane, SRAM or Ethernet port numbers. Every LVDS port is the true pin of
its pair, and the complement pin is implied by the I/O standard. Pin numbers
and banks are given in the pin and bank plan.

=================== ====== ====== =========== ====================================
Port                Dir    Width  I/O type    Function
=================== ====== ====== =========== ====================================
clk_ref             in     1      LVCMOS25    25 MHz reference oscillator
board_reset_n       in     1      LVCMOS25    Board reset, active low
link_clk[n]         in     6      LVDS        Forwarded 150 MHz clock of link n
link_data[n][l]     in     6x4    LVDS        Data lane l of link n, 300 Mb/s
link_bp[n]          out    6      LVDS        Back-pressure pair of link n
sram_clk[s]         out    3      LVCMOS25    SRAM clock, 125 MHz
sram_addr[s]        out    3x20   LVCMOS25    SRAM word address
sram_dq[s]          inout  3x36   LVCMOS25    SRAM data, byte parity in bits 35:32
sram_ce_n[s]        out    3      LVCMOS25    SRAM chip enable, active low
sram_we_n[s]        out    3      LVCMOS25    SRAM write enable, active low
rgmii_rxc[p]        in     2      LVCMOS25    RGMII receive clock, 125 MHz
rgmii_rxd[p]        in     2x4    LVCMOS25    RGMII receive data, DDR
rgmii_rx_ctl[p]     in     2      LVCMOS25    RGMII receive control, DDR
rgmii_txc[p]        out    2      LVCMOS25    RGMII transmit clock, 125 MHz
rgmii_txd[p]        out    2x4    LVCMOS25    RGMII transmit data, DDR
rgmii_tx_ctl[p]     out    2      LVCMOS25    RGMII transmit control, DDR
phy_mdc[p]          out    2      LVCMOS25    PHY management clock, 2.5 MHz
phy_mdio[p]         inout  2      LVCMOS25    PHY management data (IEEE 802.3 clause 22)
phy_reset_n[p]      out    2      LVCMOS25    PHY reset, active low
flash_cs_n          out    1      LVCMOS33    Configuration flash select, active low
flash_mosi          out    1      LVCMOS33    Flash data in (D0)
flash_miso          in     1      LVCMOS33    Flash data out (D1)
flash_wp_n          out    1      LVCMOS33    Flash write protect (D2), held high
flash_hold_n        out    1      LVCMOS33    Flash hold (D3), held high
flash_reload_n      out    1      LVCMOS33    To PROGRAMN, low only while reloading
geo_address_n       in     5      LVCMOS25    Crate slot, inverted, pulled up on the
                                              card (slot s = inverse of the pins)
geo_parity_n        in     1      LVCMOS25    Slot parity, odd over all six pins
=================== ====== ====== =========== ====================================

3 Link protocol
===============

3.1 Lanes and bit order
-----------------------

A link has four data lanes at 300 Mb/s and a forwarded 150 MHz clock whose
edges are nominally aligned with the data transitions. Each clock cycle carries
one bit on the rising edge and one on the falling edge of every lane, eight
bits in all. The link is one serial stream of 34-bit blocks, sent most
significant bit first and striped over the lanes. In cycle *t*, lane *l*
carries stream bit 8t+2l on the rising edge and stream bit 8t+2l+1 on the
falling edge. Blocks follow one another without gaps, so 17 cycles carry four
blocks.

3.2 Blocks
----------

A block is a 2-bit sync header followed by a 32-bit payload. The header is 01
for a data block and 10 for a control block. Headers 00 and 11 are invalid. A
control block carries its type in payload bits 31:24. The types are chosen
with a Hamming distance of four between any two.

========= ====== =========================================================
Type      Code   Payload bits 23:0
========= ====== =========================================================
IDLE      0x1E   Zero
TRAIN     0x2D   0x567ACE
BOF       0x33   Zero
EOF       0x4B   Number of data blocks in the fragment, CRC block excluded
========= ====== =========================================================

The TRAIN block 0x22D567ACE differs from each of its 33 rotations in at least
12 bit positions. The 34-bit sequence that it leaves on each lane differs from
each rotation of itself in at least 12 positions, whether blocks start on even
or odd stream bits. ``tools/train_pattern.py``
derives and checks these figures.

A fragment is sent as a BOF block, its data blocks, one data block holding the
CRC-32 of the fragment's data payloads, and an EOF block. The CRC uses the
polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection and a final
inversion, over each 32-bit payload from bit 31 down to bit 0. A source sends
zero or more IDLE blocks between fragments. The receiver never passes the CRC block on.

3.3 Back-pressure pair
----------------------

The card drives the back-pressure pair in one of three states. A source must
act on a state within its reaction time, which the specification assumes to
be 1 us.

============ ================================ ==================================
State        Waveform                         Source action
============ ================================ ==================================
Send         Steady low                       Send fragments and IDLE blocks
XOFF         Steady high                      Send IDLE from the next block
                                              boundary, finish no fragment
Train        Square wave, 64 core cycles      Send TRAIN blocks only
             per period (1.406 MHz)
============ ================================ ==================================

A level counts as steady once it has held for 0.75 us. A source that sees
XOFF in the middle of a fragment stops after the current block and resumes
the same fragment at the next block when the pair returns to Send.

3.4 Training and lock
---------------------

The card requests training after power-up, after every loss of block lock and
after a link's clock returns. During training each lane is centred with its
input delay by an eye scan on the TRAIN sequence and aligned by bit slip and
cycle delay. The link locks only at the offset where the complete TRAIN block
matches on eight successive blocks. Once locked, it checks the sync header of
every block in consecutive, non-overlapping windows of 64 blocks, and a window
with 16 or more invalid headers drops the lock. The card
then requests training again. A locked link is released to Send after 64
further TRAIN blocks. Training on a clean link completes within 200 us.

3.5 Clock loss
--------------

A link whose forwarded clock stops for more than 1 us is flagged as clock
lost. Every complete fragment received before the loss is stored normally, and
the fragment still open is closed with the link-error flag. The link is held in
reset until its clock returns, and it then trains and rejoins without any
register access.

4 Fragment format and checks
============================

4.1 ROD fragment
----------------

Fragments follow the ROD fragment of the event format in the reference
document (*Evaluation of an FPGA and PCI Bus based Readout Buffer for the
ATLAS Experiment*, section 1.4). The card fixes the header as follows. The
fragment length is the card's addition to the header-size word.

====== ============================================================
Word   Contents
====== ============================================================
0      Start-of-header marker 0xEE1234EE
1      Bits 31:16 fragment length in words, bits 15:0 header size (9)
2      Format version
3      Source ID
4      Run number
5      Level-1 ID
6      Bunch-crossing ID
7      Level-1 trigger type
8      Detector event type
...    Status and data elements
L-3    Number of status elements
L-2    Number of data elements
L-1    Status block position
====== ============================================================

The fragment length *L* includes header and trailer, so a fragment holds
between 12 and 2048 words.

4.2 Checks and flags
--------------------

The input handler stores every fragment, and a fault sets a flag in its
directory entry instead of dropping it. The flags are given below, with the
bit of the ROB fragment status word (section 6.3) that reports each.

================== ===== ==================================================
Flag               Bit   Set when
================== ===== ==================================================
Overrun            30    More words arrive than the header length, or more
                         than 2048. Words past 2048 are discarded.
Missing trailer    29    The fragment ends before its header length
Link error         28    CRC error, invalid header or type, loss of lock or
                         clock loss inside the fragment
Held slot          27    Its 12-bit key found a valid entry
Header error       26    Bad marker, header size other than 9, or a length
                         outside 12 to 2048
Length mismatch    25    Word count equals the header length but the trailer
                         does not give L = 12 + status + data elements
Write lost         23    Its SRAM write was cut by an SRAM-domain reset
================== ===== ==================================================

A fragment whose header length cannot be read has no length check. A BOF that
arrives inside a fragment closes the open fragment with the missing-trailer
flag and starts a new one. Data blocks outside a fragment are counted as
decode errors and discarded.

A fragment that ends before its level-1 ID (word 5) has arrived has no ID.
It is kept as an orphan, which no request or clear can find. Orphans are
reported in the error log and counted, and the ORPHAN_RELEASE register frees
them.

5 Messages
==========

5.1 Transport
-------------

Messages are UDP datagrams over IPv4 to the port's own IP address. Requests
and clears go to UDP port 50000 and register access to UDP port 50001. Every
reply is sent from the port that received the message to the sender's MAC
address, IP address and UDP port. Words are 32 bits, most significant byte
first. Each port answers ARP requests for its IP address and ICMP echo
requests. Frames with a bad FCS, a bad IPv4 header checksum, IPv4 options or
fragments, or another destination are dropped and counted. A UDP checksum is
not checked, and replies carry a zero UDP checksum.

5.2 Request layout
------------------

Every message begins with the three words of the request layout of the
reference document (section 3.2.6, Table 3.1).

====== =============================================================
Word   Contents
====== =============================================================
0      Bits 31:24 ROL ID, 23:16 zero, 15:8 sequence number, 7:0 service
1      Address field, returned unchanged in the reply
2      Extended address field, returned unchanged in the reply
3...   Data field
====== =============================================================

The services are listed in the following table.

======= ================== ====================================== ========
Service Name               Data field                             UDP port
======= ================== ====================================== ========
0x01    Get fragment       Level-1 ID                             50000
0x10    Clear              Count N (1 to 256), then N level-1 IDs 50000
0x20    Register read      Count N (1 to 64), then N addresses    50001
0x21    Register write     Count N (1 to 64), then N address and  50001
                           value pairs
======= ================== ====================================== ========

For Get fragment, a ROL ID from 0 to 5 names one link and 0xFF names all six.
A clear always acts on all six links, and its ROL ID is ignored. A message of
another service, another ROL ID, a count out of range or a length that does
not match its count gets a bad-message reply. A reply header field taken
from a partial last word of a message is undefined.

5.3 Reply header
----------------

Every reply datagram begins with five words.

====== ==============================================================
Word   Contents
====== ==============================================================
0      Bits 31:24 ROL ID, 23:16 status, 15:8 sequence number,
       7:0 service with bit 7 set
1      Address field of the message
2      Extended address field of the message
3      Bits 31:16 datagram index from 0, 15:0 datagram count
4      Total reply words after the header, over all datagrams
====== ==============================================================

The status codes are listed in the following table.

====== ===================================================================
Status Meaning
====== ===================================================================
0      Done
1      Busy, send again. The port already holds 16 outstanding requests,
       or the message found no room in the port's message FIFO.
2      Bad message
3      Not ready, sent while the core is in reset or sweeping its
       directories
4      Lost, send again. The request was accepted, but a core or
       SRAM-domain reset ended its job, or the receive clock of the port's
       PHY stopped, before the whole reply was sent.
5      Done, with an SRAM parity error on a word of the reply that was found
       after the datagram holding its ROB status word had left
6      Refused, a register access was refused (section 5.7), on UDP port
       50001 only
====== ===================================================================

Every accepted request of the get-fragment or clear service gets exactly one
reply whose last datagram carries status 0, 5 or 4, or one busy or bad-message
reply. A status-4 reply is a single datagram of the five header words with
datagram index 0, count 1 and total 0. Header words 1 and 2 are zero when
the request did not carry them. It is sent within 500 us after the
reset that ended the job is released, after any datagrams of the cut reply
that had already left, and no datagram of the cut reply follows it. A reply
datagram that a port cannot send because the receive clock of its PHY has
stopped ends its reply in the same way, and the status-4
reply is sent within 600 us after the receive clock runs again. A clear
answered with status 4 may have been applied to some or all of its IDs.
Sending it again is safe, because an ID that is no longer held is reported
as not found. Status 5
is carried in the header of the last datagram of the reply. Each port holds
at most 32 messages of UDP port 50000 whose replies have not been sent. A
further message is dropped without a reply and counted in UDP_DROPS.

A message of UDP port 50000 that finds too few free words in the port's
message FIFO is answered at once by the MAC with a header-only busy reply,
laid out as the status-4 reply, and counted in ROOM_BUSY. The FIFO holds 512
words. A message takes 4 words plus one word for every 4 bytes of UDP
payload, so a get-fragment request takes 8 words and a clear of N IDs takes
8 + N words. A clear of 256 IDs (264 words) is therefore answered busy
while more than 248 words wait in the FIFO, such as the IDs of a clear of
256 IDs that the engine has not yet taken. The free words can read up to
10 words low just after the engine has read from the FIFO. A busy reply
that an SRAM-domain reset clears before it is sent is not repeated.

A reply longer than 363 words is split into datagrams of 363 words, the last
one shorter, so no frame exceeds 1500 bytes of IP packet. The datagrams of one
reply are sent in order and never interleaved with another reply of the same
port made by the core. Replies that the MAC makes itself, busy for lack of
room and status 4, may leave between the datagrams of another reply of the
port.

5.4 Fragment reply
------------------

A get-fragment reply for one link carries one ROB fragment. Its header is
laid out after the ROB header of the reference document (section 3.2.7),
with the following contents.

====== ==============================================================
Word   Contents
====== ==============================================================
0      Start-of-header marker 0xDD1234DD
1      Total ROB fragment size in words (15 plus stored words)
2      Header size, 15
3      Format version (ROD word 2)
4      Source ID (ROD word 3)
5      Number of status elements, 2
6      Fragment status (section 6.3)
7      ROB status: bits 31:16 free pages of the link, 15:8 link number
8      Offset of the ROD fragment, 15
9      Number of fragment-specific elements, 5
10     Level-1 ID of the request
11     Bunch-crossing ID (ROD word 6)
12     Level-1 trigger type (ROD word 7)
13     Detector event type (ROD word 8)
14     Run number (ROD word 4)
====== ==============================================================

The stored words follow, exactly as received. When the fragment is absent,
words 3, 4 and 11 to 14 are zero, the size is 15 and status bit 31 is set.
A request never returns a fragment whose full level-1 ID differs from the
requested one.

5.5 Event reply
---------------

A get-fragment request for all six links is answered with one ROS fragment:
a 9-word ROS header followed by six ROB fragments in link order, each built as
in section 5.4, an absent link giving a 15-word ROB fragment.

====== ==============================================================
Word   Contents
====== ==============================================================
0      Start-of-header marker 0xCC1234CC
1      Total ROS fragment size in words
2      Header size, 9
3      Format version, 0x03010000
4      Source ID, the card ID register
5      Number of status elements, 1
6      Status, bits 5:0 links whose fragment is absent
7      Number of ROB fragments, 6
8      Level-1 ID of the request
====== ==============================================================

5.6 Clear reply
---------------

A clear is answered once all its IDs have been applied. The reply payload is
the number M of IDs not found on at least one link, followed by M pairs of
words: the ID and its mask of links (bits 5:0) where it was not found.

The reply to a clear of N IDs leaves the port within 65 us + 6.4 us x N after
the clear message has been received, at the rated input and request rates
and with the collision store of every link full, and within 65 us + 0.2 us x
N with an empty store. Each ID searches the collision store of each link at
most once (5.7 us), the six links search in parallel, and the fixed part
covers one reply of five datagrams ahead of the clear on the same port. Each
further full datagram of replies ahead of the clear on its port moves the
bound by 12.3 us, and random requests at the rated rates can put two replies
there. A clear that waits behind an earlier clear of the same port adds that
clear's time. The derivation is given in the specification (request engine, clear
reply time).

5.7 Register replies
--------------------

A register read is answered with the count N and then N values. A register
write is answered with the count N after all writes are done. A read of an
unused address returns 0xDEADBEEF. Register access is served only on port
50001, on either Ethernet port.

An access that the unit behind it refuses (section 8.4) ends its message. The
reply then carries status 6 (Refused), and its count is the number of
accesses made before the refused one, followed for a read by their values.
The accesses after the refused one are not made.

6 Buffer behaviour at the ports
===============================

6.1 Outcomes where operations meet
----------------------------------

The directory of each link executes inserts, lookups and clears one at a time
in the order in which it accepts them, and each operation sees the result of
every earlier one. The outcomes for operations that meet on one ID or one
resource are given below.

======================================= ======================================
Case                                    Outcome
======================================= ======================================
Request before the fragment's data is   Absent reply. The entry is inserted
written to the SRAM                     only after the SRAM has written the
                                        fragment's last word.
Insert and lookup of one ID in the same Order is free. The lookup returns
cycle or close together                 either absent or the whole fragment.
Insert and clear of one ID close        Order is free. A clear that runs first
together                                reports the ID not found and the
                                        fragment stays held.
Clear while a reply reads the pages     The reply completes with the stored
                                        data. The pages are freed after every
                                        reply accepted on either port before
                                        the clear has completed.
Two clears of one ID                    The first frees the pages, the second
                                        reports not found.
Requests for one ID from both ports     Both are served, in any order, each
                                        with the full fragment.
A 17th outstanding request on a port    Busy reply in message order, no
                                        lookup
Two held fragments with the same full   A request returns the one in the
ID                                      primary entry, else the collision
                                        entry with the lowest index. A clear
                                        frees every fragment held under the
                                        ID.
Two fragments sharing a 12-bit key      The second carries the held-slot flag
                                        in the collision store. Each is found
                                        only by its own full ID.
Collision store full, or a key with 15  The link stops taking words and
collisions                              raises XOFF. Nothing is overwritten.
                                        XOFF is raised as soon as all 512
                                        slots are in use, whatever the key of
                                        the next fragment.
Free-page FIFO empty                    The link stops taking words and
                                        raises XOFF.
======================================= ======================================

6.2 Page accounting
-------------------

Each link owns 1024 pages. At every cycle, the free pages plus the pages of
the open fragment, of the directory and collision-store entries, of orphans
and of the deferred-free queue equal 1024. The free-page level is reported in
every ROB status word and in the link status register.

6.3 Fragment status word
------------------------

The fragment status word of a ROB header carries the following bits. All
other bits are zero.

===== ==============================================
Bit   Meaning
===== ==============================================
31    Fragment not found
30    Overrun
29    Missing trailer
28    Link error
27    Held slot (collision)
26    Header error
25    Length mismatch
24    SRAM parity error on a word of this ROB fragment
      found before its ROB status word left (else reply status 5)
23    Write lost
===== ==============================================

7 Resets
========

Each clock domain has its own reset and can be reset alone through the
RESET_CONTROL register. No port accepts a transfer while the logic behind it
is in reset, and a message that arrives then waits or is answered with the
not-ready status. The effect of each reset is seen as follows.

============= ===============================================================
Domain reset  Seen at the ports
============= ===============================================================
Link *n*      Open fragment closed with the link-error flag, link retrains,
              other links unaffected
Core          Every stored fragment is discarded, replies in progress are
              stopped at a datagram boundary, every request accepted before
              the reset and not yet answered gets a status-4 reply,
              requests get not-ready replies
              until the directory sweep, the page refill and any aborted reply
              have ended (about 23 us), every link is held
              in XOFF until then. On a port whose receive clock is
              stopped, the status-4 replies follow within 600 us after
              the clock runs again, even when the reset has ended before.
SRAM          Replies in progress are stopped, every request accepted and
              not yet answered gets a status-4 reply, fragments whose data
              was not yet written are stored with the write-lost flag. The
              PHY resets are not touched. On a port whose receive clock is
              stopped, the status-4 replies follow as for a core reset.
RX *p*        Frames in progress on port *p* are dropped. Requests accepted
              on port *p* before the reset and not yet answered get no
              reply, and their late replies are dropped. A datagram already
              on the wire when the reset takes effect is completed. Apart from a
              reload of the device, this is the one case in which an
              accepted request goes unanswered.
Register bus  Counters return to zero, configuration returns to defaults,
              the error log is emptied. The ports keep their addresses
              during the reset and the settings load that follows it, and
              take the loaded or derived addresses, and the loaded age
              limit, once the load ends (section 9.1). An armed reload
              that has not yet pulsed is cancelled.
              A reset from RESET_CONTROL leaves the PHY reset pins to
              PHY_CONTROL, which returns to 0. A board reset or a lost
              lock of PLL 0 holds the PHYs in reset for 10 ms.
============= ===============================================================

A register bus reset requested through RESET_CONTROL bit 10 starts once the
reply to the write has been passed to the MAC, and it lasts 1.34 us. The MAC
sends that reply normally. Writes that follow bit 10 in the same message are
made and then undone by the reset, so bit 10 should be the last write of its
message. A management message that arrives while the reset is pending or
asserted, or while the settings load after it, waits in the management FIFO
of its port and is answered after the load, with the loaded settings. No
management message is dropped while the FIFO has room (section 9.1). Data
messages are served throughout, and ARP and ICMP requests are served except
during the load and for 1.28 us after it. The port addresses change once,
within 1 us after the load ends.

A reload of the device (section 9.2) ends every reply in progress and loses
every stored fragment. Requests accepted and not yet answered get no reply,
so the farm stops its traffic to a card before it reloads it.

8 Registers
===========

Registers are 32 bits wide at 16-bit word addresses. Counters are 32 bits,
wrap at the top and return to zero only with a reset of the register bus.
Events are not counted while the register bus is in reset, nor for up to
three cycles of their own clock after it ends, while the counter bridges of
each domain leave their reset.
The global registers are listed below.

======= ================= ==== ==============================================
Address Name              Type Contents
======= ================= ==== ==============================================
0x0000  CARD_ID           RO   0x524F4236
0x0001  VERSION           RO   Design version
0x0002  RESET_CONTROL     WO   Writing 1 resets a domain: bits 5:0 link,
                               6 core, 7 SRAM, 8 RX 0, 9 RX 1, 10 register
                               bus after the reply (section 7)
0x0003  STATUS            RO   Bit 0 PLL 0 lock, bit 1 PLL 1 lock, bits 25:16
                               domains in reset, same order as RESET_CONTROL
                               bits 9:0
0x0004  TEST_GENERATOR    RW   Bits 5:0 link enable, bits 27:16 fragment
                               length in words (12 to 2048)
0x0005  AGE_OUT_LIMIT     RW   Age limit in microseconds, 0 disables
0x0006  ERROR_LOG_LEVEL   RO   Entries waiting in the error log
0x0007  ERROR_LOG_POP     RO   Oldest entry, read removes it: bits 31:28
                               code, 27:24 link, 23:16 repeats, 9:0 head
                               page of an age report (section 8.1)
0x0008  ORPHAN_RELEASE    WO   Bits 5:0 frees the orphans of each link
0x0009  ERROR_LOG_ID      RO   Level-1 ID of the entry last popped
0x000A  ERROR_LOG_AGE     RO   Bits 14:0 age in microseconds of the age
                               report last popped. For code 13, bit 11
                               Ethernet port and bits 10:0 word offset.
                               Else 0
0x000B  ERROR_LOG_LOST    RO   Entries lost, counter
0x000C  PHY_CONTROL       RW   Bit p holds PHY p in reset, default 0
0x000D  MDIO_COMMAND      WO   Starts an MDIO frame: bit 29 port, bit 28
                               read, 25:21 PHY address, 20:16 PHY register,
                               15:0 write data
0x000E  MDIO_STATUS       RO   Bit 31 busy, bit 30 no response to the last
                               read, 15:0 data of the last read
0x000F  ERROR_LOG_LAST_ID RO   Level-1 ID of the last fragment merged into
                               the entry last popped, equal to ERROR_LOG_ID
                               for a single entry
0x0010  PORT0_MAC_HIGH    RW   MAC address bits 47:32, default 0x0200
0x0011  PORT0_MAC_LOW     RW   MAC address bits 31:0, default 0x00000010
0x0012  PORT0_IP          RW   IPv4 address, default 10.0.0.10
0x0014  PORT1_MAC_HIGH    RW   Default 0x0200
0x0015  PORT1_MAC_LOW     RW   Default 0x00000011
0x0016  PORT1_IP          RW   Default 10.0.0.11
0x0018  SRAM_WINDOW_ADDR  RW   Bits 21:20 SRAM (0 to 2), 19:0 word address.
                               A write starts a read of the word
0x0019  SRAM_WINDOW_DATA  RO   Bits 31:0 of the word read
0x001A  SRAM_WINDOW_STATE RO   Bit 31 done since the last address write,
                               bit 4 parity error, bits 3:0 parity bits
======= ================= ==== ==============================================

Each link *n* has 32 registers from 0x0100 + 0x20 *n*.

====== ================= ====================================================
Offset Name              Contents
====== ================= ====================================================
0x00   LINK_STATUS       Bit 0 clock present, 1 locked, 2 XOFF, 3 in reset,
                         4 training, bits 26:16 free pages
0x01   FRAGMENTS         Fragments stored
0x02   WORDS             Words stored, counted as each word is stored. A
                         fragment with no words is stored with length 0
                         and adds 0
0x03   CRC_ERRORS        Fragments with a CRC error
0x04   DECODE_ERRORS     Invalid headers, unknown types, stray data blocks
0x05   LOCK_LOSSES       Losses of block lock
0x06   RETRAINS          Completed trainings
0x07   CLOCK_LOSSES      Clock losses
0x08   XOFF_CYCLES       Core cycles with XOFF asserted
0x09   OVERRUNS          Fragments with the overrun flag
0x0A   MISSING_TRAILERS  Fragments with the missing-trailer flag
0x0B   HEADER_ERRORS     Fragments with the header-error flag
0x0C   LENGTH_MISMATCHES Fragments with the length-mismatch flag
0x0D   HELD_SLOTS        Fragments stored in the collision store under a
                         key that was already in use (held-slot flag)
0x0E   ORPHANS           Fragments stored without an ID
0x0F   INSERT_STALLS     Core cycles with an insert waiting on the store
0x10   HELD_PAGES        Pages held by entries, orphans and deferred frees
0x11   COLLISIONS        Collision-store entries in use
0x12   LANE_DELAYS       Input delay tap of lanes 3 to 0, a byte each
0x13   AGED_HELD         Fragments reported by the age-out scan and not
                         yet freed
====== ================= ====================================================

Each Ethernet port *p* has 32 registers from 0x0200 + 0x20 *p*.

====== ================= ====================================================
Offset Name              Contents
====== ================= ====================================================
0x00   PORT_STATUS       Bits 4:0 outstanding requests
0x01   REQUESTS          Get-fragment requests for one link
0x02   EVENT_REQUESTS    Get-fragment requests for all links
0x03   CLEARS            Clear messages
0x04   CLEAR_IDS         IDs in clear messages
0x05   NOT_FOUND         Absent links in replies and clear reports
0x06   BUSY              Busy replies for 16 outstanding requests
0x07   BAD_MESSAGES      Bad-message replies on UDP port 50000
0x08   RX_FRAMES         Frames received
0x09   FCS_ERRORS        Frames dropped for a bad FCS
0x0A   ARP_REPLIES       ARP replies sent
0x0B   ICMP_REPLIES      ICMP echo replies sent
0x0C   TX_FRAMES         Frames sent
0x0D   DATAGRAMS         Reply datagrams sent
0x0E   IP_DROPS          Frames dropped at the IPv4 checks
0x0F   UDP_DROPS         Datagrams dropped at the UDP checks
0x10   LOST_REPLIES      Status-4 replies sent
0x11   PARITY_REPLIES    Status-5 replies sent
0x12   ROOM_BUSY         Busy replies to messages that found no room in the
                         message FIFO
====== ================= ====================================================

8.1 Error log
-------------

Every entry carries a code, the link, the level-1 IDs of its first and last
fragment and, for an age report, the head page and the age. One read message
that reads ERROR_LOG_POP, then ERROR_LOG_ID, ERROR_LOG_LAST_ID and
ERROR_LOG_AGE, gets one whole entry, because the management server handles
one message at a time. The codes are listed below.

==== ============================ ==========================================
Code Cause                        Level-1 ID
==== ============================ ==========================================
1    Overrun                      Full ID of the fragment
2    Missing trailer              Full ID of the fragment
3    Link error                   Full ID of the fragment
5    Header error                 Full ID of the fragment
6    Length mismatch              Full ID of the fragment
7    Write lost                   Full ID of the fragment
8    Orphan (no ID)               0
9    Lock loss                    0
10   Clock loss                   0
11   Held past the age limit      Full ID of the fragment, with its head
                                  page and age
12   Orphan held past the age     0, with the head page and age of the
     limit                        orphan
13   Parity error found late in   Full ID of the fragment, with the port
     a reply                      and the word offset in ERROR_LOG_AGE
==== ============================ ==========================================

An entry of codes 1 to 10 that finds the waiting entry of its link with the
same code is merged into it, and the repeats field of the waiting entry is
raised by one (up to 255). The merged entry keeps the ID of its first
fragment in ERROR_LOG_ID and that of its last in ERROR_LOG_LAST_ID, so the
farm can name the ends of a burst of consecutive IDs. The IDs between them
are not kept. An entry that cannot be stored or merged is counted in
ERROR_LOG_LOST, so no entry is lost without a count. Age reports are never
merged and never lost. While the log is full they wait in the card and are
logged once it has room again. A single entry has 0 repeats and equal IDs. A
read of ERROR_LOG_POP on an empty log returns 0 and sets ERROR_LOG_ID,
ERROR_LOG_LAST_ID and ERROR_LOG_AGE to 0.

An entry of code 13 is made for an SRAM parity error found after the
datagram holding the ROB status word of its fragment has left, the case that
ends a reply with status 5 (section 5.3). It is made as the word is read, so
a reply cut by a reset can leave an entry without a status-5 reply. The
entry names the fragment that held the bad word by its level-1 ID and link,
and gives the Ethernet port of the reply and the offset of the bad word in
the ROD fragment (0 is the start-of-header marker). One entry is made for
the first such word of each link in a reply. Entries of code 13 are never
merged and have 0 repeats.

8.2 PHY management
------------------

The PHY reset pins are low during the board reset and for 10 ms after it,
and while the bit of their port in PHY_CONTROL is set. A loss of lock of the
PLL of the register bus clock resets them as the board reset does. No domain
reset of RESET_CONTROL pulses them, but a register bus reset through bit 10
clears PHY_CONTROL and so releases a PHY that it held. MDC is low between
frames. MDIO frames follow IEEE 802.3 clause 22 at an MDC of 2.5 MHz. A
command written while MDIO_STATUS shows busy is ignored. The link state of a
port is read from bit 2 of PHY register 1.

8.3 SRAM window
---------------

The SRAM window reads any word of the three SRAMs for diagnostics. A write of
SRAM_WINDOW_ADDR starts the read, which takes its turn with the replies and
the writes of that SRAM and is done within 10 us at the rated load. The
window never writes the SRAM. A read of SRAM 3, or one cut by an SRAM-domain
reset, never sets the done bit, and the next address write starts a new read.
An address written while a read is in flight is read after it, and only the
read of the last address written sets the done bit.

8.4 Configuration flash
-----------------------

The flash unit is reached through the registers below and a page buffer of
64 words at 0x0080 to 0x00BF. A buffer word holds four flash bytes, the
byte at the lowest address in bits 31:24.

======= ================= ==== ==============================================
Address Name              Type Contents
======= ================= ==== ==============================================
0x0040  FLASH_ADDRESS     RW   Bits 23:0 byte address of the next command
0x0041  FLASH_LENGTH      RW   Bits 24:0 bytes covered by a CRC command
0x0042  FLASH_COMMAND     WO   Bits 3:0 command, see below
0x0043  FLASH_STATUS      RO   Bit 31 busy, 30 last access refused, 29
                               settings loaded since the last reset, 28
                               settings taken from the parameter sector (0
                               derived), 27 geographic parity good, 26 last
                               command ended normally, 25 last command or
                               load timed out, 24 flash capacity other than
                               16 MB (writes refused), 23 reload armed,
                               bits 19:16 last command, 7:0 flash status
                               register 1 as last read
0x0044  FLASH_CRC         RO   CRC-32 of the last CRC command
0x0045  FLASH_ID          RO   Bits 23:0 manufacturer, type and capacity
0x0046  FLASH_UID_HIGH    RO   Unique ID bits 63:32
0x0047  FLASH_UID_LOW     RO   Unique ID bits 31:0
0x0048  FLASH_REFUSED     RO   Refused commands and reloads, counter
0x0049  RELOAD_KEY        WO   Key 0x52454C44 arms the next write of RELOAD
0x004A  RELOAD            WO   Any value reloads the device when armed
0x004B  SLOT              RO   Bits 4:0 slot s, bit 5 parity pin, bit 8
                               parity good
0x0080  FLASH_BUFFER      RW   64 words, 0x0080 to 0x00BF
======= ================= ==== ==============================================

The commands of FLASH_COMMAND are listed below. Each starts at once and runs
in the background, and FLASH_STATUS shows busy until it ends.

======= ============== ========================================================
Command Name           Action
======= ============== ========================================================
1       Read page      Reads 256 bytes from FLASH_ADDRESS into the buffer
2       Program page   Programs the buffer at FLASH_ADDRESS, page-aligned, in
                       the update slot
3       Erase sector   Erases the 4 kB sector at FLASH_ADDRESS, in the update
                       slot
4       Erase block    Erases the 64 kB block at FLASH_ADDRESS, in the update
                       slot
5       CRC            CRC-32 over FLASH_LENGTH bytes from FLASH_ADDRESS,
                       result in FLASH_CRC
6       Store settings Writes the kept settings into the parameter sector
7       Load settings  Loads the kept settings from the parameter sector, as
                       after a reset
======= ============== ========================================================

A command copies FLASH_ADDRESS and FLASH_LENGTH when it is written, checks
the copy and sends the copy to the flash. The unit is busy from the command
write until the command has ended, the flash included, and from an armed
RELOAD write until the reload pulse. While the unit is busy, a write of
FLASH_COMMAND, FLASH_ADDRESS, FLASH_LENGTH or RELOAD and any access of
FLASH_BUFFER is refused. A write of FLASH_COMMAND is also refused for another
command number, for a program or erase whose address is not aligned or lies
outside the update slot, for a program, erase or store when the capacity
byte of FLASH_ID is not 0x18 (16 MB), for a program when not all 64 buffer
words have been written since the last program, read page or reset, and for
a read page while buffer words written since then have not been programmed.
A write of RELOAD that is not armed is refused. Every refused access is
counted in FLASH_REFUSED, sets bit 30 of FLASH_STATUS and makes the reply to
its register message carry status 6 (section 5.7).

Every wait on the flash's busy bit ends after 3 s. A command that times out
ends with bits 25 set and 26 clear. A settings load that times out derives
the addresses as for a blank record, with a unique ID of zero because the
flash could not be read, and FLASH_ID then reads 0, so every write stays
refused until a load succeeds. A reload whose wait times out ends without a
pulse. FLASH_STATUS shows busy during every load, bit 29 is clear from the
start of a load to its end, and bit 23 is set only while an armed reload
waits.

The reload key arms only the register access that directly follows it in
the same message. Any other access in between, and the end of the message,
disarm it. An armed reload waits 1 ms, so that the reply to its message
leaves the MAC, then waits until the flash's busy bit is clear, and then
pulses the reload pin for 10 us.

The outcomes where accesses meet on the flash unit are listed below. The
management server serves one message at a time, so two accesses never meet
inside one register cycle.

================================== =============================================
Accesses                           Outcome
================================== =============================================
Command while another runs         Refused, status 6, the running command goes
                                   on
Buffer access while a command runs Refused, status 6
Buffer writes from two hosts       Words are taken in the order of their
between programs                   messages, and a program uses the last word
                                   written to each buffer address. One host at
                                   a time updates a card.
Read page between the buffer       Refused, status 6, the buffer keeps its words
writes and the program
Register bus reset between the     Buffer words count as not written, the
buffer writes and the program      program is refused, status 6
Settings load or store against the The load and store never use the buffer
buffer
Register write of a kept setting   The load writes the kept registers at its
during a load command              end. Management messages wait during the
                                   load, so only a write in the message that
                                   started the load, after the command, is
                                   overwritten
Kept-setting write during a store  The store writes the values copied at its
                                   command write
================================== =============================================

The CRC is the CRC-32 of IEEE 802.3 over the bytes in address
order, with the initial value and final inversion of all ones, and equals
the CRC-32 of common software libraries over the same bytes. A CRC over 4 MB
takes about 2.7 s.

9 Configuration flash and image update
======================================

9.1 Flash map
-------------

The configuration flash holds 16 MB. Its regions are listed below.

===================== ========== ============================================
Bytes                 Region     Use
===================== ========== ============================================
0x000000 to 0x3FFFFF  Golden     Image loaded at power-up, never written by
                                 the card
0x400000 to 0x7FFFFF  Update     Image loaded by a reload
0x800000 to 0xFEEFFF  Unused     Read only
0xFEF000 to 0xFEFFFF  Parameters Settings record, written only by the store
                                 command
0xFF0000 to 0xFFFFFF  Reserved   Kept for the device's multi-boot jump
                                 table, never written by the card
===================== ========== ============================================

The settings record is ten words at 0xFEF000, most significant byte first.

====== ===========================================================
Word   Contents
====== ===========================================================
0      Marker 0x524F4253
1      Layout version, 1
2      Bits 15:0 port 0 MAC address bits 47:32, bits 31:16 zero and ignored
3      Port 0 MAC address bits 31:0
4      Port 0 IPv4 address
5      Bits 15:0 port 1 MAC address bits 47:32, bits 31:16 zero and ignored
6      Port 1 MAC address bits 31:0
7      Port 1 IPv4 address
8      AGE_OUT_LIMIT
9      CRC-32 of words 0 to 8, as for the CRC command
====== ===========================================================

The kept settings are the MAC and IP addresses of both ports and the age
limit. After every register-domain reset the card loads them from the record.
A record whose marker, version or CRC does not match is not used, and the
card then derives its addresses from the 40-bit fold *f* of the unique ID
(the exclusive-or of unique-ID bits 39:0 with bits 63:40 placed at bits
23:0). The MAC address of port
*p* is 0x02, bits 39:1 of *f*, and *p*. The IP address is 10.*a*.*s*.(10 +
*p*), where *a* is bits 7:0 of *f* and *s* is the slot from the geographic
address pins, or bits 15:8 of *f* when their parity is wrong. Cards of one
crate differ in slot, and cards of different crates differ in *a* in all but
one case in 256, so a farm gives each card stored settings when it installs
it. The age limit then takes its default. FLASH_STATUS bit 28 tells which
source was used.

While the settings load, after the board reset, after every register bus
reset and during a load command, management messages wait in the management
FIFO of their port and ARP and ICMP requests are dropped and counted in
IP_DROPS. Data messages are served throughout, at the addresses that the port
held before. The load ends about 41 us after the reset with a ready flash,
and at most 2 s after it when the reset cut a block erase (3 s with a flash
that never leaves busy). Management messages that find the FIFO full during
such a long load are dropped and counted in UDP_DROPS. The end of the load
is passed to the management server and to the MACs 1.28 us late, when the
loaded addresses have reached the receive and transmit sides of both MACs,
so they are in place before the first ARP or management reply.

9.2 Boot
--------

At power-up the device loads the golden image from address 0 (configuration
mode master SPI). Both images are built from the same sources with the next
boot address set to the update slot (0x400000), which enables multi-boot. A
reload drives PROGRAMN low, and the device then loads the image at the next
boot address of the running image, the update slot. When the update slot is
blank or its image fails its CRC, the device falls back to the golden image.
This fallback is the behaviour of the device's configuration engine as its
documentation describes it and is an assumption to confirm on the board.
Open-source multi-boot tools place a jump table for the fallback in the last
256 bytes of the flash, so the top 64 kB block is reserved for it and the
card never writes there. A power cycle always returns to the golden image.
An armed reload waits until the flash is not busy, because the configuration
engine cannot read a flash that is erasing or programming.

The reload pin (flash_reload_n) is driven low only during the 10 us reload
pulse and is left floating otherwise. The board ties it to PROGRAMN, which
carries its own pull-up.

9.3 Image update
----------------

The host writes a new image into the update slot in the following steps. A
reply with status 6 means that the access was refused and was not made.

1. Read FLASH_STATUS until busy is clear.
2. For each 64 kB block of the slot that the image covers, write
   FLASH_ADDRESS and then FLASH_COMMAND = 4 in one message, and read
   FLASH_STATUS until busy is clear (at most 2 s each).
3. For each 256-byte page of the image, write the 64 words of FLASH_BUFFER in
   one message, then FLASH_ADDRESS and FLASH_COMMAND = 2 in a second message,
   and read FLASH_STATUS until busy is clear (at most 3 ms each). The last
   page is padded with 0xFF.
4. Write FLASH_ADDRESS = 0x400000, FLASH_LENGTH = the image length and
   FLASH_COMMAND = 5, read FLASH_STATUS until busy is clear, and compare
   FLASH_CRC with the CRC-32 of the image. A page can also be read back with
   FLASH_COMMAND = 1 and a read of the 64 buffer words.
5. Stop the data traffic to the card, then write RELOAD_KEY = 0x52454C44
   and RELOAD = 1 as the last two writes of one message. The reply leaves,
   and the device reconfigures 1 ms after the write once the flash is not
   busy. A register bus reset in that millisecond cancels the reload.

After each poll of steps 2 to 4 the host checks that bit 26 of FLASH_STATUS
is set, because a register bus reset clears it. A step cut by a lost
message, a register bus reset or a power loss is repeated from step 1, with
the erase of step 2, because a cut program or erase leaves its page or block
undefined. The golden region is never
written, so the card stays bootable at every step.

The settings are stored by writing the address and age-limit registers and
then FLASH_COMMAND = 6. The store copies the kept registers and their CRC
at the command write, erases the parameter sector and programs the record,
about 50 ms and at most 410 ms. A store cut by a reset or power
loss leaves the old record, a blank sector or a bad CRC. With the old record
the card comes up with the old settings, and otherwise with derived addresses
until the settings are stored again.
