// ============================================================================
// gmac_first_lost.sv : MAC that loses the first flag of each message
// ============================================================================
module gmac #(parameter int PORT = 0) (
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

  rob_pkg::msg_word_t word;

  gmac_original #(.PORT(PORT)) original (
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .phy_mdc, .phy_mdio, .phy_reset_n, .rx_arst, .tx_clk, .tx_clk90, .tx_rst,
    .mac_address, .ip_address, .settings_ready, .core_clk, .core_rst, .core_ready, .core_in_reset,
    .sram_in_reset,
    .msg_word(word), .msg_valid,
    .msg_ready, .reg_clk, .reg_rst, .mgmt_word, .mgmt_valid, .mgmt_ready,
    .mgmt_reply_word, .mgmt_reply_valid, .mgmt_reply_ready, .mgmt_reply_drained,
    .mgmt_reply_in_reset, .reply_word,
    .reply_valid, .reply_ready, .rx_in_reset, .rx_events, .tx_events
  );

  always_comb begin
    msg_word = word;
    msg_word.first = 1'b0;
  end

endmodule
