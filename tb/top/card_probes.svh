// ============================================================================
// card_probes.svh : page-accounting, reset and pin-load probes
// ============================================================================
`ifndef PROBE_CORE_CLK
`define PROBE_CORE_CLK      dut.core_clock
`define PROBE_INPUT(n)      dut.link[n].handler
`define PROBE_DIRECTORY(n)  dut.directories[n].directory
`define PROBE_CORE_RESET    dut.core_rst
`define PROBE_SRAM_RESET    dut.sram_rst
`define PROBE_REG_RESET     dut.reg_rst
`define PROBE_REG_ARST      dut.reg_reset.arst
`define PROBE_RX_RESET(p)   dut.port[p].mac.rx_rst
`define PROBE_LINK_RESET(n) dut.link[n].receiver.link_rst_copy[0]
`define PROBE_REG_CLK       dut.reg_clock
`define PROBE_MGMT_VALID(p) dut.mgmt_valid[p]
`define PROBE_SETTINGS_READY dut.settings_ready
`endif

  int page_mismatch_cycles;
  int page_mismatch_runs;

`ifndef CARD_NO_PROBES
  for (genvar n = 0; n < LINKS; n++) begin : page_probes
    logic [10:0] free_level;
    logic [10:0] open_pages;
    logic [10:0] held_pages;
    logic        ready;
    int          run;

    assign free_level = `PROBE_INPUT(n).free_level;
    assign open_pages = `PROBE_INPUT(n).open_pages;
    assign held_pages = `PROBE_DIRECTORY(n).held_pages;
    assign ready      = `PROBE_INPUT(n).init_done && `PROBE_DIRECTORY(n).sweep_done;

    always @(posedge `PROBE_CORE_CLK) begin
      if (page_check_on && ready) begin
        page_checks++;
        if (32'(free_level) + 32'(open_pages) + 32'(held_pages) != PAGES) begin
          page_errors++;
          page_mismatch_cycles++;
          if (run == 0) page_mismatch_runs++;
          run++;
          if (page_mismatch_runs <= 10 && run == 1)
            $display("%t pages: link %0d free %0d + open %0d + held %0d != 1024", $realtime, n,
                     free_level, open_pages, held_pages);
        end else begin
          run = 0;
        end
      end
    end
  end
`endif

  // ==========================================================================
  // PHY reset pins
  // ==========================================================================
  always @(posedge board_reset_n) card_probe_pkg::board_released = $realtime;

  for (genvar p = 0; p < PORTS; p++) begin : phy_reset_probes
    always @(phy_reset_n[p]) begin
      card_probe_pkg::phy_reset_pins[p] = phy_reset_n[p];
      if (phy_reset_n[p] === 1'b0 && card_probe_pkg::board_released >= 0)
        card_probe_pkg::phy_reset_falls[p]++;
      if (phy_reset_n[p] === 1'b1 && card_probe_pkg::phy_reset_first_rise[p] < 0)
        card_probe_pkg::phy_reset_first_rise[p] = $realtime;
    end
  end

`ifndef CARD_NO_PROBES
  // ==========================================================================
  // Domain resets
  // ==========================================================================
  realtime core_asserted;
  realtime sram_asserted;

  always @(posedge `PROBE_CORE_RESET) core_asserted = $realtime;
  always @(posedge `PROBE_SRAM_RESET) sram_asserted = $realtime;
  always @(negedge `PROBE_CORE_RESET) begin
    realtime now;
    now = $realtime;
    card_probe_pkg::job_resets.push_back('{asserted: core_asserted, released: now});
  end
  always @(negedge `PROBE_SRAM_RESET) begin
    realtime now;
    now = $realtime;
    card_probe_pkg::job_resets.push_back('{asserted: sram_asserted, released: now});
  end
  always @(negedge `PROBE_REG_RESET) card_probe_pkg::register_released = $realtime;

  always @(`PROBE_SETTINGS_READY) begin
    card_probe_pkg::settings_ready_level = `PROBE_SETTINGS_READY;
    if (`PROBE_SETTINGS_READY === 1'b1) begin
      card_probe_pkg::settings_ready_rise = $realtime;
      card_probe_pkg::settings_ready_rises++;
    end
  end

  // The register-domain reset is forced at its synchronizer input, so it can
  // start at any point of a message; RESET_CONTROL bit 10 waits for the
  // server to be idle and is tested in the register unit testbench.
  always @(card_probe_pkg::register_reset_forced)
    if (card_probe_pkg::register_reset_forced) force `PROBE_REG_ARST = 1'b1;
    else release `PROBE_REG_ARST;

  // ==========================================================================
  // First receive clock edge after an RX reset
  // ==========================================================================
  for (genvar p = 0; p < PORTS; p++) begin : rx_first_probes
    bit was_in_reset;
    always @(`PROBE_RX_RESET(p)) card_probe_pkg::rx_reset_level[p] = `PROBE_RX_RESET(p);
    always @(posedge rgmii_rxc[p]) begin
      if (was_in_reset && !`PROBE_RX_RESET(p)) begin
        if (rgmii_rx_ctl[p] === 1'b1) card_probe_pkg::rx_first_hits[p]++;
        else card_probe_pkg::rx_first_misses[p]++;
      end
      was_in_reset = `PROBE_RX_RESET(p);
    end
  end

  // ==========================================================================
  // First register clock edge after a register-domain reset
  // ==========================================================================
  // The edge is the first one at which the register block samples its reset
  // low, and the management word must be valid at the FIFO read side then.
  for (genvar p = 0; p < PORTS; p++) begin : mgmt_first_probes
    bit was_in_reset;
    always @(`PROBE_MGMT_VALID(p)) card_probe_pkg::mgmt_valid_level[p] = `PROBE_MGMT_VALID(p);
    always @(posedge `PROBE_REG_CLK) begin
      if (was_in_reset && !`PROBE_REG_RESET && card_probe_pkg::mgmt_first_armed[p]) begin
        if (`PROBE_MGMT_VALID(p) === 1'b1) card_probe_pkg::mgmt_first_hits[p]++;
        else card_probe_pkg::mgmt_first_misses[p]++;
        card_probe_pkg::mgmt_first_armed[p] = 0;
      end
      was_in_reset = `PROBE_REG_RESET;
    end
  end

  // ==========================================================================
  // First link clock edge after a link reset
  // ==========================================================================
  // The lanes carry the source stream on every edge, so the first edge after
  // the release is an access whenever the source is sending.
  for (genvar n = 0; n < LINKS; n++) begin : link_first_probes
    bit was_in_reset;
    always @(posedge link_clk[n]) begin
      if (was_in_reset && !`PROBE_LINK_RESET(n) && card_probe_pkg::link_first_armed[n]) begin
        if (!$isunknown(link_data[4 * n +: 4])) card_probe_pkg::link_first_hits[n]++;
        else card_probe_pkg::link_first_misses[n]++;
        card_probe_pkg::link_first_armed[n] = 0;
      end
      was_in_reset = `PROBE_LINK_RESET(n);
    end
  end
`endif

  // ==========================================================================
  // Pin loads
  // ==========================================================================
  // The SRAM counts follow the model, which samples its pins after the trace.
  for (genvar s = 0; s < SRAMS; s++) begin : sram_load
    always @(posedge srams[s].sram.clk_pin) begin
      sram_cycles[s]++;
      sram_reads[s] = srams[s].sram.reads;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : rgmii_load
    bit sending;
    bit receiving;

    always @(posedge rgmii_txc[p]) begin
      if (rgmii_tx_ctl[p]) rgmii_tx_bytes[p]++;
      if (rgmii_tx_ctl[p] && !sending) rgmii_tx_frames[p]++;
      sending = rgmii_tx_ctl[p];
    end

    always @(posedge rgmii_rxc[p]) begin
      if (rgmii_rx_ctl[p]) rgmii_rx_bytes[p]++;
      if (rgmii_rx_ctl[p] && !receiving) rgmii_rx_frames[p]++;
      receiving = rgmii_rx_ctl[p];
    end
  end
