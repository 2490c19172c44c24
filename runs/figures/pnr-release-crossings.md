| From | To | Routed delay ns | Bound ns | Result |
|---|---|---|---|---|
|  <async> | posedge core_clock | 6.69 |  | reset path, no bound |
|  <async> | posedge reg_clock | 6.49 |  | reset path, no bound |
|  <async> | posedge rgmii_rxc[0] | 6.76 |  | reset path, no bound |
|  <async> | posedge rgmii_rxc[1] | 6.23 |  | reset path, no bound |
|  <async> | posedge sram_clock | 7.98 |  | reset path, no bound |
| negedge sram_clock |  <async> | 7.32 |  | reset path, no bound |
| posedge core_clock |  <async> | 3.85 |  | reset path, no bound |
| posedge core_clock | posedge link_clk[0] | 2.12 | 6.67 | pass |
| posedge core_clock | posedge link_clk[1] | 1.17 | 6.67 | pass |
| posedge core_clock | posedge link_clk[2] | 1.32 | 6.67 | pass |
| posedge core_clock | posedge link_clk[3] | 1.41 | 6.67 | pass |
| posedge core_clock | posedge link_clk[4] | 1.17 | 6.67 | pass |
| posedge core_clock | posedge link_clk[5] | 1.61 | 6.67 | pass |
| posedge core_clock | posedge reg_clock | 1.89 | 11.11 | pass |
| posedge core_clock | posedge rgmii_rxc[0] | 3.23 | 8.00 | pass |
| posedge core_clock | posedge rgmii_rxc[1] | 2.79 | 8.00 | pass |
| posedge core_clock | posedge sram_clock | 4.17 | 8.00 | pass |
| posedge link_clk[0] | posedge core_clock | 2.54 | 6.67 | pass |
| posedge link_clk[1] | posedge core_clock | 1.58 | 6.67 | pass |
| posedge link_clk[2] | posedge core_clock | 1.41 | 6.67 | pass |
| posedge link_clk[3] | posedge core_clock | 1.63 | 6.67 | pass |
| posedge link_clk[4] | posedge core_clock | 2.05 | 6.67 | pass |
| posedge link_clk[5] | posedge core_clock | 1.66 | 6.67 | pass |
| posedge reg_clock |  <async> | 5.68 |  | reset path, no bound |
| posedge reg_clock | posedge core_clock | 2.92 | 11.11 | pass |
| posedge reg_clock | posedge rgmii_rxc[0] | 2.46 | 8.00 | pass |
| posedge reg_clock | posedge rgmii_rxc[1] | 2.53 | 8.00 | pass |
| posedge reg_clock | posedge sram_clock | 2.95 | 8.00 | pass |
| posedge rgmii_rxc[0] | posedge core_clock | 1.16 | 8.00 | pass |
| posedge rgmii_rxc[0] | posedge reg_clock | 1.73 | 8.00 | pass |
| posedge rgmii_rxc[0] | posedge sram_clock | 1.40 | 8.00 | pass |
| posedge rgmii_rxc[1] | posedge core_clock | 1.18 | 8.00 | pass |
| posedge rgmii_rxc[1] | posedge reg_clock | 1.20 | 8.00 | pass |
| posedge rgmii_rxc[1] | posedge sram_clock | 1.22 | 8.00 | pass |
| posedge sram_clock |  <async> | 5.21 |  | reset path, no bound |
| posedge sram_clock | posedge core_clock | 4.21 | 8.00 | pass |
| posedge sram_clock | posedge reg_clock | 2.06 | 8.00 | pass |
| posedge sram_clock | posedge rgmii_rxc[0] | 2.37 | 8.00 | pass |
| posedge sram_clock | posedge rgmii_rxc[1] | 1.96 | 8.00 | pass |
