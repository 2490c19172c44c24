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
  wire          flash_cs_n;
  wire          flash_mosi;
  wire          flash_miso;
  wire          flash_wp_n;
  wire          flash_hold_n;
  wire          flash_reload_n;
  wire  [4:0]   geo_address_n;
  wire          geo_parity_n;

  card_top dut (
    .clk_ref, .board_reset_n,
    .link_clk, .link_data, .link_bp,
    .sram_clk, .sram_addr, .sram_dq, .sram_ce_n, .sram_we_n,
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n, .flash_hold_n, .flash_reload_n,
    .geo_address_n, .geo_parity_n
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
  // Configuration flash
  // ==========================================================================
  // Busy times of the flash are divided by 1000 (page program 0.4 us, sector
  // erase 45 us, block erase 150 us), so that updates fit the CI time.
  localparam real FLASH_TIME_SCALE = 1000.0;

  // SCK leaves the device through USRMCLK, which has no port on card_top, so
  // the flash clock is taken from the flash unit by hierarchical name.
  // The flattened netlist keeps no such name, so its smoke run has no flash
  // clock.
  wire flash_sck;
  // The flash clock leaves through USRMCLK, which has no port. Its model
  // keeps the pin level on MCLK, and the instance keeps its name in the
  // synthesized netlist, so both simulations take it from there.
  assign flash_sck = dut.flash_clock.MCLK;

  // Two flash parts that differ in unique ID, one of them on the pins
  wire [1:0] flash_part_miso;

  spi_flash_model #(.TIME_SCALE(FLASH_TIME_SCALE), .UNIQUE_ID(FLASH_UIDS[0])) flash_first (
    .sck(flash_sck), .cs_n(flash_cs_n || card_probe_pkg::flash_select != 0), .mosi(flash_mosi),
    .miso(flash_part_miso[0]), .wp_n(flash_wp_n), .hold_n(flash_hold_n)
  );

  spi_flash_model #(.TIME_SCALE(FLASH_TIME_SCALE), .UNIQUE_ID(FLASH_UIDS[1])) flash_second (
    .sck(flash_sck), .cs_n(flash_cs_n || card_probe_pkg::flash_select != 1), .mosi(flash_mosi),
    .miso(flash_part_miso[1]), .wp_n(flash_wp_n), .hold_n(flash_hold_n)
  );

  assign flash_miso = flash_part_miso[card_probe_pkg::flash_select];

  // PROGRAMN carries its own pull-up on the board
  pullup reload_pull (flash_reload_n);

  assign geo_address_n = card_probe_pkg::geo_address_pins;
  assign geo_parity_n  = card_probe_pkg::geo_parity_pin;

  always @(flash_reload_n)
    if (flash_reload_n === 1'b0) card_probe_pkg::reload_falls.push_back($realtime);
    else if (card_probe_pkg::reload_falls.size() > card_probe_pkg::reload_rises.size())
      card_probe_pkg::reload_rises.push_back($realtime);

  // requests of the cases and copies of the model's results
  task automatic flash_serve();
    import card_probe_pkg::*;
    case (flash_request)
      FLASH_WRITE:
        foreach (flash_bytes[i])
          if (flash_select == 0) flash_first.preload_byte(flash_address + 24'(i), flash_bytes[i]);
          else flash_second.preload_byte(flash_address + 24'(i), flash_bytes[i]);
      FLASH_READ: begin
        flash_bytes.delete();
        for (int i = 0; i < flash_length; i++)
          flash_bytes.push_back(flash_select == 0 ? flash_first.peek_byte(flash_address + 24'(i))
                                                  : flash_second.peek_byte(flash_address + 24'(i)));
      end
      FLASH_ERASE:
        if (flash_select == 0) flash_first.erase_range(flash_address, flash_length);
        else flash_second.erase_range(flash_address, flash_length);
      FLASH_SNAPSHOT: begin
        flash_snapshot.delete();
        if (flash_select == 0) foreach (flash_first.memory[a]) flash_snapshot[a] = flash_first.memory[a];
        else foreach (flash_second.memory[a]) flash_snapshot[a] = flash_second.memory[a];
      end
      default: ;
    endcase
    flash_request = FLASH_IDLE;
  endtask

  always begin
    #(50ns);
    if (card_probe_pkg::flash_request != card_probe_pkg::FLASH_IDLE) flash_serve();
    flash_first.allow_cut  = card_probe_pkg::flash_allow_cut;
    flash_second.allow_cut = card_probe_pkg::flash_allow_cut;
    card_probe_pkg::flash_errors        = flash_first.errors + flash_second.errors;
    card_probe_pkg::flash_cut_commands  = flash_first.cut_commands + flash_second.cut_commands;
    card_probe_pkg::flash_programs      = flash_first.programs + flash_second.programs;
    card_probe_pkg::flash_sector_erases = flash_first.sector_erases + flash_second.sector_erases;
    card_probe_pkg::flash_block_erases  = flash_first.block_erases + flash_second.block_erases;
    card_probe_pkg::flash_busy          = flash_first.busy || flash_second.busy;
  end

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
