// ============================================================================
// flush_skid.sv : skid stage with registered ready and flush
// ============================================================================
module flush_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             accept_next,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);
  logic             spare_valid;
  logic             spare_next;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             advance;

  assign take    = in_valid && in_ready;
  assign advance = out_ready || !out_valid;

  // A flush drops the held words and a word taken in the same cycle. in_ready
  // is loaded from accept_next, so the source must give the next cycle's
  // permission one cycle ahead.
  assign spare_next = !flush && !advance && (spare_valid || take);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      spare_valid <= spare_next;
      in_ready    <= accept_next && !spare_next;
      if (flush)        out_valid <= 1'b0;
      else if (advance) out_valid <= spare_valid || take;
    end

  // The spare is loaded whenever it is empty and the output stalls, so its
  // enable does not wait for in_valid from the far unit.
  always_ff @(posedge clk) begin
    if (advance)                  out_data   <= spare_valid ? spare_data : in_data;
    if (!spare_valid && !advance) spare_data <= in_data;
  end
endmodule
