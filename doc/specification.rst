.. ===========================================================================
.. specification.rst : readout buffer card design specification
.. ===========================================================================

==========================================
Six-Link Readout Buffer Card Specification
==========================================

1 Design
========

The card buffers event fragments from six front-end links until the trigger
farm either requests or clears them. Each link delivers fragments over four
LVDS lanes at 300 Mb/s. A fragment is checked, written into 2 kB pages of an
external synchronous SRAM and indexed by its full level-1 ID in a directory of
its own link. Two gigabit Ethernet ports carry request and clear messages over
UDP. A request is answered with the stored fragment behind a ROB header, or
with an explicit absent reply, and a clear frees the named fragments and
reports every ID it could not find. A management UDP port reaches the register
bus on both Ethernet ports.

The image targets the LFE5U-85F in speed grade 8 and the CABGA756 package,
with 83,640 LUT4s, 208 EBR blocks of 18 Kbit, four PLLs and 365 user I/O pins.
The external behaviour is defined in the interface document, and the pin plan
in the pin and bank plan. This specification derives the sizes and margins
behind them.

The main figures are listed in the following table, each with the section
that derives it.

=============================================== ===================== =======
Figure                                          Value                 Section
=============================================== ===================== =======
Link payload capacity                           141.2 MB/s            3.1
Link load at 100 kHz of 1 kB fragments          73.4 %                3.1
Receive FIFO, XOFF on and off levels            1024, 896, 768 words  3.4
Pages per link                                  1024 of 2 kB          5.1
Mean decision time held at 100 kHz              8.7 ms                5.2
Directory                                       4096 entries per link 5.3
Collision store                                 512 entries per link  5.4
Stale fragments tolerated per link              2,090                 5.4
Outstanding requests per Ethernet port          16                    6.1
SRAM mean load                                  226 MB/s of 350 MB/s  10.2
SRAM load with both links at line rate          308 MB/s of 350 MB/s  10.2
Ethernet load, level-2 and event-building ports 56 % and 17 %         10.3
=============================================== ===================== =======

1.1 Units
---------

The design is divided into the units below. Each unit carries its own clock
domain at its ports.

============================= ===== =========== ===========================================
Unit                          Count Domain      Function
============================= ===== =========== ===========================================
Link receiver                 6     link, core  Capture, training, lock, decode, CRC,
                                                receive FIFO, back-pressure, test generator
Input handler                 6     core        Checks, page allocation, chaining, write
                                                stream, write-gated insert
Write path                    6     core, SRAM  Write FIFO and written-fragment count
Directory                     6     core        Entries, chain table, collision store,
                                                deferred free, forwarding pipeline
SRAM controller               3     SRAM        Two write and two read streams, parity,
                                                turnaround
Request and clear engine      2     core        Message decode, lookups, clears, jobs
Reply assembler               2     SRAM        ROB and ROS fragments, datagrams
Gigabit MAC with UDP/IP       2     RX, SRAM    RGMII, FCS, ARP, ICMP, IPv4, UDP
Registers                     1     register    Register map, counters, error log, resets
Configuration flash           1     register    SPI flash access, kept settings, image
                                                update, reload
============================= ===== =========== ===========================================

2 Clocks and resets
===================

2.1 Clock domains
-----------------

The clock domains are listed in the following table.

============ ========= ================================ ==================================
Domain       Frequency Source                           Logic
============ ========= ================================ ==================================
link 0 to 5  150 MHz   Forwarded clock on a PCLK pin    Lane capture, training, block lock
core         90 MHz    PLL 1 from the 25 MHz reference  Input, directory, requests
SRAM         125 MHz   PLL 0                            SRAM controllers, replies, MAC TX
TX 90        125 MHz   PLL 0, 90 degrees                RGMII transmit clock output only
RX 0, RX 1   125 MHz   RGMII receive clock, PCLK pin    MAC receive
register     50 MHz    PLL 0                            Registers and management
============ ========= ================================ ==================================

PLL 0 runs its VCO at 500 MHz and divides it by 4, 4 and 10. The 90 MHz core
clock needs a VCO of 450, 540, 630 or 720 MHz, none of which also gives
125 MHz, so the core clock has a PLL of its own (VCO 720 MHz, divided by 8).
The reference oscillator is an assumed 25 MHz part. The six link clocks and
two receive clocks use the primary network without a PLL, so the design uses
12 of the 16 primary clocks. The link lanes are captured by IDDRX1F at 2 bits
per lane and cycle, because the device has only four edge-clock dividers and
six links would need six of them for 1:4 gearing.

The flash clock (SCK, 12.5 MHz) is the register clock divided by four in a
flip-flop of the flash unit. It leaves through the USRMCLK cell to the
dedicated MCLK pin and clocks no logic of the card, so it adds no clock
domain and takes no primary clock. The flash unit launches its outputs and
captures MISO in the register domain (section 9.11.2).

2.2 Clock crossings
-------------------

Every crossing uses an asynchronous FIFO with Gray-coded pointers, a Gray-coded
counter, or a toggle handshake with the data held stable. The crossings are
listed below. Each has a bound on its routed delay that is checked after
routing (section 11). Every flip-flop of the synthesized netlist that samples
another clock's data is checked to be one of these structures and to map to a
row of flow/crossings.tsv (section 12).

======================== ========== ============ ===================================
Crossing                 From       To           Method
======================== ========== ============ ===================================
Receive FIFO             link *n*   core         Async FIFO, 1024 x 36
Clock monitor            link *n*   core         Toggle every 8 link cycles, sync
Lock and training state  link *n*   core         Synchronizers, quasi-static
Training request         core       link *n*     Synchronizer
Write stream             core       SRAM         Async FIFO, 512 x 52 per link
Written-fragment count   SRAM       core         Gray-coded 16-bit counter per link
Reply jobs               core       SRAM         Async FIFO per port
Completion tokens        SRAM       core         Async FIFO per port
Assembler abort and idle core, SRAM SRAM, core   Synchronizers
Request and clear        RX *p*     core         Async FIFO
ARP and ICMP replies     RX *p*     SRAM         Async FIFO
Management messages      RX *p*     register     Async FIFO
Management replies       register   SRAM         Async FIFO
Counter and status reads register   every domain Toggle handshake with time-out
Counter steps            RX *p*,    core         Gray-coded 8-bit step count per
                         SRAM                    counter
Error log entries        core       register     Async FIFO, 72 bits
Lost-entry count         core       register     Toggle handshake
SRAM window read         register,  SRAM,        Toggle handshake
                         SRAM       register
MDIO input               pad        register     Synchronizer
Journal checks, closes   RX *p*,    SRAM,        Toggle handshake
                         SRAM       RX *p*
Core ready, SRAM reset   core, SRAM RX *p*       Synchronizers
Crate slot pins          pad        register     Synchronizers in the flash unit
Flash data out (MISO)    pad        register     Pad capture timed by the SPI budget
                                                 of section 9.11.2, no crossing
Settings ready           register   RX *p*       In the receive-side address word
                                                 of the configuration bridge
Configuration            register   every domain Quasi-static, written before use
Domain reset requests    register   every domain Reset synchronizer
======================== ========== ============ ===================================

2.3 Resets
----------

Every domain has a reset of its own, asserted asynchronously and released
synchronously. The board reset and a lost PLL lock reset every domain that the
PLL clocks. The RESET_CONTROL register resets any one domain alone, and a link
domain is also reset while its forwarded clock is missing. The sources of each
reset are listed below.

============ ================================================ =================
Domain       Reset sources                                    RESET_CONTROL bit
============ ================================================ =================
link *n*     Board reset, PLL 1 lock lost, core reset, link    *n*
             clock missing
core         Board reset, PLL 1 lock lost                      6
SRAM         Board reset, PLL 0 lock lost                      7
RX *p*       Board reset                                       8 + *p*
register     Board reset, PLL 0 lock lost                      10
============ ================================================ =================

The register domain has a second reset (``reg_board_rst``) that follows only
the board reset and PLL 0 lock. It holds the register side of the MACs (the
management FIFOs, the reply FIFOs and the address bridges), the reset-request
timer and the PHY reset timer, so none of them is cleared by bit 10.

The PHY reset pins belong to no domain. They are low during the board reset,
for 10 ms after it and while the bit of their port in PHY_CONTROL is set, so
no domain reset drops an Ethernet link (interface document, section 8.2).

Every asynchronous FIFO carries a reset bridge. A reset of either side reaches
the other side through a synchronizer in that side's own clock, so a running
side is stopped and cleared synchronously and never cleared asynchronously in
mid-transfer. A side whose clock has stopped is cleared by its own
asynchronous reset when its own domain is reset, as a link domain is while
its clock is missing. Neither side shows ready until both sides have been
released. No port accepts a transfer while the logic behind it is in reset.

A reset of the far side alone is held for a side whose clock has stopped
until that side has taken it. This case arises on the RX side of the
message, control and management FIFOs, because an RX domain has no clock
monitor and is not reset when its receive clock stops, while a core or
SRAM-domain reset or a loss of PLL 0 lock can happen during the stop. The side
that was reset keeps its stop flag raised and stays closed for the whole
stop, however long its own reset lasts. When the receive clock returns, the
RX side sees the flag on its second edge (third if the first synchronizer
stage resolves late), closes and clears its pointers, and both sides then
open as after any other reset. Words accepted on the RX edges before it
closes are cleared with the rest, and the forwarder of the MAC copies a
message cut in this way again whole. Neither side opens before the RX side
has taken the reset, and both open empty.
A side opens only after the far side's release has passed one register more
than the side's view of the far pointer (two synchronizer stages and one
conversion step per two pointer bits), so no level is taken from a pointer
of before the reset. A side of a link FIFO waits nine cycles of its own
clock for this.

The effect of a reset of each domain alone is given in the following table.

=========== ==================================================================
Domain      Effect
=========== ==================================================================
link *n*    The receive FIFO is drained to the last synchronized write
            pointer first. Complete fragments in it are stored normally, and
            an open fragment is closed with the link-error flag. The link
            domain and both sides of its receive FIFO are then reset, and the
            link retrains when the reset ends. No other link is affected.
core        Every stored fragment is discarded. Each directory sweeps its 4096
            entries, two per cycle (2048 cycles, 22.8 us), while each input handler refills
            its free-page FIFO. The write paths and the reply job paths are
            reset as units. The reply assemblers abort their current jobs at
            a datagram boundary without a completion token. Every link is held
            in XOFF, and the request engines answer with the not-ready status,
            until the sweep and refill have ended and both assemblers are idle.
SRAM        The write paths are reset, which clears each write FIFO and both
            ends of its written-fragment count. Every fragment not yet
            confirmed as written is flagged write-lost and inserted without
            waiting. The reply job paths are reset, and every job lost in them
            counts as completed, so no deferred page waits for it. The
            request engines drop the jobs they still hold for requests
            accepted before the reset, which the MACs answer with status 4.
RX *p*      Frames in progress on port *p* are dropped. The message FIFOs
            behind it are emptied through their reset bridges.
register    Configuration returns to its defaults and counters to zero. The
            reset starts only after the management server has handed the
            reply to the RESET_CONTROL write to the MAC, and the server takes
            no new message from then until the reset ends. Management
            messages wait in the MACs' FIFOs meanwhile. The port addresses
            and the age limit hold through the reset and take the settings
            that the flash unit loads after it. The server and the ARP and
            ICMP answers wait for that load.
=========== ==================================================================

Note that a reset of the SRAM domain cannot leave the written-fragment count
out of step. The count and the write FIFO form one reset unit, so after the
reset both ends count from zero and no fragment waits for a count that will
never come. A fragment whose last word was still in the FIFO is stored with
the write-lost flag, because its page may hold a previous occupant's data.

The request journal of each MAC sits in the port's RX domain and must see
every core and SRAM-domain reset, even one that begins and ends while the
receive clock is stopped. The start of such a reset is caught on the SRAM
clock by the transmit side of the journal bridge, which is reset only with
the RX domain, and held until the journal has taken it through a toggle
handshake. Once the receive clock runs again, the journal moves its entries
as for a reset that it has seen itself (MAC section 8.10).

3 Link receiver
===============

3.1 Link rate
-------------

Four lanes at 300 Mb/s carry 1.2 Gb/s. A block carries 32 payload bits in 34,
so the payload capacity is 1.2 Gb/s x 32/34 / 8 = 141.2 MB/s, or 35.3 M words
per second. A fragment of 256 words needs 259 blocks with its BOF, CRC and EOF
blocks, so 100 kHz of 1 kB fragments loads a link to 25.9/35.3 = 73.4 %.

.. include:: spec/link.rst

4 Input handler
===============

.. include:: spec/input_handler.rst

5 Buffer management
===================

5.1 Pages
---------

A page is 2 kB, 512 words of 32 bits with 4 parity bits. The SRAM word
address is the link-select bit, a 10-bit page number and a 9-bit word offset,
20 bits in all, so one 1M x 36 SRAM holds 2 MB for each of its two links.
A fragment takes its first page at BOF and another every 512 words, up to
four pages (2048 words). Every page of a link is in exactly one of these
places: the free-page FIFO, the open or pending fragment of the input handler,
a directory or collision-store entry (orphans included), or the deferred-free
queue.

5.2 Holding time
----------------

A 1 kB fragment takes one 2 kB page at its BOF and gives it back when its
clear has been applied and the deferred free has returned the page. At
100 kHz a link takes a page every 10 us, so the 1024 pages of a link hold
10.24 ms of input. XOFF is raised as soon as the free-page FIFO is empty
(section 4.7), so the pool must hold the highest page count of a run and not
only its mean.

A page is held for the farm's decision time, then while its clear group
gathers, then for the card latency, and each part adds pages as follows.

- The fragments within their decision time number r x D on average, at rate r
  and mean decision time D. The requirements give only the mean, and the
  decision times are taken as spread evenly from 0.5 D to 1.5 D, as in the
  rate runs of section 12.4. The count then has a standard deviation of
  sqrt(r x D / 6), which is 12 pages at 8.7 ms. Over a run of a few decision
  times the count reaches about two standard deviations above its mean, and
  four are kept as margin.
- Decided fragments wait until 100 of them form a clear group. Just before
  each clear the group holds 100 pages.
- The card latency is about 60 us, or 6 pages. A clear of 100 IDs takes 4 us
  on the wire and its IDs are issued in about 2 us. The deferred free then
  waits for the replies in flight, at most one event-building reply of
  55.8 us (section 6.4.1).

The pages of one link at the limit are counted in the following table.

============================================ =====
Pages held                                   Pages
============================================ =====
Fragments within their decision time, mean   870
Spread of that count, four deviations        48
Decided group waiting for its clear          100
Card latency                                 6
Total                                        1024
============================================ =====

The limit follows from r x D + 4 sqrt(r x D / 6) = 1024 - 100 - 6 = 918,
which gives r x D = 870. The pool therefore holds 100 kHz of 1 kB fragments
without XOFF up to a mean decision time of 8.7 ms. With the usual peak of two
deviations, XOFF first appears near r x D = 894, or 8.9 ms.

The requirements fix the 2 kB page, the 2 MB per link, the 100 kHz rate and
a mean decision time of about 10 ms. The page size and the memory per link
are kept, so 100 kHz is held only up to 8.7 ms. Above it the free pages run
out, XOFF holds the sources back and the front ends refuse triggers, and at
10 ms the links sustain about 93 kHz (section 12.7). No fragment is dropped.
The free-page level is reported in every ROB status word and in the link
status register, so the farm can see the margin. This limit is listed in the
known issues.

5.3 Directory
-------------

.. include:: spec/directory.rst

5.4 Collision store
-------------------

A fragment whose 12-bit key finds a valid entry is stored in the collision
store with its full ID and the held-slot flag. A stale fragment, whose clear
was lost or came after the key wrapped at 40.96 ms, keeps its primary entry.
Each later fragment with the same key then spends its holding time of about
10 ms in the collision store, once every 40.96 ms, so each stale fragment
occupies 10/40.96 = 0.244 collision entries on average. The 512 entries in
two EBR blocks therefore tolerate 512/0.244 = 2,090 stale fragments per link.
One lost clear group of 100 IDs takes about 25 entries.

When the store is full, or a key's collision count has reached 15, the
directory does not accept the insert. The input handler stops taking words
from that link, which raises XOFF on that link alone. Nothing is overwritten
or merged, and a key's count never wraps.

5.5 Age-out scan
----------------

.. include:: spec/age_out.rst

6 Requests, clears and replies
==============================

.. include:: spec/engine.rst

.. include:: spec/reply.rst

7 SRAM interface
================

.. include:: spec/sram.rst

8 Gigabit Ethernet
==================

.. include:: spec/mac.rst

9 Registers
===========

.. include:: spec/registers.rst

.. include:: spec/flash.rst

10 Rate budgets
===============

10.1 Links
----------

A link carries 100 kHz of 1 kB fragments at 73.4 % of its payload capacity
(section 3.1). The receive FIFO absorbs the in-flight words after XOFF, and
the input handler reads it at up to one word per 90 MHz cycle, 2.5 times the
link's word rate.

10.2 SRAM
---------

Each SRAM serves two links. The mean load is derived below, in bytes of
payload per second.

=============================================== ==========
Stream                                          Load
=============================================== ==========
Writes, 2 links x 100 kHz x 1 kB                200 MB/s
Level-2 reads, 2 links x 10 kHz x 1 kB          20 MB/s
Event-building reads, 2 links x 3 kHz x 1 kB    6 MB/s
Total                                           226 MB/s
=============================================== ==========

The load is 65 % of the 350 MB/s that the controller offers at 125 MHz
(section 7). With both links at line rate the writes rise to 282 MB/s and the
total to 308 MB/s, 88 %. Two replies reading one SRAM at once at the Ethernet
rate of 125 MB/s each, with both links at line rate, ask for 532 MB/s for as
long as the replies last. The reply assembler therefore builds every datagram
whole in its frame buffer before the MAC starts it, so a slow read stream
stretches the gap between datagrams and never cuts a frame short.

10.3 Ethernet
-------------

The level-2 port carries 10 kHz of requests per link. A reply is one datagram
of 1084 bytes of ROB fragment and 20 bytes of reply header, which with UDP,
IPv4, Ethernet, FCS, preamble and inter-frame gap takes 1170 bytes on the
wire. Six links at 10 kHz give 70.2 MB/s, 56 % of the port. The event-building
port carries 3 kHz of six-link requests. A reply of 6,540 bytes is split into
five datagrams and takes 6,970 bytes on the wire, 20.9 MB/s or 17 %.

10.4 Directory operations
-------------------------

Each directory sees 100 kHz of inserts, 100 kHz of clears and 13 kHz of
lookups, 0.21 M operations per second against the 90 M that its pipeline
issues. A lookup or clear that searches the collision store holds the pipeline
for up to 512 cycles (5.7 us). Only operations on keys with a nonzero
collision count search, about 2.4 % of them with 100 stale fragments.

11 Resource budget
==================

The budget of the requirements and the figures of the synthesized design are
compared in the following table. The synthesized figures come from the run
named in the README.

.. include:: spec/resources.rst

11.1 Floorplan
--------------

The pins fix the outline of the floorplan. The six link receivers sit by
their pins on the left (links 0 to 2) and right (links 3 to 5) edges, between
rows 29 and 56. SRAM 0 has its pins on the top edge at the left, SRAM 1 on
the top edge at the right and SRAM 2 at the bottom-right corner, and the two
PHYs on the left and right edges between rows 47 and 65. Links 0 and 1 write
to SRAM 0, links 2 and 3 to SRAM 1 and links 4 and 5 to SRAM 2, so only the
write stream of link 2 crosses the die.

The LFE5U-85F has its 208 block RAMs in four rows, at y = 22, 46, 70 and 82,
each with 28 sites between x = 4 and 64 and 24 sites between x = 69 and 120.
The directories hold 114 of the card's 170 blocks. Left to itself, the
placer spreads the 19 blocks of one directory along a whole row (up to 110
columns), and the issue logic then reaches most of them across half the die
(place and route runs 6 and 7). flow/floorplan.py therefore keeps the block
RAMs of each unit to one segment of a row, on the side of the die where the
unit's pins or partners are. The segments are listed below.

============= ============== ====================================== ==========
Segment       Sites          Units                                  Blocks
============= ============== ====================================== ==========
Row 22 left   28, x 4 to 64  Directory 1, write FIFOs of links 0    26
                             and 1, receive FIFO and free-page
                             block of link 1
Row 22 right  24, x 69 to    Directory 3, write FIFOs of links 2    24
              120            and 3, free-page block of link 3
Row 46 left   28             Directory 0, receive FIFOs and         25
                             free-page blocks of links 0 and 2
Row 46 right  24             Directory 4, receive FIFOs of links 3  24
                             and 4, free-page block of link 4
Row 70 left   28             Directory 2, MAC 0                     25
Row 70 right  24             Directory 5, receive FIFO and          22
                             free-page block of link 5
Row 82 left   28             Engine, reply buffers and job FIFO of  6
                             port 0
Row 82 right  24             Engine, reply buffers and job FIFO of  16
                             port 1, write FIFOs of links 4 and 5,
                             MAC 1
============= ============== ====================================== ==========

Each directory sits on the side of its link's pins, in the row nearest
them and its SRAM controller. Directory 3 takes the upper row on the right,
beside SRAM 1, and directory 4 the middle row, between link 4's pins and
SRAM 2. The write FIFOs sit on the row nearest their SRAM controller's pins,
the receive FIFOs on the row nearest their link's pins, and the reply and MAC
buffers near their PHY's pins, and each input handler's free-page block
beside its link's receive FIFO, or for link 3 beside its directory. The
register block's twelve blocks are free. Only block RAMs are constrained and
the logic is left free to gather around them, because block RAMs form no
clusters. Regions that constrained logic cells did not place: a carry chain
split between a region and the rest of the die stops the heap legalizer
(run 4), and with whole clusters kept together the heap legalizer still
fills a small region with unconstrained cells first while the static
legalizer stalls (run 7). Locking every block RAM to fixed adjacent sites
placed, but the router diverged (run 6).

The script fails when a unit it names has no block RAM or a segment is
given more blocks than it has sites, so a renamed unit cannot silently drop
out of the floorplan. The placement of seed 4, the release seed, of the
release run of commit f97bc87 is drawn in runs/placement.png.

The register block gathers more than a thousand status and event wires
from every link and port, so the placer puts it, with the age units and
one engine, in the middle of the die (x 56 to 76, y 39 to 66). That area is
the most congested of the card. router2 leaves a few hundred overused wires
there and then diverges on most seeds, while router1 completes every seed
in 9 to 13 minutes and meets every clock. The release flow therefore routes
with router1 (place and route runs 11 and 12).

11.2 Flip-flop control sets
----------------------------

The eight flip-flops of a logic tile share one clock net, one LSR net and one
LSR mode, and the two of a slice share one clock enable. By default yosys
turns every condition that loads a constant into a register, such as a
counter cleared in IDLE or a word replaced by a cut marker, into a
synchronous clear on the flip-flop's LSR pin. The release 1.1 card had 336
such clear nets, most with a few flip-flops each, which split its 54,564
flip-flops into 511 clock and LSR sets. With them neither placer legalized
the card: the static placer's final legalisation did not end in 110
minutes, and HeAP stopped on a flip-flop whose LSR net was such a clear
(place and route run 14).

The flow therefore legalizes the flip-flops itself before ``synth_ecp5``
does, with the cell list of ``synth_ecp5`` less its synchronous-reset cells
(``SYNTH_FFS`` in flow/flow.mk, also used for the out-of-context units). A
clear then goes into the LUT in front of its flip-flop. The card has 175
clock and LSR sets instead of 511, all of them either the asynchronous reset
of a reset leaf or no reset, at a cost of about 3,400 LUT4, and every seed
legalizes within a minute. tools/control_sets.py counts the sets of a
netlist.

Signals that a unit sends to the counter bank in the middle of the die
leave the unit from a flip-flop, so that no logic of the unit is shared
with a LUT beside the counter bank. The link receiver's events were the one
exception: its CRC event is taken from the handler's ready, and on two
seeds of run 14 the placer pulled a handler's accept logic to the counter
bank, which missed the core clock on seed 2. card_top now registers the
receiver's events beside their link, and the floorplan keeps each input
handler's free-page block RAM on its link's side of the die (section 11.1),
because on the same seed link 3's block was placed on the far edge (place
and route run 15).

12 Verification
===============

.. include:: spec/verification.rst

13 Changes to the architecture
==============================

The architecture was corrected where it was wrong or silent. Each change is
listed with its reason, and the design review table carries the failing case
behind it.

.. list-table::
   :header-rows: 1
   :widths: 5 50 45

   * - No.
     - Change
     - Reason
   * - A1
     - A directory entry of 54 bits is held in twelve EBR blocks in the
       2K x 9 organisation, two blocks deep for each 9-bit column.
     - The 4K x 4 organisation gives only 48 bits in twelve blocks.
   * - A2
     - The link locks only where the complete TRAIN block matches on
       eight successive blocks, and retrains after every loss of lock.
       The TRAIN pattern differs from each of its rotations in at least
       12 bits.
     - The 64b/66b rule accepts any offset of a repeated block whose
       header bits differ, and without a scrambler TRAIN and IDLE
       repeat.
   * - A3
     - The written-fragment count is reset with its write FIFO as one
       unit, and unconfirmed fragments are stored with a new write-lost
       flag.
     - A reset of one side left the count out of step for good, so new
       fragments were never inserted or were inserted before their data.
   * - A4
     - A reset bridge stops and clears a running side synchronously in
       its own clock.
     - An asynchronous clear of a running side can be seen at different
       times by different flip-flops of that side.
   * - A5
     - A core reset aborts the reply assemblers' jobs without tokens,
       and the core stays not ready until both assemblers are idle.
     - A reply that outlived the core reset read reallocated pages and
       returned a stray token, putting the completion count one ahead.
   * - A6
     - A fragment cut before its level-1 ID is kept as an orphan in the
       collision store, never matched by an ID and freed by
       ORPHAN_RELEASE.
     - Any invented ID could match a real event or never be cleared, and
       dropping it breaks the rule that damaged fragments are stored.
   * - A7
     - Deferred frees are stamped with each port's count of lookups
       accepted by the directory, and every lookup completes exactly
       once.
     - A count of replies issued by the engine missed a lookup whose
       result was still on its way to a job, so a clear in that window
       freed pages that a reply was about to read.
   * - A8
     - A request returns the primary entry, else the collision entry
       with the lowest index. A clear frees every fragment held under
       the ID.
     - The architecture left this open. Freeing every copy keeps a
       duplicated ID from holding pages for good.
   * - A9
     - The fragment length is carried in the upper half of the ROD
       header's header-size word.
     - The ROD header of the reference format has no length field, and
       the overrun and missing-trailer checks need one.
   * - A10
     - Each MAC keeps a journal of the requests it passes to the engine
       in its receive domain and answers every request whose job a core
       or SRAM-domain reset ended with a status-4 reply. A reply whose
       tag matches no open entry is dropped.
     - A request accepted just before a core reset got no reply at all,
       and the farm could only time out. The receive domain is the one
       that survives both resets.
   * - A11
     - A parity error found after the ROB status word has left sets
       status 5 in the header of the reply's last datagram.
     - Bit 24 of a status word that has left cannot be changed, so the
       farm never learned of the error.
   * - A12
     - Error-log entries carry the full level-1 ID, a repeat count and,
       for age reports, the head page and the age. Repeats of a link's
       code merge into one entry, and every entry that is not stored is
       counted in ERROR_LOG_LOST.
     - The write-lost inserts after an SRAM reset overflowed the log
       without a trace, and an age report naming only a page could not
       be cleared.
   * - A13
     - The age-out unit keeps the level-1 ID of every head page in two
       more EBR blocks per link.
     - The later change of the requirements has the scan report
       fragments, which the farm clears by ID.
   * - A14
     - The PHY resets leave the SRAM-domain reset and follow the board
       reset and PHY_CONTROL, and an MDIO master serves both PHYs from
       the register bus.
     - A domain reset must not drop both Ethernet links, and the PHYs
       could not be managed.
   * - A15
     - The block RAMs of each directory, of the write FIFOs and of the
       reply buffers are kept to segments of the RAM rows by their
       units (section 11.1).
     - The placer spread a directory's blocks along a whole RAM row, and
       the read address crossed up to 74 tiles after ten nanoseconds of
       issue logic (runs 6 and 7).
   * - A16
     - The reply assembler issues a read only with frame-buffer room for
       the whole burst, so read returns are a pipeline without back
       pressure. Completion tokens pass a register stage.
     - The ready of the read return and of the token FIFO crossed the
       die inside the SRAM clock's worst paths.
   * - A17
     - Only control state is reset in the units. Data registers carry no
       reset, and the link-domain reset reaches its flip-flops through
       local copies.
     - One link reset drove 809 flip-flops across 78 tiles, and resets
       on data registers keep flip-flops from sharing slices.
   * - A18
     - A reply or status-4 frame that the MAC drops on a timed-out tag
       check sends a lost mark back to the journal, which turns the entry
       LOST and answers it with status 4.
     - A receive clock stopped by the PHY left such entries open for good,
       and two such events closed the port to new requests (review C15).
   * - A19
     - The asynchronous FIFO's view of the far pointer is converted two
       bits per registered step, and its levels are clamped while the view
       lags the full and empty flags.
     - Synthesis mapped the conversion as a chain of up to seven LUTs for
       area, which missed the link clock (place and route runs 10 and 12).
   * - A20
     - A configuration flash unit on the register bus keeps the port
       addresses and the age limit in a parameter sector, derives
       per-card addresses from the flash's unique ID and the crate slot
       when the sector is blank, writes and checks an update image slot
       and reloads the device through PROGRAMN (section 9.11, interface
       section 9).
     - Every card came up at the same addresses and lost its settings at
       each power cycle, and a new image needed JTAG, so a crate of cards
       could not be run without a cable to each one.
   * - A21
     - The journal's transmit side catches the start of every core and
       SRAM-domain reset on the SRAM clock and passes it to the receive
       side once the receive clock runs again.
     - A reset that began and ended while the receive clock was stopped
       left journal entries open with neither reply nor status 4 (review
       C24).
   * - A22
     - A message for the request engine that finds no room in the message
       FIFO gets a header-only busy reply from the MAC.
     - A clear could be dropped silently while fewer than 32 messages were
       held, and its pages stayed held until the age-out scan (review
       C26).
   * - A23
     - The request engine decides in two stages from registered FIFO
       heads, and its data registers carry no reset.
     - The decision path of 11 to 18 levels missed the core clock on two
       of four place and route seeds of release 1.0.
