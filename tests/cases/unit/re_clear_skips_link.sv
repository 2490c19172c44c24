// ============================================================================
// re_clear_skips_link.sv : request engine whose clears never reach link 3
// ============================================================================
module request_engine #(parameter int PORT = 0) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          core_ready,
  input  rob_pkg::msg_word_t            msg_word,
  input  logic                          msg_valid,
  output logic                          msg_ready,
  output rob_pkg::dir_request_t [5:0]   request,
  output logic [5:0]                    request_valid,
  input  logic [5:0]                    request_ready,
  input  rob_pkg::dir_result_t [5:0]    result,
  input  logic [5:0]                    result_valid,
  output logic [5:0][7:0]               done_count,
  output rob_pkg::job_word_t            job_word,
  output logic                          job_valid,
  input  logic                          job_ready,
  input  rob_pkg::job_token_t           token,
  input  logic                          token_valid,
  output logic                          token_ready,
  input  logic                          job_path_reset,
  input  logic                          job_path_down,
  output logic [4:0]                    outstanding,
  output rob_pkg::port_events_t         events
);

  logic [5:0] valid_original;

  request_engine_original #(.PORT(PORT)) original (.*, .request_valid(valid_original));

  always_comb begin
    request_valid = valid_original;
    if (request[3].op == rob_pkg::DIR_CLEAR) request_valid[3] = 1'b0;
  end

endmodule
