# Place and route 9, release flow with the floorplan

The first run of `make pnr` as the release flow now runs it: commit 87ef129
from a clean worktree, synthesis, then four seeds side by side with the
static placer, the block-RAM floorplan (directories, write FIFOs and reply
buffers), the detailed timing report, hold timed from the SDF of every seed,
the path table, the bitstream and the placement picture. The netlist has the
link receivers' local resets, the assembler's one-hot sequencer, the token
stage and the per-link test-generator length, but not yet the MAC journal
and receive-clock changes, the directory's address stage or the register
reset changes. Synthesis gave 42,826 LUT4, 5,867 CCU2C, 44,747 flip-flops
and 170 EBR; the whole target took 31 min.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 90 | 72.51 | 81.52 | 78.53 | 74.26 |
| SRAM | 125 | 113.55 | 124.84 | 120.08 | 116.47 |
| RX 0 | 125 | 120.70 | 132.56 | 124.04 | 121.57 |
| RX 1 | 125 | 125.36 | 119.08 | 116.24 | 111.14 |
| links 0 to 5 | 150.01 | all met (151.75 to 203.38) | all met (153.26 to 186.22) | link 4 149.84 | link 3 146.91 |
| register | 50 | 52.55 | 54.09 | 51.00 | 52.75 |
| hold, worst slack | 0 | +0.317 ns | +0.359 ns | +0.317 ns | +0.317 ns |

No seed meets every clock, so `make pnr` failed at its last step after
writing every report (tools/timing_report.py: "release seed 1: MISSED,
other seeds met: none"). The figures are in runs/figures/pnr-9-timing.txt
and pnr-9-hold.txt. Hold was timed on 111,687 checks per seed with none
negative, and nextpnr printed no hold violation on any seed.

Against run 8 the SRAM clock rose from 97.83 to 124.84 MHz and the core
clock from 71.58 to 81.52 MHz on the best seed, and all six links met on two
seeds. The path table of seed 2 (runs/figures/pnr-9-seed2-paths.md) gives
the remaining limits:

| Clock | Worst paths |
|---|---|
| core | inside link 5's input handler, `close_fragment` with fanout 136 and `head_release` with fanout 105 over a distributed-RAM read, 13 levels; an engine's ID buffer through two LUTs and 61 tiles into a directory's request stage; an engine-internal path crossing 50 tiles three times; link 2's write-FIFO reset pulse into its handler 52 tiles away |
| SRAM | a MAC's transmit event into the register block's step counter, 4.5 ns and 2.6 ns of routing |
| RX 1 | inside the MAC's receive parser (the journal version was not yet in this netlist) |
| link 4 (seed 3) | the receive FIFO's push into a block RAM 59 tiles from the link's pins |

Slices in use were 37,928, and the core domain had 1,293 reset and enable
pairs, so packing pressure did not change.

## What follows

The next run takes the merged MAC journal with its receive-clock changes,
the directory's address stage, the register-domain reset, register stages
on both sides of each write FIFO, a launch stage by each engine on the
requests to the directories, a registered transmit event into the register
block, the input handler's fanout registers, and a floorplan that also keeps
the receive FIFOs, MAC buffers and engine blocks by their pins and ports.
