.. ===========================================================================
.. age_out.rst : arrival times of held pages and the age-out scan
.. ===========================================================================

5.5.1 Design
~~~~~~~~~~~~

Each link has one age unit (``page_age``) in the core domain beside its
directory. It keeps the arrival time of every held page in a 1024-entry table
in one EBR block, and a scan reads the table continuously to report every
fragment held longer than the ``AGE_OUT_LIMIT`` register. The unit only
snoops the insert handshake between the input handler and the directory and
the freed-page stream of the directory. It never holds back either of them.
Reports go to the error log of the register block, which paces them with
``aged_ready``.

Time is kept by a free-running 15-bit counter of microseconds, advanced by
``tick_us``. An insert writes every page of its fragment valid with the time
of its ``insert_fire`` cycle, and marks the first page as the head. A
fragment of length *L* words takes 1 + (*L* - 1)/512 pages, and a length of 0
takes one page. Fragments without an ID (orphans) are stamped like any other.
A freed page is written invalid.

Every entry is 18 bits wide. Its fields are listed in the following table.

========= ====== ==========================================================
Field     Bits   Contents
========= ====== ==========================================================
valid     17     Page held
head      16     First page of its fragment
reported  15     Fragment already reported, head entries only
arrival   14:0   Time of the insert in microseconds, modulo 32,768
========= ====== ==========================================================

The reported bit takes the place of the sixteenth time bit, so the arrival
time wraps after 32.768 ms. Section 5.5.5 shows why no fragment is reported
twice or missed across the wrap.

A second table of 1024 x 32 bits in two EBR blocks holds the level-1 ID of
every head page, so that a report names the fragment and the farm can clear
it. The ID is written in the cycle in which the head entry is written, and an
orphan is stored with ID 0. The ID table is never cleared. A freed page keeps
its old ID until the next insert that takes the page as its head overwrites
it, and the scan reads the ID only for a valid head entry (section 5.5.4).

5.5.2 Ports
~~~~~~~~~~~

The ports are listed below. Every port is in the core domain.

================= ===== ====== ===================================================
Port              Width Dir.   Function
================= ===== ====== ===================================================
``clk``, ``rst``  1     in     Core clock and core reset
``tick_us``       1     in     One-cycle pulse every microsecond (90 cycles)
``age_limit_us``  32    in     ``AGE_OUT_LIMIT``, quasi-static, 0 disables
``insert_fire``   1     in     ``insert_valid`` and ``insert_ready`` of the
                               directory
``insert``        62    in     ``dir_insert_t`` of the insert (ID valid, ID and
                               length used)
``insert_pages``  40    in     Pages of the insert, head first
``free_page``     10    in     Page freed by the directory
``free_valid``    1     in     ``free_page`` is valid, one page per cycle
``aged_ready``    1     in     The register block can take a report in this
                               cycle
``aged_valid``    1     out    Pulse, one fragment reported past the limit
``aged_page``     10    out    Head page of that fragment
``aged_id``       32    out    Level-1 ID of that fragment, 0 for an orphan
``aged_age``      15    out    Its age in microseconds at the decision
``aged_held``     11    out    Head pages now held past the limit
================= ===== ====== ===================================================

5.5.3 Table access
~~~~~~~~~~~~~~~~~~

Both ports of the EBR block write, and the scan reads through whichever port
no write takes. Frees come before insert writes, and both come before the
scan. The use of the two ports in each cycle is given below.

=================================== ======================== =========================
Condition                           Port A                   Port B
=================================== ======================== =========================
Sweep after reset                   Clears one entry         Idle
Free                                Writes the page invalid  Mark write, else insert
                                    and reads its old entry  page, else scan read
No free, insert queued              Writes one insert page   Mark write, else scan read
Neither                             Idle                     Mark write, else scan read
=================================== ======================== =========================

An insert enters a queue of four fragments, and its pages are written one per
cycle. While the queue holds a page, one of the two ports writes a page every
cycle, except when port A frees a page in the cycle of a mark write. A mark
write can only follow a scan read, and the scan stops while frees and queued
pages take both ports, so at most four mark writes (one per pipeline stage)
can delay a page. At one insert every four cycles with four pages each, the
queue therefore holds at most one waiting fragment and four pages, and never
overflows. The directory issues inserts no faster than that. An insert that
found the queue full would not be stamped and never be reported.

Port A reads before it writes, so a free returns the entry it clears, and the
held count can tell whether the freed page was a reported head. Port B writes
with the output held, which the scan never uses in a write cycle.

The insert queue must not hold a page when the directory frees it. This is
met because a page is freed only after its fragment has been inserted into
the directory, looked up by a clear and passed through the deferred-free
queue, which takes much longer than the four cycles a queued page waits.

5.5.4 Scan and report
~~~~~~~~~~~~~~~~~~~~~

The scan reads the entries in address order, one per cycle. A pass takes
1024 cycles (11.4 us) when no write takes port B. Each read passes through
the stages below.

===== ===============================================================
Cycle Action
===== ===============================================================
1     Entry address on port B
2     Entry registered, candidate when valid, head and not reported
3     Age computed as the time now minus the arrival, modulo 32,768,
      ID table address
4     Age compared with the limit, report and mark decided, ID
      registered at the ID table output
5     Report on the outputs, mark written through port B
===== ===============================================================

The ID read in cycle 3 belongs to the entry read in cycle 1. A page is
written again only after a free, and a free that reaches the unit after the
entry read drops the stage. A page written in the cycle of its ID read was
free at its entry read, so that stage is no candidate. The ID table therefore
needs no logic for a read and a write of one address in one cycle, and the
synthesis attribute ``no_rw_check`` leaves it out. A freed page that is taken
again at once reports the ID of its new fragment, never the old one.

The outputs ``aged_page``, ``aged_id`` and ``aged_age`` hold their value
until the next report, which comes two cycles later at the earliest. The
register stage in front of the register block can therefore carry
``aged_valid`` alone and take the other outputs from the unit.

A stage is dropped when a free of its page reaches the unit after the read,
or when port A writes the page in the cycle of the read. A fragment freed
before or during its report cycle is therefore never reported. The
``aged_valid`` pulse of a page can still be seen in the cycle after the
``free_valid`` of that page, and never later.

A fragment found past the limit in cycle 4 is reported only when
``aged_ready`` is high and ``aged_valid`` is low in that cycle. Otherwise its
entry is left unmarked and the next pass finds it again. The register block
keeps ``aged_ready`` low while its age slot or the register stage in front of
it holds a report of the link, and the unit itself waits while a report is on
its outputs. Every report in flight is counted in this way, so a report is
never offered to a full slot. This holds for exactly one register stage
between the two units.

The mark write sets the reported bit in the head entry, so a fragment is
reported exactly once. A free of the same page in the cycle of the mark write
cancels the write, because the page is no longer held.

``aged_held`` is raised with each ``aged_valid`` pulse and lowered three
cycles after the ``free_valid`` of a reported head page. A free that cancels
a mark write lowers it as well. A fragment found but not taken is not
counted until it is reported.

With ``aged_ready`` high, a fragment is reported at most 1,028 cycles after
the microsecond in which its age passes the limit, plus one cycle for each
cycle in which port B is taken by a write and one pass when the fragment
before it in the scan was reported in the previous cycle. ``aged_ready``
stays low for 18 cycles while the link's age slot holds a report, so heads
of one link fewer than 18 scan entries apart are reported one pass (11.4 us)
apart. At the card's rates the reporting latency is 11.4 us for a head with
no reported head of its link in the 18 entries before it. The
reported age is the age in the cycle of the decision, two cycles before the
report. It is always below 32,768 and fits the 15-bit output.

Behind the register block, the age slot of a link is emptied once every 18
cycles, so a link's reports leave at most once in 18 cycles. A burst of 1024
one-page fragments that pass the limit together is reported within
1024 x 18 + 1,028 = 19,460 cycles (216 us at 90 MHz). In the testbench such
a burst took 18,417 to 18,535 cycles. Once the error log is full, the
register block takes every report and drops it, and the rest of a burst is
reported at the scan rate.

5.5.5 Limit and time wrap
~~~~~~~~~~~~~~~~~~~~~~~~~

The limit is registered once per cycle. A limit above 32,511 us is clamped
to 32,511 us, 256 us short of the wrap. A fragment is reported when its age
modulo 32,768 exceeds the limit, so once its age passes the limit the scan
has at least 256 us, more than 22 passes, to see it before the modular age
falls below the limit again. A fragment held past the wrap is not reported
again, because its reported bit stays set until the page is freed.

The paced burst of section 5.5.4 ends within 216 us, inside the 256 us
guard with 40 us (3.5 passes) to spare. The age slot is emptied more slowly
than every 18 cycles only when more than ten of the eighteen error-log slots
refill on every turn and the crossing into the register domain backs up.
The log is read one register access at a time, at most every second
register cycle, so it then fills within about 2,000 cycles. From then on
every report is taken and dropped, and the rest of the burst is reported at
the scan rate.

A limit of 0 stops new reports. Fragments reported before stay reported and
stay in ``aged_held``. A fragment that passes the limit while the limit is 0,
or before a lower limit is set, is reported by the next scan pass. A fragment
that is already older than 32.768 ms when the limit is set is judged by its
age modulo 32,768. It is then reported up to 32.768 ms late, with that modular
age.

5.5.6 Reset
~~~~~~~~~~~

The unit is reset with the core domain. The time restarts at 0, the queue and
the scan pipeline are emptied and ``aged_held`` returns to 0. Port A then
clears the 1024 entries, one per cycle, because the EBR keeps its contents
through a reset. Inserts and frees seen during these 1024 cycles are ignored
and the scan does not run. The directory sweeps for 2048 cycles after a core
reset and accepts no insert meanwhile, so nothing is lost on the card. An
insert in the first cycle after the sweep is stamped and scanned as usual.
The ID table is not cleared, because an ID is read only for a head entry
written after the sweep, and that write also wrote the ID.

5.5.7 Block RAM cell
~~~~~~~~~~~~~~~~~~~~

Yosys does not infer a block RAM with two write ports, so the EBR block is
placed as a DP16KD cell in 1024 x 18 mode when ``SYNTHESIS`` is defined, as
it is by ``read_slang``. The unit also declares the ports of that cell as a
blackbox for synthesis, because the cell library read by the flow does not.
Without ``SYNTHESIS`` the table is a two-process array, which behaves as the
cell does in every access the unit makes. Simulation of the synthesized or
elaborated design needs a DP16KD model. The ID table has one write port and
one read port, and yosys infers its two blocks.

5.5.8 Verification
~~~~~~~~~~~~~~~~~~

The unit testbench (``tb/unit/page_age_tb.sv``) runs in Verilator with
``--binary --timing``. ``python3 tests/cases/age/run_age.py`` builds and runs
it, then runs it again on each planted fault. A reference model follows every
page and checks the following at every cycle:

- Each report names a held head page that was not reported before, with an
  age above the clamped limit and within 2 us of the model age, and carries
  the ID of the fragment that holds the page (0 for an orphan). One insert in
  eight is an orphan, with a random ID on the insert port.
- ``aged_held`` equals the number of reported head pages still held.
- A head page past the limit is reported before its modular age wraps below
  the limit, and within 2,300 cycles in which ``aged_ready`` was high, no
  report was on the outputs and none was made. Behind the slot model this
  bound grows by 1,100 cycles for every other report made meanwhile.
- With the slot model, no report reaches a full slot.
- The insert queue never overflows, and the two ports never write one page in
  one cycle.

``aged_ready`` is either held high or driven by a model of the register
block. The model registers each report once, as the card does, fills the age
slot of the link and empties it once every 18 cycles.

The cases and their results are listed below.

======================== ====== ==================================================
Case                     Result Checks
======================== ====== ==================================================
first_cycle_after_reset  pass   Insert and free in the first cycle after reset
                                ignored, insert in the first cycle after the sweep
                                reported once
page_counts              pass   Lengths 0, 1, 512, 513, 1024, 1025, 1536, 1537,
                                2048, every entry read back, all invalid after
                                the frees
free_meets_scan          pass   Head freed from one cycle before its scan read to
                                one cycle after its mark write
reused_page_id           pass   Head freed near its scan read and taken again at
                                once by a fragment of another ID, at nine
                                offsets, while a four-page fragment is freed so
                                that the new head is written through either
                                port, reported once with the new ID
random_traffic           pass   300,000 cycles, 1 to 4 pages, random frees, limit
                                150 us
insert_burst             pass   Four-page inserts every fourth cycle during a run
                                of 240 frees
limit_zero_disables      pass   No report at limit 0, every fragment reported once
                                the limit is set
clamp_and_wrap           pass   Limit 100,000 us clamped, fragments held across
                                two wraps, limit set after 33.2 ms
reset_mid_scan           pass   Reset with reported fragments held
slot_burst               pass   Slot model, 1024 one-page fragments past the
                                limit at once, all reported once, within
                                1024 x 18 + 2,056 cycles
ready_stretches          pass   Slot model, 240,000 cycles of random traffic in
                                stretches of 20,000 with the slot not emptied
                                or ``aged_ready`` held low, every fragment past
                                the limit reported exactly once afterwards
======================== ====== ==================================================

The last run ended with ``11 passed, 0 failed`` after checking 5,388 reports,
each with the ID of its fragment, and the same with Verilator seeds 1 to 12
(5,310 to 5,447 reports). The unit before the ready input fails both slot
cases (967 and 2,095 errors). An earlier version of the testbench, without
the last two cases and the ID checks, was also run on the unit as elaborated
by yosys with ``SYNTHESIS`` defined, with a DP16KD model that returns random
data on a read of an address the other port writes and starts from random
contents. That run has not been repeated with the ready input or the ID
table.

Each check was seen to fail on a planted fault. The faults are listed in
``tests/cases/age/planted_bugs.txt``, and every one was detected.

=== ==================================================== ======================
No. Planted fault                                        First failing case
=== ==================================================== ======================
1   No drop of a report whose page is freed in cycle 4   free_meets_scan
2   No drop of an entry whose page is freed in cycle 2   free_meets_scan
3   Limit clamped at 32,767 us                           clamp_and_wrap
4   ``aged_held`` never lowered                          page_counts
5   Every page of a fragment marked as head              page_counts
6   Mark write not cancelled by a free of its page       free_meets_scan
7   No sweep after reset                                 first_cycle_after_reset
8   Report made without ``aged_ready``                   slot_burst
9   Report made while the last is still on the outputs   slot_burst
10  Mark written for a fragment found but not reported   ready_stretches
11  ``aged_held`` raised for a fragment not reported     page_counts
12  ID not written when port B takes the head page       reused_page_id
13  ID read one stage early, at the address of cycle 2   first_cycle_after_reset
=== ==================================================== ======================

5.5.9 Resources and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and
routed out of context at 120 MHz, a third above the 90 MHz core clock, with
the default seed. The flow has no out-of-context target for this unit, so it
was run with the flow's commands on the unit alone. The figures before and
after the ID table are given below.

============== ========= ========= ==========================================
Item           Before    After     Note
============== ========= ========= ==========================================
LUT4           258       289
Logic cells    488       567       nextpnr count, with carry and RAM cells
Flip-flops     209       241
Distributed    15        23        TRELLIS_DPR16X4, insert queue with the ID
RAM
Carry cells    55        55        CCU2C
EBR            1         3         Arrival table, ID table of 1024 x 32
Fmax ``clk``   168.8 MHz 156.3 MHz
============== ========= ========= ==========================================

The ID table adds two EBR blocks per link, 12 on the card, and the
flip-flops rise by the 32 bits of ``aged_id``. The stage payload no longer
carries a reset. The slowest path runs from the age
register through the limit comparison and the ready gate into the kill and
report logic.
