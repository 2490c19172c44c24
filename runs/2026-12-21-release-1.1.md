# Release 1.1 runs

## Release run on commit 1baecc5

`make release` was run from a clean clone of commit 1baecc5 with an empty
build folder, as the one command that makes every full-size result. Its three
chains ran side by side on 15 cores. The `images` target was stopped as soon as it
started, because it depends on a routed design that meets timing and would
otherwise have placed and routed all four seeds a second time; it is
counted as failed. The run ended after 2 h 44 min with "release: 3 of 12
targets failed": `pnr`, `images` and `ooc`.

| Target | Result | Time |
|---|---|---|
| `sim-build`, `synth` | pass | 74 s, 11 min |
| `sim-long` | "5 passed, 0 failed": 8.7 ms 100.00 kHz without XOFF, 9.1 ms 99.33 kHz with XOFF, 1 ms 100.00 kHz; rate_9p7ms (94.81 kHz) and rate_10ms (93.33 kHz) failing as listed | 1 h 44 min |
| `unit-planted` | passes, none missed: every planted-fault table of the author and independent unit testbenches, flash 11 of 11 | 2 h 24 min |
| `test` (CI) | passes, 39 of 39 top cases, 4 of 4 planted faults | 18 min |
| `pnr` | **fails**: SRAM clock missed on all four seeds (below); hold clean | 58 min |
| `images` | **fails**: stopped at its start, no routed design that meets timing | |
| `netlist-smoke` | smoke case passes on the synthesized netlist | 40 min |
| `coverage` | 4922 of 5153 RTL lines, 95.5 % (target 90 %) | 10 min |
| `ooc` | **fails**: link receiver's link clock 198.33 MHz against 200; every other unit and clock met (below) | 12 min |
| `model` | messages 793,283 states in 59 s, pipeline 3,327,944 states in 219 s, no error; all seven broken variants violate | 7 min |
| `four-state` | 2000 samples, 0 unknown control bits | 7 min |

### Place and route

Synthesis gave 52,568 LUT4, 6,245 CCU2C, 792 distributed-RAM cells, 54,600
flip-flops and 180 EBR, with the synchronous clears in LUTs (specification
11.2). Every seed legalized and routed. Hold was clean on all four seeds
(120,951 checks each, worst slack +0.263 ns). The core clock met on all four
seeds, 95.08 to 100.19 MHz, but the SRAM clock missed on all four:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 90 | 96.24 | 100.19 | 95.08 | 98.40 |
| SRAM and RGMII transmit | 125 | **118.86** | **110.83** | **114.67** | **118.79** |
| RX 0, RX 1 | 125 | 147.32, 134.30 | 145.56, 140.71 | 145.60, **122.88** | 138.43, 139.08 |
| links 0 to 5 | 150.01 | 170.88 to 183.96 | 166.33 to 201.57 | 164.15 to 188.75 | 159.64 to 188.01 |
| register | 50 | 75.52 | 73.25 | 79.13 | 72.03 |

Figures: runs/figures/pnr-release-1.1-timing.txt and
runs/figures/pnr-release-1.1-hold.txt. On every seed the worst SRAM path
starts at a write path's output stage and crosses the die to the SRAM
controller's round-robin choice, then runs through ten LUT levels of window
turn and owner enable (seed 2: link 1's stage at (34,15), SRAM 0's
controller at (85,30), 9.02 ns with 6.83 ns of wire). Commit bce0384
registers the writers' valid flags in the controller before the choice
(place and route run 16).

### Out of context

Every unit was synthesized alone with the flow's mapping, synchronous
clears in LUTs included, and timed a third above its card clock. The link
receiver's link clock missed its aim by 0.8 %, so the target failed:

| Unit | Clock | Achieved MHz | Required MHz |
|---|---|---|---|
| link_receiver | core_clk, link_clk | 155.21, **198.33** | 120, 200 |
| input_handler | clk | 163.19 | 120 |
| write_path | core_clk, sram_clk | 223.21, 181.98 | 120, 167 |
| directory | clk | 132.93 | 120 |
| sram_ctrl | clk | 215.61 | 167 |
| request_engine | clk | 153.09 | 120 |
| reply_assembler | clk | 184.60 | 167 |
| gmac | core_clk, reg_clk, rgmii_rxc, tx_clk | 190.69, 214.96, 179.53, 181.62 | 120, 67, 167, 167 |
| reg_block | core_clk, reg_clk, rx_clk 0 and 1, sram_clk | 143.33, 126.82, 340.83 and 303.49, 219.78 | 120, 67, 167, 167 |
| async_fifo | rd_clk, wr_clk | 244.20, 267.38 | 200, 200 |
| flash_unit | clk | 101.45 | 67 |

The link receiver's worst path (5.04 ns against 5.00) loads the lane
alignment's expected sequence, whose clear outside the search was an LSR
clear before and is now a LUT level in front of the flip-flop. With the
clears on the LSR pin the same unit reached 209.91 MHz (804c1b6). On the
card the link clocks meet on all four seeds of run 16 (150.47 to 204.08
MHz). The register block's core clock rose from 121.79 to 143.33 MHz, and
the MAC's receive clock fell from 181.52 to 179.53 MHz, still above its aim.

## First attempt, commit f3ce9df

The first `make release` of 1.1 ran on commit f3ce9df. Its place and route
did not finish, and the targets behind it were run from clean clones of
later commits that changed no RTL: `sim-long` on f3ce9df ("5 passed, 0
failed", runs/2026-12-21-rates-1.1.md), `netlist-smoke`, `four-state`,
`coverage` (95.5 %), `ooc` and `model` on 804c1b6, `unit-planted` on 3f25a88
(none missed), and the CI on 8db27f2 (runs/2026-12-21-ci-9.md).

### Synthesis and placement of f3ce9df

Synthesis gave 49,036 LUT4, 6,245 CCU2C, 792 distributed-RAM cells, 54,564
flip-flops and 180 EBR. After packing nextpnr needs 71,847 of 83,640 LUT
sites (85.9 %), against 68,458 (81.8 %) in release 1.0 and 69,065 in run 13.
The flash unit, the register block's flash window, status-6 replies and
wider error log, the MAC's reset-start and busy paths and the two-stage
engine account for the difference.

The static placer reached its last iteration on every seed within about ten
minutes and then entered its final strict legalisation of all 79,742 cells,
with 10.0 % of the logic cells still overlapping, against 8.7 % in run 13
and 9.4 % in an earlier one-seed run of the merged card with 77,667 cells,
both of which legalised. The legalisation had not finished on any seed after
110 minutes at full processor load, when it was stopped. Three further attempts did not
give a placement.

| Attempt | Reason | Result |
|---|---|---|
| HeAP placer, seeds 1 and 2 | other placer, same netlist | stops in its first legalisation: no legal place for a flip-flop of link 4 after 10,001 tries |
| HeAP with a higher try limit, with maximum density 0.80 and 0.95, and without control-set awareness | density or control sets as the cause | the same stop on the same cells |
| Synthesis with wide LUT multiplexers | fewer logic cells after packing | 71,852 logic cells, no gain |

HeAP stops at the same link 4 flip-flops on the netlist of run 13 as well,
which the static placer placed and routed, so that stop does not explain the
static legalisation. A synthesis without ABC9 gave the same 49,036 LUT4 and
71,847 logic sites, so the mapping does not offer the room either. The figures of the last
routed card remain those of run 13 (runs/2026-12-21-pnr-13.md): every clock
met on seeds 1 and 2, and the core clock at 99.31 to 102.49 MHz on all four
seeds, on the netlist without the flash unit and without the later MAC and
register changes.

Run 14 found the cause (runs/2026-12-21-pnr-14.md): not the density itself
but the 336 synchronous-clear nets that yosys had put on the flip-flops'
LSR pins, which split the flip-flops into 511 clock and LSR sets. The HeAP
stop named above is a flip-flop of such a set. With the clears moved into
LUTs every seed legalized within a minute, at 89 % of the logic cells.
