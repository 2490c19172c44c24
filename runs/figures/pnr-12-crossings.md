| From | To | Routed delay ns | Bound ns | Result |
|---|---|---|---|---|
|  <async> | posedge core_clock | 7.75 |  | reset path, no bound |
|  <async> | posedge reg_clock | 6.86 |  | reset path, no bound |
|  <async> | posedge rgmii_rxc[0] | 6.29 |  | reset path, no bound |
|  <async> | posedge rgmii_rxc[1] | 6.79 |  | reset path, no bound |
|  <async> | posedge sram_clock | 8.65 |  | reset path, no bound |
| negedge sram_clock |  <async> | 7.98 |  | reset path, no bound |
| posedge core_clock |  <async> | 2.79 |  | reset path, no bound |
| posedge core_clock | posedge link_clk[0] | 1.88 | 6.67 | pass |
| posedge core_clock | posedge link_clk[1] | 1.16 | 6.67 | pass |
| posedge core_clock | posedge link_clk[2] | 1.89 | 6.67 | pass |
| posedge core_clock | posedge link_clk[3] | 1.66 | 6.67 | pass |
| posedge core_clock | posedge link_clk[4] | 1.59 | 6.67 | pass |
| posedge core_clock | posedge link_clk[5] | 1.25 | 6.67 | pass |
| posedge core_clock | posedge reg_clock | 2.40 | 11.11 | pass |
| posedge core_clock | posedge rgmii_rxc[0] | 3.55 | 8.00 | pass |
| posedge core_clock | posedge rgmii_rxc[1] | 2.88 | 8.00 | pass |
| posedge core_clock | posedge sram_clock | 4.78 | 8.00 | pass |
| posedge link_clk[0] | posedge core_clock | 1.43 | 6.67 | pass |
| posedge link_clk[1] | posedge core_clock | 1.71 | 6.67 | pass |
| posedge link_clk[2] | posedge core_clock | 1.19 | 6.67 | pass |
| posedge link_clk[3] | posedge core_clock | 2.54 | 6.67 | pass |
| posedge link_clk[4] | posedge core_clock | 2.33 | 6.67 | pass |
| posedge link_clk[5] | posedge core_clock | 2.15 | 6.67 | pass |
| posedge reg_clock |  <async> | 6.34 |  | reset path, no bound |
| posedge reg_clock | posedge core_clock | 3.80 | 11.11 | pass |
| posedge reg_clock | posedge rgmii_rxc[0] | 2.41 | 8.00 | pass |
| posedge reg_clock | posedge rgmii_rxc[1] | 2.58 | 8.00 | pass |
| posedge reg_clock | posedge sram_clock | 3.59 | 8.00 | pass |
| posedge rgmii_rxc[0] | posedge core_clock | 1.20 | 8.00 | pass |
| posedge rgmii_rxc[0] | posedge reg_clock | 1.56 | 8.00 | pass |
| posedge rgmii_rxc[0] | posedge sram_clock | 1.38 | 8.00 | pass |
| posedge rgmii_rxc[1] | posedge core_clock | 1.15 | 8.00 | pass |
| posedge rgmii_rxc[1] | posedge reg_clock | 2.20 | 8.00 | pass |
| posedge rgmii_rxc[1] | posedge sram_clock | 1.00 | 8.00 | pass |
| posedge sram_clock |  <async> | 5.67 |  | reset path, no bound |
| posedge sram_clock | posedge core_clock | 3.72 | 8.00 | pass |
| posedge sram_clock | posedge reg_clock | 1.97 | 8.00 | pass |
| posedge sram_clock | posedge rgmii_rxc[0] | 1.25 | 8.00 | pass |
| posedge sram_clock | posedge rgmii_rxc[1] | 1.25 | 8.00 | pass |
