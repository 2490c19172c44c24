.. ===========================================================================
.. input_handler.rst : input handler and write path
.. ===========================================================================

4.1 Design
----------

Each link has one input handler (``input_handler``) in the core domain and one
write path (``write_path``) between the core and SRAM domains. The input
handler takes the words of the receive FIFO, checks each fragment, gives it
pages from its own free-page FIFO, and sends its words as a write stream to
the SRAM controller. When a fragment ends, its directory insert is queued and
held back until the SRAM controller reports that the fragment's last word is
written. The write path carries the write stream through a register stage, a
512 x 52 asynchronous FIFO and a second register stage, and returns the count
of written fragments in Gray code.

A fragment takes its first page at BOF and a further page when its words 512,
1024 and 1536 arrive, so it holds between one and four pages. Word *i* of a
fragment is written at offset *i* mod 512 of page *i* / 512. Words past 2048
are discarded. The last word of every fragment carries ``last``, and a
fragment with no words writes one zero word at offset 0 of its head page. It
is stored with length 0 and adds 0 to WORDS.

4.2 Ports
---------

The ports of ``input_handler`` are listed below. All are in the core domain.

================== ======= ========================================================
Port               Width   Function
================== ======= ========================================================
rx_word            36      Receive FIFO word (tag and data)
rx_valid/ready     1, 1    Receive handshake
wr_word            52      Write stream word (last, page, offset, data)
wr_valid/ready     1, 1    Write stream handshake
written_count      16      Fragments whose last word is written, from the write path
write_path_reset   1       Pulse after a reset of the write path
insert             62      Directory insert (ID, head page, length, flags)
insert_pages       4 x 10  Page chain, ``insert_pages[0]`` is the head page
insert_valid/ready 1, 1    Insert handshake
free_page          10      Page returned by the directory
free_valid         1       Returned page valid, one page per cycle
buffer_full        1       Raises XOFF on the link
free_level         11      Pages in the free-page FIFO
open_pages         11      Pages taken and not yet accepted by the directory
init_done          1       Free-page FIFO refilled after reset
events             15      Event pulses for the link counters
================== ======= ========================================================

The ports of ``write_path`` are listed below.

================== ======= ====== ==============================================
Port               Width   Domain Function
================== ======= ====== ==============================================
core_word          52      core   Write stream from the input handler
core_valid/ready   1, 1    core   Handshake, ready is a flip-flop and is low
                                  while either side is in reset and in the
                                  cycle of the pulse
written_count      16      core   Fragments whose last word is written
write_path_reset   1       core   Pulse once both sides are out of reset
sram_word          52      SRAM   Write stream to the SRAM controller, from
                                  flip-flops
sram_valid/ready   1, 1    SRAM   Handshake, valid is a flip-flop
sram_last_written  1       SRAM   Pulse from the SRAM controller per last word
================== ======= ====== ==============================================

4.3 Fragment checks
-------------------

Every fragment is stored. A fault sets a flag in its insert and never drops
the fragment. Word indices count the data words of the fragment from 0, and L
is the fragment length in bits 31:16 of word 1. The header is readable when
word 0 is the marker 0xEE1234EE, word 1 gives a header size of 9 and L lies
between 12 and 2048. Checks on L apply only to a readable header.

=================== ============================================================
Flag                Set when
=================== ============================================================
Header error        The header is not readable, including a fragment of fewer
                    than two words
Overrun             A word with index L arrives, or a word beyond index 2047
Missing trailer     The fragment ends with fewer than L words, or a BOF arrives
                    inside it
Length mismatch     Exactly L words arrive and L differs from 12 plus the words
                    with index L - 3 and L - 2
Link error          The fragment ends with RX_EOF_CRC or RX_ABORT
Write lost          Its write was cut by a reset of the write path (4.6)
Held slot           Never set here, the directory sets it
=================== ============================================================

A fragment that ends before word 5 has no level-1 ID and is inserted with
``id_valid`` low as an orphan. A BOF inside a fragment closes it and opens the
next one in the same cycle. Data and end words outside a fragment are dropped,
since the link receiver has already counted them. The data count in an
RX_EOF word is not used. The stored length is the number of words written,
at most 2048, and the page count follows from it.

4.4 Pages
---------

The free-page FIFO holds 1024 page numbers in one EBR block in the 1024 x 18
organisation. The block's read data is loaded into a fabric register, which
is the head of the FIFO and the only load of the block's data pins, because
the read data arrives 4.3 ns after the clock without the block's own output
register. A page returned into an empty FIFO is therefore offered three
cycles after it arrives, one more than with the block output as the head.
After a core
reset it is refilled with pages 0 to 1023 in 1024 cycles (11.4 us), well
inside the 22.8 us directory sweep, and ``init_done`` is then set. A page
returned on ``free_page`` after the refill is written in the cycle it arrives.

A page returned during the refill, including one on the first edge after the
reset, is dropped. It can only come from before the reset, and the refill
already writes it, so keeping it would place 1025 page numbers in the 1024
words of the FIFO and give the same page to two fragments. On the card no
page arrives then, because the directory leaves the same reset and sweeps
its entries for longer than the refill takes.

``free_level`` counts the pages in the FIFO. ``open_pages`` rises by one when a
page is taken and falls by the fragment's page count when the directory
accepts its insert, in the same cycle in which the directory counts the pages
as held. Free pages, open pages and the directory's held pages therefore add
up to 1024 on every cycle once ``init_done`` is set.

4.5 Write stream and insert queue
---------------------------------

Each stored word is held for one cycle, so that ``last`` can be set on the
final word when the end of the fragment arrives. Words then pass a two-word
buffer to ``wr_word``, which lets the handler take one receive word per cycle
while the write stream is ready. The two slots are loaded in turn and read in
turn, so a slot's clock enable depends on the push alone, and ``wr_word`` is
selected by the read slot. ``wr_valid`` is a flip-flop loaded from the next
buffer count, because it runs to the write path, and its timing is
unchanged.

One ready between the link units is still logic rather than a flip-flop.
``rx_ready`` is decided from the tag of the receive word, which comes from
the output register of the receive FIFO, and returns to that FIFO's read
logic. A register stage there would let the handler take words after the
point at which the write-path reset and page checks of section 4.6 stop it.
``wr_ready`` comes from a flip-flop of the write path (section 4.6).

At its end a fragment enters a 16-entry insert queue held in distributed RAM.
The close is registered before the write, so the entry is written one cycle
after the end word is taken. The full flag counts the fragment from the close
itself, so back-pressure on the receive words is unchanged. The RAM is split
into three column groups of 32, 32 and 30 bits. Each group has its own
registered write enable and write slot and its own head register, which
takes the entry at the head of the queue from the RAM while no insert is
offered. The head registers drive ``insert`` and ``insert_pages``, so the
release of an insert sets only ``insert_valid`` and the lost flag. Fragments
are numbered 1, 2, 3 and so on in the order of their last words,
modulo 2^16, and fragment k leaves the queue once written_count - k, modulo
2^16, is below 2^15. The compare is registered, so the queue releases at most
one insert every two cycles.

The queue timing at the insert port is given below in core cycles. A
fragment that waits on ``written_count`` sees no change, because its head
entry is loaded long before its last word is written.

=============================================== ========= ==========
Step                                            Before    Now
=============================================== ========= ==========
End word taken to ``insert_valid``, no wait     2         4
Minimum idle cycles between two inserts         0         1
Count reaching the fragment to ``insert_valid`` 2         2
=============================================== ========= ==========

A request that reaches the directory before the
insert gets the absent reply. The queue covers the write FIFO's delay: at line
rate with fragments of 12 words the link ends 2.35 M fragments per second, and
a write FIFO of 87 words (section 7.4) delays each by about 2.5 us, which
keeps six fragments waiting.

4.6 Write path and its reset
----------------------------

The write FIFO is an ``async_fifo`` of 512 words of 52 bits, which takes two
EBR blocks in the 512 x 36 organisation. The SRAM controller pulses
``sram_last_written`` for each last word, a ``gray_count_sync`` counts the
pulses into the core, and the count reaches ``written_count`` through two
more registers.

The floorplan keeps each write FIFO's block RAMs beside its SRAM controller,
which can be across the die from the link's input handler. A register stage
(``flush_skid``) is therefore placed on each side of the FIFO, so that no
logic path runs from the FIFO's flags or block RAM output into another unit.
Each stage is a skid buffer of two words with a registered ready and passes
one word per cycle. The stages and their latencies are listed below.

============ ======= ====================================== ==================
Stage        Clock   Between                                Added latency
============ ======= ====================================== ==================
core_stage   core    ``core_word`` and the FIFO write       1 core cycle
sram_stage   SRAM    FIFO read word and ``sram_word``       1 SRAM cycle
============ ======= ====================================== ==================

``core_ready`` is the registered ready of the core stage. It is loaded one
cycle ahead from the next state of the hold registers, so it follows the same
cycles as before the stage was added. The core stage takes a word without
waiting for the FIFO and holds up to two words while the FIFO is full or
still leaving its reset. A written fragment is confirmed one core cycle and
one SRAM cycle later than without the stages.

The FIFO and both ends of the count form one reset unit. A reset of the SRAM
domain clears the SRAM end of the count at once and reaches the core side
through a synchronizer, which holds the core end. A core reset reaches the SRAM
side through a synchronizer and clears the SRAM end synchronously in its own
clock. It is held for 16 cycles more, so that the last-word pulses of words
that the SRAM controller took before the reset, which arrive up to five cycles
late, are not counted. The SRAM side gives no word to the controller during
that time. The core side is released once the SRAM side is, and
``write_path_reset`` then pulses for one cycle. ``core_ready`` stays low from
the reset until the cycle after the pulse, so every word taken before the pulse
belongs to the old count and every word taken after it to the new one.

Both stages are flushed synchronously while their side is held, and cleared
by their own asynchronous reset. The core stage is flushed while
``core_hold``, ``core_hold_previous`` or ``write_path_reset`` is high. A word
that waited in it through an SRAM reset would otherwise enter the FIFO once
the FIFO reopens, under the new count, and its last word could confirm the
next fragment before that fragment's data is written. The SRAM stage is
flushed from the cycle before ``sram_hold`` rises until it falls, and it takes
no word from the FIFO during that time. Its flush starts one cycle ahead so
that, after a core reset, the controller takes its last word no later than it
did without the stage. Its last-word pulse therefore still arrives at most
five cycles after the hold rises, well inside the hold, and SETTLE_CYCLES is
unchanged. A word flushed from the SRAM stage never reaches the controller.

A reset of the SRAM side clears the count source while the core side still
runs, so the synchronized count can be corrupt for a cycle before the core
side sees the reset. The two extra registers keep that value from
``written_count``, which holds its last value while the core side is held and
through the pulse, and is zero in the cycle after the pulse.

On the pulse the input handler releases every queued fragment without waiting.
A fragment is flagged write-lost unless the held count had already confirmed
it. Fragments whose last word is still in the two-word buffer are flagged too,
and the numbering restarts behind them, because the new count will see their
last words. A fragment that is open at the pulse is flagged when it ends and is
inserted without waiting, though it keeps its number for the new count. The
figures are taken in the pulse cycle and the queue is then walked one entry per
cycle, so the handler takes no receive word and releases no insert for 17
cycles from the pulse. The walk compares each position with two limits taken
into registers, the start of the unconfirmed fragments and the start of those
still in the write buffer. The first limit is ready from the second position,
and the first position uses the confirmed count alone, which is the only
case in which it can be decided. A head entry that is already loaded takes
its lost flag from the walk when it is released.

A core reset of one or two core cycles can end before the SRAM side has
raised its hold. The core side then pulses once at its own release and once
more when the SRAM hold ends, and the handler treats the two pulses as two
resets. The reset tree holds the write path's core reset for at least four
core cycles, so this is seen only in the unit testbench.

4.7 Back-pressure and events
----------------------------

The handler stops taking receive words while it needs a page and the free-page
FIFO is empty, while a fragment must end and the insert queue is full, and
while the write stream is not ready. ``buffer_full`` is raised for XOFF while
the free-page FIFO is empty, while the insert queue is full, during the refill,
and once an insert has waited eight cycles on the directory. Shorter waits are
arbitration against lookups and are not reported.

The event pulses are one cycle long. ``fragment`` marks the end of every
fragment and ``word`` every stored word. ``overrun``, ``missing_trailer``,
``header_error``, ``length_mismatch`` and ``orphan`` come with the end of a
fragment that carries the flag, and ``insert_stall`` marks every cycle in
which an insert waits on the directory. The other event bits are driven low.

4.8 Resources and timing
------------------------

Each unit was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and
routed out of context, the input handler at 120 MHz and the write path at
120 MHz for the core clock and 167 MHz for the SRAM clock. The results of the
input handler before and after the registered queue and free-page heads,
and of the write path before and after its two register stages, are given
below.

=============== ====== ====== ========= ========== ===== ====== =================
Unit            LUT4   CCU2C  Logic     Flip-flops EBR   DPR16  Fmax
                              cells
=============== ====== ====== ========= ========== ===== ====== =================
input_handler   565    126    1073      625        1     24     144.6 MHz
(earlier)
input_handler   569    126    1077      626        1     24     148.4 MHz
(before)
input_handler   555    132    1081      748        1     24     167.8 MHz,
                                                                158.8, 169.0
                                                                (seeds 2, 3)
write_path      164    31     252       245        2     0      251.6 MHz (core),
(before)                                                        284.3 MHz (SRAM)
write_path      277    31     365       459        2     0      248.5 MHz (core),
                                                                182.7 MHz (SRAM)
=============== ====== ====== ========= ========== ===== ====== =================

The logic cells are the LUT positions that nextpnr reports, including the
carry chains and the distributed RAM. The earlier figures are from one
placement with the default seed, the last row also from seeds 2 and 3 of the
same netlist. The unit stays above its 120 MHz target on every seed but
misses the aim of 170 MHz on two seeds.

Before the change the critical path ran from the free-page FIFO's EBR output
(4.26 ns clock to output) through the page select into the current-page
register, 6.74 ns. It now runs from a control flip-flop through the three
LUT levels of ``rx_ready`` and three more into the clock enable of a
write-buffer slot, 5.96 ns, of which 4.48 ns is routing. The worst path of seed 2
is of the same kind. That of seed 3 computes the confirmed count of the
write-path reset from ``head_distance`` in the pulse cycle. The handshake
paths remain because ``rx_ready`` stays logic, as stated in 4.5.

The write path was also placed with seed 2, which gave 242.9 MHz (core) and
268.0 MHz (SRAM) before the stages and 234.1 MHz and 185.6 MHz after them.
Before the stages the FIFO's block RAM output ran straight to the
``sram_word`` port, which is not timed out of context. Its path now ends in
the SRAM stage and sets the SRAM clock figure. The block RAM has no output
register, so 4.26 ns of the 5.5 ns path is its clock-to-output delay. On the
card this path replaces the longer one from the block RAM into the SRAM
controller.

4.9 Unit testbenches
--------------------

The testbench ``input_handler_tb`` drives fragments of every kind in the
table of 4.3, at the page boundaries and at random, against a write path model
with a set write delay, a directory model and random back-pressure on every
port. It checks every insert against a reference of the checks, that the data
of every insert not flagged write-lost is in the SRAM model when the insert is
accepted, that no page is given out twice, and that free, open and held pages
add up to 1024 on every cycle. It also exhausts the free-page FIFO, fills the
insert queue against a stalled directory and resets the write path six times
in mid-traffic. A fragment that lost a word in a reset must be flagged and a
fragment confirmed before it must not be. It ends with a core reset in
mid-traffic, with no handshake allowed during it and a BOF taken in the first
cycle after the refill. Pages are returned on the first edge after that reset
and 300 cycles into the refill, and the refill must still end with 1024 free
pages and give page 0 to the first fragment. Before the returned pages were
dropped, this case failed three checks (1025 free pages and page 700 given
out first).

The testbench ``write_path_tb`` runs the write path on drifting clocks with a
model of the controller's last-word latency, resets the core side, the SRAM
side, both together and the SRAM side twice in a row, 24 times in
mid-traffic, and pushes a word in the first cycle after each reset. In 12 of
these rounds the controller model stalls across the reset, so words wait in
the SRAM stage through the hold. Eight more rounds hold a last word at
``sram_word``, reset the core for one cycle and let the controller take the
word zero to three SRAM cycles after the reset rises. Its last-word pulse
then arrives after the hold if the settle time is too short. The testbench
checks a pulse within 200 core cycles of every reset, a count that never runs ahead of the last words written since the
pulse and never falls before the pulse, a count that settles at the right
value, words in order and never duplicated, and no handshake during a reset.
From the fifth SRAM edge after a reset rises, ``sram_valid`` must stay low
until the pulse and no word accepted before the reset may reach the
controller again.

Each of the three unit testbenches is run once more on copies of its unit
with a planted bug, sixteen in all, among them an insert released before its
count, a lost write flag dropped, a wrong page boundary, a count that follows
the SRAM side through a reset, a write-path stage that is not flushed on
either side, a capture one cycle early and a burst switch without its
deselect cycle. Every planted bug makes its testbench fail.
