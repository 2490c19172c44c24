# Seven defects at the card's pins: cases before and after the fix

Seven defects of release 1.1 (RTL of bce0384) were seen by driving the
card's pins against the interface document, the specification and IEEE
802.3. For each, a top-level case was written from the rule it breaks, by an
author who did not write the fix, and run on the RTL before the fix (commit
ab70bca, whose RTL is that of bce0384) and after it (commits 4a17b1b,
ea87c2e and fc60a31). The cases are in tb/top/card_cases_messages.svh and
tb/top/card_cases_resets.svh and run in CI as three runs of the case list.

| Case | Rule | Cause | Fix |
|---|---|---|---|
| `empty_datagram` | interface 5.3, engine 6.3 | the engine cleared request word 0 at the first word, and the journal tag reached it only with message word 4, so an empty datagram got a reply with tag 0 that the MAC dropped | the engine takes the tag from descriptor word 0 at the first word (engine section 6.3); the tag move in card_top is gone |
| `clear_lost_reply` | interface 5.1, 5.3 | the forwarder's 4-bit word index wrapped after 16 words and wrote words 16 to 22 of a long clear over the journal record | the index saturates (MAC section 8.10) |
| `reset_write_reply` | interface 5.7, 7 | RESET_CONTROL bit 7 reset the SRAM domain as the write was made, and the reply written afterwards went into the management-reply FIFO that the reset empties | bit 7 waits for drained reply FIFOs and holds its message's reply until both FIFOs have closed (registers section 9.4) |
| `core_reset_twice` | interface 7, 5.3 | the journal took a core-reset start from a falling `core_ready`, which stays low through the sweep, so a second reset in the sweep raised no start | the start is taken from `core_in_reset` (MAC section 8.10) |
| `orphan_release_twice` | interface 4.2, 8 | a waiting release held every insert, and a second ORPHAN_RELEASE was absorbed into the pending one, which then ran before the held orphans were inserted | inserts are issued while the release waits for the deferred-free queue (directory section 5.3.3) |
| `mdio_reset` | interface 8.2, IEEE 802.3 clause 22 | the register-domain reset cleared MDC at once | each MDC high phase runs on a timer that only the board reset clears (registers section 9.8) |
| `sram_reset_counters` | MAC 8.5, 8.10, interface 8 | the transmit events passed a stage in card_top that the SRAM-domain reset cleared, after the close had entered the journal's queue | the stage has no reset |

## Before the fix (ab70bca, seed 1)

```
tb: port 1: 3 replies to 36 datagrams of 0 to 3 bytes (33 empty), every one must be answered with status 2 (interface document, section 5.3), BAD_MESSAGES rose by 35, UDP_DROPS by 2
case empty_datagram: FAIL, 4 errors
tb: port 0 tag a000000a: clear of 9 IDs open at the SRAM-domain reset (interface document, sections 5.1 and 5.3), no status-4 reply at 020000000100 0a000064 port 40000 46 us after the reset write, LOST_REPLIES rose by 2, 1 status-4 replies arrived
case clear_lost_reply: FAIL, 3 errors
tb: port 0 tag a0000011: write of RESET_CONTROL = 0x80 not answered within 100 us (interface document, sections 5.7 and 7), STATUS 00000003 after it
case reset_write_reply: FAIL, 2 errors
tb: get a0000006 at the pins 56 ns before the second core reset write: no reply 500 us after that reset was released, interface document sections 7 and 5.3 ask for status 4 or not ready within 500 us
tb: link 0: COLLISIONS 3 and HELD_PAGES 3 80 us after the second ORPHAN_RELEASE, 0 and 0 before the fragment and the orphans. Interface document sections 4.2 and 8: a release frees the orphans that ORPHANS counted before it
tb: port 1: 2 MDC phases below 160 ns in 8 register bus resets, first high for 0 ns at 370.481 us, shortest 0 ns. Interface document section 8.2 and IEEE 802.3 clause 22 ask for 160 ns high and low
tb: port 0: TX_FRAMES rose by 80, DATAGRAMS by 80 and LOST_REPLIES by 80, while 84 whole frames, 84 datagrams and 84 status-4 replies left with a good FCS
```

Seeds 1 and 2 failed alike for the first three reset cases, and
`sram_reset_counters` failed on seeds 1 to 4. The reply to the nine-ID clear
was sent to MAC 8a:c7:00:00:00:02 instead of the sender's, as the record
words 16 to 22 predicted. `mdio_reset` aims the reset in 50 ns steps
against MDC; a high phase of 0 ns is the reset clearing MDC in the step
that sets it. `sram_reset_counters` times the second reset 100 to 130 ns
after a status-4 frame starts, because with a plain 3 us gap only one of
six pairs hit the window.

## After the fix

| Commit | Run | Result |
|---|---|---|
| 4a17b1b | the seven cases, one build | 7 passed, 0 failed; `reset_sram`, `written_count`, `core_reset_reply` also pass |
| ea87c2e | `make sim`, 46 cases in 19 runs | 46 passed, 0 failed, no known miss |
| ea87c2e | `make unit` | every author and independent unit testbench passes |

The second commit, ea87c2e, made bit 7 wait also for a management reply
still being fetched or sent by the transmitter, because an empty FIFO alone
leaves the tail of an earlier reply on the wire to be cut by the reset. Its
flag deepened the transmitter's fetch logic, and the SRAM clock missed on
every seed (runs/2026-12-22-pnr-17.md), so fc60a31 takes the flag out
again and the tail of an earlier reply stays a listed weakness. ea87c2e
also fixed two nets of reg_block that were declared after their use:
Verilator and the lint accepted them, read_slang did not, and the first
synthesis of 4a17b1b stopped there before any place and route.

On fc60a31 the 46 cases of the CI list pass on the coverage build, and
`make mac-unit` and `make unit-spec-b` pass.

Wall times on this machine with several runs beside each other: the three
CI runs of the new cases take 47 s (`messages`), 130 s (`reset_pairs`) and
130 s (`reset_counts`) after the 30 s start-up.

## Not covered

- `clear_lost_reply` keeps the clear open by queueing it behind a
  three-datagram reply, not behind a full collision store, and tries the
  SRAM-domain reset only, not the core reset or a 40-ID clear.
- The lost windows of `reset_sram`, `written_count` and `phy_management`
  still allow the reply to a bit-7 write to be lost; only
  `reset_write_reply` requires it.
- The reset cases read the PHY and RGMII pins of `card_tb` by hierarchical
  name from the bench class, which Verilator accepts.
- The MDIO PHY model checks MDC only once its PHY reset pin is released,
  10 ms after the board reset, so `mdio_reset` measures MDC itself.
