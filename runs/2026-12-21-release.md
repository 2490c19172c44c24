# Release runs on commit 5ac02a7

The full-size targets of `make release` were run from a clean clone of
commit 5ac02a7 (RTL of 12fa572, with the planted-fault table of 5ac02a7).
After `make -j2 sim-build build/synth/card_top.json` the targets `sim-long`,
`pnr`, `netlist-smoke`, `coverage` and `ooc model unit-planted four-state`
were started side by side as separate make invocations. A first attempt,
one `make -k -j4 release` on 12fa572, was stopped after 18 minutes, because
the jobserver had not yet started the rate runs, and a planted-fault row
(M005) no longer matched its line. A second start of the side-by-side runs
filled the disk with old build folders of earlier work and was stopped;
the folders were removed and every target was started again, except
`coverage`, which had finished. The `test` target is the CI run of the
landing commit (runs/2026-12-21-ci-6.md).

| Target | Result | Time |
|---|---|---|
| `pnr` | passes: "release seed 1: met, other seeds met: 4"; hold clean on all four seeds | 34 min |
| `coverage` | 4341 of 4559 RTL lines, 95.2 % (target 90 %); the 30 CI cases pass on the coverage build | 12 min 40 s |
| `netlist-smoke` | smoke case passes on the synthesized netlist | 31 min (27 min build) |
| `model` | messages 793,283 states in 51 s, pipeline 3,327,944 states in 169 s, no error; all seven broken variants violate | 4 min |
| `ooc` | fails: the MAC's receive clock reached 166.92 MHz against 167 (seed 1); every other unit and clock meets | with `model` |
| `four-state` | 2000 samples, 0 unknown control bits (Icarus) | 5 min |
| `unit-planted` | 127 planted faults over the author and independent unit testbenches, every one caught | about 1 h 40 min |

## Place and route

Synthesis gave 46,766 LUT4, 5,994 CCU2C, 728 distributed-RAM cells, 52,021
flip-flops and 178 EBR, and nextpnr used 68,458 of 83,640 LUT sites (81 %)
and 39,276 slices. Every seed routed with router1.

| Clock | Target | Seed 1 (release) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 90 | 92.62 | **87.92** | **88.81** | 96.05 |
| SRAM and RGMII transmit | 125 | 132.91 | 138.95 | 133.21 | 133.78 |
| RX 0 | 125 | 143.82 | 145.29 | 138.68 | 141.78 |
| RX 1 | 125 | 139.76 | 142.67 | 142.51 | 140.49 |
| links 0 to 5 | 150.01 | 156.57 to 204.29 | 169.35 to 202.96 | 170.68 to 208.59 | 173.40 to 203.67 |
| register | 50 | 87.47 | 89.70 | 85.01 | 89.21 |
| hold, worst slack | 0 | +0.263 ns | +0.317 ns | +0.317 ns | +0.317 ns |

Hold was timed on 121,339 checks per seed from the SDF with none negative,
and nextpnr printed no hold violation. All 30 crossing paths of seed 1 lie
within their bounds. The bitstream packs from seed 1 without any allow-fail
option. The figures are runs/figures/pnr-release-timing.txt,
pnr-release-hold.txt and pnr-release-crossings.md, and runs/placement.png
is drawn from seed 1.

Seeds 2 and 3 miss the core clock by 2.3 % and 1.3 %, both inside the
request engines (runs/figures/pnr-release-seed3-paths.md): 11 to 18 levels
from the head of the job or token FIFO through the engine's decision logic,
with two hops of 29 to 53 tiles, and on seed 2 the engine's reset leaf with
a fanout of 459. The engine is also the unit with the least margin out of
context (129.00 MHz against 120).

## Out of context

| Unit | Clock | Achieved MHz | Required MHz |
|---|---|---|---|
| link_receiver | core_clk, link_clk | 156.84, 209.91 | 120, 200 |
| input_handler | clk | 167.84 | 120 |
| write_path | core_clk, sram_clk | 237.02, 183.42 | 120, 167 |
| directory | clk | 141.28 | 120 |
| sram_ctrl | clk | 215.29 | 167 |
| request_engine | clk | 129.00 | 120 |
| reply_assembler | clk | 190.26 | 167 |
| gmac | core_clk, reg_clk, rgmii_rxc, tx_clk | 225.23, 197.59, **166.92**, 182.38 | 120, 67, 167, 167 |
| reg_block | core_clk, reg_clk, rx_clk, sram_clk | 132.86, 124.21, 329.06 and 336.93, 263.30 | 120, 67, 167, 167 |
| async_fifo | rd_clk, wr_clk | 226.55, 286.86 | 200, 200 |

The MAC's receive-clock path runs from the frame parser's final hit to the
forwarder's plan through seven LUTs (5.99 ns). Seed 2 of the same netlist,
run by hand, met the receive clock at 173.16 MHz and missed the transmit
clock at 161.68 MHz, so the MAC is marginal at a third above 125 MHz on
both clocks, while the card meets both with 11 % margin or more.
