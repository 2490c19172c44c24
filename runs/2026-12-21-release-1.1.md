# Release 1.1 runs on commit f3ce9df

`make release` was started from a clean clone of commit f3ce9df, whose RTL,
constraints and flow are those of the landing commit. Its three chains ran
side by side. The unit chain (`unit-planted`, then `test`) was stopped after
the first minutes, because the unit testbenches of the register block and
the MAC in that commit had not yet taken the merged RTL. Both targets were
run again from clean clones of later commits that change only testbenches,
tools and documents. The netlist chain waits on `pnr`, which did not finish
(below), so `netlist-smoke`, `four-state`, `coverage`, `ooc` and `model`
were also run from a clean clone of 804c1b6, whose testbench takes the flash
clock from the USRMCLK model, so that the netlist simulation has it too.

| Target | Commit | Result | Time |
|---|---|---|---|
| `sim-build`, `synth` | f3ce9df | pass | 39 s, 11 min |
| `sim-long` | f3ce9df | "5 passed, 0 failed", rate_9p7ms and rate_10ms failing as listed (runs/2026-12-21-rates-1.1.md) | 1 h 42 min |
| `pnr` | f3ce9df | **did not finish**: every seed still in the placer's final legalisation when stopped after 110 minutes | stopped |
| `images` | f3ce9df | not run, no routed design | |
| `netlist-smoke` | 804c1b6 | smoke case passes on the synthesized netlist | 52 min with `four-state` (30 min build) |
| `four-state` | 804c1b6 | 2000 samples, 0 unknown control bits | |
| `coverage` | 804c1b6 | 4919 of 5150 RTL lines, 95.5 % (target 90 %) | |
| `ooc` | 804c1b6 | every unit and clock met (table below) | |
| `model` | 804c1b6 | messages 793,283 states in 48 s, pipeline 3,327,944 states in 183 s, no error; all seven broken variants violate | |
| `unit-planted` | 3f25a88 | passes, none missed: datapath 16 of 16, directory 10, MAC and registers 50 of 50 (four rows side by side), engine and assembler 17, age-out 13, link 9, flash 11, and the rows of the independent testbenches | 1 h 50 min |
| `test` (CI) | 8db27f2 | passes, `ci: 1 passed, 0 failed` (runs/2026-12-21-ci-9.md) | 17 min |

## Synthesis and placement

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

## Out of context

| Unit | Clock | Achieved MHz | Required MHz |
|---|---|---|---|
| link_receiver | core_clk, link_clk | 156.84, 209.91 | 120, 200 |
| input_handler | clk | 168.92 | 120 |
| write_path | core_clk, sram_clk | 237.02, 183.42 | 120, 167 |
| directory | clk | 141.28 | 120 |
| sram_ctrl | clk | 215.29 | 167 |
| request_engine | clk | 159.36 | 120 |
| reply_assembler | clk | 187.48 | 167 |
| gmac | core_clk, reg_clk, rgmii_rxc, tx_clk | 256.87, 212.18, 181.52, 182.65 | 120, 67, 167, 167 |
| reg_block | core_clk, reg_clk, rx_clk, sram_clk | 121.79, 125.00, 337.61 and 335.12, 240.73 | 120, 67, 167, 167 |
| async_fifo | rd_clk, wr_clk | 226.55, 286.86 | 200, 200 |
| flash_unit | clk | 96.48 | 67 |

The register block's core clock has 1.5 % to spare out of context, down from
132.86 MHz in release 1.0, and the input handler stays below its own aim of
170 MHz.
