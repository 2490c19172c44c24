.. ===========================================================================
.. verification.rst : top-level testbench, models and cases
.. ===========================================================================

12.1 Testbench structure
------------------------

The top-level testbench (``card_tb``) drives every pin of ``card_top`` through
behavioral models of the board: six link sources, three SRAMs and two RGMII
PHYs with a host behind each. The 25 MHz reference runs 30 ppm fast and the
board reset is held for 2 us. The ECP5 primitives are simulated by the
project's own primitive models. The testbench is written from the interface
document (*Six-Link Readout Buffer Card Interface*) and the design review. It
reads three kinds of internal signal: the page-accounting outputs of each input
handler and directory with the core clock that samples them, the synchronized
reset of every domain, and the input of the register-domain reset synchronizer,
which it forces because RESET_CONTROL has no bit for the register bus.

The parts of the testbench are listed in the following table.

======================== ===================================================
Part                     Function
======================== ===================================================
``link_source``          Link clock, lane coding, back-pressure reaction,
                         fragments with faults on request
``sram_model``           1M x 36 pipelined no-turnaround SRAM, board traces,
                         timing and contention checks
``rgmii_phy``            RGMII receive driver, transmit receiver, Ethernet,
                         ARP, IPv4, ICMP and UDP checks
``mdio_phy``             Clause-22 management interface of each PHY, MDC
                         timing checks
``card_ref_pkg``         Reference model and reply checker
``card_bench_pkg``       Message layer, reply collection, cases
``card_probes.svh``      Page-accounting check on every core cycle, reset
                         releases, first edges after a release, PHY reset
                         pins, SRAM and RGMII load counters at the pins
``card_probe_pkg``       State shared by the probes, the models and the cases
``models_tb``            Self-check of the models and of the reference model
``card_x_tb``            Four-state run under Icarus
======================== ===================================================

A case queues fragments at the link sources and posts messages at the hosts.
Every fragment closed at a source is handed to the reference model with its
close time. Every reply datagram is matched to its message by the address
field, which is unique per message, and checked when its last datagram has
arrived. The test prints one line per case and ends with the line
``N passed, M failed``. It exits non-zero on any failure, on a timeout and
when no case ran.

12.2 Models
-----------

The link source forwards a 150 MHz clock with its own drift. Each link starts
at a random offset within +-100 ppm and walks by 0.5 ppm per microsecond,
bounded by +-100 ppm. The clock-to-data phase is random over one bit, each lane
has a further skew of up to +-0.5 bit and up to two whole bits, and an optional
jitter is added to every edge. Blocks, striping, CRC and back-pressure follow
the interface document (sections 3.1 to 3.3). A level of the back-pressure pair
counts as steady after 0.75 us, three edges within 1.125 us count as a
training request, a single shorter pulse is ignored, a runt pulse below 100 ns
is removed, and the source acts 1 us after the level it acts on. On XOFF the
source sends IDLE from the next block boundary and resumes the open fragment
when the pair returns to Send.

The source can damage a fragment on request: a bad CRC, a CRC equal to the
IDLE, TRAIN, BOF or EOF payload, an overrun, a missing trailer, a missing EOF,
a header error, a length mismatch, an invalid sync header inside the
fragment, and a clock stop after a given word with a restart after a given
time. The CRC is forced to a control payload by choosing the last trailer
word, which the card does not check.

The SRAM model takes an address on every rising edge at its pins, takes write
data two edges later, and drives read data after the next edge. It keeps its
contents sparse, flags setup and hold violations of the address, controls and
write data, flags a write word with bad byte parity, and flags contention when
the FPGA and the SRAM drive the data bus at the same time. A read of a word
never written returns a word with bad parity.

The PHY model drives frames into the card with the receive clock delayed by
its internal delay and checks every frame the card sends for preamble, start
delimiter, FCS, minimum length, IPv4 header checksum, IPv4 length and a zero
UDP checksum. The host answers nothing. It resolves the card's MAC address by
ARP and checks one ICMP echo on each port after start-up.

The MDIO model answers clause-22 frames at PHY address 1 while its
phy_reset_n pin is high and ignores every other frame, so a read of another
address or of a PHY held in reset gets no turnaround zero. It samples MDIO on
the rising edge of MDC and drives read data 20 ns after it. While
phy_reset_n is high it flags a preamble shorter than 32 bits, a bad start or
opcode, a bad write turnaround, an MDC period below 2.5 MHz with the reference
tolerance, an MDC high or low time under 160 ns, and MDIO driven from both
ends. Register 1 reads 0x796D, whose bit 2 is the link state.

The assumed figures of the models are listed in the following table.

=========================================== ================ ========
Figure                                      Value            Source
=========================================== ================ ========
Source reaction to the back-pressure pair   1 us             ASSUMED
Steady-level filter of the source           0.75 us          ASSUMED
Link clock offset and drift                 +-100 ppm        ASSUMED
SRAM setup and hold, tS and tH              1.4, 0.4 ns      ASSUMED
SRAM clock to data valid, tKQ               3.2 ns max       ASSUMED
SRAM data hold after clock, tKQX            1.5 ns           ASSUMED
SRAM clock to output on, tKQLZ              1.3 ns           ASSUMED
SRAM clock to output off, tKQHZ             3.0 ns           ASSUMED
Board trace, each net, each way             1.0 ns           ASSUMED
FPGA clock to pad (t_CO), all SRAM outputs  3.5 ns           ASSUMED
PHY receive clock delay                     2.0 ns           ASSUMED
PHY clock offset                            +-50 ppm         ASSUMED
Minimum MDC period (2.5 MHz, 100 ppm)       399.96 ns        ASSUMED
MDC high and low time                       160 ns min       ASSUMED
MDC rise to MDIO driven by the PHY          20 ns            ASSUMED
=========================================== ================ ========

Note that the primitive models switch their pads without delay. The SRAM
model therefore adds t_CO to every signal that the FPGA drives, because the
read capture edge of the SRAM timing budget (section 7.5) holds only for a
t_CO of 1.1 to 6.0 ns. The SRAM drives random data between tKQX and tKQ, so
a capture outside the data eye returns a wrong word rather than a stale one.

12.3 Reference model
--------------------

The reference model keeps every fragment that a source has closed, with the
words the card must store, the flags it must set and the flags it may set. A
fragment is held for certain once 20 us have passed since it closed and since
its link last left XOFF or training. This settling time is twice the card's
own holding latency given in section 5.2. Before that, a request may find the
fragment or not, and a clear may free it or not. The outcome that the card
reports then fixes the state of the fragment for the later checks.

The outcomes are followed as listed in the following table. A message is
accepted by the card no earlier than it is sent and executed no later than its
reply arrives, so two messages may have run in either order when each was sent
before the other's reply.

=============================== ===============================================
Outcome seen                    State that follows
=============================== ===============================================
Lookup found, insert pending    Held from the reply on
Lookup found, fragment freed    Accepted if the lookup was sent before the
                                freeing clear was answered, stays freed
Clear found, one candidate      Freed, even while its insert was pending
Clear found, several candidates Those held before the clear was sent are
                                freed, the others may be held or freed
Clear not found, insert pending Still held, so a later clear must free it
Clear reply lost at a reset     The clear stays open, so its IDs may be held
                                or freed
=============================== ===============================================

A reply is checked against these rules:

- A found fragment must equal the stored words of a fragment held under the
  same full level-1 ID on that link. Any other content is reported as a
  neighbour, and any flag outside the allowed set fails.
- An absent reply fails if a fragment with that ID was certainly held before
  the request was sent. While a clear of the ID is open, the decision waits
  for its reply, and the absent reply fails if that clear did not free the
  fragment either.
- The held-slot flag is required when an earlier fragment of the same link
  holds the primary entry of the key, and it is free where a clear of that
  key may have run between the two inserts.
- A clear report must name every link where no fragment was held, and must
  not name a link where one was held for certain before the clear was sent,
  unless another clear of the ID was still open. An ID named twice in one
  message must be reported on every link.
- The ROB and ROS headers must carry the fields of the interface document
  (sections 5.4 and 5.5), the ROB header words copied from the ROD header, and
  a free-page count not above 1024.
- Replies of one port must leave in request order, except busy replies. A
  reply split into datagrams must carry 363 words in every datagram but the
  last, with a consistent index, count and total.
- A busy reply is allowed only when the port had 16 replies outstanding, and
  a not-ready reply only while a core reset or the sweep after it runs.
- Every get-fragment or clear message must be answered once. Silence is
  allowed only for a message sent while its port's receiver was in reset, and
  for a register message whose reply a transmit-side reset may cut.
- A status-4 reply must be a bare header (index 0, count 1, total 0). It is
  allowed only for a get-fragment or clear message sent before the release of
  a core or SRAM reset and answered after that reset was asserted, and it must
  arrive within 500 us of the release. It may follow datagrams of the same
  reply that the reset cut.
- Status 5 is allowed only on the last datagram of a reply in which the case
  has placed a parity error past the first datagram, and such a reply must not
  end with status 0. Datagrams before the last carry status 0.
- A clear of N IDs sent while its port had no other reply outstanding must be
  answered within 65 us + 6.4 us x N, the bound of the interface document
  (section 5.6) at a full collision store. The bench times from queueing the
  request to the end of the reply, so the wire time of both frames is added.

Where the interface document leaves an order free (section 6.1), the model
accepts every outcome it allows. Two fragments held under one full ID may be
returned in either order.

Free pages plus held pages are checked against 1024 on every core cycle of
every link, as the sum of ``free_level`` and ``open_pages`` of the input
handler and ``held_pages`` of the directory, once the input handler has
refilled its free-page FIFO and the directory has finished its sweep.

12.4 Cases
----------

Every case can be run alone with ``+case=name`` or in a list with
``+case=a,b,c``. The lists of the make targets are in
``tests/cases/top/ci.list`` and ``tests/cases/top/long.list``. The cases are
listed in the following table.

==================== ======= ==================================================
Case                 Finding Checks
==================== ======= ==================================================
smoke                        Card ID, one fragment per link and one shared
                             ID on all links, requests on both ports, six-link
                             requests, clear, FRAGMENTS and HELD_PAGES
six_links                    Eight fragments on all six links at once, 12 to
                             700 words, every link and six-link requests
clear_group                  Clear of 108 IDs, 90 on all links, 10 on one
                             link and 8 absent
shared_key                   Two IDs on one 12-bit key in both insert orders,
                             never the neighbour, primary reused after clear
faults                       Every fault of the source, flags and CRC_ERRORS
bad_message                  Wrong ROL ID, counts 0 and 300, wrong length,
                             unknown service
eof_race             R1      Requests within 1 us of EOF on a loaded SRAM whose
                             pages hold earlier data with good parity
key_ops              R9      Clears of one ID 1, 2 and 3 operations apart in
                             one message, lookups of one ID from both ports,
                             insert, lookup and clear of one ID close together
crc_control          R10     CRC equal to each control payload, stored
                             unflagged, CRC_ERRORS unchanged
sram_turnaround      R8      Writes and reads interleaved on one SRAM, at least
                             one write-to-read switch, no contention
collision_key        R3      A key with 15 collisions, XOFF on that link alone,
                             insert resumes after one clear
collision_store      R3      A full collision store, clears within the bound
                             of the interface document, section 5.6 (long list)
clock_loss           R7      Clock stop with a stalled input handler and a
                             receive FIFO holding complete fragments
dual_read            R11     Both ports read one SRAM while its two links run
                             at line rate
outstanding                  The 17th outstanding request gets busy at once
drift                        Every link driven to +-100 ppm with traffic
reset_link           R4      Link reset in the middle of a fragment, the other
                             links undisturbed, first fragment after retrain
reset_core           R6      Core reset with traffic, requests through the
                             sweep and in the first microsecond after it, one
                             reply per request, LOST_REPLIES
reset_sram           R5      SRAM reset with replies in flight and a clear
                             pending, one reply per request, write-lost
                             allowed, new fragments stored, LOST_REPLIES
reset_rx             R4      Receive reset of port 0 with frames arriving
written_count                Inserts after an SRAM reset and a core reset alone
core_reset_reply             Core reset during a long six-link reply, which
                             ends whole or with status 4
orphan                       Fragment cut before its level-1 ID, ORPHANS,
                             HELD_PAGES and ORPHAN_RELEASE
block_lock                   Retraining of every link from twelve bit offsets
                             that cover all eight phases of a link cycle
rate                 R2      Rate run with clears after a random decision time
reset_register               Register-domain reset alone with fragments and
                             requests running, defaults and counters after it
reset_first                  Frame at the RGMII pins on the first receive edge
                             after each RX reset, source data on the first
                             link edge after a reset of every link
log_write_lost               SRAM reset during short fragments, one write-lost
                             entry per link with its repeats, ERROR_LOG_LOST
                             unchanged
log_age                      Age report read as POP, ID and AGE in one message
held_slots                   HELD_SLOTS counts two held-slot fragments
sram_window                  Window read of a word written through a link and
                             of a word with bad parity, against the SRAM model
late_parity                  Parity errors placed in the first datagram (bit 24)
                             and past it (status 5), PARITY_REPLIES
phy_management               PHY reset pins 10 ms after the board reset, not
                             touched by an SRAM reset, PHY_CONTROL, MDIO write,
                             read and a read of an absent PHY (long list)
register_first               A management message of each port at the read
                             side of its management FIFO on the first register
                             clock edge after a register-domain reset, in two
                             rounds, answered after the settings load
settings_load                Record loaded at power-up and after a register
                             bus reset, addresses and age limit, FLASH_STATUS
                             bits 29 and 28, flash ID, unique ID and slot, ARP
                             request dropped during the load, replies and ARP
                             from the new addresses after it
settings_derived             Blank sector, and records with a bad CRC, marker
                             or version, give the derived addresses of the
                             interface document (section 9.1) and the default
                             age limit
settings_store               Store of written settings, record and its CRC in
                             the flash, loaded after a register bus reset and
                             by the load command
flash_refused                Program and erase of the golden image, parameter
                             sector, reserved block, unused region and
                             misaligned addresses, an unknown command, status
                             6 with the count of accesses made, FLASH_REFUSED,
                             flash contents unchanged
flash_reload                 Reload without its key, with the key disarmed by
                             another access or by the end of its message, with
                             a wrong key and during a command, all refused,
                             then a keyed reload that pulses the reload pin
                             for 10 us 1 ms after the write
image_update                 Update procedure of the interface document
                             (section 9.3) on a 640-byte image, with refusals
                             of a partly written buffer and of accesses during
                             a command, CRC against the testbench, read-back
update_cut                   Register bus resets during a page program and
                             during a block erase, flash outside the update
                             slot unchanged, golden page CRC read through the
                             card, bit 26 clear, load after the erase ends,
                             card answers on both ports
empty_datagram               Datagrams of 0 to 3 bytes, 33 of them empty, each
                             answered with a header-only status-2 reply, no
                             journal entry left open, a request served after
clear_lost_reply             Clear of nine IDs open at an SRAM-domain reset,
                             its status-4 reply at the sender's addresses
reset_write_reply            Write of RESET_CONTROL bit 7 on each port,
                             answered with count 1 once the SRAM domain is back
reset_reply_tail             Write of RESET_CONTROL bit 7 behind a read of 64
                             registers on the same port and 2 us after it on
                             the other port, and behind the shortest replies
                             (one write, one read, count 0) on the same port
                             and 0.1 to 1.1 us later on the other. Every earlier
                             reply whole with a good FCS at the pins, then the
                             bit-7 reply with count 1 after the release
core_reset_twice             Second core reset 9 us after the first, in the
                             sweep, gets back to back on port 0, one at the
                             pins 50 ns before the second write, every get
                             answered not ready or status 4 within 500 us
orphan_release_twice         ORPHAN_RELEASE waiting on a fragment cleared
                             during its reply, three orphans of 1 to 3 words,
                             a second release before the reply ends,
                             COLLISIONS and HELD_PAGES back to their values
mdio_reset                   Register bus reset 2 to 19 us into MDIO frames of
                             both ports, in steps of 50 ns against MDC, every
                             MDC high and low phase at least 160 ns
sram_reset_counters          Six pairs of SRAM-domain resets 3 us apart with
                             traffic on links 0 to 2 and both ports, the second
                             timed on a status-4 frame, TX_FRAMES, DATAGRAMS
                             and LOST_REPLIES against whole frames at the pins
==================== ======= ==================================================

The flash cases run with a flash model on the flash pins. The 25-series
part is modelled with its busy times divided by 1000, so a page program takes
0.4 us, a sector erase 45 us and a block erase 150 us. SCK leaves the device
through the USRMCLK cell, which is no port of ``card_top``, so the model takes
its clock by hierarchical name from the pin level that the USRMCLK model
keeps (``flash_clock.MCLK``), which the synthesized netlist also has. The board
carries two models that differ in their unique ID, and the run chooses the one
on the pins, the slot pins and the parameter record at power-up, as listed
below. The default record holds the addresses that the other cases expect, so
they run unchanged. At start-up, and after every register bus reset that a
case forces, the bench waits for ``settings_ready`` through a probe and then
2 us more, within which the interface document places the address change.
Besides ``spi_sck`` and ``settings_ready``, the probes of these cases read the
register clock and the valid signals at the read side of both management
FIFOs. The reload pin is watched at the pin, and nothing reconfigures the
simulated device after its pulse.

=================================== ============================================
Plusarg                             Setting
=================================== ============================================
``+flash_part=1``                   Second model, unique ID 0x3C1907E4A2D65B71
                                    (default first, 0xD5A13C7E0B946F28)
``+slot=n``                         Slot pins for slot *n* (default 5)
``+geo_parity_bad``                 Parity pin wrong
``+flash_record=kind``              ``default``, ``alt`` (other addresses and an
                                    age limit of 10 ms), ``blank`` or
                                    ``bad_crc``
=================================== ============================================

``settings_derived`` runs twice, once with the first part at slot 5 and a
blank sector, and once with the second part at slot 12, a wrong parity pin and
a record with a bad CRC, so the slot byte comes from the unique ID. Each run
checks its own derived values in the registers, in the source MAC and IP
address of its replies and in the ARP reply, and checks that they differ in
every address from those of the other setting. Two cards with these settings
therefore answer at distinct addresses. The golden image, the parameter
sector and the reserved block are compared byte by byte with a copy of the
model's contents taken before the case.

The new checks were seen to fail on private copies of the flash unit and of
``card_top`` with one planted fault each, as listed in the following table.
The copies were built and run outside the repository.

=================================== ================ ==========================
Planted fault                       Case             Failure reported
=================================== ================ ==========================
Derived slot byte always from the   settings_derived No ARP reply at start-up,
unique ID                                            registers unreadable
Reload after 0.8 ms                 flash_reload     Reload pulse 800.30 us
                                                     after its reply
Management FIFO in the register-    register_first   No management word on the
domain reset                                         first edge, both ports
CRC command result not inverted     image_update     FLASH_CRC differs from the
                                                     testbench CRC-32
Record CRC not inverted at the      settings_store   Record word 9 differs,
store                                                derived addresses after
                                                     the reset
Golden region inside the update     flash_refused    Status 0 to refused
slot check                                           commands, 510 golden bytes
                                                     changed
=================================== ================ ==========================

Rate runs
~~~~~~~~~

The rate case triggers a 1 kB fragment (256 words) on all six links at
100 kHz. Port 0 carries level-2 requests at 10 kHz per link, and port 1
carries event-building requests for all links at 3 kHz and the clears. Each ID
is decided after a time drawn uniformly from 0.5 to 1.5 times the mean
decision time D. Decided IDs are collected every 10 us and cleared in groups
of exactly 100. A request names an ID whose six fragments the reference model
holds as inserted and whose decision is at least 100 us away, so every request
must find stored data. An ID that does not qualify is redrawn up to four times
before the request slot is counted as missed.

A trigger is refused while any link source still queues a fragment that it
has not started, as a front end with a derandomizer of two fragments raises
busy. Without XOFF a source sends a fragment in 7.3 us of the 10 us between
triggers, so no trigger is refused. Under XOFF the refused triggers lower the
sustained rate, while the decision time still counts from the trigger.

The run length follows from the holding time. A fragment is held for at most
1.5 D, plus up to 1 ms while its group of 100 clears gathers at 100 kHz. The
measured window therefore opens after a warm-up of 1.5 D + 1 ms, when no
fragment from the empty start is left in the page pool, and it lasts at least
3 D. A run with a shorter window fails when either rate check is asked for.
After the last trigger the clears of decided IDs go on until every source has
drained, because a held source waits for freed pages. Every ID still held is
then cleared in groups of 100 without waiting for its decision, which ends a
run in about 1 ms instead of 1.5 D.

The runs of ``sim-long`` are listed in the following table.

=============== ======== ========== ========== ========== ====================
Run             D        Triggers   Warm-up    Window     Rate check
=============== ======== ========== ========== ========== ====================
``rate_9p7ms``  9.7 ms   46 ms      15.55 ms   30.45 ms   full rate
``rate_10ms``   10 ms    46 ms      16 ms      30 ms      reduced rate
``rate_8p7ms``  8.7 ms   41 ms      14.05 ms   26.95 ms   full rate
``rate_9p1ms``  9.1 ms   43 ms      14.65 ms   28.35 ms   XOFF
``rate_1ms``    1 ms     5.5 ms     2.5 ms     3 ms       full rate
=============== ======== ========== ========== ========== ====================

The checks of the case are listed in the following table. The full-rate
checks are enabled by ``+expect_full_rate``, the reduced-rate check by
``+expect_reduced_rate`` and the XOFF check by ``+expect_xoff``.

===================== =======================================================
Runs                  Check
===================== =======================================================
every run             Every fragment sent is closed at its source
every run             FRAGMENTS of each link rises by the fragments sent
every run             HELD_PAGES and the free-page level of each link return
                      to their values before the run
every run             NOT_FOUND of both ports is unchanged, so every request
                      and clear found all six links
every run             No busy or not-ready reply, and every reply matches the
                      reference model
full and reduced rate The window lasts at least 3 D
full rate             No XOFF at any source and no rise of XOFF_CYCLES during
                      the whole run
full rate             Fragments closed in the window on each link, plus one,
                      reach the offered rate times the window
reduced rate          The same against 97.5 kHz
XOFF                  At least one source meets XOFF, or XOFF_CYCLES of at
                      least one link rises
===================== =======================================================

The one fragment allows for a fragment in flight at each end of the window.
The loads are measured over the window at the pins. Each SRAM model counts
the reads and writes that it samples after the board trace, and the load is
given against the 125 M words per second of one SRAM. At each RGMII port the
bytes with the transmit or receive enable asserted are counted, 12 bytes of
inter-frame gap are added per frame, and the load is given against 125 MB/s.
The figures of a run are printed on lines that begin with ``rate:``.

Section 5.2 derives the limit of the page pool, 100 kHz up to a mean
decision time of 8.7 ms. ``rate_8p7ms`` must hold the full rate at that
limit, and ``rate_9p1ms``, 0.4 ms above it, must show XOFF. The runs at
9.7 ms and 10 ms stay in the list as known misses, because they ask for more
than the pool holds.

Every rate run draws its decision times, request IDs and links from the one
random stream of the simulator, which ``TB_SEED`` seeds through the source and
PHY models. A refused trigger draws no decision time, and a request ID that
does not yet qualify is drawn again. A change of the RTL that moves an XOFF
edge or the close of a fragment across a trigger or a request slot therefore
changes every later decision time of the run.

12.5 Targets
------------

The make targets of the testbench are listed in the following table.

================= =============================================================
Target            Run
================= =============================================================
``sim``           Model self-check, then the CI list, two runs at a time
``sim-long``      The rate runs, the full collision store and the PHY
                  management case, at most 4 hours of wall time per run
                  (``TB_LONG_LIMIT``)
``coverage``      CI list with line coverage, RTL line coverage against 90 %
``netlist-smoke`` Smoke case on the synthesized netlist with the yosys ECP5
                  simulation cells, the primitive models and the project's
                  MULT18X18D model
``four-state``    Icarus run of the RTL as elaborated by yosys, no unknown bit
                  on any control output in 2000 samples 50 ns apart, from
                  60 us after reset
================= =============================================================

The seed is set with ``TB_SEED`` and the number of parallel runs with
``TB_PARALLEL``. A run that crashes, times out or prints no final line counts
as failed.

``make release`` runs every full-size target from a clean checkout. It builds
the card simulator, then starts three chains of separate makes, so that the
longest runs begin at once and no jobserver slot holds them back. Synthesis
runs beside the first two chains, and every target that reads the netlist
waits for it. The chains are listed in the following table, with the cores
each one keeps busy and a wall time summed from the separate runs of its
targets on the release commit. The release has not yet been run as one
target at full size. A shortened release in a copy of the tree, with two
short rate runs, ``age-planted``, ``lint``, ``four-state``, ``model`` and a
target that does not exist, ran its chains side by side, finished every
other target, reported the missing one as failed and failed as a whole.

======== =================================================== ===== =========
Chain    Targets, in order                                   Cores Time
======== =================================================== ===== =========
rates    ``sim-long``, five runs at a time                   5     1.7 h
units    ``unit-planted``, then ``test``                     4     2.0 h
netlist  synthesis, ``pnr``, ``netlist-smoke``,              4     1.7 h
         ``coverage``, ``ooc``, ``model``, ``four-state``
======== =================================================== ===== =========

``test`` follows ``unit-planted``, because both build the clean reply and
page-age testbenches in the same folders. Each target runs with ``-k`` and
keeps its log and status in ``release`` under the build folder. The release
prints one line per target and fails when any target failed or left no
status. The card simulator and the netlist are made before any chain reads
them, so the chains find their hash files unchanged. A hash is written under
a name of its own and renamed into place, so two makes that hash one stage at
once never mix their files.

12.6 Limits
-----------

The testbench cannot issue directory operations on chosen cycles. Operations
on one key a few cycles apart come from the IDs of one clear message and from
requests posted in the same microsecond, and the cycle-exact cases stay with
the directory unit testbench. The four-state run simulates the RTL as
elaborated by yosys, because Icarus does not read every construct of the RTL,
so its X propagation through multiplexers is more pessimistic than that of
the source. The netlist run has no page-accounting or reset probes, because
the netlist is flattened. For the same reason its flash model gets no SCK, so
the settings load reads no record there.

The requirements place an access on the first cycle after each reset ends.
Where the port behind a reset is a pin, the case watches the synchronized
reset through the probes and presents the access from the release itself, and
a probe counts whether it was at the pin on the first edge. Where the port is
fed by logic of the same domain, which leaves reset in the same cycle, no
access can reach it from the pins on that edge, and the unit testbench places
it instead. Each unit testbench records the valid signals on the first clock
edge after its reset falls and fails when the access is not there. The
placement for each domain is listed in the following table.

============ ======================== ========================================
Domain       Placed in                First-edge access at
============ ======================== ========================================
Link *n*     ``reset_first``          Lane pins of all six links
RX *p*       ``reset_first``          RGMII receive pins of each port, a
                                      get-fragment frame that must be answered
Core         Directory, input handler Directory insert and both request ports,
             and request engine unit  input-handler receive word and the
             testbenches              readies of its insert and write
                                      streams, request-engine message word
                                      and token
Job path     Request engine unit      Directory result after the job-path
             testbench                reset pulse
SRAM         SRAM controller and      Read command of both ports, write word
             reply assembler unit     of both streams, job word, the token and
             testbenches              datagram readies of the reply assembler
                                      and a read word on its SRAM 1 port
Register bus ``register_first``       Read side of the management FIFO of
                                      both ports, a read on each in one round
                                      and a read and a write in the other,
                                      answered after the settings load
============ ======================== ========================================

The management FIFOs of the MACs are reset by the board reset alone, so a
message posted while ``register_first`` holds the register-domain reset waits
at the read side of its FIFO. The probe samples the valid signal of each port
at the first register clock edge at which the register block sees its reset
low. The management server is held until the settings load ends, so the word
is presented on that edge and taken when the load ends, 41 us after the
release in these runs. The case checks that the reply comes after the load
and carries the loaded values.

The token placed on the request engine has no job behind it, and it must be
taken on that edge and ignored, so ``done_count`` and ``outstanding`` stay at
zero. No directory result is placed on the engine after a core reset,
because none can be due across it. The engine takes such a result into its
lookup result FIFO only while its link awaits a result of that kind, and
ignores it otherwise (engine section, results without an operation). The
author testbench places stray results on idle and busy links. The result port is
instead given its access on the first edge after the job-path reset pulse,
with results of jobs decided while the path was down.

The reply assembler testbench releases the SRAM-domain reset half a cycle
before an edge, as the input handler and engine testbenches do, and presents
on that edge the first job word, ``token_ready``, ``tx_ready`` and a read word
that no burst asked for. The reply section drops such a word with its
parity flag, and the testbench requires the replies after the reset to
equal the reference and no late parity report to follow.
The assembler can only offer a token or a datagram once a job has run, so
the ready is the whole access on those two ports.

The free-page port of the input handler is given a page on the first edge
after the core reset and another 300 cycles into the refill. The input
handler section (section 4.4) drops a page returned during the refill,
because the refill writes every page itself, and the testbench requires
1024 free pages and no page handed out twice.
The register block has no independent testbench, so the register-domain
reset is tested only at the top level, where ``reset_register`` forces it
with traffic running.

The PHY model of each port drives its RGMII receive pins. When armed, it
holds the frame until the probe sees the RX reset released and then starts it
in the next byte slot. The lanes of a link carry the source
stream on every edge, so the link access is present whenever the source
runs, and the probe only confirms that the lanes were driven on that edge.

The PHY reset pins are low for 10 ms after the board reset, so the PHY and
MDIO checks run in the long list. The MDIO model does not answer a PHY in
reset. ``phy_management`` stops the link clocks until 300 us before the end of
the hold, because the idle links take most of the simulation time, and the
links retrain before the checks start.

12.7 Results
------------

The results below were taken with seed 1 on the RTL of the working tree at
the time of each run. A run that is not listed was not made.

Reference model
~~~~~~~~~~~~~~~

The last part of ``key_ops`` sends one ID on all links and posts a six-link
request, a clear and a second request within the same microsecond. The clear
found the fragment on every link while its insert was still unconfirmed, and
the model left the fragment as possibly held. The first request had been
accepted before the clear and returned the data, and the model took that as
proof that the fragment was still held. The final clear of the case was then
answered not found, which is correct, and the model failed it six times. The
model now frees a fragment when a found clear can refer only to it, accepts a
found request for a freed fragment only if the request was sent before the
clear was answered, and leaves the state alone in that case. Absent replies
and not-found clears beside an open clear of the same ID are decided when
that clear is answered.

The effect is shown in the following table.

================================================ =========== ============
Run                                              Before      After
================================================ =========== ============
``key_ops``                                      6 errors    pass
Model self-check (``sim-models``)                21 passed   29 passed
``key_ops``, expected data corrupted in one word not run     6 errors
``key_ops``, one fragment missing from the model not run     2 errors
================================================ =========== ============

The two corrupted runs used a private copy of the reference model. They
reported the returned words as matching no held fragment, and the clear as
found on a link where nothing was held. The new self-checks include a clear
reported found for an ID never sent and an absent reply that no clear
explains, and both are rejected.

CI list
~~~~~~~

The runs of ``sim`` on the release 1.0 commit 5ac02a7 gave the results in
the following table. All 30 cases passed and no known miss was listed. The
same list under ``coverage`` gave the same results. The list of release 1.1,
39 cases in 16 runs, passed whole in CI dry run 9 on commit 8db27f2
(runs/2026-12-21-ci-9.md), again with no known miss. Three runs of seven
cases on the defects seen at the card's pins (``messages``, ``reset_pairs``
and ``reset_counts``) were added after it, and the list of 46 cases in 19
runs passed whole on commit ea87c2e (runs/2026-12-22-pin-defects.md). The
run ``reply_tail`` of ``reset_reply_tail`` followed, and the list of 47
cases in 20 runs passed whole in the release run of commit f97bc87
(runs/2026-12-23-release.md).

=========== ============================================ =====================
Run         Cases                                        Result
=========== ============================================ =====================
basic       smoke, six_links, shared_key, bad_message    pass
checks      faults, crc_control, clear_group             pass
review      eof_race, key_ops, sram_turnaround           pass
collisions  collision_key, clock_loss, orphan            pass
resets      reset_link, reset_core, reset_rx             pass
sram_resets reset_sram, written_count, core_reset_reply  pass
ports       outstanding, dual_read, drift                pass
lock        block_lock                                   pass
registers   held_slots, sram_window, late_parity,        pass
            log_age
first_edges reset_first, reset_register                  pass
error_log   log_write_lost                               pass
=========== ============================================ =====================

The configuration flash added five runs and ``register_first`` to the list.
The whole list was run on the flash unit and its integration in ``card_top``
before their commit, and all 39 cases passed. The runs that changed are listed
in the following table with their wall time. The whole list took 24 minutes
of wall time with three runs in parallel.

=============== ========================================== ====== =========
Run             Cases                                      Result Wall time
=============== ========================================== ====== =========
flash_image     image_update, update_cut                   pass   319 s
flash_store     settings_store, flash_refused,             pass   268 s
                flash_reload
first_edges     reset_first, reset_register,               pass   220 s
                register_first
flash_load      settings_load                              pass   94 s
flash_blank     settings_derived                           pass   122 s
flash_corrupt   settings_derived                           pass   120 s
=============== ========================================== ====== =========

The settings load ended 40.7 us after the release of the register-domain
reset with a valid record and 41.2 us with a bad one. The keyed reload pulsed the reload pin 1000.29 us
after its reply for 9.999 us. A reset 50 us into a page program cut the
program inside a byte, and the load after a reset during a block erase ended
40.6 us after the erase.

The first run against the newer interface failed 9 cases, where the
requests whose jobs a reset ended got no reply and the new registers were
not yet built. After the request journal and the register rework only
``reset_core`` failed: a get-fragment request posted about 1 us before the
second core reset got neither its reply nor status 4. It was lost in the
MAC's forwarder. The forwarder's open flag was registered one stage ahead of
its room test, so in the first cycle after the message FIFO reopened it took
the FIFO as open and full and dropped the message that had waited through
the reset. The drop now uses a refused flag taken from the same sample as
the room test (MAC section 8.3), and the case passes unchanged.

``clock_loss`` used to expect the link-error flag on its long fragment even
when that fragment was not open at the clock stop. The clock now stops 2 us
after the long fragment starts or after XOFF, whichever comes first, and the
flag is expected only when the source had the fragment open. In the seed 1
run XOFF came first, so the fragment open at the stop was one of the queued
ones, which the source closes with its own expectation.

Rate run
~~~~~~~~

The long runs on the release commit 5ac02a7 gave the results in the
following table (runs/2026-12-21-rates.md). Both failed only their rate
checks. Every fragment was stored and cleared, and every request was
answered as the reference model expects.

=============== =========================== ===============================
Run             Sustained rate              XOFF at the sources
=============== =========================== ===============================
``rate_9p7ms``  94.09 kHz, 180 triggers     2.22 to 2.24 ms per link
                refused in the window
``rate_10ms``   92.87 kHz against 97.5 kHz  2.74 to 2.77 ms per link
``rate_1ms``    100.00 kHz                  none
=============== =========================== ===============================

The runs at the limit of section 5.2 were made afterwards on the same RTL,
two side by side on a shared machine, at 7.5 us of card time per second
(1 h 56 min and 2 h 0 min). Both pass and drop no fragment, and their results
are given in the following table. XOFF therefore starts between 8.7 ms and
9.1 ms, as section 5.2 expects.

=============== =========================== ===============================
Run             Sustained rate              XOFF at the sources
=============== =========================== ===============================
``rate_8p7ms``  100.00 kHz, no trigger      none, XOFF_CYCLES unchanged
                refused
``rate_9p1ms``  99.75 kHz, 7 triggers       112.6 to 123.6 us per link,
                refused in the window       XOFF_CYCLES up by 10,134 to
                                            11,128
=============== =========================== ===============================

``+expect_xoff`` was seen to fail once on a run without XOFF. The
``rate_1ms`` run with that flag ended with ``rate: no link met XOFF`` and a
failed case.

The short runs in the following table were made earlier, to measure the
simulation speed and to see every check fail once on a bad input. The directory fault was
planted in a copy of the RTL, where every ID whose low byte is 0x40 is inserted
as an orphan.

============================= ======================= ========================
Run                           Input                   Result
============================= ======================= ========================
``rate_1ms``                  D = 1 ms, 5.5 ms of     pass
                              triggers, full rate
Long decision, full rate      D = 20 ms, 12 ms of     fails, XOFF for 6.2 ms
                              triggers, 2 ms warm-up  on every link,
                                                      82.30 kHz
Long decision, reduced rate   the same                fails, 82.30 kHz, no
                                                      fragment dropped
Directory fault, reduced rate D = 1 ms, 3.5 ms of     fails, HELD_PAGES 2 on
                              triggers, 0.5 ms        every link, NOT_FOUND
                              warm-up                 of port 1 up by 12, the
                                                      reference model flags
                                                      both IDs on every link
============================= ======================= ========================

Both runs at D = 20 ms also fail the window check, because their 10 ms window
is shorter than 3 D. The FRAGMENTS check did not fire on the directory fault,
because an orphan is counted like any other fragment.

The figures of ``rate_1ms`` are listed in the following table. They agree with
the budgets of section 10 (Rate budgets).

======================================== ==================================
Figure                                   Value
======================================== ==================================
Triggers, refused triggers               550, 0
Sustained rate, slowest link             100.00 kHz (300 fragments in 3 ms)
Level-2 requests, port 0                 300, no slot missed
Event-building requests, port 1          16, no slot missed
Clears                                   6 naming 550 IDs
XOFF at the sources, XOFF_CYCLES         0 on every link
SRAM writes, each SRAM                   51.20 M words/s
SRAM reads                               6.27 to 7.60 M words/s
SRAM load                                46.0 to 47.0 % of 125 M words/s
Port 0, sent and received                70.20 MB/s (56.2 %), 5.04 MB/s
Port 1, sent and received                21.00 MB/s (16.8 %), 0.73 MB/s
Simulated time, wall time                5.95 ms, 586 s (10.2 us/s)
======================================== ==================================

The first run of ``rate_1ms`` failed with NOT_FOUND of port 1 up by 12 and
552 IDs named for 550 triggers. Under Verilator 5.046 the queue slice
``pending[100:$]`` of a 100-element queue returns its last element instead of
an empty queue, so the last ID of each group of exactly 100 was cleared again
in the next group and reported absent on all six links. The groups are now
taken with ``pop_front``. The effect is shown in the following table.

============ ========================================= ==================
Run          Before                                    After
============ ========================================= ==================
``rate_1ms`` 552 IDs in 6 clears, NOT_FOUND up by 12   550 IDs, pass
============ ========================================= ==================

The speed was measured on these runs, with two or three other simulations on
the machine. ``rate_1ms`` ran at 10.2 us of card time per second, and the
former 2 ms rate run at 8.2 us/s on a busier machine. A long run simulates
about 48 ms, 46 ms of triggers and about 2 ms to drain and clear, so it is
expected to take 1.3 to 1.7 hours. ``sim-long`` runs two at a time and starts
the two long runs first, so the list is expected to take 2 to 2.5 hours.

The full collision store run of ``sim-long`` failed, because its cleanup
waits 1 ms for a clear of 200 IDs, which takes about 1.14 ms on a full store.
Every request of that run was answered within 11 us.

Full collision store
~~~~~~~~~~~~~~~~~~~~

The full collision store run used to fail, because its cleanup waited 1 ms for
a clear of 200 IDs. Every clear is now held to the bound of the interface
document (section 5.6), which is 1345 us for 200 IDs, and the bench waits
twice the bound before it reports a missing reply. The run passes. Its slowest
clear took 1116.5 us after the wire time was taken off, and the run simulated
3.7 ms in 360 s of wall time. It was run on the bench before the last changes
to the MDIO model and the reset cases, which do not touch the clear checks.
The rate run was not repeated. With the bound set to zero in a private copy of
the bench, ``clear_group`` failed on its clear of 108 IDs, answered after
10.5 us against 6.2 us of wire time, which shows that the check can fail.

Checks of the newer interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases of the status-4 and status-5 replies, the error-log fields,
HELD_SLOTS, the PHY management and the SRAM window were run on RTL that does
not yet contain these functions. They fail, each for the reason listed in
``tests/cases/top/known_misses.txt``, and pass the summary only while they
are listed there. A listed case that passes fails the summary, so each line
must be removed when its function is built. The checks that pass on the
present RTL were made to fail on a planted fault, as listed in the following
table.

=============================== ============================ ===================
Check                           Planted fault                Result
=============================== ============================ ===================
Frame on the first receive edge PHY model starts the frame   ``reset_first``
after an RX reset               one byte slot late           fails, 1 miss on
                                                             each port
Clear-reply bound               Bound set to zero            ``clear_group``
                                                             fails
First-edge access in the        Reset released just after    input-handler
input-handler testbench         the driver's falling edge    reset test fails
MDC period                      Limit of exactly 400 ns      Flagged 399.98 ns
                                against a reference 30 ppm   periods, limit now
                                fast                         399.96 ns
=============================== ============================ ===================

The planted runs used a private copy of the testbench. The status-4 checks
(bare header, a reset around the request, 100 us after the release) were not
seen to fail, because no card sends status 4 yet.

The MDIO model is checked in the model self-check against a clause-22 station
in the testbench. A read, a write read back and a read of an absent PHY are
answered as expected, a preamble of 31 bits and an MDC of 3.3 MHz are
flagged, and a PHY held in reset stays silent and reports nothing. The model
self-check now passes with 35 checks.

``phy_management`` of the long list failed on the RTL before the register
block drove the PHY pins, with phy_reset_n following the SRAM-domain reset and
no MDIO frame. On commit 73d0244 it passes: the PHY reset is held for 10 ms
after the board reset, does not fall at an SRAM-domain reset, follows
PHY_CONTROL, and MDIO reads and writes reach the PHY models.

The register-domain reset of ``reset_register`` first lost every
get-fragment and register message that arrived while it was asserted,
because the configuration bridges reset their held word and the MAC took it
for its address. The bridges now keep their word through the reset, and the
case passes. It forces the reset at the synchronizer input, so the reset can
start inside a message; RESET_CONTROL bit 10, which waits for the management
server to be idle, is tested in the register unit testbench.

The MDIO model saw MDC high for 40 ns at an SRAM-domain reset in
``reset_sram``, while the present RTL also pulses phy_reset_n. The model now
checks MDC timing only while phy_reset_n has been high since the previous
edge, so this runt pulse is not reported on the present RTL. It will be
reported once an SRAM reset leaves phy_reset_n alone, if MDC is still reset
with the SRAM domain.

Unit testbench harness
~~~~~~~~~~~~~~~~~~~~~~

The seven independent unit testbenches share ``tb/unit/spec_harness.svh``,
which holds the result counters, the check and test reporting, the run end,
the run limit, the time-out and the seed. Each testbench kept its own checks.
The counts of ``make unit`` are listed in the following table, before the
change, with the harness alone, and with the first-edge checks of section 12.6
added.

=================================== ============ ============ ============
Testbench                           Before       Harness      First edges
=================================== ============ ============ ============
``spec_directory_tb``               12 passed    12 passed    12 passed
``spec_input_handler_tb``           10 passed    10 passed    10 passed
``spec_request_engine_tb``          8 passed     8 passed     8 passed
``spec_link_receiver_tb``           83 passed    83 passed    83 passed
``spec_sram_ctrl_tb``, five t_CO    69 passed    69 passed    70 passed
``spec_reply_assembler_tb``         65 passed    65 passed    66 passed
``spec_gmac_tb``                    75 passed    75 passed    75 passed
=================================== ============ ============ ============

No testbench failed a check in any of the three runs. The logs of the
directory, input-handler and request-engine testbenches were identical before
and after the harness. The directory testbench now prints its overlap counts
from the end of its sequence, so a run that reaches its run limit no longer
prints them. The input-handler and request-engine testbenches release their
reset half a cycle before the driver's edge, which places the first access on
the first edge out of reset by construction.

Unit contract changes
~~~~~~~~~~~~~~~~~~~~~

The engine test of a dropped head job found the engine section wrong twice.
The section first promised completion one cycle after the results, then at
the job-path reset pulse, while the engine completes the held jobs one after
another, three core cycles apart, from three cycles after the pulse. The
section now states that, and the test allows three cycles per held job. The
check was seen to fail with two cycles per job allowed (counts complete six
cycles after the pulse with two held jobs).

The independent testbenches follow the present port lists and replies of
their units. The directory testbench connects ``held_slot`` and expects it
on exactly the cycles on which the reference stores an insert in the
collision store under a valid entry, together with ``insert_ready``, and
never in reset. The reply assembler testbench gives each job a random request
tag in bits 22:16 of J1 and expects it in bits 22:16 of descriptor word 3,
with bits 31:23 zero. It also places late parity errors two or more
datagrams past the ROB status word in three replies, one of them with an
early error as well, and expects status 5 in the last datagram only.

The request engine testbench drives ``job_path_down`` as the card does. The
job FIFO stops taking words while the path is down, reopens one cycle before
the ``job_path_reset`` pulse, and every token still queued is lost. Jobs
queued at the rise are dropped and their lookups raise ``done_count`` once
their results are in, while down or after the pulse. A word may be offered
on the edge at which the engine first sees the rise, and none after it until
the pulse. Jobs decided while the path is down are served after the pulse,
and 15 requests at once are served at the end, so no count has leaked.

The counts of ``make unit`` with seed 1 are given in the following table.

=================================== ============== ==========================
Testbench                           Result         Change
=================================== ============== ==========================
``spec_directory_tb``               12 passed      ``held_slot`` checked
                                                   every cycle (5700 pulses)
``spec_input_handler_tb``           10 passed      none
``spec_request_engine_tb``          9 passed,      job path down, first-edge
                                    1 failed       token, result after the
                                                   job-path reset
``spec_link_receiver_tb``           83 passed      none
``spec_sram_ctrl_tb``, five t_CO    72 passed      both read ports and both
                                                   write streams on the first
                                                   edge
``spec_reply_assembler_tb``         73 passed      request tag, status 5
``spec_gmac_tb``                    75 passed      none
=================================== ============== ==========================

The failing test is ``job path down with the head job offered and its
results in``. It first failed because the engine section promised completion
one cycle after the results for every dropped job, while the engine completes
a head job whose hand-over had started as the path went down, and every job
behind it, only after the ``job_path_reset`` pulse. The engine section was
corrected on that finding (section 6.6.1) and now says that these jobs
complete at the pulse, which sets the completed counts to the emitted ones.

The test now follows the corrected section. The rise of ``job_path_down``
tells the reference whether the head job had started its hand-over, and the
test fails if the engine's job handshake says otherwise. In that case the
dropped jobs stay counted while the path is down and on the edge that takes
the pulse, and must be completed on the next edge. The check fails again,
for a new reason. The counts of the head job (six lookups) are registered
three cycles after the edge that takes the pulse and those of the second job
(one lookup) three cycles later, because each is dropped only once the
emitter, idle after the pulse, reaches it. The counts are held while the
path is down and are right six cycles after the pulse, so nothing leaks, but
the section does not describe this delay. The test stays in and fails until the
section or the engine is changed.

The test used to raise the pulse from the test process and the driver on
the same falling edge, so the pulse came one cycle earlier or later
depending on the order of the two processes. It is now requested on the
rising edge before.

The gmac testbench follows the request journal of the MAC section (sections
8.10 and 8.4) and the interface document (sections 5.3 and 7). It connects
``core_ready`` and ``sram_in_reset``, takes the tag of every message from
bits 22:16 of descriptor word 0 and checks that bits 31:23 are zero, the
valid bit is set, the slot is not open and its generation bit has flipped
since the slot was last used. Every reply datagram carries the tag of its
request in bits 22:16 of descriptor word 3 and a reply header whose word 3
gives its index and count. The journal cases are listed in the following
table.

======================================== ====================================
Case                                     Expected
======================================== ====================================
Reply datagrams of 5 to 368 words        Framed from UDP port 50000 to the
                                         requester's port
Untagged reply, other generation, slot   Read from the source, no frame, no
not open, second reply to a closed tag   TX_FRAMES or DATAGRAMS event
Reply of two datagrams, queued back to   Exactly 12 idle bytes between them,
back                                     the tag closed by the second
SRAM-domain reset in a 368-word reply,   None while ``sram_in_reset`` is held
``sram_in_reset`` held 4 us after        high, then one status-4 reply per
``tx_rst``                               open request within 100 us, late
                                         reply dropped
Core reset with requests of one, two     None for 5 us while ``core_ready``
and four words open, ``core_ready`` low  is low, then one status-4 reply per
5 us after the release                   open request within 100 us of the
                                         release
======================================== ====================================

A status-4 reply must be a 20-byte UDP datagram from port 50000 to the
requester, holding the request's word 0 with status 4 and service bit 7 set,
request words 1 and 2 or zero where the request did not carry them, then
``0x00000001`` and zero. Every status-4 reply must raise LOST_REPLIES, and
none may follow beyond one per open request. Before the core reset, the
round robin is stepped with answered requests until the next slot has held
a request of three words, and the one-word request must land there, so a
record word left from that use would show. The slot choice is seen from the
tag and fails the check if the one-word request lands elsewhere.

The counts of ``make unit`` with seed 1 after these changes are given in the
following table.

=================================== ============== ==========================
Testbench                           Result         Change
=================================== ============== ==========================
``spec_directory_tb``               12 passed      none
``spec_input_handler_tb``           10 passed      insert and write-stream
                                                   readies on the first edge
``spec_request_engine_tb``          9 passed,      dropped jobs held to the
                                    1 failed       pulse, checked on the
                                                   edge after it
``spec_link_receiver_tb``           83 passed      none
``spec_sram_ctrl_tb``, five t_CO    72 passed      none
``spec_reply_assembler_tb``         75 passed      token and datagram readies
                                                   and a stray read word on
                                                   the first edge
``spec_gmac_tb``                    104 passed     request journal, 46 of 70
                                                   passed before
=================================== ============== ==========================

Outside the independent testbenches, ``make unit`` also fails on
``link_receiver_tb``, whose generator case fails four checks of the generated
fragment (length, size word, element count and trailer) on each of its three
seeds. No link file was changed with these testbenches.

The checks were made to fail on faults planted in private copies in the
build folder. The faults of the earlier wrappers in ``tests/cases/unit`` and
``tests/cases/unit-b`` are joined by edited faults, each a sed expression on
a copy of one RTL or testbench file, which ``unit-spec-a-planted`` and
``unit-spec-b-planted`` run with the other planted faults. A fault is caught
when its run reports a failure that the clean run of the same testbench does
not, compared with the numbers masked. This comparison is needed because the
clean engine testbench fails one test, and every fault would pass as caught
on that failure alone. The edited faults and their first new failure are
listed in the following table.

==================================== ============================================= ==========================================
Fault                                Planted                                       Failing check
==================================== ============================================= ==========================================
``re_drop_while_offering``           Queued jobs dropped without waiting for the   job path down, queued jobs dropped
                                     emitter to be idle
``re_dropped_not_counted``           Dropped lookups not added to ``done_count``   job path down, queued jobs dropped
``re_token_ready_late``              Token ready low in the first cycle after      reset in mid-traffic, message in the first
                                     reset                                         cycle after
``re_offered_while_down``            Job words offered while the path is down      job path down, queued jobs dropped
``dir_held_slot_never``              ``held_slot`` never raised                    IDs sharing a 12-bit key
``ih_first_edge_late``               Testbench releases the reset after the        receive word, ``insert_ready`` and
                                     driver's falling edge                         ``wr_ready`` missing on the first edge
``reply_first_edge_readies``         Testbench leaves ``token_ready`` and the read token and datagram readies, stray read
                                     word out of the first edge                    word on the first edge
``gmac_tag_not_written``             Tag left out of message word 0                tag rules of descriptor word 0, every
                                                                                   tagged reply dropped
``gmac_check_ignored``               Every tag check passes                        untagged, other-generation, closed and
                                                                                   lost replies framed
``gmac_lost_before_core``            Reply path back without ``core_ready``        status-4 reply before ``core_ready``
``gmac_lost_before_sram``            Reply path back with ``sram_in_reset`` high   status-4 reply while ``sram_in_reset`` is
                                                                                   high
``gmac_lost_stale_words``            Record words sent whether or not the request  status-4 reply to the one-word request,
                                     carried them                                  payload word 1
``gmac_gap_13``                      Inter-frame gap of 13 bytes                   idle bytes between the datagrams of one
                                                                                   reply 13, expected 12
``gmac_data_port_from_descriptor``   UDP source port of data replies taken from    UDP source port of every data reply
                                     descriptor word 3
==================================== ============================================= ==========================================

The faults of the earlier changes to the directory, reply assembler and
SRAM controller testbenches (``held_slot`` raised for orphans, request tag
left out of descriptor word 3, status 5 never patched, read port 1 and the
write streams not ready for 1024 cycles) were run on private copies at the
time and are not in the targets.

Seven of the wrapped faults no longer build, so both planted targets fail.
The wrappers of ``dir_free_early``, ``dir_store_full_low`` and
``dir_tag_ignored`` lack ``held_slot``, those of ``re_clear_skips_link``,
``re_done_count_stuck`` and ``re_found_dropped`` lack ``job_path_down``, and
the gmac wrapper of ``gmac_first_lost`` lacks ``core_ready`` and
``sram_in_reset``. Each must take the new ports of its unit before its fault
can be judged again.

Coverage, four-state and netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The CI list under ``coverage`` covered 4919 of 5150 RTL lines (95.5 %) on
commit 804c1b6 of release 1.1, and 4341 of 4559 (95.2 %) on the release 1.0
commit 5ac02a7, against 4268 of 4488 (95.1 %) on commit 73d0244
and 3626 of 3848 (94.2 %) on the RTL before the request journal, the
error-log rework and the directory stage. The netlist smoke test passed on
the synthesized netlist of the release commit, after a build of 27 minutes.

The four-state run passes with 2000 samples and no unknown control bit.
An earlier run on RTL whose SRAM address register had no reset value failed
with all 60 bits of ``sram_addr`` unknown in every sample, which shows that
the check can fail.

The yosys cell library has no MULT18X18D model, so the netlist run adds a
model of the unregistered multiplier, the only
configuration that synthesis produces. It was checked against a product in
4000 random cases and failed on a copy that ignored SIGNEDA.

An earlier netlist run failed at start-up: the links trained and locked,
but neither Ethernet port answered ARP or ICMP, because the yosys cell
library declares DP16KD only as a blackbox and every block RAM of the
netlist read 0. The netlist models now include a DP16KD model, read ahead of
the library. The netlist simulation runs at about 4 us of card time per
second, so the smoke case takes a few minutes after the build.

12.8 Hold check
---------------

nextpnr-ecp5 0.11.1 times hold after routing, in the same pass as setup, and
prints a violating path as ``N Hold/min time violations`` followed by one
``Hold/min time violation for ...`` report per path. A clean run prints
nothing about hold. ``tools/hold_report.py`` therefore passes a log only when
it holds the post-route timing section (the frequency summary and the path
reports after ``Routing complete``) and no hold violation in it. A log that
cannot be read, ends before routing, lacks that section or shows a violation
count that does not match its path reports fails.

The ECP5 timing data does give hold figures. The values used by nextpnr for
speed grade 8 are listed in the following table, taken from the nextpnr
source, the Trellis database and the SDF that nextpnr writes.

============================================ =============================
Item                                         Value used by nextpnr
============================================ =============================
Flip-flop hold, DI and M                     0.231 to 0.232 ns (database)
Flip-flop hold, CE                           0.116 ns (database)
Flip-flop hold, LSR                          0 (database)
Flip-flop setup, DI and M                    0 (database)
Flip-flop clock to Q                         0.329 ns min, 0.395 ns max
Distributed RAM write hold                   0 to 0.278 ns (database)
Block RAM input hold                         0 to 0.323 ns (database)
Routing delay                                1.1 times the database
                                             minimum and maximum per pip
I/O register setup, hold, clock to Q         0.1, 0, 0.5 ns, fixed in
                                             nextpnr
Primary clock, DCCA output to every sink     0 (no skew)
PLL output to DCCA input                     0.150 ns
============================================ =============================

Note that the I/O register figures are constants in nextpnr, although the
Trellis database gives IDDRX1F a hold of 0.197 ns and a setup of 0.305 ns,
so hold into the pad registers is not modelled. Because the primary clock
network has no skew in the model, the hold slack of a path inside one
primary clock is its minimum clock-to-Q and data delay less the hold time.

nextpnr checks hold only between registers on the same edge of one clock net,
or on two clocks that it finds related through combinational cells. The card has no
related clocks. Its PLL outputs are separate nets and every domain crossing
is left to the crossing check (section 12.9). For related clocks nextpnr
0.11.1 applies the clock-to-clock delay with the wrong sign, which upstream
nextpnr corrected after that release ("timing: Fix sign of related
clock-to-clock delay"). A late capture clock hides a real violation and a late
launch clock reports a false one. The crossing check rejects any clock
that is not a pad, a PLL output or a DCCA, so this does not arise on the card.

The hold slack is also computed by ``hold_report.py`` from an SDF of the
routed design, which gives a figure even for a clean run. Data and the launch
clock take their minimum delays, the capture clock its maximum plus the hold
time, and the common part of the two clock paths is counted once. The planted
design ``tests/cases/hold/hold_plant.sv`` delays one clock of a register pair
through eight LUT buffers on fabric routing (``--no-promote-globals``). Its
results are given in the following table.

=================== ========================== ================ ===========
Variant             nextpnr log                SDF worst slack  Result
=================== ========================== ================ ===========
Both on ``clk``     no violation               +0.240 ns        pass
Capture clock late  no violation               -3.451 ns        fails (SDF)
Launch clock late   1 violation, -2.10 ns      +3.223 ns        fails (log)
=================== ========================== ================ ===========

The late capture clock is a real hold violation that nextpnr does not report,
and the late launch clock has more hold margin than usual. Both runs are
rejected, each by one of the two checks.

``make hold-report`` reads every routed netlist back into nextpnr without
placing or routing it, writes its SDF and times it. It was run on the four
seeds of place and route run 3, and the results are given in the following
table.

===== ================ =========== ============== ============================
Seed  Log violations   Checks      Worst slack    Worst path
===== ================ =========== ============== ============================
1     0                116,243     +0.317 ns      register to block RAM address
2     0                116,243     +0.317 ns      register to block RAM address
3     0                116,243     +0.317 ns      register to block RAM address
4     0                116,243     +0.359 ns      register to register
===== ================ =========== ============== ============================

Of the 119,169 hold checks in each SDF, 1544 see data from other clocks only
and 1382 from pads or constants only, and these are not timed. The target
took 4 min 49 s with two jobs, of which timing the four SDFs took 84 s with a
peak memory of 0.8 GB. A path between opposite edges of one clock is
timed as a same-edge path, which is pessimistic by half a period. The
place-and-route recipe passes only the logs to ``hold_report.py``, so the SDF
figures come from ``make hold-report`` after ``make pnr``. Hold into the pad
registers and hold at the pads are not checked.

12.9 Crossing check
-------------------

``tools/crossing_check.py`` reads the netlist written by ``synth_ecp5`` and
the crossing table ``flow/crossings.tsv``. Every clock pin is traced to a pad,
a PLL output or a DCCA, which names its domain, and any other clock source
fails the check. Every register input (flip-flops, block RAM ports, distributed
RAM write ports and I/O registers) is traced back through LUTs, carry cells,
the unregistered multiplier, tristate buffers, input delays and distributed
RAM read ports to the registers, block RAM outputs, pads and PLL lock that
launch it. An input launched in another domain must have one of the
structures in the following table.

========== ===================================================================
Method     Accepted structure
========== ===================================================================
sync       ``stages[0]`` of ``sync_bit`` or ``stage`` of ``cdc_capture``, fed
           straight from one register of the other domain
gray       ``gray_meta`` of ``gray_count_sync``, fed straight from its
           ``src_gray``
fifo       inside ``async_fifo``, a ``cdc_capture`` fed straight from the
           Gray pointer or a stop or done flag of the other side, its
           distributed RAM read into ``rd_data``, or its block RAM written in
           the other clock
handshake  inside ``handshake_bridge`` or ``config_bridge``, its synchronizers
           and the registers fed straight from its held word
held       a register fed straight from the held register named in the row
reset      asynchronous reset of ``reset_sync`` or of a ``reset_tree`` copy,
           where logic in front is allowed
pad        an input pad captured in the clock that launches it
========== ===================================================================

Any other crossing fails as unsafe. Every crossing must match a row of the
table by method, domains and instance, and every row must match at least
one crossing. The control inputs of each input delay must come from the clock
that samples its output. A synchronizer is recognized by the net names inside
its instance. Yosys merges equal synchronizers, and a register that carries
the names of two of them counts for both.

The small design ``tests/cases/crossing/two_clocks.sv`` has one crossing of
each kind and is synthesized with planted faults (``make crossing-check-test``).
The results are given in the following table.

=================================== =============================================
Input                               Result
=================================== =============================================
Good design, good table             pass, 6 crossings and 9 pad captures
Logic in front of a ``sync_bit``    rejected, unsafe first stage
Register read across directly       rejected, unsynchronized crossing
Clock gated in a LUT                rejected, clock not from a pad, PLL or DCCA
Table without the Gray counter row  rejected, crossing without a row
Table with a row for no crossing    rejected, unused row
Missing netlist                     rejected
=================================== =============================================

The full card was checked on the netlist of the RTL of commit 5a2cbd5, written
by ``make synth``. Its 177 crossings (one per synchronizer and direction) and
142 pad captures matched the 51 rows of the table, no crossing lacked a row
and no row was unused. The check took 3.2 s to load the netlist and 1.5 s to
check it, with a peak memory of 436 MB. The netlist of place and route run 3
gives the same result except for the error-log row of ``log_full_sync``, which
came with a later change and is reported unused there.

The check fails on the full card, because 6 crossings are unsafe. The
in-reset status of each link (``in_reset`` of ``link_control``) is an OR of the
link state and of the receive FIFO's reset flags, and it enters
``registers.g_in_reset[n].in_reset_sync_bit`` without a register in front. A
glitch of that OR can be sampled, so one read of the status register can show
a link in reset. The link receiver section requires every crossing level to
come straight from a flip-flop. The check stays failing until the level is
registered in the core domain. A copy of the run-3 netlist in which one
link-state register of link 0 was rewired to a link-clock register was
rejected with a seventh unsafe crossing.

The check is structural. It shows that each crossing passes a synchronizer
of the listed form, not that a handshake holds its word stable while it is
sampled or that a Gray count moves by one step at a time. Pads are taken as
asynchronous unless a pad row names them, output pads are not checked, and
any cell type outside those above, a registered multiplier included, fails the
check. The rows for orphan release, the error log and the pads have no
counterpart in the crossing table of section 2.2.
