# Place and route 11, final RTL of the previous round

`make synth pnr` on commit d067eda from a clean worktree, with six seeds side
by side (`SEEDS="1 2 3 4 5 6" PNR_JOBS=6`). Against run 10 the netlist adds
the input handler's last rework. Synthesis gave 46,183 logic LUT4, 5,988
CCU2C, 728 distributed-RAM cells, 50,443 flip-flops and 178 EBR, and
nextpnr packed 67,855 of 83,640 LUT sites (81 %).

No seed routed. Every router2 run brought its overuse down to a floor and
then diverged, and all six were stopped after 35 minutes of routing. The
make target then stopped before its later steps.

| Seed | Lowest overuse (iteration) | Last overuse (iteration) | Core, placer estimate | SRAM, placer estimate |
|---|---|---|---|---|
| 1 | 717 (26) | 8,913 (51) | 72.70 | 104.23 |
| 2 | 425 (27) | 7,900 (62) | 68.72 | 105.50 |
| 3 | 548 (28) | 7,447 (59) | 74.72 | 98.60 |
| 4 | 130 (55) | 5,454 (90) | 76.86 | 105.71 |
| 5 | 353 (28) | 8,554 (70) | 74.40 | 102.62 |
| 6 | 448 (36) | 9,177 (63) | 77.29 | 79.55 |

Run 10 routed two seeds of four on a netlist of nearly the same size (46,141
LUT4, 49,711 flip-flops), so the design sits at the edge of what router2
completes with this placement, and the outcome of a seed is close to chance.
The run decided that routability comes before any further path work.
