# Open review findings of release 1.0: fixes and unit runs

The findings left open in release 1.0 were fixed on the way to release 1.1.
Each new case was run on the RTL before its fix and failed there.

| Finding | Fix | Unit run | On the RTL before the fix |
|---|---|---|---|
| C24 (Medium), reset inside a stopped receive clock | reset starts caught on the SRAM clock and passed to the journal when the receive clock runs (A21) | gmac_tb: core reset and SRAM-domain reset inside a stop with 8 open requests, and an SRAM-domain reset that clears a queued status-4 reply; each ends with every request answered once and 32 requests taken again | fails |
| C26 (Low), clear dropped for lack of room | busy reply from the MAC, counted in ROOM_BUSY (A22) | gmac_tb: three clears of 256 IDs (the third busy) and three clears of 100 IDs behind a stalled one (one busy); every clear gets exactly one reply | fails |
| C16 (Low), close before the last FCS byte | close queued on the edge that moves the last byte into the ODDRX1F | gmac_tb: SRAM-domain reset 1 ns after that edge (frame short, status 4) and 1 ns after the next (reply whole, entry closed) | fails in the window |
| Lost marks at their bound | none needed | gmac_tb: 32 marks on a port loaded with management replies and full datagrams, last status-4 reply 416 us after the clock returned (bound 600 us); mark order case | passes |
| C25 (Low), far-side FIFO reset during a stopped clock | stated in specification 2.3; the RTL already held the far side closed | async_fifo_tb: write clock stopped across a reset of the read side alone | a copy that stops waiting fails (29,168 checks) |
| C20 (Low), merged entry keeps only the first ID | ERROR_LOG_LAST_ID keeps the last merged ID | reg_block_tb: write-lost burst reads first ID and first + 39 | a copy without the update fails |
| C23 (Low), late status 5 names no fragment | error-log code 13 with link, level-1 ID, port and word offset | reply_assembler_tb (4 reports), reg_block_tb (40 back-to-back reports: 28 logged, 12 counted lost) | a copy reporting every late word fails |
| Read word that no burst asked for | dropped with its parity flag | reply_assembler_tb case_stray: 5,402 stray words | old RTL took a word in two one-cycle gaps (12 checks fail) |
| Page returned during the input handler's refill | dropped | input_handler_tb: pages on the first edge and 300 cycles into the refill | old RTL held 1025 pages (3 checks fail) |
| Directory result without a lookup | ignored unless its link awaits that kind | request_engine_tb case_stray_results | release RTL fails 27 checks |

Unit results on the final testbenches: gmac_tb 143 passed (also with CDC
jitter), spec_gmac_tb 111 passed, reg_block_tb 148 passed (also with
jitter), request_engine_tb 221 passed, spec_request_engine_tb 10 passed on
seeds 1 to 3, reply_assembler_tb 552 passed, async_fifo_tb 307,474 passed,
input_handler_tb 7,904 passed.

Planted faults added: three MAC rows (checks allowed ahead of pending lost
marks, the busy reply removed, the close raised a cycle early) and one engine
row (a stray lookup result taken). The mark-order row is caught only by the
mark-order case.

Out of context, on four seeds run side by side with the flow's commands:

| Unit | Clock | Release 1.0 | Release 1.1 |
|---|---|---|---|
| request_engine | clk (aim 120) | 129.00 (seeds 1, 2: 132.24, 134.17) | 159.29 to 160.59 |
| gmac | rgmii_rxc (aim 167) | 166.92 (seed 1), 173.16 (seed 2) | 172.50 to 180.05 |
| gmac | tx_clk (aim 167) | 161.68 on seed 2 | 174.89 to 186.39 |

The engine's new worst path is the ID buffer's block-RAM read (4.26 ns clock
to output, no output register) through one LUT into the window FIFO, 6.23 to
6.28 ns. The MAC margin is 3.3 % to 4.7 % above its aim, while seeds differ
by up to 7 %.
