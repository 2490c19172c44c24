.. ===========================================================================
.. directory.rst : per-link fragment directory and its protocol models
.. ===========================================================================

5.3.1 Design
~~~~~~~~~~~~

Each link has one directory (``directory``) in the core domain. It holds a
4096-entry table indexed by the low 12 bits of the level-1 ID, the page chain
of every stored fragment, a 512-entry collision store and the deferred-free
queue. Inserts from the input handler and lookups and clears from the two
request engines share one read-modify-write pipeline that issues one
operation per cycle. The directory executes the operations one at a time in
the order in which it issues them, and every operation sees the result of
every earlier one.

An entry is 54 bits wide. Its fields are listed in the following table.

========== ====== =====================================================
Field      Bits   Contents
========== ====== =====================================================
valid      53     Entry holds a fragment
tag        52:33  Level-1 ID bits 31:12
head       32:23  First page
length     22:11  Words stored
flags      10:4   ``frag_flags_t``
count      3:0    Fragments of this key in the collision store
========== ====== =====================================================

The count belongs to the key, not to the fragment. It is kept when the entry
is cleared, so a key can have an invalid entry and a nonzero count.

The tables and their block RAMs are listed below.

================= ============ ===== ===========================================
Table             Size         EBR   Organisation
================= ============ ===== ===========================================
Entries           4096 x 54    12    2K x 9, two blocks deep per 9-bit column
Chain             1024 x 10    1     Next page of each page, written at insert
Collision store   512 x 63     2     Valid, orphan, full ID, head, length, flags
Deferred free     512 x 28     1     Head, page count, one stamp per port
================= ============ ===== ===========================================

5.3.2 Ports
~~~~~~~~~~~

The ports of ``directory`` are listed below. All are in the core domain, and
``rst`` is asserted asynchronously and released synchronously.

=================== ======= ================================================================
Port                Width   Function
=================== ======= ================================================================
insert              62      Fragment to insert (ID valid, ID, head page, length, flags)
insert_pages        4 x 10  Page chain of the insert, ``insert_pages[0]`` is the head
insert_valid/ready  1, 1    Insert handshake, ready pulses once the insert has been applied
request             2 x 34  Lookup or clear of one full ID, index is the Ethernet port
request_valid/ready 2, 2    Request handshakes
result              2 x 105 Result of each accepted request, the same word on both ports
result_valid        2       Result strobe of each port, no back-pressure
done_count          2 x 8   Lookups completed per port, from the request engines
free_level          11      Free pages of the input handler, copied into every result
free_page           10      Page returned to the input handler, registered
free_valid          1       Returned page valid, at most one per cycle, registered
orphan_release      1       Pulse, frees every orphan of the link
held_pages          11      Pages of entries, orphans and the deferred-free queue
collisions_used     10      Collision-store entries in use
sweep_done          1       Entry sweep after reset finished
store_full          1       An insert waits for collision space, or the store is full
held_slot           1       Pulse, one fragment stored in the collision store under a key
                            in use (held-slot flag), the event of HELD_SLOTS
=================== ======= ================================================================

Every output is driven by a flip-flop, except ``request_ready``, which is the
grant of the arbitration in cycle 1 (section 5.3.4). The grant is formed from
the request's valid bit and operation and from registered issue turns and
room flags, about three LUT levels. The card places a skid stage between each
request engine and each directory, so the engine sees a registered ready, but
the grant still reaches that stage through logic.

The latencies at the ports are given in the following table. They hold with
an idle pipeline and an empty result queue, and were measured in the unit
testbench.

=============================================== ====== ===== ==========================
Latency                                         Before After Note
=============================================== ====== ===== ==========================
Request accepted to ``result_valid``, 1 page    7      8     2 more per further page
Insert granted to ``insert_ready``              3      4     ``held_slot`` with it
``request_valid`` to ``request_ready``          0      0     Same cycle, combinational
=============================================== ====== ===== ==========================

The figures are in core cycles. The request engines take results without a
fixed latency, through their result FIFOs and completion counts. The input
handler counts an insert as stalled after 8 cycles without ``insert_ready``,
and the arbitration and the pipeline now take up to 6 of them.

5.3.3 Operations
~~~~~~~~~~~~~~~~

An insert writes the entry of its key when that entry is invalid. Otherwise
the fragment goes to a free collision-store slot with its full ID and the
held-slot flag, and the key's count is raised. A fragment without an ID goes
to the collision store marked as an orphan, which no ID matches. An insert is
taken from the input handler only when it has been applied, and its page,
length and flags are read from the insert port until then. One that finds
the store full or the key's count at 15 is refused and offered again once a
collision slot or an entry has been freed, and ``store_full`` stays high
meanwhile. ``store_full`` is also high whenever all 512 slots are in use,
whatever the key of the next insert, so the link raises XOFF then. Lookups
and clears go on while an insert waits.

A lookup is found when the entry is valid and its tag matches. Otherwise, if
the key's count is nonzero, the collision store is searched from index 0 and
the first entry with the full ID is returned. A found result carries the
pages of the fragment, read from the chain table after the pipeline. A clear
frees the matching entry and every collision entry with the same full ID, and
lowers the count once for each. Its result is found when anything was freed.
ORPHAN_RELEASE searches the whole store and frees every orphan.

The held-slot pulse comes in the cycle after the modify stage of an insert
that takes a collision slot under a valid entry, together with
``insert_ready``. Orphans take a slot without the pulse.

The pages of a freed fragment go to the deferred-free queue with two 8-bit
stamps, the number of lookups accepted from each port when the fragment is
freed. The queue head returns its pages to the input handler once
``done_count[p] - stamp[p]`` (mod 256) is below 128 for both ports. A
fragment takes about six cycles and each further page two, which is far above
the 100 kHz of fragments. Each freed page leaves on ``free_page`` one cycle
after the chain walk has read its link. ``held_pages`` falls in the next
cycle, together with the free level of the input handler. Two rules keep the queue exact:

- A port's lookups are not accepted once 120 of them have been accepted
  since the stamp of the queue head. The room flag is registered, so one
  more lookup can be granted in the cycle after the 120th, and at most 121
  are accepted, 7 below the wrap. Without this rule a port that completes
  128 lookups while the other holds one would see the head stamp wrap, and
  the pages would stay held once both ports are idle.
- A clear is not accepted while fewer than 112 queue entries are free, since
  up to seven operations in flight can each free 16 fragments. ORPHAN_RELEASE
  can free all 512 slots, so it holds lookups and clears until the queue has
  drained, and then inserts as well until the pipeline is empty. Inserts go
  on while the queue drains, because they add nothing to it and the orphans
  that a later ORPHAN_RELEASE write must free are among them. The queue is
  drained by completions alone, so neither wait can deadlock.

5.3.4 Pipeline
~~~~~~~~~~~~~~

The pipeline stages are listed in the following table. Cycle 1 is the cycle
in which the operation is chosen.

===== ======================================================================
Cycle Action
===== ======================================================================
1     Arbitration, key compare with the three operations ahead, read
      address registered
2     EBR address from the registers, array read
3     EBR output into fabric registers, bank tags compared in bit pairs
4     Bank select, forwarding, modify, collision and deferred-free decisions
5     Entry written back, result queued
===== ======================================================================

Each bank is split into two column groups of three blocks (27 bits). Every
group has its own read address, write enable and write address registers,
which are kept through synthesis and drive the block RAM pins with no logic
between. The arbitration therefore ends in flip-flops and never drives the
twelve blocks itself. The read is enabled in every cycle, and the write data
passes one LUT that inserts the zeros of the sweep.

An operation reads its entry before the writes of the three operations
issued just ahead of it have landed. The write of the operation three ahead
is captured at the same clock edge as the read address, where the block RAM
may return either the old or the new word. The address stage of cycle 2
delays the read and the write alike, so the distance stays at three
operations. The key of every issued operation is compared with those of the
operations in cycles 2, 3 and 4, and the youngest match supplies the entry in
cycle 4 from the write register or from one of two history registers. The
compares run for every candidate beside the arbitration and are registered
with the operation. The tag of each source is compared on its own, and only
the match bits pass the forwarding select in cycle 4. The compares with the
write register and the history registers are made one cycle early from their
next contents. The bank tags are compared in cycle 3 straight from the block
RAM outputs, in ten 2-bit pairs of one LUT each, because at 140 MHz the
block RAM leaves less than 3 ns of the cycle after its 4.3 ns
clock-to-output. The pair matches are registered and joined in cycle 4. A
whole 20-bit compare at that point was tried and reached only 136.9 MHz on
seed 1.

Because every read that meets a write of its own address is forwarded, the
entry banks carry the synthesis attribute ``no_rw_check``, and yosys adds no
bypass logic around them. The chain table carries it too, because a link is
never read in the cycle in which it is written. Every insert and clear writes
its entry back in cycle 5, also when the modify leaves it unchanged. The write
enables then follow the operation and not the modify decision. Forwarding
already takes the write register as the current entry of its key, so the
extra writes change no result.

The free-slot search takes back its offer one cycle after an insert has
taken the slot, from the registered take. The modify decision then drives
only the slot write, and not the search pointer. One insert is in flight at
a time, so no second insert can see the stale offer.

Arbitration takes the sweep first, then operations waiting to be reissued,
then ORPHAN_RELEASE, and then the insert and the two ports in turn. Which of
these may issue is decided one cycle ahead into four turn registers (normal,
insert, reissue and release), from the next state of the sweep, the search,
the reissue and the release. The round-robin pick among the insert and the
ports uses only the request bits, the room flags and the pending release,
which masks the ports, and it alone selects the key. The key reaches the
address registers through seven LUT levels in the yosys mapping. The
result-queue room, the stamp pause and the clear room are held in one
register per port and operation.

A lookup or clear whose key has a nonzero count holds issue while the
collision store is searched, one entry per cycle with the compare three
cycles behind the read. The three operations behind it are cancelled and
issued again, in their order, once the searching operation has entered the
write stage. Its write lands one edge before the first of them presents its
read address, so none of them needs the entry forwarded. The search stops
once it has seen as many entries of the key as the count says. It never
takes more than 516 cycles (5.7 us), including the read latency.

5.3.5 Reset and sweep
~~~~~~~~~~~~~~~~~~~~~

After reset the directory writes zero to every entry, two entries per cycle
(one in each bank), and to every collision-store entry. The sweep takes 2048
cycles (22.8 us), and no operation is accepted until ``sweep_done`` is high.
The deferred-free queue, the chain table pointers and all counts restart
empty, so every page is free again once the input handler has refilled its
free-page FIFO.

5.3.6 Protocol models
~~~~~~~~~~~~~~~~~~~~~

The directory protocol is model-checked in Murphi with two models at the
smallest sizes at which requests collide. The message model
(``model/directory_messages.m``) was written before the RTL. It has atomic
directory operations and follows every message between the input handler,
the SRAM write path, the directory, the two request engines, the reply
assemblers and the deferred free, with resets of the core domain and of the
SRAM domain. A message that a state does not expect is an error.

The pipeline model (``model/directory_pipeline.m``) follows the five-stage
pipeline of section 5.3.4 cycle by cycle, and one rule firing is one core
clock edge. It holds the entry RAM, the address, EBR, modify and write stages,
the two history registers, the collision store with its counts, the search
register, the three operations that are cancelled behind a search and issued
again, the deferred-free queue with its stamps, the registered lookup room of
the port and the insert handshake with its refusal and retry. Each issued
operation is compared with the address, EBR and modify stages, and the
youngest match supplies the entry at modify from the write register or a
history register. The RAM is read at the edge that ends the address stage and
written at the edge that ends the write stage. Where a read meets the write of
its own entry at one edge, the model goes on with the old word and with the
new word. At every modify the forwarded entry is compared with a sequential
reference that applies each operation to the true entry.

Both models check the following properties:

- Every page has exactly one holder (free, input handler, entry, collision
  store or deferred queue), so free plus held pages equal the total.
- A reply carries the data of the requested fragment or is absent, and the
  page of a pending reply is never freed or reallocated.
- Replies and results of one port leave in request order.
- A port with no outstanding lookup holds no deferred page.
- The collision count of each key equals its entries in the store.

The message model also checks that an insert happens only once the SRAM holds
the whole fragment, unless the fragment carries the write-lost flag, and that
the buffer can always drain back to an empty deferred queue with no
outstanding request (a Rumur liveness property), which covers deadlock. The
pipeline model checks that the RAM equals the reference whenever the pipeline
is empty and that no search starts while operations wait to be issued again.
Its deadlock check is a liveness property as well: from every state the
pipeline can drain to no operation in flight, no insert waiting and an empty
deferred queue. Rumur's own deadlock detection cannot fire in the pipeline
model, because the idle clock edge is always enabled, and the four-stage model
had no other deadlock check. ``make model`` runs both models and the seven
broken variants, and fails on any violation, on a variant that reports none,
or on a run that does not finish within 300 s.

The sizes and results of the last run are given below. They come from one
``make model`` run on the RTL of commit d067eda with the models of this
section, with two threads on the build machine.

========== ================================================ =========== ======
Model      Size                                             States      Time
========== ================================================ =========== ======
Messages   3 pages, 2 IDs on one key, 1 collision entry,    793,283     47 s
           2 ports with 1 outstanding request each, counts
           and stamps modulo 4, one fragment in the input
           handler, a write FIFO of one word
Pipeline   3 pages, 2 IDs on one key, 2 collision entries,  3,327,944   167 s
           collision count limit 2, 1 port with 1
           outstanding lookup and any number of clears,
           stamps modulo 4
========== ================================================ =========== ======

Each broken variant sets ``BROKEN`` in a copy of its model and must report a
violation. The variants and what the same run reported are listed below.

=========== ================================================ ============================================
Variant     Fault                                            Violation reported
=========== ================================================ ============================================
Messages 1  Open fragment not flagged at an SRAM reset (M3)  Insert before the SRAM holds the fragment
Messages 2  No stamp pause (M4)                              An idle port holds a deferred page
Messages 3  Core ready before the assemblers are idle (M5)   Reply carries data of another fragment
Pipeline 1  No forwarding from the third operation ahead     Forwarded entry differs from the reference
            (M1)
Pipeline 2  Issue in the cycle in which a search ends (M2)   Forwarded entry differs from the reference
Pipeline 3  No key compare with the address stage            Forwarded entry differs from the reference
Pipeline 4  Third operation behind a search not issued       An idle port holds a deferred page
            again
=========== ================================================ ============================================

The cut-down sizes leave the following out:

- The message model holds one outstanding request per port, so reply order
  through the job and token FIFOs is checked only by the token order assertion
  with a single entry. Result order through the pipeline, with its cancel and
  reissue, is checked in the pipeline model.
- Both models use one key. A wrong key compare that forwards another key's
  entry is not covered and is left to the unit testbench.
- The pipeline model has one port and no page chain. The chain is written
  once per page at insert and read only for pages that the directory holds,
  so its safety follows from the ownership check of the message model.
- The search of the collision store takes one cycle in the pipeline model.
  No operation is live while it runs, and the first reissued operation makes
  its own key compares, so its length does not matter. The three-cycle search
  pipeline and the stop at the key's count are left to the unit testbench.
- The free-slot finder offers a free slot at once in the pipeline model. In
  the RTL an insert can also be refused while the finder searches after a
  take, and it is offered again when the new offer rises. A version with the
  finder's delay as a free choice had about 18 million states, and its
  liveness check did not finish within 15 minutes, so it is not part of
  ``make model``.
- The bank tag pairs and the early tag compares of the write and history
  registers (section 5.3.4) are taken as the tag match of the selected
  entry, which they equal by construction. Planted faults 7 and 8 of the unit
  testbench cover them.
- The result queue, its room and the clear room of the deferred-free queue
  are not modelled. The head of the deferred queue counts for the pause at
  once, while the RTL also pauses during the four cycles in which a new head
  settles, so the model lets more lookups in than the RTL.
- The message model allows one core reset and one SRAM-domain reset in each
  trace, in either order and at any point. Two of each did not finish within
  the limit.
- Orphans, ORPHAN_RELEASE and the sweep after a core reset are not modelled.
- Stamps of 8 bits with a pause at an age of 120 are modelled as 2-bit stamps
  with a pause at an age of 1.

5.3.7 Model findings
~~~~~~~~~~~~~~~~~~~~

The counterexamples and the decisions that they forced are listed in the
following table. Each broken variant is kept as a target of ``make model``
that must report its violation, and each counterexample is a directed case in
``tests/cases/directory/``.

=== ================================================== ================================================ ======================
No. Counterexample                                     Decision                                         Case
=== ================================================== ================================================ ======================
M1  A lookup issued three cycles after an insert of    The key is compared with the three operations    forward_three_ahead
    one key reads the entry at the edge at which the   ahead, not two, and the youngest match is
    insert writes it, and the RAM returns the old      forwarded.
    word (pipeline variant 1).
M2  Two clears of one ID, the first searching the      Issue resumes only once the searching operation  scan_issue_gap
    collision store. The second is reissued at the     is in the write stage, so that the first
    edge at which the first enters the write stage     reissued operation compares against it.
    and misses its compare (pipeline variant 2).
M3  An SRAM-domain reset cuts a fragment that is       Every fragment that is open or pending at a      write_lost_open
    still open. Its later words are confirmed by the   write-path reset is flagged write-lost, not
    new count and it is inserted unflagged with half   only the pending ones.
    its data lost (message variant 1).
M4  A port holds one lookup while the other            A port's lookups are not accepted while 120      stamp_wrap
    completes many. The deferred head's stamp falls    lookups have been accepted from it since the
    half the count range behind, and the idle port     stamp at the head of the queue.
    then holds pages for good (message variant 2).
M5  A core reset while a reply job reads a page. The   The core stays not ready, with XOFF on every     core_reset_reply
    sweep returns the page to the free list and a      link, until both reply assemblers are idle.
    link rewrites it before the abort reaches the
    assembler (message variant 3).
M6  A clear takes its stamps at modify, after two      Accepted. The stamp may count up to two later    same_key_spacing
    later lookups have already been accepted, so an    lookups, which only delays the free. The
    idle-port check that ignored lookups in the        idle-port property counts lookups in the
    pipeline failed.                                   pipeline as outstanding.
=== ================================================== ================================================ ======================

Writing the models forced the following decisions, none of which the plan
states:

- An insert is not taken from the input handler until it has passed the
  modify stage. An insert that waited inside the pipeline for collision space
  would block the clear that frees the space, so a refused insert leaves the
  pipeline and is offered again.
- Operations behind a collision-store search are cancelled and reissued, not
  frozen in place. Freezing would need a clock enable on every pipeline and
  EBR register, driven from the end of the modify logic.
- A reply reads its page some time after the lookup, so pages must stay held
  until the lookup's completion. Completion is counted per port and per
  directory by tokens, and lookups complete in order within a port.
- A clear that would overflow the deferred-free queue waits at issue. The
  queue is drained by completions alone, so the wait cannot deadlock.

One further fault was found in the RTL by the unit testbench, not by the
models, whose insert never waits. An insert refused because its key's count
had reached 15 was offered again only when a collision slot was freed. A
clear of the primary entry alone frees no slot, so the insert waited although
the entry was free. It is now offered again after any free.

5.3.8 Verification
~~~~~~~~~~~~~~~~~~

The unit testbench (``tb/unit/directory_tb.sv``, ``make directory-unit``)
replays every case of ``tests/cases/directory/`` and eight random sequences
of 600 operations on six IDs over three keys, with 0 to 3 idle cycles between
operations. A sequential reference executes each operation when the directory
reaches its modify stage, in issue order, and the testbench checks the
following at every cycle:

- The entry seen by the modify stage equals the reference entry.
- Results arrive in request order per port and carry the right pages, length
  and flags. A lookup of an ID held twice in the store may return any copy.
- A page is freed only once, only after a clear, and never while a lookup that
  found it is still outstanding.
- ``collisions_used`` follows the store, and after each case every deferred
  page has come back and ``held_pages`` equals the reference.
- An insert is never held back for 100 cycles while the reference has room.
- ``held_slot`` pulses exactly in the cycle after the modify stage of each
  insert that the reference stores in the collision store under a valid
  entry, and at no other time.

The request engine completes every lookup that it has been given, and the
testbench does the same. Lookups whose results arrive after the last
completion step of a random sequence are completed at once. Without this
rule such a lookup holds the head of the deferred-free queue, and an
ORPHAN_RELEASE that is pending then holds every lookup and clear, as section
5.3.3 requires, until the case times out. The four-stage pipeline hung in this way
on random seeds 14, 33, 40, 49 and 52, and the five-stage pipeline on seed 3.

The results of the last run are listed below.

======================== ====== =====================================================
Case                     Result Checks
======================== ====== =====================================================
collision_count_full     pass   17 fragments on one key, waiting insert released
core_reset_reply         pass   Reset between a lookup and its completion
forward_three_ahead      pass   Lookup three cycles behind an insert
same_key_spacing         pass   All op pairs 1, 2 and 3 cycles apart, same ID and
                                neighbour
scan_issue_gap           pass   Clear right behind a search
stamp_wrap               pass   200 lookups on one port while the other holds one
write_lost_open          pass   Insert with the write-lost flag
Random seeds 1 to 8      pass   4,800 operations, including orphans and releases
Random seeds 9 to 60     pass   Run once with ``+first=9 +last=60``, not in
                                ``make directory-unit``
======================== ====== =====================================================

Each check was seen to fail on a planted fault. ``make directory-planted``
builds the faults listed below and fails unless the testbench reports each.

=== =================================================================== ======================
No. Planted fault                                                       First failing case
=== =================================================================== ======================
1   No entry forwarded from the third operation ahead                   same_key_spacing
2   No tag match forwarded from the third operation ahead               same_key_spacing
3   Deferred pages freed without waiting for the stamps                 same_key_spacing
4   A waiting insert offered again only when a collision slot is freed  collision_count_full
5   Issue in the cycle in which a search hands over to the write stage  same_key_spacing
6   Held-slot event raised for orphans instead of held inserts          collision_count_full
7   Bank 0 tag pairs compared with the key one stage late               collision_count_full
8   Early write-stage tag compare ignores an insert into a free entry   scan_issue_gap
9   Third operation behind a search not issued again                    same_key_spacing
10  No key compare with the operation one ahead                         same_key_spacing
=== =================================================================== ======================

The independent testbench (``tb/unit/spec_directory_tb.sv``) connects the
unit by name and declares no ``held_slot`` signal, so it does not build
against the port list above. It was run on a copy that adds only that
declaration, and passed all of its 12 tests with seeds 1, 2 and 3 on the
five-stage pipeline. It does not check the new output.

The cases that name ``frag_open``, ``frag_close``, ``sram_reset`` or
``core_reset`` steps need the top-level testbench for their full effect. The
unit testbench skips the link and SRAM steps and replays only their directory
operations, so the write-lost and reset findings (M3 and M5) are not covered
at unit level.

5.3.9 Resources and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The directory was synthesized alone with ``synth_ecp5 -nowidelut`` and placed
and routed out of context at 120 MHz, a third above the 90 MHz core clock.
The figures of the four-stage pipeline and of the five-stage pipeline of
section 5.3.4 are given below. Each version was placed from one netlist with
seeds 1 and 2 of the static placer.

================== ============ ============ ===================================
Figure             Before       After        Note
================== ============ ============ ===================================
LUT4 cells         1,972        2,105        Logic cells after packing, with
                                             carry cells
LUT4 (yosys)       1,516        1,647
Carry cells        120          121          CCU2C
LUT RAM            17           17           Result queue, 16 deep
Flip-flops         1,550        1,707
EBR                16           16           12 entries, 1 chain, 2 collision
                                             store, 1 deferred free
Fmax, seed 1       126.9 MHz    141.3 MHz    Constraint 120 MHz
Fmax, seed 2       126.9 MHz    143.4 MHz
LUT levels to EBR  7            0            Entry bank address and enables,
                                             in the yosys netlist
================== ============ ============ ===================================

Seed 1 gains 14.3 MHz and seed 2 16.5 MHz. The 157 added flip-flops are
mostly the address stage, the third shadow operation, the 20 tag pair
matches and the register sets of the column groups, which now hold 92 kept
flip-flops in place of 24. Before the change the worst paths ran from
``request_valid`` through the arbitration and the issue mux to the read
address pins of the entry banks, seven LUT levels and then one long route to
the block row. After it, the entry banks
see only flip-flops. The chain table address passes two LUT levels, the
collision store one and the deferred-free queue none.

The worst paths now lie in the modify stage, seven to eight LUT levels
within about ten tiles. On seed 1 the path runs from the forwarding select
(``s2_forward``) through the entry select and the inserted tag to the early
compare of the write stage (``tag_equal_w``). On seed 2 it runs from the
bank bit of the key (``s2_op``) through the entry select and the count
check to the insert hand-back (``bounce``). The arbitration still takes
seven LUT levels from ``request_valid`` to the read address registers in
the yosys mapping, but it ends beside those registers and is not among the
worst paths. A further version that compared the write-stage tag per source
ahead of the select reached 138.2 and 133.5 MHz and was dropped.

The requirements budget 1,800 LUTs per directory (10,800 for six), so the
directory is about 300 LUTs over, about 1,800 for the six. The block RAM
count matches the 16 of the architecture, four more than the requirements'
table gives.

A first version reached 64 MHz. The changes that closed timing were
structural: a fabric register after every block RAM whose output fed logic
(the bank tag pairs of section 5.3.4 are the one exception), the stamp compare of the queue head moved behind a register, the
collision-store search split into read, compare and act stages, the
per-source tag compares, the live bits that leave the wide pipeline
registers free of the search decision, the compare of every candidate's key
beside the arbitration and, last, the address stage in front of the entry
banks. Replacing a 512-bit map of used slots by a search through the store's
own read port saved about 1,600 LUTs, and reading an insert's page, length
and flags from the held insert port instead of carrying them down the
pipeline saved about 250 flip-flops.
