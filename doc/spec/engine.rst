.. ===========================================================================
.. engine.rst : request and clear engine
.. ===========================================================================

6.1 Request and clear engine
----------------------------

Each Ethernet port has one request and clear engine (``request_engine``) in
the 90 MHz core domain. It takes the UDP 50000 messages of its port from the
MAC, checks each one, issues lookups and clears to the six directories and
hands one job per message to the reply assembler of the port through the job
FIFO. Messages are decided one at a time in arrival order, and the directory
operations of a message are all accepted before those of the next one are
issued. A request that follows a clear of the same ID on the same port
therefore sees the clear. Jobs leave in message order, so the replies of one
port leave in message order too.

Register-port messages (UDP 50001) go from the MAC to the register bus and
never reach the engine.

6.2 Ports
---------

The ports of ``request_engine`` are listed below. All are in the core domain.

================== ========= ===================================================
Port               Width     Function
================== ========= ===================================================
core_ready         1         Directories swept, free pages refilled, both
                             assemblers idle
msg_word           36        Message stream (first, last, data), four
                             descriptor words and then the UDP payload
msg_valid/ready    1, 1      Message handshake, ready is low in reset
request            6 x 34    Directory operation per link (lookup or clear, ID)
request_valid      6         Operation valid per link
request_ready      6         Operation accepted per link
result             6 x 105   Directory result per link, no back-pressure
result_valid       6         Result valid per link
done_count         6 x 8     Lookups of this port completed, per link
job_word           36        Job stream (last, data)
job_valid/ready    1, 1      Job handshake
token              6         Completion token, link mask of the job's lookups
token_valid/ready  1, 1      Token handshake, ready is high out of reset
job_path_reset     1         Pulse after a reset of the job FIFO and token FIFO
job_path_down      1         Job FIFO or token FIFO in reset, seen from the
                             core side
outstanding        5         Requests issued and not yet completed
events             7         Event pulses for the port counters
================== ========= ===================================================

6.3 Message checks
------------------

A message is decided when its last word has arrived. The first row of the
following table that applies gives the outcome.

============================== ===================================================
Condition                      Outcome
============================== ===================================================
``core_ready`` low             Status job, not ready (3), no directory operation
Message not well formed        Status job, bad message (2)
16 requests outstanding        Status job, busy (1)
Get fragment for one link      One lookup, fragment job
Get fragment for all links     Six lookups, event job
Clear                          N clears on each of the six links, clear job
============================== ===================================================

The engine takes ``core_ready`` as a level, registered once, when it decides
a message. It must therefore stay high in normal operation, including while
the assemblers are busy, and fall only from a core reset until the sweep, the
refill and the abort of both assemblers have finished.

A get fragment is well formed with service 0x01, a ROL ID from 0 to 5 or
0xFF, exactly four payload words and a byte count of 16 in the descriptor. A
clear is well formed with service 0x10, a count N from 1 to 256, exactly N + 4
payload words and a byte count of four times that. Bits 23:16 of word 0 and
the ROL ID of a clear are not checked. The MAC writes the request tag of its
journal into bits 22:16 of descriptor word 0, and the engine takes it from
there at the first word of every message, whatever its length, into bits
22:16 of word 0, which the interface leaves zero. The tag reaches the reply
because word 0 is carried whole in job word J1, so a message without payload
is answered with its tag and zero header fields.

A message longer than 260 payload words (a clear of 256 IDs and its four
header words) is read to its end and answered as bad. A message shorter than three payload
words is answered with zero in the missing reply header fields. A word with
``first`` set inside a message starts a new message, and the message it cuts
gets no reply. The MAC never cuts a message, so this case only limits the
damage of a fault.

6.4 Clears
----------

The IDs of a clear are written into the ID buffer (256 x 32, one EBR) as they
arrive, and nothing is cleared before the message has passed its checks. Each
ID is then issued to all six directories together, and the next ID is read
once all six have accepted. The issue takes two cycles per ID when the
directories accept at once, so 256 IDs take about 520 core cycles (5.8 us)
plus the directory latency.

A directory holds all issue while it searches its collision store, for up
to 516 cycles (5.7 us) per ID whose key has collision entries, and the next
ID waits for it. On a link with a full store a clear of 200 such IDs is
therefore answered after about 1.15 ms, and one of 256 IDs after about
1.5 ms. This still keeps pace with clears of 100 kHz of fragments.

Every clear result enters a 16-entry found FIFO of its link, and every issued
ID enters a window FIFO in the cycle after the last directory accepted it.
When all six found FIFOs and the window FIFO hold an entry, the combiner
forms the mask of links whose result has ``found`` = 0. A nonzero mask writes
the ID and the mask as two words into the not-found list (512 x 32, one
EBR). The count M of the clear reply is therefore known before
the clear job starts. The issue stops while 15 IDs are in flight, so a found
FIFO can never overflow although directory results have no back-pressure.
Lookup results are bounded in the same way by the 16 outstanding requests, and
each link has a 16-entry lookup result FIFO.

One clear is held at a time. A second clear message waits at its first ID
word until the job of the first clear has been handed over.

6.4.1 Clear reply time
~~~~~~~~~~~~~~~~~~~~~~

The time from the end of a clear message of N IDs to the end of its reply is
derived below at 90 MHz in the core and 125 MHz in the SRAM domain. Each ID
costs the time of its slowest directory, because the six directories search
in parallel and the next ID is issued once all six have accepted. Each ID
also adds at most one not-found pair of two words to the reply. The per-ID
costs are listed in the following table.

=================================== ============ ============ ==============
Step per ID                         Empty store  Full store   Basis
=================================== ============ ============ ==============
Message word into the engine        11 ns        11 ns        one word per cycle
Issue to six directories            22 ns        5,733 ns     2 cycles, or the
                                                              516-cycle search
Reissue of three cancelled ops      0            44 ns        4 cycles
Interleaved lookups, all searching  0            430 ns       13 kHz x 5.73 us
                                                              = 7.5 %
Interleaved inserts                 0            6 ns         100 kHz x 1 cycle
Pair handed to the assembler        22 ns        22 ns        two job words
Pair on the wire                    67 ns        67 ns        8 bytes at 125 MB/s
                                                              and frame share
Sum                                 122 ns       6,313 ns
=================================== ============ ============ ==============

With an empty store the cost is 0.12 us per ID, and with a full store and
every interleaved lookup searching it is 6.31 us per ID. The interface
(Six-Link Readout Buffer Card Interface, section 5.6) states 0.2 us and
6.4 us per ID. The figure falls to 5.93 us when only
lookups of keys that hold collision entries search, which are at most 512
of 4096 keys (12.5 %) with a full store. The round-robin arbitration of the
directory can also place one searching lookup of the other port between two
IDs of the clear, which gives 11.6 us per ID in the worst case.

The fixed part is the sum of the items below. A clear that waits for an
earlier clear of the same port is not covered, because it waits for that
whole clear (section 6.4).

=================================== ============ ================================
Fixed item                          Time         Basis
=================================== ============ ================================
Search already running at the first 5.7 us       one 516-cycle search
ID
Directory results, combine, job     0.43 us      pipelines and the job FIFO,
header and FIFO crossing                         with three registered stages
                                                 (section 6.8)
First datagram header and frame     0.6 us       9 words and 66 bytes on the wire
One level-2 reply ahead on the port 12.3 us      one datagram of 1,538 bytes
Sum                                 19.0 us
=================================== ============ ================================

The registered stages of section 6.8 add at most three core cycles (33 ns)
to a clear reply: the dispatch of the decision, the window push of the last ID and the
held word ahead of the output buffer. The per-ID costs do not change, because
an ID is still issued in two cycles. The fixed part is 19.03 us, given as
19.0 us, on the level-2 port. On the event-building port a six-link reply of
five datagrams ahead of the clear takes 55.8 us on the wire instead of
12.3 us, which gives 62.5 us. The interface states 65 us.

6.5 Jobs
--------

Up to 32 decided messages wait for their jobs to leave. Each keeps its kind,
status and link mask in distributed RAM and its header words in a slot of
eight words (one EBR). A job starts when its results are present, that is the
link record of a fragment job, all six of an event job or the finished
not-found list of a clear job, and its words then leave at one per cycle. The
job words are listed below. Link records follow the header in link order, and
the not-found pairs follow the header of a clear job.

======= =================================================================
Word    Contents
======= =================================================================
J0      Bits 31:29 kind (0 fragment, 1 event, 2 clear, 3 status), 23:16
        reply status, 5:0 link mask of the lookups
J1      Word 0 of the message, with the request tag in bits 22:16
J2      Address field
J3      Extended address field
J4      Bits 31:16 source MAC bits 47:32, 15:0 source UDP port
J5      Source MAC bits 31:0
J6      Source IP address
J7      Level-1 ID (fragment and event), count M (clear), zero (status)
L0      Bit 31 found, 30:24 flags (write lost down to length mismatch),
        23:20 link, 19:8 length in words
L1      Bits 29:20 page 2, 19:10 page 1, 9:0 page 0
L2      Bits 20:10 free pages of the link, 9:0 page 3
Pair    ID, then a word with the mask of links where it was not found
======= =================================================================

The job handshake moves only a four-word output buffer. The emitter issues a
word while the buffer has room for it and for the words in its two stages,
without counting the word taken in the same cycle, and one word still leaves
per cycle. A job is done one cycle after its last word has been taken, and it
then frees its queue entry and results. The emitter keeps the results of a job
until it is done, so a job cut by ``job_path_reset`` can be sent again from
J0. No job word is offered from the rise of ``job_path_down`` until the
following ``job_path_reset``, so no word can enter the job FIFO in the cycles
between its reopening and the reset pulse.

6.5.1 Results without an operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each link the engine counts the lookups and the clears that the
directory has accepted and not yet answered, up to 16 of each. A result is
taken into the lookup result FIFO or the found FIFO of its link only while
the link waits for a result of that kind. Any other result can only come
from a fault, and it is ignored, so it cannot stand for the record or the
found bit of a later job. An ignored result is not counted and raises no
event. A result that arrives while its link waits for one of the same kind
cannot be told apart from the awaited one and is taken in its place.

6.6 Completion and outstanding requests
---------------------------------------

A served get fragment or clear counts as outstanding from its issue until its
completion token returns. Status jobs do not count, but each returns a token,
so a 32-entry kind FIFO records for every job handed over whether it counts.
Every token bit raises ``done_count`` of its link by one, and the directory
frees deferred pages against these counts. The token FIFO head is registered
before it meets the kind FIFO, so a count rises two cycles after its token is
offered.

A ``job_path_reset`` means that every job handed over and not yet completed
is lost. These jobs count as completed at once, so ``done_count`` of each link
is set to the lookups handed over and the outstanding count drops by the
requests handed over. The kind FIFO is emptied. A token that finds the kind
FIFO empty is taken and ignored.

6.6.1 SRAM-domain reset
~~~~~~~~~~~~~~~~~~~~~~~

An SRAM-domain reset resets the reply assembler, the read side of the job
FIFO and the write side of the token FIFO, and the job path then goes down
(``job_path_down``). The MAC marks every open request of its journal lost at
the same reset and answers each with status 4 once the SRAM domain runs
again, so the engine sends nothing more for these requests. At the rise of
``job_path_down`` the engine records the end of its job queue. Every job
queued up to that point, including a job cut in the middle of its hand-over,
is dropped instead of sent. A dropped job waits for its directory results,
as a sent job would, then frees its queue entry, its lookup results and, for
a clear, the ID buffer and the not-found list. It counts as emitted and as
completed one cycle later, so ``done_count`` rises by its lookups and the
outstanding count falls by one. The drop waits for the emitter to be idle,
so when the head job had started its hand-over as the path went down, that
job and every job behind it complete only after the ``job_path_reset``
pulse, one after another, three core cycles apart, beginning three cycles
after the pulse. Until then their
lookups and requests stay counted, and a request that finds 16 outstanding
gets the busy reply. Jobs decided after the rise are sent normally when the
path is back.

Nothing leaks, for the following reasons. A job handed over before the reset
is completed by ``job_path_reset``, because its token is lost with the token
FIFO. A queued job is completed when it is dropped, whether its results
arrive before or after the pulse, because the drop adds to both the emitted
and the completed counts and the pulse sets the completed counts to the
emitted ones. Each dropped lookup therefore raises ``done_count`` exactly
once, after its result has arrived, so the directory frees its deferred
pages against a count that includes it and no page stays held for a reply
that will never read it.

The queue end is taken when the job path goes down, which is later than the
reset itself. A job queued by then had its last message word in the engine
at least ten core cycles (111 ns) before, and its message left the MAC's
receive domain earlier still, so its request was open when the MAC saw the
reset and is answered with status 4. A message decided after the rise is
served. If the MAC counted it lost, it drops the reply by its tag.

6.7 Port events
---------------

The engine pulses the port events below, one per cycle. The absent links of
a clear reply are counted from a backlog that drains one per cycle. A new job
waits while the backlog holds 2048 or more, which takes a flood of clears
that find nothing.

=============== ==========================================================
Event           Pulse
=============== ==========================================================
request         Get fragment for one link served
event_request   Get fragment for all links served
clear           Clear served
clear_id        ID of a clear issued to the six directories
not_found       Absent link in a fragment or event job, or link set in a
                not-found mask of a clear job, one pulse each
busy            Busy status job
bad_message     Bad-message status job
=============== ==========================================================

6.8 Pipeline and latency
------------------------

No port handshake and no FIFO head reaches the decision logic in the cycle
in which it arrives. The decision path is split into the registered stages
listed in the following table.

=============== ==============================================================
Stage           Registered in it
=============== ==============================================================
Message check   Terms of the get and clear checks, each compared alone: word
                count against the count field, byte count, count range and
                service
Decision        Kind, status, link mask and next parser state, from the
                check terms, ``busy`` and the registered ``core_ready``
Dispatch        Start of the lookups, the clear or the status job, the
                events and the count of issued requests
Token           Head of the token FIFO, ahead of the kind FIFO
Job word        Word chosen from header slot, not-found list or record, held
                once more ahead of the output buffer
Job done        Last word taken, one cycle ahead of the release of the queue
                entry, the results and the counts
=============== ==============================================================

Only control state is reset, that is the parser, clear and emitter states,
pointers, counts and valid flags. Message fields, word position, decision,
job position, stage words and the output buffer are loaded before they are
read and have no reset.

The latencies that changed are given below in core cycles. They were
measured in a simulation of two get-fragment messages against directories
that accept at once and answer two cycles later, run once on each unit. That
simulation is not one of the unit testbenches.

=============================================== ======= =====
Latency                                         Earlier Now
=============================================== ======= =====
Last message word to first directory request    3       4
Lookup result to first job word                 9       10
Last word of a job to first word of the next    5       7
Token offered to ``done_count`` raised          1       2
=============================================== ======= =====

The window push adds one cycle to the combining of each clear ID, which does
not slow the issue of the next one. A dropped job still completes three
cycles after the ``job_path_reset`` pulse or after the previous drop.

6.9 Resources and timing
------------------------

The unit synthesized alone gives the figures below, with the out-of-context
place and route of the flow at 120 MHz, a third above the core clock. The
default seed is the flow's own run, and seeds 1 and 2 were run side by side
with the same netlist and options. The earlier column is the unit before the
registered stages of section 6.8.

=============================== ============ ============
Figure                          Earlier      Now
=============================== ============ ============
LUT4                            1445         1515
CCU2C carry cells               265          307
DPR16X4 distributed RAM cells   132          132
Logic cells after packing       3081         3287
Flip-flops                      1506         1787
Flip-flops with reset           455          428
EBR                             3            3
Fmax, default seed              129.00 MHz   159.36 MHz
Fmax, seed 1                    132.24 MHz   159.29 MHz
Fmax, seed 2                    134.17 MHz   160.59 MHz
=============================== ============ ============

The earlier worst path ran from the not-found count of a clear through the
job length of 8 + 2M words and its comparison with the word index into the
emitter state (7.75 ns). The last word index is now taken once when the job
starts. The worst path on all three seeds now runs from the read port of the
ID buffer, which has no output register (4.26 ns from clock to output),
through one LUT into the window FIFO (6.23 to 6.28 ns).

Out of context the ports are not timed, while on the card the paths from the
job FIFO and token FIFO heads were the ones that failed. A wrapper with a
register on every port, which is not part of the flow, was therefore placed
and routed as well. It reaches 160.80 and 161.94 MHz on seeds 1 and 2,
against 129.97 and 123.87 MHz with the earlier unit.

The data registers left the reset, but the result counts of section 6.5.1
take 72 reset flip-flops, so the reset of the engine still drives 428
flip-flops, against 455 before. A smaller load on the reset leaf of each
engine would need a second leaf on the card.

The budget of the engine is 2,000 LUTs and four EBR blocks. The LUT4 count
is within it, but with each carry cell counted as two LUTs it is 2,129, and
the packed logic cells, which include the carry chains and the distributed
RAM of the six lookup result FIFOs, are 3,287. The third EBR is the header
slot memory of the pending jobs.
