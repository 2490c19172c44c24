# Place and route 6, cause analysis and block RAM anchors

The netlist is that of the RTL at 5a2cbd5 (the same RTL as 136c785),
synthesized with the release script (43,632 flip-flops, 157 EBR). Four jobs
ran side by side with the static placer and router2, with
`--detailed-timing-report` so that every endpoint's arrival could be read, and
with `--timing-allow-fail` only so that the failing seeds still wrote their
routed designs. Two jobs had no floorplan (base, seeds 1 and 2) and two had
every block RAM locked by flow/floorplan.py (anchor, seeds 1 and 2).

## Cause

tools/path_table.py reads the routed design and the detailed report and walks
each of the 20 worst endpoints of every failing clock back to its launching
register, with the tile of every cell and the fanout of every net on the way
(runs/figures/pnr-6-seed1-paths.md and pnr-6-seed2-paths.md). The hop delays
used to pick the path through a LUT are estimates from the distance; the
endpoint arrival and the placement are the tool's. A hop is far when its
cells are more than 20 tiles apart. The summary is given below (fanout counts
leave out the constant nets).

| Clock, seed | Worst arrival | Paths with a far hop | Logic levels | Units of the 20 worst |
|---|---|---|---|---|
| core, 1 | 13.95 ns | 17 of 20 | 7 to 11 | directory 2 (13), link 0 handler and receiver (7) |
| core, 2 | 14.24 ns | 12 of 20 | 7 to 12 | directory 3 (8), link 0 handler (8), receiver (2) |
| SRAM, 1 | 10.88 ns | 11 of 20 | 4 to 16 | assembler 0 (19) |
| SRAM, 2 | 11.02 ns | 11 of 20 | 4 to 16 | assembler 0 (13), assembler 1 (7) |
| RX 1, 1 | 9.78 ns | 15 of 20 | 5 to 24 | MAC 1, fanout 171 over 39 tiles |
| RX 0, 2 | 9.09 ns | 18 of 20 | 5 | MAC 0, fanout 171 |
| link 0, 1 | 6.70 ns | 19 of 20 | 1 to 14 | receiver, link reset with 809 loads over 78 tiles |
| link 1, 1 | 7.25 ns | 11 of 20 | 1 | receiver, link reset only |

The core paths end at a directory's block RAM address, one hop of 54 to 65
tiles from the issue logic to a block that the placer put half a row away,
or run from the input handler through the write FIFO's full flag to the
receive FIFO. The assembler's worst paths are 8 levels deep inside 8 tiles,
so the SRAM clock is limited by logic depth and local routing there, and by
far hops on the rest. The link clocks are limited by the link-domain reset,
which nextpnr times at the LSR pins of 809 flip-flops per link, and by
fanout-39 nets over 22 to 28 tiles.

Packing is the background to all of them. Of 38,030 slices in use (91 % of
the device, while 77 % of the LUT sites and 52 % of the flip-flop sites are
used), 965 hold one flip-flop and nothing else, 2,384 one LUT, 3,507 one of
each, and 13,333 are full. The core domain has 1,244 distinct reset and
clock-enable pairs, the SRAM domain 359 and each link domain 76, and flip-flops
of different pairs cannot share a slice.

## Anchors

The base runs scattered the block RAMs of each unit along a RAM row (a
directory's 17 blocks over up to 110 columns). flow/floorplan.py locked every
block to the free sites nearest an anchor per unit, with each unit's blocks
side by side. The placement estimate did not improve (core 68.7 MHz against
67.8 and 57.0 for the base runs, SRAM 78.8 against 81.1 and 77.2), and the
router did not converge: overused wires fell to 509 by iteration 37 and then
rose to 2,749 by iteration 99 on seed 1 (1,637 by iteration 93 on seed 2),
when both jobs were stopped after 40 minutes. Packing 17 blocks with their
logic into one short stretch of a row concentrates their routing more than
the row can carry.

| Job | Placer estimate core / SRAM | Routed core / SRAM / RX 0 / RX 1 | Links met | Time |
|---|---|---|---|---|
| base, seed 1 | 67.75 / 81.10 MHz | 70.80 / 91.91 / 98.24 / 102.29 MHz | 3 of 6 | 28.5 min |
| base, seed 2 | 57.03 / 77.21 MHz | 68.99 / 90.77 / 109.99 / 107.87 MHz | 5 of 6 | 28.7 min |
| anchor, seed 1 | 68.67 / 78.76 MHz | not routed (router diverged) | | stopped |
| anchor, seed 2 | not read | not routed (router diverged) | | stopped |

The register clock met on both base seeds (53.74 and 60.00 MHz). No hold
violation was reported on either base seed.

## What follows

The anchors stay out of the release flow. The causes above went into the unit
work that followed: registered per-bank addresses in the directory, no reset
on data registers in every unit, a credit-based read path and a shallower
sequencer in the assembler, a lighter receive clock domain in the MAC, and
local reset copies with fewer reset loads in the link receivers. The next run
places the merged RTL without anchors.
