// ============================================================================
// re_found_dropped.sv : request engine that reports a found fragment absent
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

  rob_pkg::job_word_t job_original;
  int                 word_index;
  logic [2:0]         kind;

  request_engine_original #(.PORT(PORT)) original (.*, .job_word(job_original));

  // Word 8 of a fragment job is its link record L0.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_index <= 0;
    end else if (job_valid && job_ready) begin
      word_index <= job_original.last ? 0 : word_index + 1;
      if (word_index == 0) kind <= job_original.data[31:29];
    end
  end

  always_comb begin
    job_word = job_original;
    if (word_index == 8 && kind == 3'd0) job_word.data[31] = 1'b0;
  end

endmodule
