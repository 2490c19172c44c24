.. ===========================================================================
.. link.rst : link receiver
.. ===========================================================================

3.2 Design
----------

Each link has one link receiver (``link_receiver``). Its link-domain part runs
on the forwarded clock of the link and holds the lane capture, the eye scan,
the lane alignment, the gearbox with block lock and the writer of the receive
FIFO. Its core-domain part holds the block decoder with the CRC check, the
back-pressure output, the training sequence, the clock monitor and the test
generator. The two parts meet at the 1024 x 36 receive FIFO (``async_fifo``,
two EBR blocks) and at a few single-bit synchronizers.

The link domain is kept small because six of them crowd the two LVDS sides of
the device. It writes every block that is not IDLE or TRAIN into the FIFO as
it is, with its sync header. Decoding, the CRC and the hold-back of the CRC
block are done after the FIFO in the core domain.

The submodules are listed in the following table.

===================== ====== ===================================================
Module                Domain Function
===================== ====== ===================================================
link_lane             link   DELAYF and IDDRX1F of one lane
link_eye_scan         link   Tap scan of four lanes and eye centring
link_align            link   Lane phase search, deskew by bit delay
link_block            link   Gearbox, block lock, header monitor, FIFO writer
link_decoder          core   Block decode, CRC check, fragment framing
link_control          core   Training, clock monitor, drain, back-pressure
link_test_generator   core   Generated fragments in place of the link
===================== ====== ===================================================

3.3 Ports
---------

The ports of ``link_receiver`` are listed below. Status outputs are levels
and events are one-cycle pulses, all in the core domain.

=================== ===== =====================================================
Port                Width Function
=================== ===== =====================================================
link_clk            1     Forwarded clock pin, 150 MHz, primary clock network
lane_pad            4     Lane pins, 300 Mb/s each
bp_pad              1     Back-pressure pin, driven from a core flip-flop
core_clk, core_rst  1, 1  Core clock and its reset
link_reset_request  1     Level, resets the link domain by the drain path
core_ready          1     Low holds XOFF
buffer_full         1     High holds XOFF
rx_word             36    Receive word (tag and data)
rx_valid, rx_ready  1, 1  Receive handshake
test_enable         1     Generated fragments replace the link
test_length         12    Generated fragment length in words
clock_present       1     Forwarded clock seen
locked              1     Block lock held in the link domain
xoff                1     Pair shows XOFF
in_reset            1     Link domain or receive FIFO in reset
training            1     Training requested and not yet complete
lane_delays         32    Centre tap of lanes 3 to 0, one byte each
events              15    Event pulses, see section 3.10
=================== ===== =====================================================

3.4 Training
------------

Training starts when the core side enters its training state. The pair shows
the Train waveform, and after 4 us (360 core cycles), which covers the
assumed 1 us source reaction and both cable delays, the core side raises the
training request into the link domain. The link domain then runs the steps
below in order. A step that fails starts the eye scan again, while the source
keeps sending TRAIN.

#. Eye scan. The four DELAYF elements are reset to tap 0 and stepped together
   through all 128 taps. At each tap the lanes are left to settle for 32
   cycles and then watched for 136 cycles (8 TRAIN periods). One window
   tracker serves the four lanes in turn, four cycles a tap. A tap is good for
   a lane when every sampled pair equals the pair 17 cycles earlier. The
   centre of the widest run of good taps is taken for each lane. A run that
   ends at tap 127 and one that starts at tap 0 are merged into one window,
   because 128 taps of 25 ps cover 3.2 ns, nearly the whole 3.33 ns bit. A
   lane with all taps good is set to tap 64. A lane whose widest window is
   narrower than 8 taps fails the scan.
#. Phase search. Each lane compares its pairs with its own expected TRAIN
   sequence, the 34-bit permutation of the block that stream bits 8t+2l and
   8t+2l+1 leave on lane l. On a mismatch the expected sequence is advanced by
   one more bit, which tries the next of the 34 phases (bit slip times 17
   cycles). A block may start at any stream bit, and a block that starts at
   an odd bit leaves a second set of 34 lane sequences that no rotation of the
   first reaches (they differ from it in at least 8 of 34 bits). After the
   last phase of one parity the search therefore continues with the first
   phase of the other. The swap is a fixed permutation of the expected
   register, because element j of the odd sequence is element j-1 (j odd) or
   2((j/2+4) mod 17)+1 (j even) of the even one, and this map commutes with
   rotations by whole cycles. A lane is found after 68 matching cycles. The
   search takes at most 169 cycles on a clean lane and fails after 2048.
   Each compare is made a cycle ahead against the next expected sequence and
   registered, so the search sees every lane one cycle late. All lanes are
   delayed alike, so the relative offsets are unchanged.
#. Deskew. The bit offsets of the lanes are taken relative to lane 0, folded
   into the range -17 to 16 bits, and each lane is delayed by whole bits so
   that all lanes reach the position of the latest lane, rounded down to a
   rising-edge bit. The delay line holds 18 bits, and a lane delay above 15
   bits fails the alignment. The rounding can add one bit of delay, and lanes
   whose skew includes a part of a bit can be centred one bit apart, so a
   lane skew of 13 whole bits is corrected at every sampling offset in the
   DELAYF range. The bit select is split over two registers
   (groups of four bits, then the pair within the group), which adds one
   link cycle to the word path. The aligned 8-bit word then carries stream bits
   8t to 8t+7. When the lanes were found with odd parity, which must be the
   same on all four lanes or the step fails, the word is delayed by one bit
   and carries stream bits 8t-1 to 8t+6, so every block starts on an even bit
   of the word stream.
#. Block lock. The gearbox cuts a 34-bit block at 4 of every 17 cycles. A
   block that is not the complete TRAIN block (0x22D567ACE) holds the gearbox
   phase for one cycle, which moves the cut by 8 bits, so the 17 even offsets
   are tried. Lock is declared only after eight complete TRAIN blocks in a
   row. Every rotation of the TRAIN block differs from it in at least 12 bits,
   so no other offset can lock. Lock fails after 40 slips.
#. Release. After 64 further TRAIN blocks the link domain reports itself
   trained, and the core side switches the pair to Send.

The length of training on a clean link follows from these steps. The table
gives the figures at 150 MHz.

===================== =============== ==========
Step                  Link cycles     Time
===================== =============== ==========
Request delay         360 core cycles 4.0 us
Eye scan              128 x 173       147.6 us
Centring              268             1.8 us
Phase search          about 700       4.7 us
Deskew and lock       about 600       4.0 us
Release, 64 blocks    272             1.8 us
Total                                 about 164 us
===================== =============== ==========

The unit testbench measures 159 to 160 us from the release of the core reset
to Send, within the 200 us of the interface.

3.5 Lock and decode
-------------------

Once locked, the link domain counts sync headers in windows of 64 blocks
counted back to back from lock. The 16th invalid header (00 or 11) within one
window drops the lock. A lock lost after release waits for the core side to
request training again. A lock lost before release restarts training at once.

The link domain writes one FIFO word per block. Bits 35:34 hold the word
kind and bits 33:0 the block as received. IDLE and TRAIN blocks are not
written. The kinds are given below.

====== ==================================================================
Kind   Meaning
====== ==================================================================
00     Block, with its own sync header
01     Cut. Blocks were lost because the lock dropped or the FIFO had no room
====== ==================================================================

The writer judges room from the registered FIFO level and writes only while
more than 8 words are free, so every write is taken and the full flag of the
FIFO stays out of the writer's timing. After a cut, the writer skips blocks
up to the next BOF, so the remainder of a cut fragment never reaches the
decoder. A FIFO without room can only occur when XOFF is ignored.

The decoder registers each FIFO word before it is decoded and holds back one
data block of every fragment. The held block is passed on as RX_DATA when the
next data block arrives and is compared as the CRC when the EOF arrives, so
the CRC block is never passed on. The block is recognized by its sync header
alone, so a CRC equal to any control block payload passes as data. The
outcome for each input is given in the following table.

==================================== ================== ================================
Input                                Inside a fragment  Outside a fragment
==================================== ================== ================================
BOF                                  RX_BOF, restart    RX_BOF
Data block                           Held, previous     Dropped, decode error
                                     held one RX_DATA
EOF, CRC and count match             RX_EOF             Dropped, decode error
EOF, CRC or count differs            RX_EOF_CRC         Dropped, decode error
Unknown control type, invalid header RX_ABORT, decode   Dropped, decode error
                                     error, the held
                                     block dropped
Cut                                  RX_ABORT           Ignored
==================================== ================== ================================

The data field of RX_EOF and RX_EOF_CRC is the number of RX_DATA words of the
fragment. An EOF whose count field differs from it is flagged as RX_EOF_CRC.
A BOF inside a fragment is passed on as RX_BOF and the held block is dropped,
so the input handler closes the open fragment with the missing-trailer flag.

3.6 Back-pressure
-----------------

The pair is driven from a core-domain flip-flop. It shows Send (low) while
the link runs, XOFF (high) while the FIFO level, ``buffer_full`` or
``core_ready`` asks for it, and the Train waveform (32 core cycles high, 32
low) in every other state. XOFF has priority over Train, so the pair stays
high through a core reset and its directory sweep. The request delay of
section 3.4 only counts while ``core_ready`` is high.

Once the pair has entered Send or XOFF it holds that level for 136 core
cycles (1.51 us) before it may change again, even when the request lasts a
single cycle. The hold is longer than the 0.75 us steady-level filter and the
1 us reaction time of a source, so a source never sees two edges close
enough to be taken for the Train waveform, and it always acts on every level
the pair shows. Train starts with an edge and is left only at the end of a
half period, so every half period of the square wave is exactly 32 cycles.
The ``xoff`` output follows the pair, not the request.

The FIFO level seen by the core side sets XOFF at 896 words and clears it
below 768 words. The threshold is derived from the words that still arrive
after XOFF has been decided. Two figures are assumed and marked: the longest
cable (20 m at 5 ns/m) and the source reaction time (1 us, including the
0.75 us steady-level filter of the interface). In the worst case the level
crosses 896 words just after the pair has entered Send, and the hold then
delays XOFF on the pair by up to 136 cycles. The derivation is given in the
following table, at the link payload rate of 35.3 M words/s (28.3 ns a word).

======================================= ============ =======
Contribution                            Time         Words
======================================= ============ =======
Receiver pipeline, pads to FIFO write   73 ns        2.6
Write pointer into the core, level      100 ns       3.5
Decision and pair flip-flop             22 ns        0.8
Send hold still running                 1511 ns      53.4
Cable to the source (assumed)           100 ns       3.5
Source reaction (assumed)               1000 ns      35.3
Current block finished                  28 ns        1.0
Cable back (assumed)                    100 ns       3.5
Total                                   2934 ns      103.6
======================================= ============ =======

The writer stops at 1016 words (section 3.5), so 120 words are usable above
the XOFF level. The worst case leaves 16.4 words (0.46 us) to spare, and the
FIFO still absorbs a source that reacts within 1.45 us instead of 1 us. The
worst case never follows an XOFF release, because the level then needs 128
words (3.6 us at the link rate) to climb from 768 back to 896. It needs a
Send entered on the fall of ``buffer_full`` or the rise of ``core_ready``
with the FIFO already close to 896 words. Because the total stays below the
usable 120 words, the levels are kept.

The unit testbench, with a 200 ns round trip and a 1 us reaction, reaches a
highest level of 945 to 947 words (49 to 51 words after XOFF), where the
hold does not apply.

The release level 768 leaves 128 words of hysteresis. An XOFF period lasts
at least the hold of 1.51 us, so a source always sees it as steady.

3.7 Clock loss and resets
-------------------------

A free-running divider in the link domain toggles a bit every 8 link cycles
(53 ns). The core side takes it through ``sync_bit``. The clock counts as lost
after 90 core cycles (1 us) without a change, and as present again after 16
changes. The divider has no reset, so the clock is seen while the link domain
is held.

A clock loss and a link reset request take the same path. The core side
first lets the decoder drain the FIFO to the last synchronized write pointer,
so every complete fragment in it is passed on normally. For a reset request
with the clock running, the link domain is first told to stop writing, and
the drain starts 8 cycles after it has acknowledged. When the FIFO is empty
an RX_ABORT closes a fragment that is still open. Only then is the link-domain
reset asserted, asynchronously through ``reset_sync`` because the clock may
have stopped, together with the core-side reset of the FIFO. The reset is held
until the clock is present and the request is low. Its release is synchronous
to the link clock, and training starts once both FIFO sides are out of reset.
No register access or reload is needed.

Inside the link domain only control state is reset: the state machines,
valid flags and pulses, the gearbox phase, the lane delay controls and the
FIFO write side. Counters and data registers are loaded by the state that
uses them. The hold enters a ``reset_tree`` (``link_reset``) with five copies,
one each for the training sequence with its synchronizers, the eye scan, the
lane alignment, the block lock with the writer, and the FIFO write side. Each
copy is set together with the hold and released one link cycle after the
synchronized reset, so all groups leave reset in the same cycle. The card
synthesis keeps the copies apart. The out-of-context synthesis does not, and
merges them into one net.

A core reset also resets the link domain through the same hold, so the link
trains again after every core reset. The pair shows XOFF until ``core_ready``
rises. The effect of each reset is given below.

=============================== ================================================
Reset                           Effect
=============================== ================================================
Clock loss, link reset request  FIFO drained, open fragment RX_ABORT, link
                                domain and FIFO reset, training after release
Core reset                      Core side and FIFO cleared, link domain reset,
                                XOFF until ``core_ready``, then training
Lock loss                       Cut word, open fragment RX_ABORT, training
=============================== ================================================

3.8 Test generator
------------------

While ``test_enable`` is high, generated fragments replace the link's own
fragments at the output. The source changes only between fragments of both
streams, and link fragments that arrive meanwhile are dropped whole. Each
generated fragment is sent as RX_BOF, the ROD fragment of the interface
(section 4.1) as RX_DATA words, and RX_EOF with the word count, one word per
cycle while ``rx_ready`` is high. The words are listed in the following
table, where L is ``test_length`` limited to 12 to 2048 and taken at BOF.

========== ==================================================
Word       Contents
========== ==================================================
0          0xEE1234EE
1          L in bits 31:16, header size 9
2          Format version 0x03010000
3          Source ID, the link number
4          Run number 0
5          Level-1 ID, counting from 0 after reset
6          Bunch-crossing ID, level-1 ID bits 11:0
7, 8       Trigger type and detector event type, 0
9 to L-4   Level-1 ID bits 15:0 in bits 31:16, word index in bits 15:0
L-3        Status elements, 0
L-2        Data elements, L-12
L-1        Status block position, 0
========== ==================================================

3.9 Crossings
-------------

The crossings of the link receiver are listed below. Every level that
crosses, or that drives a reset, comes straight from a flip-flop. The lane
delay taps are written once at the end of a scan and toggled across, and they
stay unchanged for at least 145 us until the next scan ends.

=================== ========= ======= ==========================================
Signal              From      To      Method
=================== ========= ======= ==========================================
FIFO words          link      core    ``async_fifo``, reset bridge
Clock monitor       link      core    ``sync_bit`` of the divider toggle
Locked, trained     link      core    ``sync_bit``, levels held for microseconds
Freeze acknowledge  link      core    ``sync_bit``
Lane delay taps     link      core    Held data, ``sync_bit`` of a toggle
Training request    core      link    ``sync_bit``
Freeze              core      link    ``sync_bit``
Link-domain reset   core      link    ``reset_sync``
=================== ========= ======= ==========================================

3.10 Events and status
----------------------

The event pulses of the link receiver are given in the following table. The
other fields of ``events`` belong to the input handler and are zero. The top
level takes the stored-fragment count from the input handler alone, so the
receiver's fragment pulse is not counted in FRAGMENTS.

============= ===================================================
Event         Pulse
============= ===================================================
fragment      RX_EOF or RX_EOF_CRC taken at the output
crc_error     RX_EOF_CRC taken at the output
decode_error  Invalid header, unknown control type, stray block
lock_loss     Lock lost after release
retrain       Training completed
clock_loss    Forwarded clock lost
xoff_cycle    Every core cycle with XOFF
============= ===================================================

3.11 Link input timing
----------------------

Each lane is sampled by an IDDRX1F on the forwarded clock, so only the
position of the sampling edge within each bit matters. The eye scan places
it separately for every lane, which absorbs the clock insertion delay, board
and source skew up to the DELAYF range. The deskew step corrects lane skew
of up to 13 whole bits at every sampling offset, which counts the rounding to
a rising-edge bit and a part of a bit (section 3.4).
The budget of the remaining dynamic terms is given below, for a bit of
3.333 ns at 300 Mb/s. Figures marked assumed are not from a datasheet and must
be replaced when the source and the board are known.

================================================== ==========
Term                                               Value
================================================== ==========
Bit period                                         3333 ps
Source data jitter, peak to peak (assumed)         300 ps
Forwarded clock jitter at the receiver (assumed)   100 ps
IDDRX1F sampling window (assumed)                  400 ps
Tap quantization, 25 ps taps                       25 ps
Drift after training, temperature and supply       200 ps
(assumed)
Crosstalk and intersymbol interference (assumed)   150 ps
Remaining margin                                   2158 ps
================================================== ==========

The lane-to-lane skew of the source is assumed to stay within 0.5 bit plus
4 whole bits. The scan requires at least 8 good taps (200 ps) for every lane.
Because 128 taps cover only 3.2 ns, a transition narrower than 133 ps can fall
outside the scanned range. The lane is then centred at tap 64, which is still
about half a bit from the transition.

3.12 Unit testbench
-------------------

The unit testbench (``link_receiver_tb``) drives the lanes from a behavioural
source with a clock drift of up to 100 ppm on each side, a random
clock-to-data phase, a fractional skew of up to 0.5 bit and a whole-bit skew
of up to 3 bits per lane, and a jitter of 60 ps on every edge. Every start
bit phase from 0 to 33 is run. A start bit phase delays all four lanes
together, so blocks still start on even stream bits. Blocks on odd stream
bits are produced by padding bits that the source inserts ahead of the next
block after a clock stop (``+pad``). In every case each level of the pair
must last exactly 32 core cycles or at least 135. The source follows the pair with a 200 ns round
trip and recognizes a level after 1 us. The receiver's words are checked
against the fragments sent, word by word. The run ends with the line
``N passed, M failed`` and a non-zero exit status on any failure or time-out.
The cases are listed below.

=============== ==============================================================
Case            Checks
=============== ==============================================================
traffic         Training completes, every centre tap within 200 ps of the
                middle of its eye, 40 fragments arrive intact, events
crc_control     CRC equal to IDLE, TRAIN, BOF and EOF payloads, all ones and
                zero passes, a bad CRC is flagged once
xoff            XOFF at 896, highest level below 1024, release, no fragment
                lost, XOFF on ``buffer_full`` and ``core_ready``, held for
                the hold time after a short request
bp_hold         One-cycle XOFF requests, alone and in bursts, give levels of
                at least 1.5 us, the source never sees Train, no fragment lost
clock_loss      Clock stopped inside a fragment with the FIFO above 850 words,
                complete fragments pass, the open one ends RX_ABORT, retraining
restart_offset  Clock stopped and restarted with 1, 2, 3, 5 or 33 padding
                bits, retraining, 30 fragments intact
reset           Link reset request in mid-fragment, RX_ABORT, retraining
core_reset      Core reset in mid-fragment, nothing offered during it or in the
                first cycle after it, XOFF, retraining, traffic resumes
lock_loss       Invalid headers drop the lock, RX_ABORT, retraining
stray           Data blocks outside a fragment are dropped and counted
train_idle      Alternating TRAIN and IDLE blocks never lock
generator       Generated fragments, their format, return to the link
=============== ==============================================================

Four further runs start every flip-flop from a random value
(``+verilator+rand+reset+2``), so a register without reset that is read
before it is written makes them fail. The core reset rises 1 ps after the
start, so every asynchronous reset sees an edge in the two-state simulator.

The testbench is built with Verilator (``--binary --timing``, with
``CDC_JITTER`` defined) from the package, the common library, the ECP5 models
and ``tb/unit/link_receiver_tb.sv``. A case is chosen with ``+case``, the seed
with ``+seed``, the start bit phase with ``+phase`` and the padding of
``restart_offset`` with ``+pad``. The target
``link-unit`` of ``tb/unit/link_receiver.mk`` builds it and runs every line of
``tests/cases/link/runs.txt``, and it fails if any run fails or none ran.

The results of the unit testbench are given below, for the common library
and the ECP5 models with ``CDC_JITTER`` defined.

============================================ ======= =======
Runs                                         Runs    Failed
============================================ ======= =======
Ten cases, seeds 1 to 3                      30      0
Traffic, start bit phases 0 to 33            34      0
restart_offset, padding 1, 3, 5, 2 and 33    5       0
bp_hold, seeds 1 to 3                        3       0
traffic, reset, clock_loss, lock_loss from   4       0
random start values
============================================ ======= =======

Each planted fault below is built into a private copy of the sources and run
against the named cases. A fault counts as caught when a case fails. The
target ``link-planted`` of ``tb/unit/link_receiver.mk`` builds every fault of
``tests/cases/link/planted.tsv`` and runs its cases until one fails. That run
must pass on the clean sources. The target fails if a fault does not apply,
does not build or is not caught, and it was seen to reject a table with an
absent text, a fault without effect and a misspelt case.

================= ======================================= ===========================
Fault             Change                                  First failing run
================= ======================================= ===========================
crc_init          CRC starts from zero                    traffic, seed 1
lock_header       Lock on the control header alone        traffic, phase 0
xoff_level        XOFF at 1000 words                      xoff, seed 1
lane_order        Lanes 0 and 1 swapped in the word       traffic, seed 1
trailer           Data element count off by three         generator, seed 1
no_wrap           Windows across tap 127 never merged     traffic, seed 1
no_parity         Phase search of even parity only        restart_offset, 1 bit
no_hold           Pair follows the request each cycle     bp_hold, seed 1
found_kept        Found flags not cleared before a search traffic, random start
no_abort          No RX_ABORT after the drain             not in the table, not run
================= ======================================= ===========================

The fault no_abort needs a change of more than one line and has no row in the
table. It was caught by clock_loss and reset on the sources before the changes
of section 3.13 and has not been run on the current sources.

3.13 Resources and timing
-------------------------

One link receiver is synthesized alone (``synth_ecp5 -nowidelut``) and placed
and routed out of context by the flow target ``ooc/link_receiver``, with the
link clock timed at 200 MHz and the core clock at 120 MHz. The lane
primitives are replaced by the fabric stand-ins of the flow, because a DELAYF
must connect to a real pad. Seed 1 is the flow target itself. Seed 2 is the
same netlist placed with ``nextpnr-ecp5 --seed 2`` and otherwise the same
options. The flip-flop and control-set figures are counted on the link clock
from the synthesized netlist, and the slice count from the routed seed-2
design. The results before and after the reset and path changes of this
section are given below.

========================================== =========== ===========
Figure                                     Before      After
========================================== =========== ===========
LUT4                                       1956        1812
CCU2C (two LUT4 each)                      229         233
Logic cells (TRELLIS_COMB), seed 2         2622        2502
Flip-flops, both clocks                    1464        1510
EBR (DP16KD)                               2           2
Link-domain flip-flops                     1011        1058
Link-domain, asynchronous reset            803         93
Link-domain, synchronous clear (LSR)       27          338
Link-domain reset and enable pairs         70          67
Slices in use, seed 2                      1658        1574
Link clock, seed 1 (required 200 MHz)      217.7 MHz   226.7 MHz
Link clock, seed 2 (required 200 MHz)      199.1 MHz   226.2 MHz
Core clock, seed 1 (required 120 MHz)      164.5 MHz   161.6 MHz
Core clock, seed 2 (required 120 MHz)      145.2 MHz   161.2 MHz
========================================== =========== ===========

Both clocks meet their targets on both seeds. Before the change the link
clock missed on seed 2 by 0.9 MHz, and on the card the single link-domain
reset drove the LSR pin of about 800 flip-flops per link. nextpnr times that
pin like a data input, so the reset net itself used most of the 6.67 ns
period. The reset now reaches 93 flip-flops through the five copies of
section 3.7, the largest group being the 23 of the block lock and writer. Out
of context the copies are merged into one net of 89 loads.

The long paths were cut in four places. The phase search registers its
compare a cycle ahead and keeps one copy of its search state per lane, so the
34-bit select of the expected sequence starts at a flip-flop. The gearbox
registers its four cut positions, and the FIFO writer selects the word kind
with the flip-flop ``cut_pending`` instead of the write decision. The deskew
arithmetic gives every operation its own register, and the delay line
selects in two stages. The eye scan compares the next head record a cycle
ahead. The worst link-clock path on seed 2 is now the lock state of the block
lock (4.4 ns).

The card netlist (``make synth``, with the copies kept) gives the link-domain
figures of one link below. They are the same for all six links.

========================================== =========== ===========
Figure, card netlist, one link             Before      After
========================================== =========== ===========
Link-domain flip-flops                     1084        1144
Asynchronous reset                         812         103
Loads of the largest reset net             809         23
Synchronous clear (LSR)                    27          338
Reset and enable pairs                     76          82
========================================== =========== ===========

Yosys maps a register that loads a constant under a condition (the expected
sequence outside the search, the counters cleared in IDLE) to the LSR pin as
a synchronous clear, which explains the rise of that figure. These nets stay
inside one submodule. The number of distinct reset and enable pairs is not
reduced (70 to 67 out of context, 71 to 73 after packing on seed 2, 76 to 82
on the card), because the per-lane flags of the search and the eye scan and
the new synchronous clears each form their own pair. These figures are of
the mapping used until release 1.1. The flow now maps no synchronous clear
onto the LSR pin (section 11.2), so on the card the clears are LUT logic and
the link domain keeps only its asynchronous reset sets; the out-of-context
runs of the release use the same mapping.

The logic is about 1.6 times the 1100 LUTs that the requirements plan for one
link receiver. The lane alignment, with its parity swap of four 34-bit
expected sequences, the block decoder with its 32-bit CRC, the gearbox and
lock, the eye scan and the test generator take most of it.
