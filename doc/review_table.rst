.. ===========================================================================
.. review_table.rst : findings of the design reviews, one row each
.. ===========================================================================

The findings are listed below. Top-level cases are named as in the top-level
case list, unit cases by their testbench, and model runs by their make
target.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - A request just after EOF, while the fragment's last words still wait
       in the write FIFO behind a read burst, hits the entry and returns the
       page's previous occupant with good parity.
     - High
     - The SRAM controller counts written fragments per link, and an insert
       waits until the count has passed its fragment.
     - Top case eof_race; message model (model-messages)
   * - R2
     - At 100 kHz, 1024 pages hold 10.24 ms, less than a 10 ms mean decision
       plus 0.5 ms of clear grouping, so XOFF is held in steady state.
     - High
     - The arithmetic is recorded and the external rates are kept. The card
       sustains 100 kHz up to a mean decision time of 8.7 ms and reports its
       free pages. The deferred-free queue has its own block RAM.
     - Rate run (sim-long); listed in the known issues
   * - R3
     - One lost clear group of 100 IDs needs 25.6 collision entries against
       16 planned, and a key with 16 collisions wrapped its count to zero.
     - High
     - 512 collision entries per link, sized from 0.244 entries per stale
       fragment. A count of 15 counts as a full store.
     - Top cases collision_key and collision_store; directory store-fill and
       count-limit unit cases
   * - R4
     - A reset of one link alone sets its write pointer to zero, and the
       core replays 1348 stale words.
     - High
     - Every asynchronous FIFO has a reset bridge, and a link reset closes
       the open fragment as clock loss does.
     - Top cases reset_link, reset_core, reset_rx; FIFO unit testbench
   * - R5
     - An SRAM-domain reset returns the completion count to zero while the
       core's count stays, so deferred pages are never freed or freed early.
     - High
     - The reply job path resets as one unit, and every job lost in it counts
       as completed.
     - Top cases reset_sram and core_reset_reply
   * - R6
     - After a core reset, sources restart long before the 4096-entry sweep
       ends, and inserts find stale entries.
     - High
     - XOFF and not-ready are held until the sweep and the page refill end.
     - Top case reset_core
   * - R7
     - A cable is pulled while complete fragments wait in the receive FIFO,
       and the FIFO reset discards them.
     - High
     - The FIFO is drained to the last synchronized write pointer first, and
       only the open fragment is flagged.
     - Top case clock_loss; link unit case clock_loss
   * - R8
     - A read right after a write drives 36 lines from both ends for 2.7 ns.
     - High
     - A deselect cycle at every bus switch, both directions, with the I/O
       budget in the specification.
     - Top case sram_turnaround; SRAM unit testbenches at five tCO values
   * - R9
     - An operation three cycles behind a clear of its key reads the entry
       before the clear lands, so pages are freed twice.
     - Medium
     - Keys are compared with the three operations ahead, and the youngest
       match is forwarded, collision store and stamps included.
     - Pipeline model (model-pipeline); directory unit cases at 1, 2 and 3
       cycles; top case key_ops
   * - R10
     - A CRC equal to a control pattern splits or flags a good fragment.
     - Medium
     - The CRC is the last data block before EOF, and every control block has
       an 8-bit type.
     - Top case crc_control; link unit case crc_control
   * - R11
     - Two replies reading one SRAM while its links run at line rate ask for
       532 MB/s, and a cut-through datagram runs dry.
     - Medium
     - Every datagram is assembled whole before the MAC starts it.
     - Top case dual_read
   * - R12
     - The crossing list lacked the ARP, ICMP and management reply paths.
     - Low
     - Added to the crossing list.
     - Crossing table of the specification; the routed-delay check of every
       crossing is not yet built
   * - S1
     - An SRAM-domain reset alone leaves the written-fragment count out of
       step, so new fragments are never inserted, or a core reset alone lets
       them be inserted before their data.
     - High
     - The count resets with its write FIFO as one unit, and unconfirmed
       fragments, the open one included, are inserted with the write-lost
       flag.
     - Top cases written_count and reset_sram; input handler unit cases;
       message model counterexample M3
   * - S2
     - The FIFO reset bridge clears a running side asynchronously, so its
       flip-flops see the clear in different cycles.
     - High
     - The running side is stopped and cleared synchronously in its own
       clock.
     - FIFO unit testbench with resets of each side alone and simulated
       metastability
   * - S3
     - A core reset leaves a long reply reading reallocated pages, and its
       stray token puts the completion count one ahead.
     - High
     - A core reset aborts the assemblers' jobs without tokens, and the core
       stays not ready until both are idle.
     - Top case core_reset_reply; message model counterexample M5
   * - S4
     - A fragment cut before its level-1 ID has no entry that any clear can
       reach.
     - Medium
     - Kept as an orphan in the collision store, never matched, reported, and
       freed by ORPHAN_RELEASE.
     - Top case orphan; directory and input handler unit cases
   * - S5
     - Block lock accepts a wrong offset on the repeated TRAIN and IDLE
       blocks.
     - High
     - Lock only where the complete TRAIN block matches on eight blocks, with
       a pattern unlike its rotations, and retraining after every loss.
     - Top case block_lock; link unit runs at every start phase
   * - C1
     - A clear stamped with the replies issued so far misses a lookup whose
       result has not yet become a job, and frees pages that reply will read.
     - High
     - Stamps count lookups accepted by the directory, and every lookup
       completes exactly once.
     - Message model (model-messages); directory deferred-free unit cases
   * - C2
     - An 8-bit stamp wraps while one port is idle, and its pages are held
       for good.
     - Medium
     - A port's lookups pause once 120 have been accepted since the oldest
       stamp.
     - Message model counterexample M4; directory case stamp_wrap
   * - C3
     - A lookup three cycles after an insert reads the entry in the cycle the
       insert writes it.
     - High
     - Forwarding covers all three operations ahead.
     - Pipeline model counterexample M1; directory case forward_three_ahead
   * - C4
     - An operation issued in the cycle a collision-store search ends misses
       its key compare.
     - High
     - Issue resumes only once the searching operation is in its write stage.
     - Pipeline model counterexample M2; directory case scan_issue_gap
   * - C5
     - A source that restarts with its blocks on odd stream bits never leaves
       training.
     - High
     - The lane search covers both block parities.
     - Link unit case restart_offset; top case block_lock
   * - C6
     - A one-cycle XOFF request puts an 11 ns pulse on the back-pressure
       pair, which a source can take for a training request.
     - Medium
     - Send and XOFF are held for at least 1.5 us.
     - Link unit case bp_hold and the pair monitor in every link unit run
   * - C7
     - The core-ready flag followed the assemblers' idle flags, so requests
       during any reply were answered not ready.
     - High
     - The flag is latched once per core reset.
     - Every top case
   * - C8
     - Stored fragments were counted by both the link receiver and the input
       handler.
     - Low
     - Only the input handler counts them.
     - Top case smoke (FRAGMENTS check)
   * - C9
     - The age-out scan can report a fragment on every cycle, but each
       link's error-log slot empties once in eighteen cycles and the
       reported bit is set all the same. With 485 fragments passing a new
       limit at once, about 27 reach the log.
     - Medium
     - The age unit reports only when the register block can take the entry,
       and sets the reported bit only then, so a skipped fragment is found on
       the next pass. A burst of 1024 reports drains in about 216 us.
     - Age unit cases slot_burst and ready_stretches; register unit testbench
   * - C10
     - An age-out report names the head page, and no message or register
       maps a page to a level-1 ID, so the farm cannot clear what is
       reported.
     - Medium
     - The age unit keeps the level-1 ID of every head page (A13), and the
       report carries the ID, the head page and the age (interface
       document, section 8.1).
     - Age unit case reused_page_id; top case log_age
   * - C11
     - After an SRAM reset, about six write-lost inserts per link reach the
       directory within 24 cycles, and most of their log entries are lost.
     - Low
     - Entries of one code merge into the waiting entry of their link with
       a repeat count, and every entry not stored is counted in
       ERROR_LOG_LOST (A12).
     - Register unit testbench, write-lost burst; top case log_write_lost
   * - C12
     - The sweep takes 2048 cycles (22.8 us), but the specification and the
       interface gave 4096 cycles and about 46 us.
     - Low
     - Figures corrected in the specification and the interface.
     - Documents
   * - C13
     - The receiver section still listed the fragment pulse that C8 removed
       from the count, and the register section gave four status words per
       link where there are five.
     - Low
     - Both sections corrected.
     - Documents; register unit testbench reads AGED_HELD at 0x0113
   * - C14
     - AGED_HELD kept counting fragments reported under an earlier, lower
       limit.
     - Low
     - The register is defined as the fragments reported and not yet freed.
     - Documents
   * - C15
     - Port 1 has 16 requests open when its PHY is held in reset through
       PHY_CONTROL for 1 ms, and the PHY stops its receive clock meanwhile
       (assumed PHY behaviour). Each of the 16 replies fails its tag check
       after 255 cycles and is dropped, and its entry stays open, because
       only a close or a core, SRAM-domain or RX reset moves it. These
       requests get neither a reply nor status 4. A second such event
       leaves 32 entries open, and every later message to UDP port 50000
       is dropped without a reply until a core or SRAM-domain reset.
     - High
     - Fixed. The transmit side passes the tag of a reply dropped on a
       timed-out check back as a lost mark, which turns the entry LOST, so
       it gets its status-4 reply once the clock returns (MAC section
       8.10, within 600 us).
     - gmac_tb: two receive-clock stops of 200 us and 9 ms with 16 dropped
       replies each, every request answered once with status 4 and all 32
       slots free afterwards; a reply checked behind 31 lost marks is still
       sent. The cases fail on the RTL before the fix
   * - C16
     - The close of a reply is raised one cycle after the framer's last
       FCS cycle and is queued at the next edge, while the last FCS byte
       still sits in the output register in front of the ODDRX1F. An
       SRAM-domain reset asserted in the next 8 ns clears that register, so
       the frame leaves one byte short and is dropped by the partner, but
       the entry is already closed. The request gets no reply and no
       status 4. With a reply ending every 16.7 us on the level-2 port,
       about one SRAM-domain reset in 2000 meets this window.
     - Low
     - Fixed. The close is raised one cycle later and is queued at the edge
       that moves the last FCS byte from the output register into the
       ODDRX1F, so an SRAM-domain reset cuts both or neither. The frame
       events move with it (MAC section 8.10).
     - gmac_tb: SRAM-domain reset 1 ns after the edge that loads the last
       FCS byte into the output register (frame one byte short, one
       status-4 reply, frame not counted) and 1 ns after the next edge
       (reply whole, entry closed). The first case fails on the RTL before
       the fix
   * - C17
     - Thirteen requests of the event-building port are open at an
       SRAM-domain reset, and the farm sends three more event requests
       during it, which keeps it within 16 outstanding. Their first
       datagrams are ready about 3.5 us after the release, when five
       status-4 replies (0.69 us each) have left. The transmit side then
       serves the remaining eight in turn with the 15 full datagrams, so
       the last one leaves 3.5 us + 8 x (12.3 us + 0.69 us) = 107 us after
       the release, beyond the 100 us that the interface gives.
     - Low
     - The interface bound is 500 us. Up to 32 status-4 replies of a port
       can each wait behind one full reply datagram in the round robin,
       which gives 3.5 us + 32 x (12.3 us + 0.69 us) = 420 us.
     - Not covered. The gmac_tb case with 32 status-4 replies at once has
       no reply datagrams competing
   * - C18
     - A clear group of 100 IDs is lost on all six links, and the 600
       stale fragments pass the age limit within 1 ms. The error log holds
       513 entries and the farm reads one entry per management message, so
       at least 87 reports find the log full. The register block keeps
       ``aged_ready`` high and drops them, and the age unit sets their
       reported bits, so these fragments are never reported again and
       their pages stay held until a core reset. ERROR_LOG_LOST and
       AGED_HELD count them without naming them.
     - Medium
     - Fixed. The register block takes an age report only into an empty
       age slot, so ``aged_ready`` stays low while the log is full and the
       age unit offers the fragment again on a later pass. A fragment held
       back beyond the 256 us guard is reported one time wrap (32.768 ms)
       late instead of never.
     - reg_block_tb fills the log with age reports, checks that every
       ready signal stays low, reads the log out while reports continue
       and requires every report taken to be logged once and in order with
       no loss. The card case of 600 stale fragments is not covered
   * - C19
     - An orphan past the age limit is logged with code 11 and ID 0, the
       same entry as a fragment whose level-1 ID is 0, such as the first
       event after the trigger's counter has been reset. The farm cannot
       tell that the report needs ORPHAN_RELEASE, and a clear of ID 0
       frees the real fragment and leaves the orphan held.
     - Low
     - Fixed. An orphan's age report is logged with code 12. The register
       block keeps the ID-valid bit of every head page from the inserts
       and reads it with the page of the report.
     - page_age_tb checks ID 0 for orphans. The card case is not covered
   * - C20
     - After an SRAM-domain reset, six write-lost inserts on link 0 within
       18 cycles give one entry with the first ID and 5 repeats, so five of
       the six IDs never reach the log. An overrun fragment on the same
       link inside that burst finds the slot waiting with another code,
       and its entry and ID are lost, counted only in ERROR_LOG_LOST.
     - Low
     - Fixed in part. A merged entry now keeps the ID of its last insert as
       well (ERROR_LOG_LAST_ID, interface section 8.1), so the farm knows
       both ends of the burst. The IDs between them and the entry lost to a
       slot that waits with another code are still only counted. The
       write-lost and overrun flags reach the ROB status word of every such
       fragment.
     - reg_block_tb burst of 40 inserts, which checks the first and last
       ID of every link. Top case log_write_lost does not read the last ID
   * - C21
     - The documents describe the design before changes A10, A13 and A14.
       The register section says that ``aged_id`` is tied to zero, but the
       card top connects it. The MAC section says that ``phy_reset_n``
       follows the SRAM-domain reset and MDIO is never driven, but the card
       top leaves both MAC ports open and drives the pins from the register
       block. The block RAM total is given as 169 in the resource budget and
       170 in the floorplan section, while 157 + 12 ID tables + 2 journal
       record stores + 1 register block gives 172, which a card synthesis
       of the current design confirms (172 DP16KD).
     - Low
     - None yet. The MAC, register and resource sections, the known issues
       and the list of known top-level misses are to be corrected from a
       new card synthesis.
     - Documents; card synthesis
   * - C22
     - The floorplan puts directory 4 in row 22 and the write FIFO of link 4
       in row 82 on the right, 60 rows apart on the core-side write port,
       while directory 3 sits in row 46 and its write FIFO in row 22. The
       clocks of links 3 and 4 are both at row 44, so exchanging the two
       directories keeps each one 22 to 24 rows from its link and brings
       the rows between directory and write FIFO on the right side from
       60 + 24 + 12 = 96 down to 0 + 36 + 12 = 48. Row 22 right holds 23
       blocks in 24 sites either way. The segments of the write FIFOs and
       reply buffers have no place and route record yet, because run 8
       constrained only the directories.
     - Low
     - None yet. The exchange is to be tried in the next place and route
       run, which also places the full floorplan for the first time.
     - Not covered. Place and route run 8 covers the directory segments
       only. The floorplan script on the current netlist gives the segment
       counts of the table in section 11.1
   * - C23
     - A parity error found late in an event reply sets status 5, but every
       ROB status word of the reply has bit 24 clear, so the farm cannot
       tell which of the six fragments holds the bad word.
     - Low
     - Fixed. The assembler reports the first late bad word of each link in
       a job, and the register block logs it with code 13, the level-1 ID,
       the link, the port and the word offset (interface section 8.1). The
       status words still cannot change.
     - Assembler late parity cases (four reports checked against the
       reference); reg_block_tb late parity cases. Top case late_parity
       checks status 5 only, because the card top does not yet connect the
       reports to the register block
   * - C24
     - Port 1 holds 16 open requests when its PHY is held in reset through
       PHY_CONTROL for 1 ms and stops its receive clock (assumed PHY
       behaviour, as in C15). A core reset is requested 1 us into the
       stop. ``core_ready`` is low for about 23 us and high again about
       975 us before the receive clock returns, and the journal samples it
       only on ``rgmii_rxc`` edges, so no entry turns LOST. The reset ends
       the jobs of all 16 requests. Only the datagram whose check was
       pending at the stop and one already whole in the assembler's frame
       buffer can still reach the transmit side and time out (255 cycles,
       2.04 us), so at least 14 entries carry no lost mark. No reply is
       ever offered for them, and they stay OPEN. These requests get
       neither a reply nor status 4, although the interface (section 7)
       names the RX reset as the only case without a reply. An SRAM-domain
       reset inside the stop is missed in the same way through
       ``sram_in_reset``. Because it also empties the control FIFO, a
       QUEUED entry then loses its status-4 reply and stays QUEUED. Two
       such events hold at least 28 of the 32 entries, and the port takes
       at most four requests at a time until a core or SRAM-domain reset
       is seen with the receive clock running.
     - Medium
     - Fixed. The start of every core reset (falling ``core_ready``) and
       SRAM-domain reset is caught on the SRAM clock by the transmit side
       of the journal bridge, held, and passed to the journal by a toggle
       handshake that completes once the receive clock runs again. The
       journal takes its reset starts only from there and moves its entries
       as for a reset it has seen (MAC section 8.10). Section 2.3 and the
       interface (section 7) give this order.
     - gmac_tb: a core reset and an SRAM-domain reset each inside a stop
       of the receive clock with eight open requests (eight status-4
       replies, then 32 requests taken), and an SRAM-domain reset inside a
       stop that clears a queued status-4 reply (sent once after the
       clock returns). All three fail on the RTL before the fix
   * - C25
     - Section 2.3 states that a FIFO side whose clock has stopped is
       cleared by its own asynchronous reset. That holds for the link
       FIFOs, whose link domain is reset while its clock is missing, but
       the RX domains have no clock monitor and are reset only by the board
       reset and RESET_CONTROL. In the case of C24 the core side of the
       port 1 message FIFO is cleared at the core reset, while its RX side
       is cleared neither asynchronously nor synchronously during the
       remaining 999 us of the stop and keeps its write pointer. The plan
       does not say whether the core side then stays closed until the
       receive clock returns or whether the RX side is cleared at that
       point. The same order is open for an SRAM-domain reset inside a stop
       (control FIFO) and a register-domain reset inside a stop
       (management FIFO).
     - Low
     - Fixed in the documents. The reset bridge already holds the stop flag
       of the reset side until the stopped side has taken it, and section
       2.3 now states this order. The RX side closes on the second or third
       edge of its returning clock, and both sides then open empty.
     - async_fifo_tb case of a read reset in a write clock stop (four
       rounds). The MAC cases still reset the core, SRAM and register
       domains with the receive clock running
   * - C26
     - A clear of 256 IDs fills 264 words of the 512-word message FIFO.
       With a full collision store the engine serves such a clear (A) in
       about 1.5 ms. A second clear of 256 IDs (B) arrives about 9 us after
       A and waits at its first ID word, so its 256 IDs stay in the FIFO.
       A third clear of 256 IDs (C) then finds 256 free words against the
       264 it needs and is dropped without a reply and counted in
       UDP_DROPS, although the port holds only two messages. The interface
       (section 5.3) says that a message is dropped only beyond 32 held
       messages. The drop happens whenever the IDs of the waiting clear and
       of a new clear add up to more than 504, and earlier when requests
       wait behind the waiting clear.
     - Low
     - Fixed. A message for the engine that finds no room while the
       journal has a free entry is answered at once with a header-only
       busy reply (status 1), built from its first words in the ring and
       counted in BUSY. The interface (section 5.3) states the room limit.
       The drop at 32 held messages is unchanged.
     - gmac_tb: three clears of 256 IDs with the second waiting at its
       first ID (third answered busy), three clears of 100 IDs behind a
       waiting clear of 256 IDs (one busy), each clear answered once; the
       full-FIFO case now expects busy replies. All fail on the RTL before
       the fix. spec_gmac_tb still expects the drop and fails its full-FIFO
       case and the case after it (102 of 104)
   * - C27
     - The pointer view of the asynchronous FIFO, now six registered steps
       behind the flags on the link FIFOs, was worked through the following
       cases. The XOFF budget was recomputed with nine core cycles (100 ns)
       from the write to the level, which gives 2934 ns, 103.6 words and
       16.4 words to spare below the writer's stop at 1016 words. Reads
       during the lag make the write-side level high by at most 6 words
       (nine link cycles, 60 ns, at one read per core cycle), which can
       only stop the writer early. A core that reads at a rate r removes
       r x 2.93 us of arrivals against at most r x 60 ns of overstatement.
       The read-side level is low by at most 3.5 words, which the budget
       counts, and after an XOFF release the level still needs at least
       124 words (3.5 us) to reach 896 again, longer than the 1.51 us
       hold. Both errors are far below the depth, so neither clamp can
       read an overstated difference as an understated one. The room test
       of the 512-word MAC message FIFOs errs only toward refusing, by
       fewer than 10 words. None of these cases failed. The plan does not
       give the cycles by which the reset bridge waits for the longer view,
       so the first cycles after a FIFO reset were not worked.
     - None
     - None needed for the cases worked.
     - XOFF budget in the link receiver section; link unit case xoff
   * - F1
     - A host clears the counters through RESET_CONTROL bit 10 on a card
       that holds stored addresses. The reset section said that the
       ports take the default addresses within 1 us after the reset,
       while the settings load after it takes 60 us to 2 s. Requests to
       the stored address in that window were dropped, and every card
       reset at once answered at 10.0.0.10 with one MAC address.
     - High
     - Fixed. The ports keep their addresses through the reset and the
       load and change once when the load ends (interface sections 7 and
       9.1).
     - Top case settings_load: a register bus reset with a new parameter
       sector, ARP dropped during the load and answered after it with the
       loaded MAC; reg_block_tb reset rounds
   * - F2
     - An armed reload waits 1 ms, and a settings store written in that
       wait starts its sector erase. PROGRAMN falls while the flash is
       busy, so the device reads neither the update nor the golden image
       and stays unconfigured until a power cycle.
     - High
     - Fixed. An armed reload keeps the unit busy, so every command is
       refused, and the pulse waits until the flash is not busy.
     - spec_flash_unit_tb: reload delay, pulse and busy; reload waiting for
       a flash held busy 2 ms
   * - F3
     - Open-source multi-boot tools write the fallback jump table into
       the last 256 bytes of the flash, which lay inside the parameter
       sector, so the first store erased it and a reload into a bad
       update slot had no fallback.
     - High
     - Fixed. The parameter sector moved to 0xFEF000, and the top 64 kB
       block is reserved and refused to every write. The jump table's
       place is an assumption to confirm on the board.
     - spec_flash_unit_tb: refusals of the parameter sector, reserved block
       and unused region. The fallback itself needs the board
   * - F4
     - Twelve new 3.3 V ports had no pins, and the pin check rejected any
       user pin in bank 8, the only 3.3 V bank.
     - Medium
     - Fixed. The flash pins and the reload pin are placed in bank 8 and
       the slot pins in a 2.5 V bank, and the pin check allows exactly
       these.
     - make pins
   * - F5
     - A reload ends replies in flight, and the interface named the RX
       reset as the only case of an unanswered request.
     - Medium
     - Fixed in the interface. The reload is listed, and the host stops
       traffic to the card before it reloads it.
     - Documents
   * - F6
     - A 4 MB part ignores address bit 22, so the erase of the update
       slot at 0x400000 erases the golden image at 0.
     - Medium
     - Fixed. Program, erase and store are refused unless the capacity
       byte of the flash ID is 0x18.
     - spec_flash_unit_tb: writes refused on a part of another capacity
   * - F7
     - FLASH_ADDRESS written by the other port while an erase still
       shifts its address could move the erase into the golden region.
     - Medium
     - Fixed. A command copies the address and length at its write and
       checks and sends the copies, and both registers are refused while
       busy.
     - spec_flash_unit_tb: the command takes the address written before it,
       and accesses are refused while a command runs
   * - F8
     - A page program needs 66 accesses, so the buffer is exposed between
       two messages. A read page from another host or a reset in between
       made the program write other data.
     - Medium
     - Fixed. A program needs all 64 words written since the last
       program, read page or reset, a read page is refused while words
       wait, and the outcomes where accesses meet are tabled.
     - spec_flash_unit_tb: program refused without 64 written words, buffer
       refused during program, read page and CRC
   * - F9
     - The busy poll had no time-out, so a stuck MISO held the settings
       load and the management server for ever.
     - Medium
     - Fixed. Every busy poll ends after 3 s. A load that times out
       derives the addresses, and a status bit shows the time-out.
     - spec_flash_unit_tb with +long, outside CI: both time-outs at 3.000 s
   * - F10
     - Cards in the same slot of two crates derived the same IP address,
       and cards without slot pins all took 10.1.255.x.
     - Medium
     - Fixed. The second byte of the derived IP address comes from the
       unique ID, and the slot byte falls back to the unique ID when the
       slot parity is wrong. A cut store still leaves derived addresses
       (no second record), which is listed as a known issue.
     - Top case settings_derived in runs flash_blank and flash_corrupt, on
       two unique IDs and slots
   * - F11
     - A load command did not hold the management server, so a register
       write in the next message was overwritten by the load.
     - Low
     - Fixed. The management server is held during every load.
     - Not covered. No test writes a kept register during a load command
   * - F12
     - The store had no snapshot point, so a register write during the
       erase could leave a record whose CRC does not match.
     - Low
     - Fixed. The store copies the kept registers at its command write.
     - spec_flash_unit_tb: store copied at the command write, then load
   * - F13
     - A register bus reset cut a page program, and the host saw busy
       clear and went on.
     - Low
     - Fixed. FLASH_STATUS bit 26 shows a normal end and is cleared by a
       reset.
     - spec_flash_unit_tb: resets during a page program and an erase; top
       case update_cut
   * - F14
     - A refused buffer read was said both to return 0 and to be left out
       of the reply.
     - Low
     - Fixed in the interface (left out of the reply).
     - Documents
   * - F15
     - A message ending with the key armed a RELOAD written first in the
       next message, from any host.
     - Low
     - Fixed. The end of a message disarms the key.
     - reg_block_tb: ``bus_access`` at every access and message end (a
       copy without the message-end pulse fails three checks);
       flash_unit_tb: an access between key and RELOAD disarms
   * - F16
     - A register bus reset in the 1 ms wait cancels a reload that was
       answered as done.
     - Low
     - None. The cancel is stated in the interface (sections 7 and 9.3),
       and the host sees the card still running.
     - Documents
   * - F17
     - During a 2 s load after a cut erase, a host polling every 10 ms
       fills the management FIFO and later messages are dropped.
     - Low
     - None. The drop is stated in the interface (section 9.1).
     - Documents
   * - F18
     - An update image that configures but cannot reach the network needs
       a power cycle, and an update image with a wrong region constant
       could erase the golden image, because the flash's own block
       protection is unused.
     - Low
     - None. Listed in the known issues, with block protection of the
       lowest 4 MB at production as the remedy.
     - Not covered
   * - F19
     - A ready bit crossing through its own synchronizer could reach the
       MAC before the addresses, so an ARP reply carried the old address.
     - Low
     - Fixed. The ready bit crosses in the configuration word of the
       addresses.
     - Top case settings_load (ARP reply after the load carries the new MAC)
   * - F20
     - The flash unit had no row in the resource table.
     - Low
     - Fixed with the synthesis figures.
     - Resource table
