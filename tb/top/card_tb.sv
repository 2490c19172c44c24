// ============================================================================
// card_tb.sv : top-level testbench of card_top
// ============================================================================
`timescale 1ps/1ps
module card_tb;
  import card_tb_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic         clk_ref;
  wire          board_reset_n;
  wire  [5:0]   link_clk;
  wire  [23:0]  link_data;
  wire  [5:0]   link_bp;
  wire  [2:0]   sram_clk;
  wire  [59:0]  sram_addr;
  wire  [107:0] sram_dq;
  wire  [2:0]   sram_ce_n;
  wire  [2:0]   sram_we_n;
  wire  [1:0]   rgmii_rxc;
  wire  [7:0]   rgmii_rxd;
  wire  [1:0]   rgmii_rx_ctl;
  wire  [1:0]   rgmii_txc;
  wire  [7:0]   rgmii_txd;
  wire  [1:0]   rgmii_tx_ctl;
  wire  [1:0]   phy_mdc;
  wire  [1:0]   phy_mdio;
  wire  [1:0]   phy_reset_n;

  card_top dut (
    .clk_ref, .board_reset_n,
    .link_clk, .link_data, .link_bp,
    .sram_clk, .sram_addr, .sram_dq, .sram_ce_n, .sram_we_n,
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .phy_mdc, .phy_mdio, .phy_reset_n
  );

  // ==========================================================================
  // Board
  // ==========================================================================
  for (genvar n = 0; n < LINKS; n++) begin : links
    link_source #(.LINK(n)) source (
      .link_clk(link_clk[n]), .link_data(link_data[4 * n +: 4]), .link_bp(link_bp[n])
    );
  end

  pullup dq_pull [107:0] (sram_dq);
  pullup mdio_pull [1:0] (phy_mdio);

  for (genvar s = 0; s < SRAMS; s++) begin : srams
    sram_model #(.INDEX(s)) sram (
      .sram_clk(sram_clk[s]), .sram_addr(sram_addr[20 * s +: 20]), .sram_dq(sram_dq[36 * s +: 36]),
      .sram_ce_n(sram_ce_n[s]), .sram_we_n(sram_we_n[s])
    );
  end

  for (genvar p = 0; p < PORTS; p++) begin : phys
    rgmii_phy #(.PORT(p)) phy (
      .rgmii_rxc(rgmii_rxc[p]), .rgmii_rxd(rgmii_rxd[4 * p +: 4]), .rgmii_rx_ctl(rgmii_rx_ctl[p]),
      .rgmii_txc(rgmii_txc[p]), .rgmii_txd(rgmii_txd[4 * p +: 4]), .rgmii_tx_ctl(rgmii_tx_ctl[p])
    );
    mdio_phy #(.PORT(p)) management (
      .phy_mdc(phy_mdc[p]), .phy_mdio(phy_mdio[p]), .phy_reset_n(phy_reset_n[p])
    );
  end

  // 25 MHz oscillator, 30 ppm fast
  initial begin
    clk_ref = 1'b0;
    forever #(19999.4) clk_ref = ~clk_ref;
  end

  assign board_reset_n = tb_reset_n;

  // ==========================================================================
  // Page accounting
  // ==========================================================================
  `include "card_probes.svh"

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    card_bench_pkg::bench run = new();
    run.main();
  end

endmodule
