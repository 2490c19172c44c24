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

## Congestion map and router1

Seed 2 was placed again with `--router2-heatmap`. At iteration 28, where the
overuse was lowest (425 wires), the overused wires sat in one area in the
middle of the die, x 56 to 76 and y 39 to 66, with smaller spots at x 104
to 110, y 90 to 100. On the routed seed 2 of run 10 that area holds 2,309
cells of the register block, 640 of port 1's engine and 1,222 of the age
units of directories 0, 2, 4 and 5, so it is the register block and the
units that report to it, which draw more than a thousand status and event
wires from every link to the middle.

The same netlist, seed and placer were then routed with router1, the
router nextpnr-ecp5 uses by default. It completed in 645 s (412,497 arc
iterations) and met every clock:

| Clock | Target | Router1, seed 2 |
|---|---|---|
| core | 90 | 95.20 |
| SRAM | 125 | 134.88 |
| RX 0 | 125 | 158.63 |
| RX 1 | 125 | 171.17 |
| links 0 to 5 | 150.01 | 154.27 to 207.64 |
| register | 50 | 91.07 |
| hold, worst slack | 0 | +0.263 ns (119,599 checks, none negative) |

The figures are runs/figures/pnr-11-router1-timing.txt and
pnr-11-router1-hold.txt, made with the flow's own scripts. All 30 crossing
paths lie within their bounds. Router2 had given at best 81.52 MHz on the
core clock (run 9), because it spends its later iterations on congestion
and lets critical nets detour (a 5.57 ns route over 15 tiles in the
assembler on run 10); router1 rips up by timing criticality as well. The
flow now uses router1. A router2 run with `--tmg-ripup` on seeds 1 and 2
diverged like the others (overuse 9,363 and 8,574 at iterations 52 and 58)
and was stopped. A heap-placer run with `--placer-heap-beta 0.7` had not
finished its placement after 25 minutes and was stopped.
