// ============================================================================
// two_clocks.sv : small two-clock design for the crossing check
// ============================================================================
module two_clocks (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       reset_n,
  input  logic       start,
  input  logic [7:0] value,
  output logic [7:0] seen,
  output logic       flag,
  output logic [3:0] count
);
  logic rst_a, rst_b;

  reset_sync reset_a (.clk(clk_a), .arst(!reset_n), .rst(rst_a));
  reset_sync reset_b (.clk(clk_b), .arst(!reset_n), .rst(rst_b));

  // ==========================================================================
  // Source side
  // ==========================================================================
  logic       start_a, level_a, other_a, push;
  logic [7:0] value_a;

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) begin
      start_a <= 1'b0;
      value_a <= '0;
    end else begin
      start_a <= start;
      value_a <= value;
    end

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) begin
      level_a <= 1'b0;
      other_a <= 1'b0;
      push    <= 1'b0;
    end else begin
      level_a <= start_a;
      other_a <= !start_a;
      push    <= start_a;
    end

  // ==========================================================================
  // Crossings
  // ==========================================================================
  logic       level_b;
  logic       fifo_valid;
  logic [7:0] fifo_data;

`ifdef PLANT_LOGIC
  sync_bit level_sync (.clk(clk_b), .rst(rst_b), .d(level_a && other_a), .q(level_b));
`else
  sync_bit level_sync (.clk(clk_b), .rst(rst_b), .d(level_a), .q(level_b));
`endif

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) words (
    .wr_clk(clk_a), .wr_rst(rst_a), .wr_valid(push), .wr_data(value_a),
    .wr_ready(), .wr_level(), .wr_in_reset(),
    .rd_clk(clk_b), .rd_rst(rst_b), .rd_valid(fifo_valid), .rd_data(fifo_data),
    .rd_ready(1'b1), .rd_level(), .rd_in_reset());

  gray_count_sync #(.WIDTH(4)) pushes (
    .src_clk(clk_a), .src_rst(rst_a), .src_increment(push),
    .dst_clk(clk_b), .dst_rst(rst_b), .dst_count(count));

  // ==========================================================================
  // Destination side
  // ==========================================================================
`ifdef PLANT_GATED_CLOCK
  logic gated_clock;
  assign gated_clock = clk_b && level_b;
  always_ff @(posedge gated_clock)
`else
  always_ff @(posedge clk_b)
`endif
    if (fifo_valid) seen <= fifo_data;

`ifdef PLANT_DIRECT
  always_ff @(posedge clk_b) flag <= level_b ^ value_a[0];
`else
  always_ff @(posedge clk_b) flag <= level_b;
`endif
endmodule
