# Place and route run 13: the request engine in two stages

`make pnr` was run from a clean clone of commit 6b18e8e, which holds the
request engine with its decision split over a check and a dispatch stage,
registered job and token FIFO heads and no reset on its data registers. The
flash unit was in the tree but not yet instantiated, so the netlist is the
release 1.0 card with the new engine. The run passed ("release seed 1: met").

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 90 | 99.31 | 99.31 | 102.49 | 100.46 |
| SRAM and RGMII transmit | 125 | 129.10 | 132.64 | **113.90** | 136.05 |
| RX 0, RX 1 | 125 | 144.63, 148.35 | 143.55, 147.23 | 143.47, 140.39 | 132.91, 150.33 |
| links 0 to 5 | 150.01 | 175.41 to 199.48 | 163.91 to 212.68 | 169.55 to 205.38 | **142.45** to 199.16 |
| register | 50 | 88.78 | 92.11 | 87.66 | 81.41 |

Against release 1.0 (87.92 to 96.05 MHz) the core clock gained 3 to 13 %
and now meets on all four seeds. Hold was clean on every seed (122,391
checks from the SDF, worst slack +0.317 ns).

Two other clocks missed on one seed each. On seed 3 the SRAM clock path runs
from the block-RAM output of link 0's write FIFO, placed at (24,22), to the
SRAM output stage at (69,79), 4.26 ns clock to output and 4.52 ns of wire
with no logic. On seed 4 link 0's lock logic misses because the flip-flop
of ``checked_valid`` was placed at (37,65), 3.41 ns of wire away from the
rest of the lock logic at (3,32). Both are placements of single cells far
from their loads and were not changed here, because the following run takes
the full release 1.1 netlist.

The figures are runs/figures/pnr-13-timing.txt.
