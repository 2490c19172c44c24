# RESET_CONTROL bit 7 and the management reply ahead of it

## Cause

On bfe58cf (RTL of fc60a31) the register block took bit 7 as soon as the
management-reply FIFOs of both ports read empty from their write sides. A
reply leaves its FIFO while its frame is on the wire, so at that moment the
transmitter still held the last words of the reply in its input slice,
payload queue and byte shifter, and the FCS was still to come. The
SRAM-domain reset clears the transmitter, so the frame ended early or with
a bad FCS and the reply was lost. The reply to the bit-7 write itself was
held and left whole once the SRAM domain was back.

Run 17 (ea87c2e) tried a flag in the transmitter that kept bit 7 waiting
while a management reply was still being sent. It deepened the
transmitter's fetch logic and the SRAM clock missed on all four seeds
(runs/2026-12-22-pnr-17.md), so it was taken out in fc60a31.

## Fix

Commit d27a56d times the rest of the reply in the register block instead.
Bit 7 starts 64 register cycles (1.28 us) after both FIFOs read empty. The
registers specification (section 9.6) derives the longest tail: a FIFO
reads empty only after its frame has started, and at most 97 transmit
cycles (0.78 us) of the frame are left then. No transmitter path changes.

The other resets were read in card_top and gmac for the same cut. The
transmitters and the read sides of the reply FIFOs take the SRAM-domain
reset only, and the write sides take the board reset, so RESET_CONTROL bit
10 (register bus), the core reset and the RX resets do not reach a reply
once it is in its FIFO. Bit 7 is the one domain reset that does.

## Test

The top-level case `reset_reply_tail` (commit 245d936) sends a management
message and then RESET_CONTROL = 0x80, 70 steps in all: a read of 64
registers with the bit-7 write behind it on the same port and 2 us later on
the other port, and the three shortest server replies (a write, a read of
CARD_ID, a message of count 0) with the bit-7 write behind them on the same
port and 0.1 to 1.1 us later on the other. Every earlier reply must arrive
whole, the bit-7 reply must follow with count 1 after the release, and no
frame at either transmit pin may be cut or carry a bad FCS. Lines from its
runs:

```
bfe58cf, seed 1:  case reset_reply_tail: FAIL, 216 errors
  port 0 tag a0000001: read of 64 registers on port 0, RESET_CONTROL = 0x80 right
  behind it on port 0, no reply, status 0, count 64 and 64 values ... expected
  ahead of the bit-7 reply (interface document, sections 5.7 and 7)
  phy 0: frame of 52 bytes is short
d27a56d, seed 1:  case reset_reply_tail: pass (747041000)
  reply_tail: 70 steps, shortest time from the end of a reply at the pins to
  the SRAM-domain reset 826 ns (read of CARD_ID on port 0, RESET_CONTROL =
  0x80 on port 1 137 ns later)
```

| Register block | Seeds | Result |
|---|---|---|
| bfe58cf | 1, 2 | fail, 54 of 70 steps lose the earlier reply, all four 64-register reads among them; the bit-7 reply always arrives |
| d27a56d | 1 to 5 | pass, every reply whole |
| d27a56d with CDC_JITTER | 1 to 3 | pass, shortest reply-end to reset 818 ns |

On bfe58cf the long replies were completed with a bad FCS and the short
ones cut to 25 to 70 bytes. Only the steps in which the bit-7 write came
0.7 us or more after a short reply survived. The CDC_JITTER build was made
by hand with the define, because the top-level make flow has no switch for
it.

The SRAM-reset cases written before (`reset_sram`, `written_count`,
`clear_lost_reply`, `sram_reset_counters`) allow cut frames at the host PHY
and allow register replies to be lost at the reset, which is why none of
them caught the defect. They were left as they are, and `reset_reply_tail`
is the case that requires every earlier management reply.

The unit testbenches of the MAC and register block pass on d27a56d
(gmac_tb 143 passed, also with CDC_JITTER, reg_block_tb 148 passed).
Place and route of d27a56d is run 19 (runs/2026-12-23-pnr-19.md).
