# Place and route run 16: SRAM arbiter with registered writer flags

`make pnr` was run from a clean clone of commit bce0384 with an empty build
folder, beside the release run of 1baecc5 on the same machine. bce0384
differs from 1baecc5 only in the SRAM controller, whose arbiter now takes
the write streams' valid flags from a register (specification, SRAM section
7.3), after every seed of the release run had missed the SRAM clock on a
path from a write path's output stage through the arbiter
(runs/2026-12-21-release-1.1.md). Synthesis gave 52,532 LUT4 and 54,606
flip-flops, and nextpnr needed 75,319 of 83,640 logic cells (90 %). The
target passed: "release seed 1: met, other seeds met: 2, 3, 4".

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 90 | 101.53 | 99.64 | 96.88 | 97.41 |
| SRAM and RGMII transmit | 125 | 130.98 | 132.35 | 130.16 | 130.60 |
| RX 0, RX 1 | 125 | 142.94, 132.84 | 148.61, 137.68 | 139.68, 129.72 | 156.49, 138.58 |
| links 0 to 5 | 150.01 | 154.77 to 204.08 | 171.85 to 191.39 | 150.47 to 183.52 | 171.09 to 194.51 |
| register | 50 | 82.20 | 84.47 | 82.48 | 86.68 |

Every clock meets on all four seeds. Hold is clean on all four (120,963
checks each from the SDF, worst slack +0.263 ns), and every routed crossing
delay of seed 1 is within its bound (30 clock pairs). The
smallest margins are link 3 on seed 3 (0.3 %), receive clock 1 on seed 3
(3.8 %) and the SRAM clock (4.1 % on seed 3); the core clock has 7.6 % to
12.8 %. Against the release run of 1baecc5 the SRAM clock rose from 110.83
to 118.86 MHz to 130.16 to 132.35 MHz.

Figures: runs/figures/pnr-16-timing.txt, runs/figures/pnr-16-hold.txt,
runs/figures/pnr-16-crossings.md and runs/figures/pnr-16-seed1-paths.md;
the placement of seed 1 is runs/placement.png. `make images` then packed the
golden and update images from seed 1 with `--bootaddr 0x400000`, 1,843,913
bytes each, within the 4 MB slot. The run took 58 minutes (3504 s) for
synthesis and the four seeds side by side.

## Other targets run on bce0384

The release run was made on 1baecc5 (runs/2026-12-21-release-1.1.md). Of
its targets these were run again from the same clean clone of bce0384,
beside it:

| Target | Result |
|---|---|
| `datapath-planted` | 16 of 16 planted bugs caught, the six SRAM-controller rows included |
| `coverage` | 4925 of 5156 RTL lines, 95.5 % (target 90 %); the 39 CI cases pass on the coverage build |
| `netlist-smoke` | smoke case passes on the synthesized netlist of bce0384 (46 min on the shared machine) |
| CI | passes, runs/2026-12-21-ci-10.md |

`sim-long`, the other planted-fault tables, `ooc`, `model` and `four-state`
were not run on bce0384.
