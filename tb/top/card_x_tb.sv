// ============================================================================
// card_x_tb.sv : four-state check of control outputs after reset
// ============================================================================
`timescale 1ps/1ps
module card_x_tb;

  logic         clk_ref;
  logic         board_reset_n;
  logic [5:0]   link_clk;
  logic [23:0]  link_data;
  wire  [5:0]   link_bp;
  wire  [2:0]   sram_clk;
  wire  [59:0]  sram_addr;
  wire  [107:0] sram_dq;
  wire  [2:0]   sram_ce_n;
  wire  [2:0]   sram_we_n;
  logic [1:0]   rgmii_rxc;
  logic [7:0]   rgmii_rxd;
  logic [1:0]   rgmii_rx_ctl;
  wire  [1:0]   rgmii_txc;
  wire  [7:0]   rgmii_txd;
  wire  [1:0]   rgmii_tx_ctl;
  wire  [1:0]   phy_mdc;
  wire  [1:0]   phy_mdio;
  wire  [1:0]   phy_reset_n;
  wire          flash_cs_n;
  wire          flash_mosi;
  wire          flash_wp_n;
  wire          flash_hold_n;
  wire          flash_reload_n;

  card_top dut (
    .clk_ref, .board_reset_n,
    .link_clk, .link_data, .link_bp,
    .sram_clk, .sram_addr, .sram_dq, .sram_ce_n, .sram_we_n,
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .flash_cs_n, .flash_mosi, .flash_miso(1'b1), .flash_wp_n, .flash_hold_n, .flash_reload_n,
    .geo_address_n(5'b11010), .geo_parity_n(1'b0)
  );

  pullup dq_pull [107:0] (sram_dq);
  pullup mdio_pull [1:0] (phy_mdio);

  // ==========================================================================
  // Clocks and idle inputs
  // ==========================================================================
  initial begin
    clk_ref = 1'b0;
    forever #(20000) clk_ref = ~clk_ref;
  end

  // link clocks with a TRAIN-free idle lane pattern
  initial begin
    link_clk = 6'h0;
    forever #(3333) link_clk = ~link_clk;
  end

  initial begin
    link_data = 24'h0;
    forever begin
      #(1667);
      link_data = ~link_data;
    end
  end

  initial begin
    rgmii_rxc = 2'b00;
    rgmii_rxd = 8'h00;
    rgmii_rx_ctl = 2'b00;
    forever #(4000) rgmii_rxc = ~rgmii_rxc;
  end

  // ==========================================================================
  // Check
  // ==========================================================================
  int    samples;
  int    unknown;
  int    unknown_count [12];
  string names [12] = '{"link_bp", "sram_clk", "sram_addr", "sram_ce_n", "sram_we_n",
                        "rgmii_txc", "rgmii_txd", "rgmii_tx_ctl", "phy_mdc", "phy_reset_n",
                        "flash_cs_n", "flash_mosi"};

  function automatic void check(int index, logic [127:0] value, int width);
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        unknown++;
        if (unknown_count[index] == 0)
          $display("%t unknown %s[%0d] = %b", $realtime, names[index], i, value[i]);
        unknown_count[index]++;
      end
  endfunction

  initial begin
    int settle_us;
    if (!$value$plusargs("settle_us=%d", settle_us)) settle_us = 60;
    board_reset_n = 1'b0;
    #(2us);
    board_reset_n = 1'b1;
    #(settle_us * 1us);
    repeat (2000) begin
      #(49999);
      samples++;
      check(0, 128'(link_bp), 6);
      check(1, 128'(sram_clk), 3);
      check(2, 128'(sram_addr), 60);
      check(3, 128'(sram_ce_n), 3);
      check(4, 128'(sram_we_n), 3);
      check(5, 128'(rgmii_txc), 2);
      check(6, 128'(rgmii_txd), 8);
      check(7, 128'(rgmii_tx_ctl), 2);
      check(8, 128'(phy_mdc), 2);
      check(9, 128'(phy_reset_n), 2);
      check(10, 128'(flash_cs_n), 1);
      check(11, 128'(flash_mosi), 1);
    end
    for (int i = 0; i < 12; i++)
      if (unknown_count[i] != 0) $display("%-14s %0d unknown bit samples", names[i], unknown_count[i]);
    $display("%0d samples, %0d unknown control bits", samples, unknown);
    $display("%0d passed, %0d failed", unknown == 0 ? 1 : 0, unknown == 0 ? 0 : 1);
    $finish;
  end

endmodule
