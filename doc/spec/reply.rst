.. ===========================================================================
.. reply.rst : reply assembler and datagram split
.. ===========================================================================

6.9 Reply assembler
-------------------

Each Ethernet port has one reply assembler (``reply_assembler``) in the
125 MHz SRAM domain, which is also the transmit clock of the MAC. It takes the
jobs of its port in order, reads the stored words through the read port of
each SRAM controller and builds the reply. Every datagram of the reply is
assembled whole in a frame buffer before it is offered to the MAC, because two
read streams on one SRAM can ask for more than the SRAM delivers for as long
as the replies last (section 10.2). A slow read then only lengthens the gap
between datagrams. When the last datagram of a job has been handed over, the
completion token of the job is returned to the engine.

6.10 Ports
----------

The ports of ``reply_assembler`` are listed below. All are in the SRAM domain.

================== ========= ===================================================
Port               Width     Function
================== ========= ===================================================
abort              1         Synchronized core reset, drops the job without
                             a token
idle               1         No job, no datagram and no token in progress
card_id            32        Source ID of the ROS header, quasi-static
job_word           36        Job stream from the job FIFO
job_valid/ready    1, 1      Job handshake, ready is low in reset and abort
token              6         Link mask of the job's lookups
token_valid/ready  1, 1      Token handshake
rd_cmd             3 x 30    Read burst per SRAM (link select, page, offset,
                             words)
rd_cmd_valid/ready 3, 3      Read command handshake per SRAM
rd_data            3 x 32    Read word per SRAM
rd_parity_error    3         Parity error of the read word
rd_data_valid      3         This port's read word valid, per SRAM
tx_word            36        Datagram stream (first, last, data) to the MAC
tx_valid/ready     1, 1      Datagram handshake
datagram_sent      1         Pulse when a datagram has been handed over
late_parity        1         Pulse for a parity error found late (section 6.13)
late_parity_link   3         Link of the fragment, held until the next pulse
late_parity_id     32        Level-1 ID of the job, held
late_parity_offset 11        Offset of the bad word in its ROD fragment, held
================== ========= ===================================================

6.11 Reply layout
-----------------

The reply length T in words after the reply header is computed from the
job's link records before anything is read, so reply header word 4 and the
datagram count are right in the first datagram. The length of each kind is
given below, where L is the stored length of a found link and 0 for an absent
one.

=========== ================================ ==================================
Job         Payload                          T
=========== ================================ ==================================
Fragment    ROB fragment                     15 + L
Event       ROS header, six ROB fragments    9 + sum of (15 + L) over the links
Clear       Count M, M pairs                 1 + 2 M
Status      None                             0
=========== ================================ ==================================

The reply is cut into ceil(T / 363) datagrams, at least one. Datagram d
carries payload words 363 d onward, and its reply header carries d and the
count. Two frame buffer slots of 512 x 36 words (two EBR) let one datagram be
assembled while the other leaves. The words of a slot are listed below.

============ ==============================================================
Slot word    Contents
============ ==============================================================
0 to 3       MAC descriptor with the destination MAC and UDP port, the
             destination IP, and in word 3 the request tag (bits 22:16,
             from bits 22:16 of request word 0) and the UDP payload bytes
             (20 + 4 n, bits 15:0). Bits 31:23 are zero, because the MAC
             sends every data reply from UDP port 50000
4 to 8       Reply header (Six-Link Readout Buffer Card Interface,
             section 5.3)
9 to 8 + n   Payload words of the datagram, n up to 363
============ ==============================================================

The ROB header of a link takes ROD words 2, 3, 4, 6, 7 and 8 of the stored
fragment. ROD words beyond the stored length read as zero. An absent link
gives a 15-word ROB fragment with status bit 31 set and zero in words 3, 4 and
11 to 14. Bit 35 of a frame buffer word marks a ROB status word, and bits
34:32 give its link. The code 0001 in bits 35:32 marks slot word 4, which
carries the reply status.

6.12 SRAM reads
---------------

For each found link with a nonzero length, the assembler first reads
min(9, L) words from offset 0 of the head page to collect the ROD words, and
then the stored words in bursts. Word i of a fragment lies at offset i mod 512
of page i / 512 of its link record, in SRAM link / 2 with the link select set
to bit 0 of the link number. A burst never crosses a page, never passes the
end of the fragment and never holds more words than the datagram has room
for. Room for every word of a burst is therefore reserved in the frame
buffer before its command is issued, and the read return is a pipeline with
no back-pressure. Only one burst is outstanding, so the words always come
from the SRAM that was asked and in order.

The controllers sit at three edges of the die, so both directions have
register stages. Each SRAM has its own command register, kept apart through
synthesis, which holds the command until its controller takes it. Each read
return passes a register per SRAM and then a second register after the
pick of the SRAM. A burst costs the controller's read latency of nine cycles
plus these two stages, 11 cycles from issue to the first word in the
assembler, two more than before the stages were added. Under full write
load the arbiter adds a wait of up to 2.6 us (section 7.3).

A 1 kB fragment needs one header burst and one data burst, so the two
stages add four cycles (32 ns) to its reply.

A read word of an SRAM is taken only while a burst of the assembler is
outstanding on that SRAM, from the cycle in which its command is raised to
the cycle of its last word. A word outside this window, or from another
SRAM, is one that no burst asked for and is dropped together with its parity
flag, so it changes no reply, status bit or report. This also holds on the
first edge after a reset. Words that arrive one cycle before the command or
one cycle after the last word would otherwise be taken, because the return
passes two registers, so the assembler closes the window for both cycles
with a registered copy of the issue and with the last-word flag. A word that
no burst asked for but that arrives inside the window cannot be told apart
from the burst's own words, so the SRAM controller must return words only
for the commands that it has taken.

The other internal latencies of the assembler are listed below. Only the
output path changed with the sequencer rework, and the datagrams seen by the
MAC are the same word for word.

================================== ============ ============ ==================
Step                               Before       Now          Cause
================================== ============ ============ ==================
Job word to its register           1 cycle      1 cycle
Slot header                        9 cycles     9 cycles
Read issue to first word           11 cycles    11 cycles    Section 6.12
Slot closed to first ``tx_valid``  4 cycles     5 cycles     Third read stage
Output queue                       4 words      8 words      Five words in
                                                             flight
Status word place to patch flag    1 cycle      2 cycles     Registered lookup
================================== ============ ============ ==================

A frame buffer read passes the block RAM output register, a stage per slot
and a register holding the patched word before it enters the output queue. A
read is issued while fewer than five words are in these stages and the
queue, so ``tx_ready`` does not reach the read address and a datagram still
leaves without a gap. The extra cycle costs 8 ns per datagram against the
12.3 us that a full datagram takes on the wire.

6.13 Parity errors
------------------

Status bit 24 of a ROB fragment is set when a word of that fragment read for
the reply has a parity error and the datagram holding its status word has not
started to leave. An error in the header burst is known before the status
word is written. An error in a data word is looked up against the datagram
of its link's status word. If that datagram is the slot being filled, or the
full slot of the same job that the MAC has not started, the link is marked in
that slot and the status word is patched as it is read out.

An error found after the datagram holding the status word has started to
leave sets status 5 in the reply instead. The job is marked, every later slot
of the job inherits the mark, and slot word 4 of the last datagram is patched
to status 5 as it is read out. Earlier datagrams keep status 0. This can only
happen for a fragment whose data runs at least one datagram past the one that
holds its ROB header. The place of each status word is looked up one cycle
after the link changes and compared in the next cycle, and the state of the
other slot is registered. This is safe because a data word of a link comes more than 20
cycles after its status word is written and at least nine cycles after a slot
change, and a status word is read out 15 cycles after its slot starts at the
earliest.

The first late bad word of each link in a job is also reported on
``late_parity``, with the link, the level-1 ID of the job and the offset of
the word in its ROD fragment (0 is the start-of-header marker). The register
block logs it with code 13 (Six-Link Readout Buffer Card Interface, section
8.1), so the farm learns which fragment held the word, although every ROB
status word of the reply has bit 24 clear. Later bad words of the same link
in the job give no report. A job therefore gives at most six reports, and two
of them are at least 37 cycles apart, the header burst and ROB header of the
next link.

6.14 Completion, abort and reset
--------------------------------

The token of a job is the link mask of its lookups, zero for clear and status
jobs, and it is sent when the last datagram of the job has been handed to the
MAC. A job whose last datagram is ready waits for the previous token to be
taken, so tokens leave in job order.

The ``abort`` input is latched. The assembler stops at its next step, waits
for the words of a burst already issued and drops every slot that the MAC has
not started. A datagram already started is finished whole, and no token is
sent for it or for the aborted job. The abort is held until that datagram has
left, and ``idle`` then rises. The job FIFO is emptied by the same core reset,
so the next job starts clean.

An SRAM-domain reset clears the assembler at once, holds ``job_ready`` and
``tx_valid`` low and returns ``idle`` high, together with a reset of the read
side of the job FIFO and the write side of the token FIFO. The request
engine drops the jobs it still holds for requests accepted before the reset
(section 6.6.1), and the MAC answers those requests with status 4.

6.15 Throughput and Ethernet load
---------------------------------

The assembler writes one word per cycle into the frame buffer, 500 MB/s
against the 125 MB/s of the port, so a datagram is usually complete long
before the previous one has left. The load of each port is recomputed below
for 1 kB fragments (a 256-word ROD fragment, 271 words with its ROB header),
counting UDP, IPv4, Ethernet, FCS, preamble and the inter-frame gap as 66
bytes per datagram.

====================== ============ ============= ============= ============
Port                   Rate         Reply words   Wire bytes    Load
====================== ============ ============= ============= ============
Level-2, one link      6 x 10 kHz   271 in 1      1,170         56.2 %
Event building         3 kHz        1,635 in 5    6,970         16.7 %
====================== ============ ============= ============= ============

These agree with section 10.3. Both ports stay well below the line rate, and
the share of the SRAM read bandwidth that each reply needs is given in
section 7.4.

6.16 Resources and timing
-------------------------

The unit synthesized alone gives the figures below, with the out-of-context
place and route at 167 MHz, a third above the SRAM clock. The first column is
the unit before the request tag, the late parity status and the read-path
stages. The second is the unit with them, before the sequencer rework, and
the third is the unit now, all run on the same flow.

=============================== ============ ============ ============
Figure                          Earlier      Before       Now
=============================== ============ ============ ============
LUT4                            1709         1441         1417
CCU2C carry cells               135          140          156
DPR16X4 distributed RAM cells   9            30           31
Logic cells after packing       2127         2003         2025
Flip-flops                      1600         1387         1453
EBR                             2            2            2
Fmax, routed, default seed      168.9 MHz    160.7 MHz    180.5 MHz
Fmax, routed, seed 2            not run      153.2 MHz    182.1 MHz
Fmax, routed, seed 3            not run      not run      189.8 MHz
=============================== ============ ============ ============

The budget of the assembler is 2,500 LUTs and eight EBR blocks. Before the
rework the worst path ran from the binary state and ``word_index`` through
the index compares, the adders of the header word pick and the next-state
selection, seven or eight LUT levels with two thirds of the delay in routing.
The rework removed these levels in the following ways:

* The sequencer state is one-hot, so each decision tests one flip-flop.
* ``word_index`` is replaced by a one-hot step register for the ROB and ROS
  headers and a separate one for the slot header, so no index is saved or
  restored and the write pick is a plain AND of state and step.
* Terminal counts and wide compares (remaining words above 363 or at zero,
  burst words left at one or zero, the datagram count step, the last job word,
  a link with words to fetch and its header burst length) are kept as flags
  updated together with their counters.
* The job word index is decoded into a one-hot field select as the word is
  registered, and link records advance by a one-hot word step.
* The read of the last slot word is a down counter with a terminal flag
  instead of a compare against the slot length.
* Each slot has its own block RAM with its own output register. Synthesis is
  told that a slot is never written while it is read out
  (``no_rw_check``), so no bypass mux is placed on the RAM output.

The worst path on every seed is now the block RAM clock-to-output time of
4.26 ns with about 1 ns of routing into the stage register, with no logic.
Going further needs the block RAM output register (REGMODE OUTREG), which
the inferred memory does not use.

The late parity reports and the closed read window were run through the same
flow on the default seed only, both on the committed unit and on the changed
one. The committed unit gave 1441 LUT4, 156 CCU2C, 1558 flip-flops and
190.3 MHz, and the changed one 1465 LUT4, 162 CCU2C, 1624 flip-flops and
187.5 MHz, with two EBR in both. The new flip-flops are the held report, the
six reported-link flags, the registered issue and a counter of the data word
index. The index was first taken as the burst end less the words left, which
gave 180.4 MHz.

6.17 Unit verification
----------------------

Each unit has a self-checking testbench with behavioural stubs around it.
The engine testbench drives messages and models six directories with random
ready and latency, a job sink and a token source, and predicts every job word
from its own copy of the directory contents. The assembler testbench drives
jobs and models three SRAM read ports with a fixed latency, random gaps and
chosen parity errors, a MAC sink that checks every datagram word and that
``tx_valid`` never falls inside a datagram, and a token sink. The cases are
listed below.

================= ==========================================================
Testbench         Cases
================= ==========================================================
Engine            Single-link and six-link requests, clears of 121 and 256
                  IDs with absent links, a request after a clear, ten kinds
                  of bad message, the 17th request, not ready, order with one
                  slow directory, a 100-ID clear that fills the window, job
                  path reset with a job cut in the middle, an SRAM-domain
                  reset with queued jobs whose results arrive after the path
                  is back and two requests decided while it is down, reset
                  in mid-traffic and a message in the first cycle after it
Assembler         Fragments of 0 to 2048 words across page and datagram
                  limits, absent fragments, six event replies (one with
                  2048-word fragments), clears with M of 0, 1, 181, 182
                  and 256, the three status replies, parity errors in
                  header and data words, late parity errors giving status 5
                  in three replies (one with an early error as well),
                  abort during a reply and while the last datagram waits,
                  reset in mid-reply and a job in the first cycle after it,
                  together with a read word that no burst asked for on each
                  SRAM, and 5,400 such words with parity errors on every
                  SRAM without an outstanding burst across six fragments,
                  an event and a clear. Every expected datagram carries the
                  request tag of its job in descriptor word 3, and every
                  late parity report must match the link, ID and offset of
                  the reference, one per link and job (four in the late
                  parity cases)
================= ==========================================================

The assembler also asserts in simulation that a slot is never written while
it is read out, which the ``no_rw_check`` of its block RAM relies on. The
assertion fires when the slot wait of the sequencer is removed.

``tests/cases/reply/run_units.py`` builds both testbenches with Verilator,
requires each to end with no failure, and then plants each fault of
``tests/cases/reply/planted_bugs.txt`` in a copy of the RTL and requires the
testbench to fail. The results of the last run are given below.

================= ============ ============== ==============
Testbench         Checks       Planted faults Caught
================= ============ ============== ==============
Engine            221          10             10
Assembler         552          7              7
================= ============ ============== ==============

The number of assembler checks follows the random event lengths, whose
stream shifts with the output timing. It fell from 484 to 472 with the third
read stage, with no check failing, and rose to 552 with the cases of words
that no burst asked for and of the late parity reports. The stray-word case
was seen to fail on copies of the assembler without the window closure,
with 12 failed checks without both closures, 15 without the issue closure
and 2 without the last-word closure (``+case=stray``). The report check was
seen to fail on a copy that reports every late bad word, which gave a fifth
report for the second bad word of one fragment (``+case=late``).
