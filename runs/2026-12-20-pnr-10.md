# Place and route 10, merged closure changes

`make synth pnr` on commit 73d0244 from a clean worktree, with every change
named at the end of run 9 except the input handler's last rework (which came
after this commit): the MAC journal with its receive-clock registers, the
directory's address stage, the register-domain reset, the write-FIFO stages,
the engine launch stages, the registered transmit events, and the floorplan
with receive FIFOs, MAC buffers and engine blocks. Synthesis gave 46,141
logic LUT4, 11,904 carry LUT4, 4,368 RAM LUT4 (62,413 in all, 74 %), 49,711
flip-flops and 178 EBR, up from 44,747 flip-flops and 170 EBR in run 9.

| Clock | Target | Seed 2 | Seed 4 |
|---|---|---|---|
| core | 90 | 76.92 | 73.54 |
| SRAM | 125 | 117.59 | 106.93 |
| RX 0 | 125 | 138.16 | 137.49 |
| RX 1 | 125 | 140.17 | 140.65 |
| links | 150.01 | link 0 129.60, others 158.50 to 188.36 | link 0 123.35, others 160.77 to 184.64 |
| register | 50 | 79.83 | 72.60 |
| hold, worst slack | 0 | +0.317 ns (118,525 checks) | +0.317 ns |

Seeds 1 and 3 did not finish routing. Their overuse fell to about 220 by
iteration 50 and then rose again, to 4,832 at iteration 83 on seed 1 and
6,137 at iteration 76 on seed 3, and both were stopped after 35 minutes,
which also stopped the make target before its later steps. The figures of
seeds 2 and 4 were taken with the flow's own scripts from their logs and
routed designs (runs/figures/pnr-10-timing.txt, pnr-10-hold.txt,
pnr-10-crossings.md with 30 of 30 crossings inside their bound, and
pnr-10-seed2-paths.md). The placement picture runs/placement.png is drawn
from seed 2.

Both receive clocks now meet on both routed seeds, with 10 % and 12 % of
margin, from the MAC's registered length and checksum tests. The core and
SRAM clocks fell against run 9 (81.52 and 124.84 MHz on its best seed), and
link 0 missed on both seeds. The netlist grew by 5,000 flip-flops and 8 EBR
(the write-FIFO and launch stages, the journals, the register block's
orphan maps), 39,025 slices were in use against 37,928, and two seeds of
four did not route. The worst paths are:

| Clock | Worst paths (seed 2) |
|---|---|
| core | link 2's input handler, from its receive FIFO read through a fanout of 60 over 36 tiles (the handler's later rework is not in this netlist) |
| SRAM | inside the assemblers, a frame-buffer write pick with fanout 32; the SRAM reset tree's input across 122 tiles |
| link 0 | the receive FIFO's Gray-to-binary view of the read pointer, a chain of seven LUTs spread between rows 32 and 54 |

The release requirement is not met by this run, and it is the last run of
this work. Its causes and the attempts behind it are listed in the README's
known issues.
