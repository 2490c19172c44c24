// ============================================================================
// dir_tag_ignored.sv : directory that compares only the 12-bit key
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

  rob_pkg::dir_insert_t        insert_key_only;
  rob_pkg::dir_request_t [1:0] request_key_only;

  directory_original #(.LINK(LINK)) original (.*, .insert(insert_key_only), .request(request_key_only));

  always_comb begin
    insert_key_only             = insert;
    insert_key_only.l1id[31:12] = '0;
    request_key_only            = request;
    for (int p = 0; p < 2; p++) request_key_only[p].l1id[31:12] = '0;
  end

endmodule
