// ============================================================================
// gmac.sv : gigabit RGMII MAC with ARP, ICMP echo and UDP
// ============================================================================
// Both ports are built alike, so PORT only names the instance.
/* verilator lint_off UNUSEDPARAM */
module gmac #(parameter int PORT = 0) (
/* verilator lint_on UNUSEDPARAM */
  input  logic                  rgmii_rxc,
  input  logic [3:0]            rgmii_rxd,
  input  logic                  rgmii_rx_ctl,
  output logic                  rgmii_txc,
  output logic [3:0]            rgmii_txd,
  output logic                  rgmii_tx_ctl,
  output logic                  phy_mdc,
  inout  wire                   phy_mdio,
  output logic                  phy_reset_n,
  input  logic                  rx_arst,
  input  logic                  tx_clk,
  input  logic                  tx_clk90,
  input  logic                  tx_rst,
  input  logic [47:0]           mac_address,
  input  logic [31:0]           ip_address,
  input  logic                  settings_ready,
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  core_ready,
  input  logic                  core_in_reset,
  input  logic                  sram_in_reset,
  output rob_pkg::msg_word_t    msg_word,
  output logic                  msg_valid,
  input  logic                  msg_ready,
  input  logic                  reg_clk,
  input  logic                  reg_rst,
  output rob_pkg::msg_word_t    mgmt_word,
  output logic                  mgmt_valid,
  input  logic                  mgmt_ready,
  input  rob_pkg::msg_word_t    mgmt_reply_word,
  input  logic                  mgmt_reply_valid,
  output logic                  mgmt_reply_ready,
  output logic                  mgmt_reply_drained,
  output logic                  mgmt_reply_in_reset,
  input  rob_pkg::msg_word_t    reply_word,
  input  logic                  reply_valid,
  output logic                  reply_ready,
  output logic                  rx_in_reset,
  output logic [6:0]            rx_events,
  output logic [3:0]            tx_events
);
  import rob_pkg::*;

  localparam int DEPTH_LOG2 = 9;
  localparam int MDC_HALF   = 25;

  // ==========================================================================
  // Receive clock domain reset
  // ==========================================================================
  logic rx_rst;

  reset_sync rx_reset (.clk(rgmii_rxc), .arst(rx_arst), .rst(rx_rst));

  assign rx_in_reset = rx_rst;

  // ==========================================================================
  // RGMII receive capture
  // ==========================================================================
  // The PHY is assumed to delay rgmii_rxc by about 2 ns (internal delay
  // mode), so data is sampled without an input delay element.
  logic [4:0] rise_sample;
  logic [4:0] fall_sample;
  logic [4:0] pad_in;

  assign pad_in = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_rx_ddr
    IDDRX1F rx_ddr (
      .D(pad_in[i]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rise_sample[i]), .Q1(fall_sample[i]));
  end

  logic [7:0] rx_byte, pin_byte;
  logic       rx_dv, pin_dv;
  logic       rx_err, pin_err;
  logic       rx_sfd, rx_preamble;

  // Two stages, so the placer can bridge the distance from the pins to the
  // parser without the captured byte driving its wide fanout directly. The
  // delimiter and preamble tests are made on the first stage, which keeps
  // them off the parser's frame-start path.
  always_ff @(posedge rgmii_rxc or posedge rx_rst)
    if (rx_rst) begin
      pin_dv <= 1'b0;
      rx_dv  <= 1'b0;
      rx_sfd <= 1'b0;
    end else begin
      pin_dv <= rise_sample[4];
      rx_dv  <= pin_dv;
      rx_sfd <= pin_dv && pin_byte == mac_pkg::SFD_BYTE;
    end

  always_ff @(posedge rgmii_rxc) begin
    pin_byte    <= {fall_sample[3:0], rise_sample[3:0]};
    pin_err     <= rise_sample[4] ^ fall_sample[4];
    rx_byte     <= pin_byte;
    rx_err      <= pin_err;
    rx_preamble <= pin_byte == mac_pkg::PREAMBLE_BYTE;
  end

  // ==========================================================================
  // Port addresses in the receive and transmit domains
  // ==========================================================================
  logic [80:0] rx_address;
  logic [79:0] tx_address;

  // ARP and ICMP requests are answered only with the settings ready, which
  // arrive in the same word as the addresses.
  config_bridge #(.WIDTH(81)) rx_address_bridge (
    .src_clk(reg_clk), .src_rst(reg_rst), .src_value({settings_ready, mac_address, ip_address}),
    .dst_clk(rgmii_rxc), .dst_rst(rx_rst), .dst_value(rx_address));

  config_bridge #(.WIDTH(80)) tx_address_bridge (
    .src_clk(reg_clk), .src_rst(reg_rst), .src_value({mac_address, ip_address}),
    .dst_clk(tx_clk), .dst_rst(tx_rst), .dst_value(tx_address));

  // ==========================================================================
  // Receive path
  // ==========================================================================
  logic [2:0]              rx_fifo_valid;
  msg_word_t               rx_fifo_data;
  logic [2:0]              rx_fifo_ready;
  logic [2:0][DEPTH_LOG2:0] rx_fifo_level;
  logic [2:0]              rx_fifo_in_reset;

  logic        path_back;
  logic        core_begin;
  logic        sram_begin;
  logic        free_valid;
  logic [4:0]  free_slot;
  logic        free_generation;
  logic        journal_full;
  logic        commit_entry;
  logic [4:0]  commit_slot;
  logic        commit_generation;
  logic        commit_lost;
  logic        record_write;
  logic [7:0]  record_write_address;
  logic [31:0] record_write_data;
  logic [7:0]  record_read_address;
  logic [31:0] record_read_data;
  logic        job_valid;
  logic [4:0]  job_slot;
  logic        job_generation;
  logic        job_done;

  mac_rx #(.FIFO_DEPTH_LOG2(DEPTH_LOG2)) receive (
    .clk           (rgmii_rxc),
    .rst           (rx_rst),
    .rx_byte       (rx_byte),
    .rx_dv         (rx_dv),
    .rx_err        (rx_err),
    .rx_sfd        (rx_sfd),
    .rx_preamble   (rx_preamble),
    .own_mac       (rx_address[79:32]),
    .own_ip        (rx_address[31:0]),
    .answer_enable (rx_address[80]),
    .fifo_valid    (rx_fifo_valid),
    .fifo_data     (rx_fifo_data),
    .fifo_ready    (rx_fifo_ready),
    .fifo_level    (rx_fifo_level),
    .fifo_in_reset (rx_fifo_in_reset),
    .path_back            (path_back),
    .core_begin           (core_begin),
    .sram_begin           (sram_begin),
    .free_valid           (free_valid),
    .free_slot            (free_slot),
    .free_generation      (free_generation),
    .journal_full         (journal_full),
    .commit_entry         (commit_entry),
    .commit_slot          (commit_slot),
    .commit_generation    (commit_generation),
    .commit_lost          (commit_lost),
    .record_write         (record_write),
    .record_write_address (record_write_address),
    .record_write_data    (record_write_data),
    .record_read_address  (record_read_address),
    .record_read_data     (record_read_data),
    .job_valid            (job_valid),
    .job_slot             (job_slot),
    .job_generation       (job_generation),
    .job_done             (job_done),
    .events        (rx_events)
  );

  // ==========================================================================
  // Request journal
  // ==========================================================================
  // The journal outlives core and SRAM-domain resets, so its transmit side
  // is reset with the receive domain only.
  logic       journal_tx_rst;
  logic       check_request;
  logic       check_queued;
  logic [6:0] check_tag;
  logic       check_answer_valid;
  logic       check_accept;
  logic [6:0] check_answer_tag;
  logic       close_valid;
  logic [6:0] close_tag;
  logic       close_full;
  logic       lost_valid;
  logic [6:0] lost_tag;
  logic       journal_answer;

  reset_sync journal_tx_reset (.clk(tx_clk), .arst(rx_arst), .rst(journal_tx_rst));

  mac_journal journal (
    .clk                  (rgmii_rxc),
    .rst                  (rx_rst),
    .core_ready           (core_ready),
    .core_in_reset        (core_in_reset),
    .sram_in_reset        (sram_in_reset),
    .path_back            (path_back),
    .core_begin           (core_begin),
    .sram_begin           (sram_begin),
    .free_valid           (free_valid),
    .free_slot            (free_slot),
    .free_generation      (free_generation),
    .full                 (journal_full),
    .commit               (commit_entry),
    .commit_slot          (commit_slot),
    .commit_generation    (commit_generation),
    .commit_lost          (commit_lost),
    .record_write         (record_write),
    .record_write_address (record_write_address),
    .record_write_data    (record_write_data),
    .record_read_address  (record_read_address),
    .record_read_data     (record_read_data),
    .job_valid            (job_valid),
    .job_slot             (job_slot),
    .job_generation       (job_generation),
    .job_done             (job_done),
    .tx_clk               (tx_clk),
    .tx_port_rst          (journal_tx_rst),
    .check_request        (check_request),
    .check_queued         (check_queued),
    .check_tag            (check_tag),
    .check_answer_valid   (check_answer_valid),
    .check_accept         (check_accept),
    .check_answer_tag     (check_answer_tag),
    .close_valid          (close_valid),
    .close_tag            (close_tag),
    .close_full           (close_full),
    .lost_valid           (lost_valid),
    .lost_tag             (lost_tag),
    .journal_answer       (journal_answer));

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(DEPTH_LOG2)) message_fifo (
    .wr_clk(rgmii_rxc), .wr_rst(rx_rst), .wr_valid(rx_fifo_valid[0]), .wr_data(rx_fifo_data),
    .wr_ready(rx_fifo_ready[0]), .wr_level(rx_fifo_level[0]), .wr_in_reset(rx_fifo_in_reset[0]),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(msg_valid), .rd_data(msg_word),
    .rd_ready(msg_ready), .rd_level(), .rd_in_reset());

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(DEPTH_LOG2)) management_fifo (
    .wr_clk(rgmii_rxc), .wr_rst(rx_rst), .wr_valid(rx_fifo_valid[1]), .wr_data(rx_fifo_data),
    .wr_ready(rx_fifo_ready[1]), .wr_level(rx_fifo_level[1]), .wr_in_reset(rx_fifo_in_reset[1]),
    .rd_clk(reg_clk), .rd_rst(reg_rst), .rd_valid(mgmt_valid), .rd_data(mgmt_word),
    .rd_ready(mgmt_ready), .rd_level(), .rd_in_reset());

  msg_word_t control_word;
  logic      control_valid;
  logic      control_ready;

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(DEPTH_LOG2)) control_fifo (
    .wr_clk(rgmii_rxc), .wr_rst(rx_rst), .wr_valid(rx_fifo_valid[2]), .wr_data(rx_fifo_data),
    .wr_ready(rx_fifo_ready[2]), .wr_level(rx_fifo_level[2]), .wr_in_reset(rx_fifo_in_reset[2]),
    .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_valid(control_valid), .rd_data(control_word),
    .rd_ready(control_ready), .rd_level(), .rd_in_reset());

  // ==========================================================================
  // Management replies
  // ==========================================================================
  msg_word_t             answer_word;
  logic                  answer_valid;
  logic                  answer_ready;
  logic [DEPTH_LOG2:0]   answer_level;
  logic                  answer_in_reset;
  logic [DEPTH_LOG2:0]   answer_write_level;

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(DEPTH_LOG2)) answer_fifo (
    .wr_clk(reg_clk), .wr_rst(reg_rst), .wr_valid(mgmt_reply_valid), .wr_data(mgmt_reply_word),
    .wr_ready(mgmt_reply_ready), .wr_level(answer_write_level), .wr_in_reset(mgmt_reply_in_reset),
    .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_valid(answer_valid), .rd_data(answer_word),
    .rd_ready(answer_ready), .rd_level(answer_level), .rd_in_reset(answer_in_reset));

  assign mgmt_reply_drained = answer_write_level == 0;

  // ==========================================================================
  // Transmit path
  // ==========================================================================
  logic [7:0] tx_byte;
  logic       tx_en;

  mac_tx #(.LEVEL_BITS(DEPTH_LOG2 + 1)) transmit (
    .clk           (tx_clk),
    .rst           (tx_rst),
    .own_mac       (tx_address[79:32]),
    .own_ip        (tx_address[31:0]),
    .control_word  (control_word),
    .control_valid (control_valid),
    .control_ready (control_ready),
    .mgmt_word     (answer_word),
    .mgmt_valid    (answer_valid),
    .mgmt_ready    (answer_ready),
    .mgmt_level    (answer_level),
    .mgmt_in_reset (answer_in_reset),
    .reply_word    (reply_word),
    .reply_valid   (reply_valid),
    .reply_ready   (reply_ready),
    .check_request      (check_request),
    .check_queued       (check_queued),
    .check_tag          (check_tag),
    .check_answer_valid (check_answer_valid),
    .check_accept       (check_accept),
    .check_answer_tag   (check_answer_tag),
    .close_valid        (close_valid),
    .close_tag          (close_tag),
    .close_full         (close_full),
    .lost_valid         (lost_valid),
    .lost_tag           (lost_tag),
    .journal_answer     (journal_answer),
    .tx_byte       (tx_byte),
    .tx_en         (tx_en),
    .events        (tx_events)
  );

  // ==========================================================================
  // RGMII transmit
  // ==========================================================================
  logic [4:0] first_half;
  logic [4:0] second_half;
  logic [4:0] pad_out;

  assign first_half  = {tx_en, tx_byte[3:0]};
  assign second_half = {tx_en, tx_byte[7:4]};

  for (genvar i = 0; i < 5; i++) begin : g_tx_ddr
    ODDRX1F tx_ddr (
      .SCLK(tx_clk), .RST(1'b0), .D0(first_half[i]), .D1(second_half[i]), .Q(pad_out[i]));
  end

  assign rgmii_txd    = pad_out[3:0];
  assign rgmii_tx_ctl = pad_out[4];

  // The forwarded clock runs a quarter period behind the data, so its edges
  // sit in the middle of the data eye at the PHY without a PHY delay.
  ODDRX1F tx_clock_ddr (
    .SCLK(tx_clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

  // ==========================================================================
  // PHY management and reset
  // ==========================================================================
  // MDIO is never driven and stays an input, so the PHY runs on its strapped
  // configuration while MDC idles at 2.5 MHz.
  logic [4:0] mdc_count;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      mdc_count   <= '0;
      phy_mdc     <= 1'b0;
      phy_reset_n <= 1'b0;
    end else begin
      phy_reset_n <= 1'b1;
      if (mdc_count == 5'(MDC_HALF - 1)) begin
        mdc_count <= '0;
        phy_mdc   <= ~phy_mdc;
      end else begin
        mdc_count <= mdc_count + 1'b1;
      end
    end

endmodule
