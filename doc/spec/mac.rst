.. ===========================================================================
.. mac.rst : gigabit MAC with ARP, ICMP echo and UDP
.. ===========================================================================

8.1 Design
----------

Each Ethernet port has one MAC (``gmac``) on an RGMII PHY at 1000BASE-T. Lower
speeds are not supported. The receive side runs on the port's own RGMII
receive clock (RX domain). It checks every frame, answers ARP requests and
ICMP echo requests, and passes UDP datagrams for port 50000 to the request
engine in the core domain and datagrams for port 50001 to the register block.
The transmit side runs on the 125 MHz SRAM clock. It frames reply datagrams
from the reply assembler, management replies from the register block and the
ARP and ICMP replies of its own receive side, one whole frame at a time.

A frame is taken whole into a receive ring before any of it becomes visible.
Its words are written beyond a commit pointer while it arrives, and the
pointer moves over them only when the frame has ended with a good FCS and has
passed every check in section 8.3. A forwarder then copies each committed
message into its FIFO if the FIFO has room for all of it. Otherwise a request
for the engine is answered with a busy reply, and any other message is
skipped and counted as dropped. A message FIFO therefore never holds part of
a message.

A FIFO held in reset by its reset bridge is not a full FIFO. The forwarder
waits until it opens, and a message cut by a reset of the FIFO's far side is
copied again whole, because the bridge clears the words already taken. The
ring space of a message is released only when the message is whole in its
FIFO. A message that arrives while the logic behind a port is in reset is
therefore delivered when the reset ends and is never dropped for it. Note that
a message already whole in the FIFO when the reset starts is cleared with it.

Every message passed to the request engine takes an entry in the port's
request journal (section 8.10), which lets the MAC answer a request itself
when a core or SRAM-domain reset has ended its job.

The MAC contains six EBR blocks: the 512-word receive ring, four
asynchronous FIFOs of 512 x 36 words and the 256 x 32 journal record store.

8.2 Ports
---------

The ports of ``gmac`` are listed below.

=================== ========= ========== =================================================
Port                Width     Domain     Function
=================== ========= ========== =================================================
rgmii_rxc           1         pin        Receive clock, on a PCLK pin
rgmii_rxd           4         pin        Receive data, DDR, taken by IDDRX1F
rgmii_rx_ctl        1         pin        RX_DV on the rising edge, RX_DV xor RX_ER falling
rgmii_txc           1         pin        Transmit clock, ODDRX1F clocked by tx_clk90
rgmii_txd           4         pin        Transmit data, DDR, ODDRX1F
rgmii_tx_ctl        1         pin        TX_EN on both edges
phy_mdc             1         pin        Idle management clock, left open on the card
phy_mdio            1         pin        Not driven, left open on the card
phy_reset_n         1         pin        Low while tx_rst is asserted, left open on
                                         the card
rx_arst             1         any        Asynchronous reset request of the RX domain
tx_clk, tx_rst      1, 1      SRAM       Transmit clock (125 MHz) and its reset
tx_clk90            1         TX 90      125 MHz at 90 degrees, clock output only
mac_address         48        register   Port MAC address, quasi-static
ip_address          32        register   Port IPv4 address, quasi-static
core_clk, core_rst  1, 1      core       Clock and reset of the message stream
core_ready          1         core       Core ready flag, latched once per core reset
core_in_reset       1         core       Core domain held in reset
sram_in_reset       1         SRAM       SRAM domain held in reset
msg_word            36        core       UDP 50000 messages, msg_word_t
msg_valid, ready    1, 1      core       Message stream handshake
reg_clk, reg_rst    1, 1      register   Clock and reset of the management streams
mgmt_word           36        register   UDP 50001 messages, msg_word_t
mgmt_valid, ready   1, 1      register   Management message handshake
mgmt_reply_word     36        register   Management replies, descriptor first
mgmt_reply_valid    1, 1      register   Management reply handshake
mgmt_reply_drained  1         register   Management-reply FIFO empty, from its write side
mgmt_reply_in_reset 1         register   Management-reply FIFO closed by a reset
reply_word          36        SRAM       Reply datagrams, descriptor first
reply_valid, ready  1, 1      SRAM       Reply datagram handshake
rx_in_reset         1         RX         RX domain held in reset
rx_events           7         RX         Receive event pulses (section 8.5)
tx_events           4         SRAM       Transmit event pulses (section 8.5)
=================== ========= ========== =================================================

The message streams carry four descriptor words and then the UDP payload in
big-endian words, the last one zero-padded. The descriptors of received
messages hold the sender's MAC address (``{9'h0, tag, mac[47:32]}``, then
``mac[31:0]``), its IP address and ``{udp_source_port, payload_bytes}``. The
7-bit journal tag is ``{valid, generation, slot}`` and is zero on the
management stream. The descriptors of reply datagrams hold
``{dst_mac[47:32], dst_port}``, ``dst_mac[31:0]``, the destination IP address
and ``{9'h0, tag, payload_bytes}``. Management replies keep
``{src_port, payload_bytes}`` in word 3.

8.3 Receive path
----------------

RGMII receive data is taken by one IDDRX1F per pin on ``rgmii_rxc`` and
registered once more, which gives one byte per cycle with bits 3:0 from the
rising edge. Preamble bytes (0x55) are skipped up to the start-of-frame
delimiter (0xD5). The frame ends when RX_DV falls. The parser counts bytes
from the destination address and takes each header field at its fixed offset.
Every frame that reaches its delimiter is counted as received.

A frame is committed only when all of the following hold. A frame that fails
a check is dropped and counted once, by the first counter in the table that
applies.

========================================================== ====================
Check                                                      Counter on failure
========================================================== ====================
FCS correct and no RX_ER inside the frame                  FCS_ERRORS
Destination is the port's MAC address or broadcast         IP_DROPS
ARP: Ethernet and IPv4 request (oper 1) for the port's IP  IP_DROPS
IPv4: version 4, header 20 bytes, header checksum correct  IP_DROPS
IPv4: not a fragment (MF = 0, offset 0), DF may be set     IP_DROPS
IPv4: destination is the port's IP address                 IP_DROPS
IPv4: total length at most 1500 and present in the frame   IP_DROPS
ICMP: echo request (type 8, code 0)                        IP_DROPS
UDP: length consistent with the IPv4 total length          IP_DROPS
UDP: destination port 50000 or 50001                       UDP_DROPS
Room for the whole message in its FIFO                     Busy reply and ROOM_BUSY
                                                           for UDP 50000,
                                                           UDP_DROPS for 50001,
                                                           IP_DROPS for ARP and
                                                           ICMP
========================================================== ====================

The UDP checksum is not checked. Bytes after the UDP length (Ethernet padding)
are ignored. An ICMP echo request of up to 1472 data bytes is answered, which
is the largest that fits a 1500-byte IPv4 packet. A longer one is dropped and
counted in IP_DROPS. The echo checksum is not checked. It is updated for the
change of type from 8 to 0 (RFC 1624), so a request with a bad checksum gets a
reply with a bad checksum.

ARP and ICMP replies pass to the transmit side as control messages through the
control FIFO. Their four descriptor words are shown below, and an echo reply
is followed by the ICMP message with its new type and checksum.

====== ================================= =================================
Word   ARP reply                         ICMP echo reply
====== ================================= =================================
0      ``{sender_mac[47:32], 16'h0000}`` ``{source_mac[47:32], 16'h0001}``
1      ``sender_mac[31:0]``              ``source_mac[31:0]``
2      Sender IP address                 Source IP address
3      0 (``last`` set)                  ICMP message bytes
====== ================================= =================================

The ring holds 512 words, more than one message of the largest size (372
words). The forwarder copies one word per cycle, four times the arrival rate
of one word per four bytes, so the ring cannot fill in operation. Frames are
still taken while the forwarder waits for a FIFO in reset, and a frame that
would overfill the ring or its 16-entry commit queue is dropped and counted in
UDP_DROPS, or in IP_DROPS below UDP. Before copying, the forwarder waits two
cycles, one for the FIFO's registered fill level and one for the registered
comparison of the free words with the message length. The decision to drop
or answer busy for lack of room is registered in the same stage from the
same fill level, and the ring position after the message is registered
while it settles. A word that a FIFO refuses in the middle of a copy is
registered before the copy is abandoned, and the next word is held back
meanwhile, which keeps the ready flags of the three FIFOs off the state
logic.
The open flag of the FIFO is one stage earlier, and in the cycle in which a
FIFO reopens after a reset it would meet a room test made while the FIFO was
still closed. A drop taken from that pair lost the first message that had
waited for the FIFO, which was the request missing in the top-level case
``reset_core``.

8.4 Transmit path
-----------------

The transmit side takes its three sources through two-entry register slices
and serves them round robin, starting after the source it served last. A
fetch side reads the four descriptor words of the chosen source and, once the
framer has started the frame, moves the payload into an eight-word queue at
one word per cycle. The framer takes one word per four bytes from the queue.
The fetch side is therefore done with a message while the framer still holds
several words of it, and it reads the next descriptor and has its tag checked
while the current frame is on the wire. A management reply waits until its
FIFO holds the whole payload. A reply datagram from the reply assembler is
whole in the assembler's frame buffer before it is offered, and a control
message is written into its FIFO in one burst, so neither waits.

Every frame is sent as 7 preamble bytes, the delimiter, the headers, the
payload, zero padding up to 60 bytes and the FCS. At least 12 idle bytes
separate two frames. The header fields that the MAC sets are listed below.

============================ =====================================================
Field                        Value
============================ =====================================================
Ethernet source              Port MAC address
EtherType                    0x0800, or 0x0806 for ARP
IPv4 version, header length  4, 20 bytes, type of service 0
IPv4 identification          Counter per port, stepped by every IPv4 frame,
                             restarts at 0 with the SRAM domain
IPv4 flags and offset        DF set, offset 0
IPv4 TTL                     64
IPv4 protocol                17 (UDP) or 1 (ICMP)
IPv4 header checksum         Computed during the preamble
UDP source port              50000 for reply datagrams, status-4 and busy
                             replies, from the descriptor for management
                             replies
UDP checksum                 0
ARP reply                    Oper 2, sender = port MAC and IP, target = requester
============================ =====================================================

A reply datagram or a status-4 reply is framed only after the journal has
accepted its tag (section 8.10). A busy reply carries no tag and is framed
like a status-4 reply without a check. A datagram whose tag is rejected, or
that carries no tag, is read from its source and dropped. The check is a round
trip through a handshake to the RX domain of about 20 cycles from the last
descriptor word. When the fetch side leaves a full-size datagram, at least six
words (24 bytes) of it are still queued, so with the FCS and the gap the check
has about 40 cycles and the next frame follows after exactly 12 idle bytes. A
check only delays the first frame after an idle line.

The bytes pass one register before the pins, and the CRC is computed from
that register. The FCS is placed in the same stage, which adds one cycle
between the framer and the pins and leaves the gap unchanged.

A queue that runs dry in the middle of a payload cannot occur in operation.
If it does, after a reset of the far side of a FIFO, the frame is completed
with zero bytes and an inverted FCS, so the PHY's partner drops it. Words of
a message beyond the end of its frame are dropped by the fetch side, and
words left over from a cut message are dropped while the fetch side is idle.
The fetch side stops at the first word of the next message, so a message
whose end was cleared by a FIFO reset does not take the next one with it.

8.5 Events
----------

The event pulses feed the port counters of the register block. Their bits are
listed below.

========== ====== ==========================================================
Signal     Bit    Pulse when
========== ====== ==========================================================
rx_events  0      A frame has ended (RX_FRAMES)
rx_events  1      A frame had a bad FCS or RX_ER (FCS_ERRORS)
rx_events  2      An ARP reply was queued for transmission (ARP_REPLIES)
rx_events  3      An echo reply was queued for transmission (ICMP_REPLIES)
rx_events  4      A frame was dropped below UDP (IP_DROPS)
rx_events  5      A UDP datagram was dropped (UDP_DROPS)
rx_events  6      A busy reply was queued for transmission (ROOM_BUSY)
tx_events  0      A frame was sent, its last byte in the ODDRX1F (TX_FRAMES)
tx_events  1      A UDP datagram was sent, reply or management (DATAGRAMS)
tx_events  2      The last datagram of a reply with status 4 was sent
                  (LOST_REPLIES)
tx_events  3      The last datagram of a reply with status 5 was sent
                  (PARITY_REPLIES)
========== ====== ==========================================================

8.6 Clock crossings and resets
------------------------------

The MAC's clock crossings are listed below.

======================== ========== ========== ====================================
Crossing                 From       To         Method
======================== ========== ========== ====================================
Request messages         RX         core       Async FIFO 512 x 36
Management messages      RX         register   Async FIFO 512 x 36
ARP and ICMP replies     RX         SRAM       Async FIFO 512 x 36
Management replies       register   SRAM       Async FIFO 512 x 36
Port addresses           register   RX, SRAM   Toggle handshake, word held stable
Reset starts             core, SRAM SRAM, RX   Sync to SRAM clock, toggle handshake
======================== ========== ========== ====================================

The port addresses are copied by ``config_bridge``, which repeats a toggle
handshake without pause. The word changes only together with the toggle, so it
is stable for two destination cycles before it is sampled, and a new address
takes effect within about ten cycles of the slower clock.

``rx_arst`` is taken into the RX domain by ``reset_sync``, so a stopped
receive clock still resets the domain. A reset of the RX domain drops the
frame in progress and empties the three FIFOs that it writes through their
reset bridges. The next frame is received normally. A reset of the core or
register domain empties the message or management FIFO through its bridge,
and the forwarder holds the messages for that FIFO in the ring until the
bridge opens again (section 8.1). A reset of the SRAM domain empties the
control and management-reply FIFOs and ends a frame in progress at once.
No port accepts a transfer while the logic behind
it is in reset.

8.7 PHY management
------------------

The PHY pins are driven by the register block, which holds the PHY resets
and the MDIO master (registers section). The MAC's own PHY outputs, an idle
MDC and a reset that follows ``tx_rst``, remain on the unit for its
testbenches and are left open on the card, where synthesis removes them.

8.8 RGMII timing budget
-----------------------

The PHY is not named, so its figures are assumed from the RGMII 2.0 timing
for a PHY with internal delay, and the I/O cell figures follow the SRAM
budget (section 7). Assumed figures are marked.

======================================================= ============ =========
Figure                                                  Value
======================================================= ============ =========
Clock period, half period                               8.0, 4.0 ns
PHY receive data valid before and after RXC (delay on)  1.2, 1.2 ns  ASSUMED
RXC to RXD trace mismatch on the board                  +-0.1 ns     ASSUMED
IDDRX1F setup and hold at the pins, PCLK clock          0.6, 0.6 ns  ASSUMED
Skew between two ODDRX1F pins                           +-0.5 ns     ASSUMED
Phase error of tx_clk90 against tx_clk                  +-0.1 ns     ASSUMED
PLL duty-cycle error on a half period                   +-0.2 ns     ASSUMED
PHY transmit setup and hold at its pins (delay off)     1.0, 1.0 ns  ASSUMED
======================================================= ============ =========

On receive, the PHY delays RXC by about 2 ns, so each edge sits inside a data
window that is valid 1.2 ns before and after it. The window at the IDDRX1F
leaves 1.2 - 0.1 - 0.6 = 0.5 ns of setup and of hold. Without the PHY delay
the data would change at the clock edge and the capture would fail, so the
receive delay strap is required.

On transmit, data leaves its ODDRX1F on ``tx_clk`` and TXC leaves its ODDRX1F
on ``tx_clk90``, a quarter period (2.0 ns) later, so the clock edge is centred
in the data eye. The PHY sees 2.0 - 0.5 - 0.1 - 0.2 - 0.1 = 1.1 ns of setup
and the same hold, 0.1 ns over its requirement. A PHY that adds its own
transmit delay would move the edge onto the next data change, so its transmit
delay must be off. These I/O paths are not timed by nextpnr.

8.9 Ethernet rate budget
------------------------

Every reply datagram carries 66 bytes on the wire besides its UDP payload, as
derived below. The payload begins with the 20-byte reply header.

============================= =====
Item                          Bytes
============================= =====
Preamble and delimiter        8
Ethernet header               14
IPv4 header                   20
UDP header                    8
FCS                           4
Inter-frame gap               12
Total per datagram            66
============================= =====

A full datagram of 1472 payload bytes carries 363 data words and takes 1538
bytes on the wire, so a port moves at most 1452 / 1538 x 125 MB/s = 118.0 MB/s
of fragment data. The level-2 and event-building loads of section 10.3 use the
same 66 bytes. A reply of only a header (20 bytes) needs no padding and takes
86 bytes. An ARP reply is padded from 42 to 60 bytes.

8.10 Request journal
--------------------

Each port keeps a journal of 32 entries in its RX domain, the one domain
that survives core and SRAM-domain resets. The forwarder gives every message
for UDP port 50000 a free entry, chosen round robin, and writes its tag into
bits 22:16 of descriptor word 0. The first seven words of the message (the
four descriptor words and request words 0 to 2) are kept in the record store
at ``slot x 8``. The forwarder's word index stops at its top value, so the
later words of a long message never reach the record. The entry is opened once the message is whole in its FIFO.
A message that finds the journal full is dropped and counted in UDP_DROPS.
The generation bit of a slot flips at every use and is not reset, so a reply
from before an RX reset does not match a reused slot.

The entry states and their transitions are listed below.

=============== ===================================== ======================
State           Left when                             To
=============== ===================================== ======================
FREE            Message whole in the message FIFO     OPEN (LOST if a core
                                                      reset began meanwhile)
OPEN            Last datagram of its reply sent       FREE
OPEN            Core or SRAM-domain reset begins      LOST
OPEN            Lost mark of its tag arrives          LOST
LOST            Status-4 reply written to the control QUEUED
                FIFO while the reply path is back
LOST            Last datagram of its reply sent       FREE
QUEUED          Status-4 reply sent                   FREE
QUEUED          SRAM-domain reset begins              LOST
QUEUED          Lost mark of its tag arrives          LOST
=============== ===================================== ======================

The transmit side checks the tag of every reply datagram (entry OPEN, same
generation) and of every status-4 reply (entry QUEUED) before framing it. It
closes the entry when the last datagram of the reply (index equal to count
minus 1 in reply header word 3) has left with a good FCS. The close is queued
at the edge that moves the last FCS byte from the output register into the
ODDRX1F, which has no reset. An SRAM-domain reset before that edge cuts the
byte and the close, so the entry turns LOST, and a reset after it cuts
neither. The frame events of section 8.5 are raised at the same point. Checks
and closes cross to the RX domain through one ``handshake_bridge``. Its
transmit side is reset only with the RX domain, so a close raised just before
an SRAM-domain reset still arrives. A check fails when the journal has
answered nothing for 255 cycles, which happens only while the receive clock is
stopped. The timer restarts at every answer, so a check that waits behind
closes and lost marks once the clock runs again does not fail.

Because the check of the next frame runs while the current frame is sent, a
duplicate of the last datagram of a reply can pass its check before the
current frame closes the entry. The transmit side therefore turns a passed
check into a failed one when a close of the same tag is raised before the
frame starts. Closes wait in a queue of two and are sent before any check,
so a check requested after a close always sees its result.

A close that meets a stopped receive clock is held at the head of the queue
and sent again unchanged after each 8 ms bridge time-out until it is
answered, so it is never lost. While it waits, every check fails on its own
255-cycle limit, so at most the frame on the wire and the frame already
checked can add a close, and the queue cannot overflow. A tagged frame is
not started while the queue is full.

A tagged frame that is dropped because its check timed out leaves a lost
mark on its slot. The marks are kept as one bit and one generation bit per
slot on the transmit side, so they cannot overflow, and a second mark of a
slot replaces the first. They are sent after the closes and before any
check, one per bridge access, and the journal turns an OPEN or QUEUED entry
of the same generation into LOST. A later datagram of the same reply then
fails its check, and the entry gets its status-4 reply as after a reset.
The requester sees the datagrams that had left before the stop and then
status 4. A mark for an entry that was closed in the meantime finds it FREE
or under the other generation and is ignored.

The journal has no time limit on an open entry. An entry is left by its
close, by a lost mark or by a core or SRAM-domain reset, and every reply
datagram or status-4 reply offered to the transmit side ends in one of
these: it is sent, its check fails because the entry is no longer open, or
its check times out and it is marked. A limit would have to exceed the
longest reply of a loaded port, and it would turn slow replies into status
4, so none is used.

Once the receive clock runs again, the journal takes at most the access
held at the stop and its retry, two closes and 32 marks, 36 accesses of
about 20 cycles (5.8 us). Each status-4 reply then takes 86 bytes on the
wire (0.69 us), and the round robin can put one full reply datagram (1538
bytes, 12.3 us) and one management reply of a 64-address read (346 bytes,
2.8 us) ahead of it. With 32 entries marked, the last status-4 reply has
left within 5.8 + 32 x 15.8 = 511 us, which the interface rounds to 600 us.

The reply path is back when the synchronized ``core_ready`` is high and the
synchronized ``sram_in_reset`` is low. The start of a core reset (a rising
``core_in_reset``) and of an SRAM-domain reset (a rising ``sram_in_reset``)
is not taken from these levels, because the receive clock may be stopped for
the whole reset. ``core_ready`` stays low through the sweep, so its fall
would not show a second core reset that begins in the sweep of the first. Both are
caught on the SRAM clock by the transmit side of the bridge and held until
the journal has taken them through a toggle handshake of their own, so the
entries move when the receive clock runs again. Starts that meet while one
is in flight are taken as one, which moves the same entries. From the
start of the reset to the move takes two SRAM clock stages, two registers
and two RX stages, more than the two RX cycles in which the message FIFO
closes, so a message copied after the move always meets a closed FIFO. A
message copied while a reset start is taken is committed as LOST, because
the reset may clear it from the FIFO. The path takes about 60 ns. After the
reset ends, the write side of the FIFO opens only seven RX cycles after the
read side, and a copy and its commit take at least ten more, so a message
delivered after the reset is never turned LOST by its start.

The status-4 reply is built by the forwarder from the record as nine control
words and framed by the transmit side as a UDP datagram of 20 bytes from port
50000 to the requester. Its header is the request's word 0 with status 4 and
service bit 7 set, the address fields, ``{16'd0, 16'd1}`` and 0.

A request for the engine that finds too few free words in the message FIFO
while the journal has a free entry is answered with a busy reply and counted
in ROOM_BUSY (``rx_events`` bit 6). The forwarder builds it from the message's
own first seven words in the ring, as the status-4 reply is built from the
record, with status 1 and control kind 3, writes it into the control FIFO
and then skips the message. It waits for room in the control FIFO, which
the transmit side drains at line rate, so no such request is dropped. A
message that finds the journal full is still dropped and counted in
UDP_DROPS. A busy reply carries no journal entry, so one that an
SRAM-domain reset clears from the control FIFO is lost, like an ARP or ICMP
reply.

The forwarder takes a status-4 job from the journal's registered offer,
which is still raised in the cycle in which the previous job is reported
done, so the forwarder ignores it in that cycle. Without this the forwarder
took every job twice. The second copy was dropped by its tag check, but
when the lost scan had moved on meanwhile, its completion queued the next
LOST entry before that entry's reply was written, and the entry was left
without one whenever a message reached the forwarder first. The journal
therefore marks the job done on the forwarder's own slot.

The record words of request words 0 to 2 are written only for words that
the request carries. The status-4 reply sends a record word as zero when the
payload length stored in descriptor word 3 shows that the request did not
carry it, so a short request never shows words left from an earlier use of
its slot.

A single generation bit lets a very late reply match again once its slot has
been reused twice. The free scan waits at each free slot until a message
takes it and steps past busy ones, so between two uses of a slot every other
free slot is taken once. With at most 16 entries busy, which is the number
of requests the engine holds outstanding, a slot is reused after at least 16
further messages on its port and reused twice after at least 32. At most one
message arrives per 672 ns (a 64-byte frame with preamble and gap), so a
reply must be at least 21.5 us late, and it must arrive while the second
user of the slot is still open. Entries held by messages still queued for
the engine or by busy replies not yet sent shorten this bound, down to two
messages with 31 entries busy.

An RX reset empties the journal and clears the lost marks. Replies to
entries from before it are then dropped, and their requests get no reply.

8.11 Results
------------

The unit was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and
routed out of context with the static placer at a third above each clock, on
seeds 1 and 2. In these runs the DDR cells are replaced by plain flip-flops,
because nextpnr accepts an ODDRX1F only on a top-level pin. The figures
before the journal, with the first build of the journal, with the journal
before the lost marks and with the release design are given below. The
column before the lost marks was run again on commit d067eda, alongside the
release design.

=========== ============= ============= ============= ============= =========
Clock       Before        First         Before lost   Release       Target
            journal       journal       marks         design
            (seed 1, 2)   (seed 1, 2)   (seed 1, 2)   (seed 1, 2)
=========== ============= ============= ============= ============= =========
rgmii_rxc   167.9, 169.2  161.6, 175.3  180.9, 183.5  179.3, 175.2  167 MHz
tx_clk      166.2, 178.5  162.7, 169.4  188.1, 158.2  180.3, 173.8  167 MHz
core_clk    209.0, 249.7  237.6, 271.6  237.3, 263.7  253.3, 285.6  120 MHz
reg_clk     200.5, 213.6  236.0, 206.2  200.8, 215.8  227.6, 236.4  67 MHz
=========== ============= ============= ============= ============= =========

The release design met every clock on both seeds in that run. The run of commit
d067eda missed tx_clk on seed 2, on a path from the frame counters into the
header shifter, and did not reproduce the figures recorded here before for
that design (184.6, 179.8 and 178.9, 176.0 MHz). The first
build of the lost marks missed tx_clk on seed 1 (156.5 MHz), because the
bridge handshake decided the clear of the 32 mark bits in the same cycle.
The clear now follows one cycle after the send. The paths that limited the
first build and their fixes are listed below. Header fields, descriptor
copies, queue words and other data registers carry no reset.

========== ============================================ ==========================================
Clock      Path                                         Fix
========== ============================================ ==========================================
rgmii_rxc  FIFO free words, room test, forwarder        Room test registered, decision waits two
           enables                                      cycles (section 8.3)
rgmii_rxc  IPv4 and UDP length tests into the commit    Length tests registered
           decision
rgmii_rxc  Byte index against the IPv4 length into      Test registered, made one byte early
           the commit decision
tx_clk     Descriptor word 0 kind test, frame length    Kind taken at word 0, length at word 3,
           adder                                        IP length one cycle later
tx_clk     Check answer tag compare into the check      Compare registered
           state
tx_clk     Source select, pop, queue count              One-hot source select, queue room
                                                        registered
tx_clk     Frame start enabling the frame's copy of     Copies loaded through the gap, readiness
           the descriptor                               registered
tx_clk     Byte select, CRC step, CRC register          CRC taken from an output register
========== ============================================ ==========================================

The release design was run again on commit 80f4aac with the same flow and
seeds, alongside the current design, which adds the reset starts, the busy
reply and the later close. The figures are given below, with seeds 3 and 4
of the current design as a check of the placement spread.

=========== ============= ============= ============= =========
Clock       Release       Current       Current       Target
            (seed 1, 2)   (seed 1, 2)   (seed 3, 4)
=========== ============= ============= ============= =========
rgmii_rxc   172.1, 173.2  180.1, 177.6  172.5, 177.9  167 MHz
tx_clk      173.7, 161.7  181.4, 174.9  180.5, 186.4  167 MHz
core_clk    225.5, 214.4  231.2, 231.2  222.1, 216.0  120 MHz
reg_clk     210.4, 204.4  203.2, 199.2  227.2, 220.0  67 MHz
=========== ============= ============= ============= =========

The rerun of the release missed tx_clk on seed 2, on the bridge handshake
into the enables of the bridge's request. The first build of this change
missed rgmii_rxc on seed 1 (166.9 MHz), and two later builds missed tx_clk
on seed 2 (164.6 and 165.8 MHz). The paths found in these runs and their
fixes are listed below. The worst path moves between runs of nearly the
same netlist, and the figures of one design differ by up to 7 % between
seeds. The current margin, 4.7 % on seeds 1 and 2 and 3.3 % on seed 3, is
therefore small.

========== ============================================ ==========================================
Clock      Path                                         Fix
========== ============================================ ==========================================
rgmii_rxc  Ready flags of the three FIFOs into the      Refused word registered, next word held
           abandon and state logic of the forwarder     back until the copy is abandoned
rgmii_rxc  Room decision into the ring pointer adders   Ring position after the message
                                                        registered while the decision settles
rgmii_rxc  IPv4 total length minus 20 into the UDP      Difference registered
           length test
tx_clk     Bridge handshake into the request enables    Request registered, access in flight
                                                        kept by a flag of its own
tx_clk     Source select into the control kind          Kind decoded from the stored word 0
           compares
tx_clk     Preamble count into the enables of the       Load flag registered one byte ahead
           header shifter
tx_clk     Round robin into the source select           Choice registered, taken from the second
                                                        idle cycle
========== ============================================ ==========================================

The remaining worst paths of the current design are the block RAM outputs
of the ring and of the control FIFO on seed 1 (5.6 and 5.5 ns), and on
seed 2 the forwarder's decision logic on rgmii_rxc (5.6 ns) and the source
slices into the fetch side on tx_clk (5.7 ns).

Three latencies inside the unit have changed. The receive latency of a
message to its FIFO grows by one cycle for the registered room test, on top
of the two cycles of the first journal build (write plan and the register
behind the block RAMs). The transmit path adds one cycle between the framer
and the pins. The first frame after an idle line waits for its tag check,
about 20 cycles for a reply datagram or status-4 reply. None of these is
visible as a change of the inter-frame gap or of any rate. The current
design adds one cycle to every journal access for the registered request,
one idle cycle of the fetch side before it chooses the next source, and
one cycle from the end of a frame to its close and events. The fetch side
works a frame ahead, so the gap is still 12 bytes.

The unit testbench (``gmac_tb``) drives frames through an RGMII model with a
2 ns receive clock delay and a receive clock 250 ppm off the transmit clock,
and checks every transmitted frame with its own FCS and checksum code. It
covers ARP requests for the port and for another address, echo requests of 56
and 1472 data bytes and an oversized one, UDP payloads of 0 to 1472 bytes on
both ports, drops for a bad FCS, RX_ER, a bad header checksum, IPv4 options,
both kinds of fragment, another MAC or IP address, a closed port, an unknown
protocol, a UDP length beyond its packet and an IPv4 length beyond its frame,
a full message FIFO with random stalls and busy replies, reply datagrams
with padding, a management reply held until whole, a register bus reset
while one waits, an RX reset in the middle of a frame and an SRAM-domain
reset in the middle of a transmitted frame.

The journal cases cover a tagged request closed by its reply, a second reply
to a closed entry, a reply of two datagrams sent 12 idle bytes apart followed
at once by a duplicate of its last datagram, an untagged datagram, a wrong
generation, a core reset and an SRAM-domain reset with open entries (one
status-4 reply each after the reply path is back, none before, late replies
dropped, LOST_REPLIES and PARITY_REPLIES events), a full journal (32 taken,
the 33rd dropped and counted), a stale reply to a reused slot, 32 status-4
replies at once, the status-4 reply of a one-word request sent into a slot
that held a longer one, a close raised while the receive clock is stopped for
9 ms (taken after the clock returns, and a reply checked meanwhile answered
with status 4), and an RX reset that empties the journal.

Further journal cases cover the stopped receive clock and the core reset. A
request that arrives while the core is held in reset is delivered once the
message FIFO opens and is not counted as dropped. Two stops of the receive
clock, of 200 us and of 9 ms, each drop the replies of 16 open requests, and
every request gets one status-4 reply after the clock returns (the last
13.0 us after it in both runs), counted in LOST_REPLIES, while a late reply
is dropped. A reply offered as the clock returns waits behind 31 lost marks,
longer than the check limit, and is still sent. A status-4 reply whose own
check times out is queued again and sent once. After these cases all 32
slots can be taken again.

Further cases cover the reset starts, the room in the message FIFO and the
close. A core reset of 10 us and an SRAM-domain reset of 5 us each begin and
end inside a stop of the receive clock of about 30 us with eight requests
open. Every request gets one status-4 reply after the clock returns, and 32
requests are taken afterwards. An SRAM-domain reset inside a stop clears a
queued status-4 reply from the control FIFO before the transmit side has
fetched it, and the reply is sent once after the clock returns.

The request engine is modelled by a budget of words that it takes before it
stalls. Three clears of 256 IDs arrive while the engine holds the first and
waits at the first ID of the second, and the third gets a busy reply. Three
clears of 100 IDs arrive together behind a clear of 256 IDs that waits at
its first ID, and the third of them gets a busy reply. In both cases every
clear gets exactly one reply. The case of a full message FIFO (eight
messages of 1000 bytes) expects a busy reply for every message without
room.

An SRAM-domain reset 1 ns after the edge that loads the last FCS byte into
the output register leaves the frame one byte short and not counted, and
the entry gets a status-4 reply. A reset 1 ns after the next edge leaves
the reply whole and its entry closed.

Two lost marks 31 slots apart in scan order are followed, as the receive
clock returns, by the second datagram of the reply marked later, which
must fail its check. At the bound, 32 marked entries are answered on a port
loaded with management replies of 280 bytes and with full reply datagrams
of requests opened as slots free up.

The results of the runs are given below.

=============================== ==================== ==========================
Run                             Result               Failing check
=============================== ==================== ==========================
``gmac_tb``                     140 of 140           None
``gmac_tb`` with ``CDC_JITTER`` 140 of 140           None
``gmac_tb`` on commit 80f4aac   127 of 140           Reset starts, busy replies
                                                     and the close window
``gmac_tb`` on commit d067eda   96 of 109, time-out  Every case of the lost
                                                     marks
``spec_gmac_tb``                102 of 104           Full message FIFO, and
                                                     the drop case after it
Planted faults, ``gmac_tb``     29 of 29 caught      None
=============================== ==================== ==========================

The run on commit 80f4aac used the current testbench with the RTL of the
release. It failed all three cases of resets inside a stop and the three
checks that 32 requests are taken after them, the full message FIFO, both
cases of clears without room, the SRAM-domain reset with the last FCS byte
in the output register, and the final count of sent frames, which then
included the frame cut in its last byte. The mark order and the marks at
the bound passed there, as they test behaviour that the release already
had. The planted fault that lets checks pass ahead of pending lost marks
was caught by the mark order case only.

``spec_gmac_tb`` still expects the drop for lack of room in the message
FIFO. In its full-FIFO case two messages of 1472 bytes now get busy
replies, so UDP_DROPS counts 0 instead of 2 and two frames are sent, and
its next case sees those two frames. The testbench has to follow the
interface (section 5.3) before it can pass again.

The run on commit d067eda used the testbench of that time with the RTL
before the lost marks. It failed the request held over a core reset, every status-4
reply after a stop of the receive clock, the reply checked behind lost
marks and the status-4 reply whose check timed out. It then hung on a full
journal and ended at the testbench time-out. Five of the planted
faults in the table cover that change: the old drop decision, lost marks
never set, marks that ignore QUEUED entries, a check timer that ignores
answers, and the second take of a job. Three cover the current one: checks
sent ahead of pending lost marks, a request without room dropped instead
of answered busy, and the close raised one cycle early.

A close survives a bridge time-out by two means, because it stays queued
until answered and a retry repeats the held request word. The planted fault
for the stopped receive clock therefore breaks the retry word itself. A first
choice, which popped the close when it was sent, was still repeated by the
retry and went uncaught, so it was replaced.

The path that ends a frame with an inverted FCS when a source runs dry is
not reached by any case, and the ring overflow guard cannot be reached in
operation (section 8.3), so neither is tested. The 29 planted faults of
``gmac_tb`` were run row by row with the build and verdict code of
``mac_planted.py``. The 21 faults of ``reg_block_tb`` were not run again for
this change, as none of their files changed. The new reset-start path has
no planted fault of its own, and the stopped receive clock is modelled only
in ``gmac_tb``, not in the card testbench.
