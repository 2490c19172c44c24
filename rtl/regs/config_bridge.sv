// ============================================================================
// config_bridge.sv : quasi-static word mirrored by toggle handshake
// ============================================================================
module config_bridge #(
  parameter int             WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_value,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_value
);
  localparam int SETTLE_CYCLES = 15;

  logic             request;
  logic             acknowledge;
  logic             request_at_dst;
  logic             acknowledge_at_src;
  logic [WIDTH-1:0] held;
  logic [3:0]       settle;
  logic             send;

  // ==========================================================================
  // Source side
  // ==========================================================================
  // A reset of the source alone can move the request without a new word,
  // and the destination then takes the held word once more. The held word is
  // therefore never reset, so the destination keeps its last value.
  //
  // The settle count is full during a reset, which keeps held from loading
  // the reset value of the source, and the first word after a reset waits 15
  // source cycles. A request cut short by the reset can still be sampled up
  // to three destination cycles later, and the reset (three cycles or more)
  // and the wait keep held unchanged for 18 source cycles, which covers a
  // destination clock down to a sixth of the source clock.
  assign send = settle == 0 && acknowledge_at_src == request;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      request <= 1'b0;
      settle  <= 4'(SETTLE_CYCLES);
    end else if (settle != 0) begin
      settle <= settle - 1'b1;
    end else if (send) begin
      request <= ~request;
    end

  // The held word changes only together with a request toggle, so it is
  // stable for the two synchronizer cycles before the destination samples it.
  always_ff @(posedge src_clk)
    if (send) held <= src_value;

  sync_bit #(.STAGES(2)) acknowledge_sync (
    .clk(src_clk), .rst(src_rst), .d(acknowledge), .q(acknowledge_at_src));

  // ==========================================================================
  // Destination side
  // ==========================================================================
  sync_bit #(.STAGES(2)) request_sync (
    .clk(dst_clk), .rst(dst_rst), .d(request), .q(request_at_dst));

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      acknowledge <= 1'b0;
      dst_value   <= RESET_VALUE;
    end else if (request_at_dst != acknowledge) begin
      acknowledge <= request_at_dst;
      dst_value   <= held;
    end
endmodule
