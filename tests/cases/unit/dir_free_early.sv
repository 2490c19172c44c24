// ============================================================================
// dir_free_early.sv : directory that frees deferred pages eight lookups early
// ============================================================================
module directory #(parameter int LINK = 0) (
  input  logic                          clk,
  input  logic                          rst,
  input  rob_pkg::dir_insert_t          insert,
  input  logic [3:0][9:0]               insert_pages,
  input  logic                          insert_valid,
  output logic                          insert_ready,
  input  rob_pkg::dir_request_t [1:0]   request,
  input  logic [1:0]                    request_valid,
  output logic [1:0]                    request_ready,
  output rob_pkg::dir_result_t [1:0]    result,
  output logic [1:0]                    result_valid,
  input  logic [1:0][7:0]               done_count,
  input  logic [10:0]                   free_level,
  output logic [9:0]                    free_page,
  output logic                          free_valid,
  input  logic                          orphan_release,
  output logic [10:0]                   held_pages,
  output logic [9:0]                    collisions_used,
  output logic                          sweep_done,
  output logic                          store_full,
  output logic                          held_slot
);

  logic [1:0][7:0] done_ahead;

  directory_original #(.LINK(LINK)) original (.*, .done_count(done_ahead));

  always_comb for (int p = 0; p < 2; p++) done_ahead[p] = done_count[p] + 8'd8;

endmodule
