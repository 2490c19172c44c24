# Units out of context, second round

`make ooc` was run on commit 73d0244 from a clean worktree (seed 1 of each
unit, static placer, every clock a third above its card clock, fabric
stand-ins for the pad cells). It took 7 min 10 s with two jobs. Every unit
meets every clock; the figures below are tools/timing_report.py's.

| Unit | Clock | Achieved MHz | Required MHz |
|---|---|---|---|
| link_receiver | link_clk | 205.76 | 200 |
| link_receiver | core_clk | 152.79 | 120 |
| input_handler | clk | 148.39 | 120 |
| write_path | core_clk | 248.45 | 120 |
| write_path | sram_clk | 182.72 | 167 |
| directory | clk | 141.28 | 120 |
| sram_ctrl | clk | 215.29 | 167 |
| request_engine | clk | 129.00 | 120 |
| reply_assembler | clk | 180.51 | 167 |
| gmac | rgmii_rxc | 180.86 | 167 |
| gmac | tx_clk | 188.08 | 167 |
| gmac | core_clk | 237.25 | 120 |
| gmac | reg_clk | 200.76 | 67 |
| reg_block | reg_clk | 125.31 | 67 |
| reg_block | core_clk | 125.09 | 120 |
| reg_block | sram_clk | 249.31 | 167 |
| reg_block | rx_clk[0] | 327.44 | 167 |
| reg_block | rx_clk[1] | 338.64 | 167 |
| async_fifo | wr_clk | 283.37 | 200 |
| async_fifo | rd_clk | 232.02 | 200 |

Against the first round (runs/2026-12-20-ooc.md) the reply assembler went
from under 1 % margin to 8 %, the MAC receive clock from 168.0 and 159.3 to
180.86 MHz, the directory from 127 to 141 MHz, and the register clock from
72.6 to 125.3 MHz. The margins of the request engine (7.5 %), the register
block's core clock (4 %) and the SRAM side of the write path (9 %) are well
under the third that the full die takes back, and the core-clock units are
the ones that miss on the card.

The input handler's last change (commit after 73d0244) was timed by itself
on three seeds at 167.8, 158.8 and 169.0 MHz (input handler section of the
specification); it is not in this table. Seeds other than 1 were run only for
the units whose sections give them.
