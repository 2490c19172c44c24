.. ===========================================================================
.. registers.rst : register block, management server and counter banks
.. ===========================================================================

9.1 Design
----------

The register block (``reg_block``) runs on the 50 MHz register bus clock. It
contains the management server, the global registers, the error log, the
counter bank, the PHY reset and MDIO master and the SRAM window. The server
takes register read and write messages from the management streams of both
MACs and answers each through the management reply stream of the port it came
from. Counters and status words are kept in one bank in the core domain. The
MAC counters step 8-bit Gray counts in their own SRAM and RX domains, which
the bank reads as step counts of its own. The server reaches the bank through
a handshake with the request index and the answer held stable, and an answer
that has not arrived after 256 register cycles is read as 0xDEADDEAD.

The register map is the one of the interface document (section 8), with two
counters added for each Ethernet port (section 9.4) and ROOM_BUSY, the
count of busy replies for lack of room in the message FIFO (interface
section 8).

The address decode is registered twice before the bank request. The first
stage looks up a base index from the unit number and the offset range, and
the second adds the offset, so the request leaves two register cycles after
the access starts and no carry chain follows the decode. A bank read
therefore takes one register cycle more than a single decode stage would.

9.2 Ports
---------

The ports of ``reg_block`` are listed below. Index 0 to 5 of a link bus is the
link number, index 0 or 1 of a port bus is the Ethernet port and index 0 to 2
of a window bus is the SRAM.

===================== ========== ========= ==================================================
Port                  Width      Domain    Function
===================== ========== ========= ==================================================
reg_clk, reg_rst      1, 1       register  Clock, reset by the board or RESET_CONTROL bit 10
reg_board_rst         1          register  Reset by the board and PLL 0 lock only
mgmt_word             2 x 36     register  Management messages from each MAC
mgmt_valid, ready     2, 2       register  Management message handshakes
mgmt_reply_word       2 x 36     register  Management replies to each MAC
mgmt_reply_valid      2, 2       register  Management reply handshakes (ready is an input)
mgmt_reply_drained    2          register  Management-reply FIFO empty, from its write side
mgmt_reply_in_reset   2          register  Management-reply FIFO closed by a reset
reset_request         11         register  Domain reset request levels, RESET_CONTROL order
domain_in_reset       10         any       Domains in reset, synchronized inside
pll_locked            2          any       PLL lock, synchronized inside
mac_address           2 x 48     register  Port MAC addresses
ip_address            2 x 32     register  Port IP addresses
flash_access_start    1          register  One-cycle start of an access in the flash window
flash_access_write    1          register  The access is a write
flash_access_address  8          register  Low byte of the register address
flash_access_data     32         register  Write value
flash_access_done     1          register  One-cycle end of the flash access
flash_access_refused  1          register  The flash unit refused the access, with done
flash_read_data       32         register  Read value, with done
bus_access            1          register  One-cycle pulse at every access and message end
current_settings      192        register  Address and age-limit registers, flash_settings_t
default_settings      192        register  Their defaults
loaded_settings       192        register  Settings loaded by the flash unit
settings_load         1          register  One-cycle strobe that loads loaded_settings
settings_ready        1          register  The settings load has ended, passed on 64 cycles late
phy_reset_n           2          register  PHY reset pins, active low
phy_mdc               2          register  MDC pins, low between frames
phy_mdio_out          2          register  MDIO level driven by the master
phy_mdio_enable       2          register  MDIO driver enable, the card top builds the tristate
phy_mdio_in           2          any       MDIO pin level, synchronized inside
core_clk, core_rst    1, 1       core      Core clock and reset
test_enable           6          core      TEST_GENERATOR bits 5:0
test_length           12         core      TEST_GENERATOR bits 27:16
age_out_limit         32         core      AGE_OUT_LIMIT in microseconds
orphan_release        6          core      One pulse per link written to ORPHAN_RELEASE
link_events           6 x 15     core      link_events_t, receiver and input handler merged
link_clock_present    6          core      LINK_STATUS bit 0
link_locked           6          core      LINK_STATUS bit 1
link_xoff             6          core      LINK_STATUS bit 2
link_in_reset         6          core      LINK_STATUS bit 3
link_training         6          core      LINK_STATUS bit 4
free_level            6 x 11     core      LINK_STATUS bits 26:16
held_pages            6 x 11     core      HELD_PAGES
collisions_used       6 x 10     core      COLLISIONS
lane_delays           6 x 32     core      LANE_DELAYS
aged_valid            6          core      Age-out report, error log code 11 or 12
aged_page             6 x 10     core      Head page of the report
aged_id               6 x 32     core      Level-1 ID of the report
aged_age              6 x 15     core      Age of the report in microseconds
aged_held             6 x 11     core      AGED_HELD
aged_ready            6          core      An age report of the link can be taken
insert                6 x 62     core      Directory inserts, dir_insert_t, for the error log
insert_accepted       6          core      insert_valid and insert_ready of each link
port_events           2 x 7      core      port_events_t of each request engine
outstanding           2 x 5      core      PORT_STATUS
sram_clk              1          SRAM      SRAM clock
tx_events             2 x 4      SRAM      Transmit events of each MAC
window_read           3          SRAM      One-cycle window read request to each controller
window_address        20         SRAM      Word address of the window read
window_done           3          SRAM      Window word returned by each controller
window_word           3 x 36     SRAM      Data and stored parity of the window word
window_parity_error   3          SRAM      Parity error on the window word
late_parity           2          SRAM      Late parity report pulse of each reply assembler
late_parity_link      2 x 3      SRAM      Link of the report
late_parity_id        2 x 32     SRAM      Level-1 ID of the report
late_parity_offset    2 x 11     SRAM      Word offset of the report in its ROD fragment
rx_clk                2          RX        RGMII receive clock of each port
rx_events             2 x 6      RX        Receive events of each MAC
===================== ========== ========= ==================================================

The card top merges the link receiver's and the input handler's link events
by OR. Each field of ``link_events_t`` must be driven by one of the two units
only, or two pulses in one cycle count once. The age reports pass one
register stage in the card top, and ``aged_id`` and ``aged_age`` are staged
with them.

9.3 Management server
---------------------

The server handles one message at a time and alternates between the ports
when both have one waiting. It reads the four descriptor words and the first
four payload words (request word, address field, extended address field and
count N), then checks the message. A message gets the bad-message reply when
any of the following holds:

- the service is neither 0x20 (register read) nor 0x21 (register write),
- N is outside 1 to 64,
- the payload length is not 16 + 4N bytes for a read or 16 + 8N bytes for a
  write, or the message ends before its count.

The ROL ID of a register message is not checked and is returned in the reply.
A bad message is read to its end and answered with the five header words
only, status 2 and a total of 0 words after the header. A write message that
fails the check changes nothing.

A message makes its accesses in message order before any reply word is
written. A read keeps its values in a 64-word buffer and is answered with the
header, the count and one value for each address. A write is answered with
the count. Every reply is one datagram, at most 70 words, sent from UDP port
50001 to the sender's MAC, IP address and port. The MAC starts it only when
it is whole in the reply FIFO.

An access that the flash unit refuses ends the accesses of its message. The
words left of the message are read and dropped, and the reply carries status
6 with the count of accesses made before the refused one, followed for a read
by their values. The reads are made before the header, because the header
carries the status and the length, and a refusal can only be known when its
access is made. The block pulses ``bus_access`` at the start of every access
and once more when the server returns to idle, so a reload key written last
in its message is disarmed before the next message.

A hold input keeps the server idle between messages. It is raised by a write
of RESET_CONTROL bit 10 and lowered when the register-domain reset ends, so
the server finishes the reply to that write and then takes no word that the
reset could lose. It is also raised while ``settings_ready`` is low, so no
management message is served before the kept settings are loaded. The card
top passes the ready output of the flash unit on 64 register cycles (1.28 us)
after it rises, to the server and to the MACs, because the MACs' address
bridges need some tens of cycles to carry the loaded addresses across.

9.4 Registers
-------------

Registers hold the defaults of the interface document after a register bus
reset, except the kept settings (the port addresses and AGE_OUT_LIMIT), which
hold their value until the flash unit loads them. The behaviour that the
interface document leaves open is given below.

================= =============================================================
Register          Behaviour
================= =============================================================
RESET_CONTROL     A write with any of bits 9:0 set requests those domains and
                  restarts one shared 64-cycle timer (1.28 us). Every domain
                  requested since the timer last ran out is held until it
                  runs out again. Bit 10 is taken when the server is idle
                  after its reply and then restarts the same timer. Bit 7
                  is taken 64 cycles (1.28 us) after the management-reply
                  FIFOs of both ports have read empty, when every earlier
                  reply has left the pins (section 9.6). The reply of its
                  message is held until both FIFOs have closed in the
                  reset, so that reply waits in its FIFO and leaves once
                  the SRAM domain is back. Reads return 0.
STATUS            Lock and in-reset bits pass two synchronizer stages. There
                  is no in-reset bit for the register bus, which cannot
                  answer a read while it is in reset.
TEST_GENERATOR    Bits 27:16 and 5:0 are stored as written, the length is not
                  clamped, and the other bits read 0. The core domain sees
                  the register within about ten core cycles.
ERROR_LOG_LEVEL   Entries in the log, at most 513
ERROR_LOG_POP     0 when the log is empty. Bit 27 is 0, the link is in 26:24.
ERROR_LOG_ID      Loaded by every read of ERROR_LOG_POP, 0 when the log was
                  empty
ERROR_LOG_AGE     As ERROR_LOG_ID. Port and word offset for code 13, 0 for
                  entries other than age reports and code 13
ERROR_LOG_LOST    Lags a loss by at most about ten register cycles
ERROR_LOG_LAST_ID As ERROR_LOG_ID, placed at the free address 0x000F
PHY_CONTROL       Bits 1:0 stored, other bits read 0
MDIO_COMMAND      Reads return 0. A command is taken only while MDIO_STATUS
                  bit 31 is clear.
MDIO_STATUS       Bits 15:0 hold the last read and are undefined before the
                  first. Bit 30 is set or cleared at the end of every read.
SRAM_WINDOW_ADDR  Bits 21:0 stored. A write while a read is in flight is
                  served after it, and only the read of the last address
                  written sets the done bit.
SRAM_WINDOW_DATA  Loaded with the state bits when the read completes
SRAM_WINDOW_STATE A read of SRAM 3, or one cut by an SRAM-domain reset, never
                  sets bit 31. A new address write starts again.
ORPHAN_RELEASE    Reads return 0
Flash window      Accesses to 0x0040 to 0x004F and 0x0080 to 0x00BF are
                  passed to the flash unit, which answers them and holds
                  every register of the window, FLASH_STATUS included
                  (section 9.11). An unused address of the window is
                  answered by the unit.
Read-only         Writes are ignored
Unused address    Reads return 0xDEADBEEF, writes are ignored
================= =============================================================

Every port also has the two counters below. The interface document requires
these drops to be counted but gives them no register, so they are placed at
the first free offsets of the port block.

====== ================= ====================================================
Offset Name              Contents
====== ================= ====================================================
0x0E   IP_DROPS          Frames with a good FCS dropped for another reason
                         than those of UDP_DROPS (section 8.3)
0x0F   UDP_DROPS         Well-formed datagrams to the port's address that go
                         to a closed port or find no room in their message
                         FIFO
====== ================= ====================================================

9.5 Counter bank
----------------

The counter bank (``counter_bank``) counts event pulses in the core domain
and holds the core status words. Counters are 32 bits and wrap. They are
cleared only by a reset of the register bus, which reaches the bank through
its own ``reset_sync``, so a reset of a counting domain leaves them
untouched. The bank indexes are laid out as follows.

============ ==================================================================
Index        Contents
============ ==================================================================
0 to 89      Link n counter k at 15n + k - 1, k = link register offset 0x01 to
             0x0F, in the field order of ``link_events_t``
90 to 103    Port p counter k at 90 + 7p + k - 1, k = port register offset
             0x01 to 0x07, in the field order of ``port_events_t``
104 to 111   TX_FRAMES, DATAGRAMS, LOST_REPLIES and PARITY_REPLIES of port p
             at 104 + 4p to 107 + 4p, from bits 0 to 3 of ``tx_events``
112 to 123   RX_FRAMES, FCS_ERRORS, ARP_REPLIES, ICMP_REPLIES, IP_DROPS and
             UDP_DROPS of port p at 112 + 6p to 117 + 6p
124 to 153   Link n status at 124 + 5n: LINK_STATUS, HELD_PAGES, COLLISIONS,
             LANE_DELAYS, AGED_HELD
154, 155     PORT_STATUS of port 0 and port 1
============ ==================================================================

The 124 counters are kept in one block RAM, 40 bits wide. Each core event
steps a free-running 8-bit count in flip-flops. Each MAC event steps an 8-bit
count in its own domain that crosses to the core domain in Gray code
(``gray_count_sync``), three core cycles late. A sweep visits one counter per
core cycle, adds the steps since its last visit to the 32-bit total and
stores the step value beside it, so every counter is visited at least once in
124 cycles plus the pauses for reads. Fewer than 256 events fall between two
visits, because an event pulses at most once per cycle of its domain, the
fastest domain runs at 1.4 times the core clock, and a read pauses the sweep
for only three cycles. A read returns the stored total plus the steps not yet
added, so it is exact up to the events still in the Gray crossing. It waits
until the last sweep write has landed, because a read and a write of one
address on the two ports of the block RAM in one cycle return undefined data.
After a register bus reset the sweep first writes zero to every counter,
which takes 124 core cycles.

The longest answered register access in the unit testbench took 27 register
cycles, well inside the 256-cycle time-out of a bank read. A MAC counter keeps its value while its clock is
stopped, for example an RX counter without a PHY clock, and it can still be
read. Only a stopped core clock makes a read answer 0xDEADDEAD.

9.6 Reset requests and configuration
------------------------------------

``reset_request`` are flip-flop levels in the register domain, in the bit
order of RESET_CONTROL. The card top takes each one as an asynchronous reset
request of its domain. A request is held for at least 64 register cycles
(1.28 us), more than three cycles of every domain clock, and a unit that
needs the request for longer must hold it itself. The request timer takes
``reg_board_rst``, so a register-domain reset cuts no request short.

Bit 10 is not requested at the write. It arms a flag that holds the server,
and the request starts in the first cycle in which the server is idle, which
is the cycle after the last word of the reply has been accepted by the MAC.
The card top feeds ``reset_request[10]`` into the ``reset_sync`` of
``reg_rst``, so the register domain is in reset from the cycle in which the
request rises until three cycles after it falls, 67 register cycles
(1.34 us) in all. The hold ends with the request, while the server is still
in reset.

Bit 7 is not requested at the write either, because the SRAM-domain reset
clears the MAC transmitters and the management-reply FIFOs. The write arms a
flag that keeps every new reply out of the FIFOs, and the request starts once
both FIFOs have read empty from their write sides for 64 register cycles
(1.28 us). The wait covers what a transmitter still sends of a reply that
has left its FIFO. The MAC starts a management frame only when the whole
reply is in its FIFO, and before the start at most seven words are out of
the FIFO's count: the four descriptor words, two in the transmitter's input
slice and one in the FIFO's output register. No reply is shorter than nine
words, so a FIFO reads empty only after its frame has started. From then on
at most ten words are outside the framer, and the rest of the frame is at
most the 8 preamble bytes, the 42 header bytes, 40 payload bytes and the
FCS, 94 bytes. With the three register stages to the pins this is 97
transmit cycles, 0.78 us at 125 MHz, and the wait leaves 0.50 us to spare
before the request even reaches the SRAM domain.

The core-domain configuration (test generator and age limit) and the port
addresses in the MACs are copied by ``config_bridge``, a toggle handshake that
repeats without pause. The word changes only together with the toggle, so it
is stable when the destination samples it. The held word has no reset. A
reset of the source side alone returns the toggle to 0 without a new word,
and the destination then takes the held word again, which is the value it
already has. A settle count, full during a source reset, keeps the held word
from loading the reset value of the source, and after the reset the first
toggle waits 15 source cycles. A toggle cut short by the reset can still be
sampled three destination cycles later, and the reset and the wait keep the
held word unchanged for 18 source cycles, which covers a destination clock
down to a sixth of the source clock. The core configuration therefore keeps
its value through a register-domain reset, and the test generator takes its
default within 20 register cycles after it. The age limit is a kept setting
and changes only with the load described below.

The MACs' address bridges take ``reg_board_rst`` on their register side and
run through a register-domain reset. The kept settings (address registers and
AGE_OUT_LIMIT) also take ``reg_board_rst``, which loads the defaults. They
hold their value through a register-domain reset and load
``loaded_settings`` at the strobe ``settings_load`` of the flash unit, which
comes once after every register-domain reset and after a load command. Each
destination word therefore holds its old value until the load has ended and
then changes once, to the loaded value. The flash unit reads
``current_settings`` for the store command and ``default_settings`` for the
age limit of a record that is not used.

ORPHAN_RELEASE toggles one bit per link, and each toggle becomes one pulse of
``orphan_release`` after two synchronizer stages in the core domain.

9.7 Error log
-------------

The error log holds up to 513 entries of 104 bits in the register domain (512
in three EBR blocks and one in the output register of the FIFO). Entries are
made in the core domain and cross through a 16-word asynchronous FIFO in
distributed RAM. An entry is made for every directory insert whose fragment
has a flag set or has no ID, for every loss of lock or of the clock, and for
every age report. Late parity reports of the reply assemblers come from the
SRAM domain and are described at the end of this section. An insert with
several flags gives one entry with the code of the first flag in the table
below. The held-slot flag is set inside the directory after the insert, so
it makes no entry. A loss of the clock that comes with a loss of lock gives
code 10.

The entry fields are listed below, from the most significant bit.

========= ===== ==============================================================
Field     Bits  Contents
========= ===== ==============================================================
Code      4     Code of the interface document, section 8.1
Link      3     Link number
Repeats   8     Entries merged into this one, 0 for a single one
ID        32    Full level-1 ID, 0 for codes 8 to 10 and 12
Last ID   32    ID of the last insert merged into the entry, equal to ID for
                a single entry
Page      10    Head page of an age report (codes 11 and 12), else 0
Age       15    Age of an age report in microseconds, port (bit 11) and word
                offset (bits 10:0) for code 13, else 0
========= ===== ==============================================================

The codes of inserts are taken in the order below.

==== ==================== ===================
Code Cause                Priority of flags
==== ==================== ===================
8    Orphan (no ID)       First
3    Link error           Second
7    Write lost           Third
1    Overrun              Fourth
2    Missing trailer      Fifth
5    Header error         Sixth
6    Length mismatch      Seventh
==== ==================== ===================

Each link has one slot for inserts, one for lock and clock events and one for
age reports, and the eighteen slots are visited in turn, one per core cycle
while the crossing can take an entry. Inserts are registered once on entry to
the block, because the directories are spread over the die. An insert or link
event stores in its slot when the slot is empty or is emptied in the same
cycle. When the slot waits with the same code it is merged, and the repeats
field rises by one, and the ID of the merged insert becomes the last ID of
the slot. Otherwise it is lost and counted in ERROR_LOG_LOST. A merge that
finds 255 repeats is also counted as lost.

An insert or event slot that has taken an entry or a merge since its last
visit is passed over, so a burst leaves as one entry once it has paused for a
whole turn of 18 cycles, or at once when its repeats field is full. A burst of
up to 256 inserts of one code on a link, such as the write-lost inserts after
an SRAM reset, therefore gives one entry with the count of the burst. A
single entry waits 18 to 36 cycles before it leaves its slot.

Age reports are never merged and never lost. The age slot of a link takes a
report through a ready signal to the age unit, which is high while neither
the slot nor the register stage in front of it holds a report of that link.
A fragment that is not taken stays unreported in the age unit and is offered
again on its next scan pass, so a link's reports enter the log at most once
in eighteen core cycles. While the log is full the crossing stops, the slots
are no longer emptied and every ready signal stays low, so the reports wait
in the age units. Reads of ERROR_LOG_POP empty the log and restart the
crossing, and no read waits for an age report, so the wait cannot deadlock.
AGED_HELD counts only the reports taken and therefore never counts a report
that is still waiting. A fragment held back for longer than the 256 us guard
of the age unit is reported one time wrap (32.768 ms) late.

An age report of an orphan is logged with code 12 instead of 11. The block
keeps one bit per head page and link in a 1024 x 1 block RAM, written with
the ID-valid bit of every insert one cycle after the handshake and read with
the page of each age report. The bit is copied into the age slot one cycle
after the report, and the slot is passed over in that cycle. The bit belongs
to the fragment reported only if a freed page is not inserted again as a
head within the three cycles between the ID read in the age unit and the bit
read here. No test covers that case. The six block RAMs have no
reset and take the core reset only on their write enable, because every page
that the age unit reports has been inserted since that reset.

Every loss happens in the core domain, also those caused by a full log,
because a full log only stops the crossing. The losses of each cycle are
added to a 32-bit count one cycle later, and the count is mirrored into
ERROR_LOG_LOST by a ``config_bridge``. The slots, the crossing and the loss
count are reset only by a register bus reset, so a core reset loses no entry
that has reached a slot.

A reply assembler pulses ``late_parity`` when a bad word is found after the
datagram holding its ROB status word has started to leave, once for each link
of a job. Each port has its own 16-word asynchronous FIFO from the SRAM domain
into the register domain, written with the link, the level-1 ID of the job
and the word offset. The log store takes the core crossing first and then
port 0 before port 1, and builds an entry of code 13 with 0 repeats, the ID
as first and last ID, and the port and offset in the age field. A report
that finds its FIFO full or in reset is counted by a Gray-coded 8-bit step
count in the SRAM domain, which the register domain adds to a loss count of
its own. ERROR_LOG_LOST reads the sum of this count and the core count. A
port sends at most six reports per reply, spaced by at least the header
burst and ROB header of a link (37 SRAM cycles), so the FIFO fills only
while the log is full, while the register domain is in reset, or while core
entries keep the store busy for several microseconds. Both FIFO sides and the
step counts take the register bus reset, the SRAM side through the existing
``sram_count_reset``.

9.8 PHY reset and MDIO
----------------------

The PHY reset pins are driven from the register domain. They are low while
``reg_board_rst`` is asserted, which follows the board reset and the lock of
PLL 0, and for 500,000 register cycles (10 ms) after it. After that each pin
is low while its bit of PHY_CONTROL is set. No reset of RESET_CONTROL reaches
the timer. Bit 10 clears PHY_CONTROL, which releases a PHY that it held. A
loss of lock of PLL 0 resets the register bus, and the PHYs with it, because
their pins have no clock without it.

The MDIO master (``mdio_master``) serves both ports with one sequencer and
sends each frame on the port of the command only. A frame is 64 bit periods
of 20 register cycles, which gives MDC at 2.5 MHz with a 50 % duty cycle. MDC
is low between frames. Each high phase of MDC is timed by a counter of its
own that only the board reset clears, so a register-domain reset during a
frame ends the frame but lets the current high phase run to its end. The
reset lasts 64 cycles, longer than a half period, so the next frame cannot
shorten the low phase either. The frame contents are listed below.

========= ===== ==============================================================
Bits      Width Contents
========= ===== ==============================================================
0 to 31   32    Preamble of ones
32 to 33  2     Start, 01
34 to 35  2     Operation, 10 for a read and 01 for a write
36 to 40  5     PHY address
41 to 45  5     PHY register
46 to 47  2     Turnaround, 10 driven by the master in a write, released in a
                read
48 to 63  16    Data, most significant bit first, released in a read
========= ===== ==============================================================

The master changes MDIO at the start of each bit period, so the PHY sees
200 ns of setup and hold around the rising MDC edge. In a read, each bit is
taken from the synchronized input in the last cycle before the rising edge,
which sees the pin 340 ns after the previous rising edge, past the 300 ns
output delay of the PHY. The no-response bit is the level of the second
turnaround bit, which the pull-up holds high when no PHY answers. A frame
takes 25.6 us. The card top builds the tristate buffer from
``phy_mdio_out`` and ``phy_mdio_enable``, and synthesis maps it to the
bidirectional ECP5 I/O buffer. The pull-up is set in the constraints.

9.9 SRAM window
---------------

A write of SRAM_WINDOW_ADDR starts a read through a ``handshake_bridge`` to
the SRAM domain. There the request pulses ``window_read`` of the chosen
controller, which reads the word between its bursts (SRAM section 7.3) and
returns data, stored parity and the parity check on ``window_done``. The SRAM
side answers the handshake when the word returns, at once for SRAM 3, and
after 1024 SRAM cycles (8.2 us) without a word, so a read that an SRAM-domain
reset drops never blocks the next one. A failed read leaves the done bit
clear. The controller returns the word within 400 SRAM cycles (3.2 us) at the
rated load, and the two crossings add about 14 register cycles, so a read is
done within 3.5 us. The window never writes the SRAM.

9.10 Results
------------

The block was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and
routed out of context with the static placer at a third above each clock, on
placer seeds 1 and 2. LUT4 counts each CCU2C as two. The figures before and
after the reply counters, the age-report and orphan changes of section 9.7
and the two-stage address decode of section 9.1 are given below, with the
clocks as seed 1, seed 2. The figures before are those of the previous run
of this table and were not run again.

=================== ==================== ====================
Figure              Before               After
=================== ==================== ====================
LUT4 (with carry)   5616 (budget 4000)   5765 (budget 4000)
LUT4, CCU2C         4174, 721            4335, 715
Flip-flops          4439                 4786
EBR                 4 (budget 4)         10 (budget 4)
Distributed RAM     18 DPR16X4           18 DPR16X4
reg_clk (67)        69.0, 73.1 MHz       125.3, 121.7 MHz
core_clk (120)      140.2, 127.9 MHz     125.1, 124.2 MHz
sram_clk (167)      261.4, 247.4 MHz     249.3, 255.2 MHz
rx_clk[0] (167)     307.1, 344.7 MHz     327.4, 331.6 MHz
rx_clk[1] (167)     326.9, 350.4 MHz     338.6, 331.1 MHz
=================== ==================== ====================

Every clock meets its target on both seeds. The register clock's worst path
was the address decode through a carry chain into the bank request (14.5 ns
on seed 1). It is now the unregistered output of the log store's block RAM
(8.0 and 8.2 ns, six logic levels), and the bank request is fed by a single
8-bit add of two registers. The core clock lost about 10 MHz on seed 1 and
its worst path is still the entry multiplexer of the slots into the entry
register (8.0 ns on seed 1), which now also takes the orphan code and the
one-cycle hold of a fresh age slot. The six orphan maps take six EBR, which
puts the block six over its EBR budget. The four new transmit step counts
and the decode and orphan stages add most of the 347 flip-flops.

The MAC (``gmac``) holds two of the bridges of section 9.6 and was run
through the same flow before and after they were added. Its receive clock
reached 167.9 and 169.2 MHz before and 164.7 and 158.4 MHz after, below the
167 MHz target on both seeds, and its transmit clock 166.2 and 178.5 MHz
before and 172.4 and 171.0 MHz after. The worst receive paths run inside the
receive parser (checksum and request word), and the bridges change no logic
in the receive clock, so the drop is taken to be placement spread. It was
not confirmed on further seeds.

The LUT figure is over its budget. The largest parts are the 104 step counts
of 8 bits in flip-flops with their 124-input read multiplexer (about 1,500
LUTs) and the eighteen error log slots with their entry multiplexer.

The last ID and the late parity reports of section 9.7 were run through the
same flow on the default seed only, both on the committed block and on the
changed one. The results are given below.

=================== ==================== ====================
Figure              Without              With
=================== ==================== ====================
LUT4, CCU2C         4338, 715            4976, 779
Flip-flops          4790                 5478
EBR                 10                   11
Distributed RAM     18 DPR16X4           50 DPR16X4
reg_clk (67)        124.2 MHz            130.5 MHz
core_clk (120)      132.9 MHz            140.4 MHz
sram_clk (167)      263.3 MHz            216.5 MHz
rx_clk[0], [1]      336.9, 329.1 MHz     331.7, 334.3 MHz
=================== ==================== ====================

The third EBR holds the wider log entries, and the two report FIFOs and the
wider log crossing add the distributed RAM. Every clock still meets its
target, and the block is further over its LUT and EBR budgets.

The unit testbench (``reg_block_tb``) sends messages on both ports and checks
every reply word. It covers the identity and default registers, writes that
reach the core domain and the MAC addresses, unused and read-only addresses,
counters in all three domains including 100 events in consecutive cycles
and the four transmit counters of each port with a different count on each,
status words, MAC counters read with their receive clock stopped, a time-out
on a stopped core clock and the read after the clock returns, reset request
lengths, STATUS and ORPHAN_RELEASE pulses. The error log is checked with
entries of four codes read as POP, ID and AGE, a write-lost burst of 40
inserts in successive cycles on all six links that must give one entry per
link with 39 repeats, the first ID and the last ID, a burst of 300 inserts
on one link that must give a saturated entry and account for every insert in
repeats or ERROR_LOG_LOST, one late parity report on each port that must
give code 13 with link, ID, last ID, port and offset, 40 reports on port 1
in successive SRAM cycles that must each be logged in order or counted in
ERROR_LOG_LOST (28 logged and 12 counted in the last run), and age reports
on all six links paced by the ready signal until the log is full. Every ready signal must then stay low for 100 core
cycles. The log is read out while the reports continue for 20 messages of 21
entries and then drained. Every report taken must come back exactly once, in
order for each link with its ID and age, and ERROR_LOG_LOST must not change.
An orphan's age report must give code 12, a report of a real ID 0 and one of
a page that was an orphan and then taken by a fragment with an ID must give
code 11. The PHY resets must rise 10
ms after the board reset, ignore domain resets and follow PHY_CONTROL. MDIO
frames run against two clause-22 PHY models that check the preamble, start,
operation and turnaround bits, a master that releases the turnaround of a
read, 10 ns of setup and hold at the PHY and driver contention, and drive
their read data 280 ns after each rising MDC edge. The cases are a write,
reads on both ports, a command ignored while busy, and a read of an absent
PHY. The SRAM window is checked against controller models that answer after 20
to 400 SRAM cycles, with a stored parity error, two address writes in one
message, SRAM 3, and a read dropped as in an SRAM reset followed by a good
one. The remaining cases are six kinds of bad message, both ports at once with
stalled replies, a 64-address read, a board reset, and core and board resets
that must release no orphan. The age reports are driven as the age unit drives
them, one register stage ahead of the block, and none may reach a full slot.

The register-domain reset is run eight times through RESET_CONTROL bit 10. The
testbench builds ``reg_rst`` and ``reg_board_rst`` as the card top does and
copies the port addresses into an RX and an SRAM clock through
``config_bridge`` instances that take ``reg_board_rst``, as the MACs do. Each
round first writes new values to TEST_GENERATOR, AGE_OUT_LIMIT and the
addresses of both ports and sets PHY_CONTROL bit 1. The write of bit 10 then
starts 13 ns later than in the round before, so the bridges meet the reset in
eight phases of their handshake, and a read is offered on port 1 while the
write is served. The four address words and the core configuration are watched
on every destination clock edge. Each must keep its old value throughout the
reset and then change once, to its default, within 1 us of the reset's end.
The reply to the write must be complete before the reset rises, the request
must last 64 cycles, no word may be taken from a management stream while the
server is held or in reset, and the read must be answered after the reset with
the defaults and a zero counter. The PHY resets must not fall, and PHY 1 must
be released by the cleared PHY_CONTROL.

It passes 124 of 124 checks, also with ``CDC_JITTER``. The last-ID and late
parity checks were seen to fail once each on a copy of the block whose merge
does not update the last ID and on a copy that never counts a report lost
to a full FIFO. Five faults were planted by hand in the parts of section
9.6, and each was caught: the previous ``config_bridge`` (seven of eight
rounds fail, the core
configuration takes its default within the reset), no settle count (seven
rounds), no server hold (the read on port 1 is lost in all eight rounds), the
PHY reset timer on ``reg_rst``, and address defaults loaded while the reset is
asserted. These five are not in the planted-bug table.

The planted-bug table holds 21 rows for this testbench. Among them are a slot
that leaves while a burst still merges, a merge that never happens, losses
of link 5 left out of ERROR_LOG_LOST, ERROR_LOG_AGE taken from
the wrong bits, a PHY reset of 8 ms, a failed window read reported as done,
the no-response bit taken from the first turnaround bit, a read that drives
the first turnaround bit and the step-count bug of the counter bank. The
rows for the parts of sections 9.1 and 9.7 are a link counter base one too
high, the LOST_REPLIES base of the previous TX layout, transmit bits 2 and 3
counted from bits 0 and 1, ``aged_ready`` high while the age slot is
full, an orphan map that is never cleared by a later
insert with an ID, and code 11 for every age report. Every row is caught.
The one-cycle hold of a fresh age slot is not covered, because a slot is
taken in that cycle only when the turn happens to reach it, and removing the
hold was not tried.

The flash window, the refused access, the read buffer of the server and the
settings load were added after the runs above. The unit testbench takes them
with a stand-in of the flash unit that answers window accesses, refuses one
address and strobes a settings load after every register-domain reset. It
checks that window accesses reach the stand-in and no others do, that a
refused read or write ends its message with status 6 and the count of
accesses made, that ``bus_access`` pulses at every access and at every
message end, that no message word is taken before ``settings_ready``, that
the addresses and age limit keep their values through each reset round and
take the loaded ones within 1 us of the strobe, and that ROOM_BUSY counts
bit 6 of ``rx_events``. It gives 148 checks, also with CDC jitter. A flash
access cut by a register-domain reset, a reset during the load delay and the
management drops of a long load are not covered.

The wait of a read for the last sweep write is not tested, because the
simulated block RAM returns the old value where the device returns undefined data. The MDIO
pads and the PHY reset timing were checked only in this testbench, against
the PHY model, and not on a board.
