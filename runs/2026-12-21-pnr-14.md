# Place and route run 14: why release 1.1 did not legalize

The 1.1 card (RTL of 197dfd2, flow of 1425baf) was synthesized again on this
machine and placed with the release options (static placer, block-RAM
floorplan, router1) outside `make`, one nextpnr per seed, to find why no
placement came out of the release run (runs/2026-12-21-release-1.1.md).

## The cause: synchronous clears on the LSR pin

An ECP5 logic tile holds eight flip-flops that share one clock net, one LSR
net and one LSR mode, and each slice's two flip-flops share a clock enable.
nextpnr checks exactly this before it accepts a flip-flop in a tile. Yosys
turns every condition that loads a constant into a register (a counter
cleared in IDLE, a word replaced by a cut marker) into a synchronous clear on
the LSR pin, so each such condition becomes a control set of its own.
`tools/control_sets.py` on the two netlists:

| Figure | 1.1 as released | Without synchronous clears |
|---|---|---|
| LUT4 | 49,079 | 52,415 |
| Logic cells after packing (TRELLIS_COMB) | 71,890 (85 %) | 75,226 (89 %) |
| Flip-flops | 54,564 | 54,564 |
| Clock and LSR sets | 511 | 175 |
| Synchronous-clear sets, flip-flops | 336, 5,486 | 0 |
| Sets below 8 flip-flops | 157 | 33 |
| Clock and enable sets | 2,397 | 2,171 |

The HeAP placer names the problem directly: it stops after 232 s with "Unable
to find legal placement for cell
'link[4].receiver.block_lock.block_data_TRELLIS_FF_Q_9' ... after 10001
attempts", a flip-flop whose LSR net is the synchronous clear `cut_pending`,
a set of 34 flip-flops.

## Runs

| Netlist | Placer, seeds | Result |
|---|---|---|
| as released | static, 1 and 2 | final strict legalisation of 79,784 cells started after 12 minutes and had not ended 31 minutes later, when both were stopped (the release run had waited 110 minutes) |
| as released | heap, 1 | the stop above, after 232 s |
| without synchronous clears | static, 1 to 4 | strict legalisation of 81,267 cells ended within a minute on every seed; placed and routed in 41 to 46 minutes each, four side by side |
| without synchronous clears | heap, 1 | no output for 26 minutes after "max placement attempts per cell = 6066358"; stopped |

Timing of the four routed seeds without synchronous clears (MHz; figures in
runs/figures/pnr-14-timing.txt; hold was not run on these):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 90 | 93.21 | **83.44** | 97.16 | 94.89 |
| SRAM and RGMII transmit | 125 | 128.39 | 130.36 | 129.20 | 127.98 |
| RX 0, RX 1 | 125 | 131.35, 134.52 | 149.01, 140.79 | 145.07, 134.41 | 149.99, 132.03 |
| links 0 to 5 | 150.01 | 160.31 to 195.54 | 163.85 to 184.23 | 169.66 to 187.58 | 157.48 to 185.19 |
| register | 50 | 78.77 | 78.30 | 77.97 | 78.81 |

The flow now legalizes flip-flops without the synchronous-clear cells
(commit d586747); the clear goes into the LUT in front of the flip-flop,
3,336 LUT4 more.

## The core-clock miss of seed 2, and the thin margin of seed 1

Both worst core paths are in an input handler (link 3 on seed 2, link 1 on
seed 1) and run through the link's event logic beside the counter bank:

```
seed 2, 11.98 ns: link[3].handler free_fetch flip-flop (51,28)
  -> 2.68 ns -> accept logic (84,7) -> link_events LUTs (84,6)
  -> 3.32 ns -> free_fetch logic (44,32) -> 3.36 ns
  -> link[3].handler.free_memory block RAM CEB (8,70)
seed 1, 10.73 ns: link[1].handler free_fetch flip-flop (22,39)
  -> 3.14 ns -> accept logic (56,11) -> link_events LUTs (56,9)
  -> 3.13 ns -> next_page_load (22,39)
```

The link receiver's events are combinational, and its CRC event is
`fragment_end && tag == RX_EOF_CRC` with `fragment_end` taken from the
handler's ready. card_top ORs them with the handler's registered events in
front of the event stage beside the counter bank, so the handler's accept
logic is shared with a LUT that sits in the middle of the die, and the
placer pulls it there. On seed 2 the handler's free-page block RAM, which the
floorplan left free, was also placed on the far side of the die from link 3.
The fix that follows registers the receiver's events beside their link and
keeps each handler's free-page block beside its link's receive FIFO (run 15).
