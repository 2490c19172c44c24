// ============================================================================
// dir_store_full_low.sv : directory that never raises store_full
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

  logic store_full_original;

  directory_original #(.LINK(LINK)) original (.*, .store_full(store_full_original));

  assign store_full = 1'b0;

endmodule
