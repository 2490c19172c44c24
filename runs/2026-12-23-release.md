# Release run on commit f97bc87

`make release` was run from a clean clone of commit f97bc87 with an empty
build folder. The commit holds the RTL of d27a56d, in which RESET_CONTROL
bit 7 waits for the management replies ahead of it
(runs/2026-12-23-reply-tail.md), and the top-level list with
`reset_reply_tail`. The three chains ran side by side on 15 cores from
04:07 to 06:51 (9825 s) and the run ended with "release: 1 of 12 targets failed",
the out-of-context target.

| Target | Result | Time |
|---|---|---|
| `sim-build`, `synth` | pass; 52,618 LUT4, 6,257 CCU2C, 54,728 flip-flops, 180 EBR | 1 min, 9 min |
| `sim-long` | "5 passed, 0 failed": 8.7 ms 100.00 kHz without XOFF, 9.1 ms 99.44 kHz with XOFF, 1 ms 100.00 kHz, `store_full` and `phy` pass; rate_9p7ms (94.58 kHz) and rate_10ms (91.90 kHz) failing as listed | 1 h 44 min |
| `unit-planted` | passes: every planted-fault table of the author and independent unit testbenches | 2 h 20 min |
| `test` (CI) | passes: 47 of 47 top-level cases, 4 of 4 planted faults, 257 port bits placed, 241 crossings and 143 pad captures in 73 rows with none unsafe | 22 min |
| `pnr` | passes: "release seed 4: met, other seeds met: 1, 2, 3", hold clean | 59 min |
| `images` | golden and update images, 1,838,037 bytes each, within the 4 MB slot | 10 s |
| `netlist-smoke` | smoke case passes on the synthesized netlist | 41 min |
| `coverage` | 4986 of 5171 RTL lines, 96.4 % (target 90 %) | 13 min |
| `ooc` | **fails**: link receiver's link clock 198.33 MHz against 200; every other unit and clock met (below) | 11 min |
| `model` | messages 793,283 states in 55 s, pipeline 3,327,944 states in 196 s, no error; all seven broken variants violate | 6 min |
| `four-state` | 2000 samples, 0 unknown control bits | 8 min |

## Place and route

nextpnr needed 75,457 of 83,640 logic cells (90 %). Every seed meets every
clock, and hold is clean on all four (121,076 checks each from the SDF,
worst slack +0.263 ns). The routed results, the timing report, the hold
report, the crossing table and the path table are the same as those of run
19, the `make pnr` of d27a56d (runs/2026-12-23-pnr-19.md), because the
netlist and the seeds are the same. The files were compared and do not
differ, so the figures of run 19 stand for this run.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 90 | 96.64 | 95.44 | 100.23 | 98.98 |
| SRAM and RGMII transmit | 125 | 131.42 | 131.53 | 130.36 | 128.07 |
| RX 0, RX 1 | 125 | 142.35, 135.15 | 141.56, 139.14 | 146.01, 137.61 | 145.29, 133.64 |
| links 0 to 5 | 150.01 | 167.42 to 193.39 | 167.34 to 187.27 | 170.56 to 183.99 | 162.81 to 188.25 |
| register | 50 | 80.79 | 81.89 | 85.16 | 79.94 |

Figures: runs/figures/pnr-19-timing.txt, pnr-19-hold.txt,
pnr-19-crossings.md, pnr-19-seed4-paths.md. Placement of seed 4:
runs/placement.png.

## Out of context

| Unit | Clock | Achieved MHz | Required MHz |
|---|---|---|---|
| link_receiver | core_clk, link_clk | 155.21, **198.33** | 120, 200 |
| input_handler | clk | 163.19 | 120 |
| write_path | core_clk, sram_clk | 223.21, 181.98 | 120, 167 |
| directory | clk | 148.37 | 120 |
| sram_ctrl | clk | 229.62 | 167 |
| request_engine | clk | 160.13 | 120 |
| reply_assembler | clk | 184.60 | 167 |
| gmac | core_clk, reg_clk, rgmii_rxc, tx_clk | 205.68, 203.62, 174.06, 181.03 | 120, 67, 167, 167 |
| reg_block | core_clk, reg_clk, rx_clk 0 and 1, sram_clk | 143.72, 114.00, 315.16 and 300.75, 257.00 | 120, 67, 167, 167 |
| async_fifo | rd_clk, wr_clk | 244.20, 267.38 | 200, 200 |
| flash_unit | clk | 101.45 | 67 |

The link receiver gives the same figure as on 1baecc5, because its RTL has
not changed since. Its worst path loads the lane alignment's expected
sequence through the clear that left the LSR pin (README, known issue 22).

## Rates

The 9.7 ms and 10 ms runs stay below their rates, 94.58 and 91.90 kHz
against 94.81 and 93.33 kHz on 1baecc5. Their only errors are the rate and
XOFF at the source on each link; no fragment is dropped and no request
goes unanswered. The RTL between the two runs changed the SRAM arbiter's
request path and the fixes at the pins, and the bench's shared random
stream differs too, so the 1.4 kHz at 10 ms was not traced to one cause.
