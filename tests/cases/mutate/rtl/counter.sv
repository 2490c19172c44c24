// ============================================================================
// counter.sv : lap counter for the planted-fault table check
// ============================================================================
module counter (
  input  logic       clk,
  input  logic       enable,
  input  logic       clear,
  output logic [7:0] count,
  output logic [7:0] laps,
  output logic       overflow,
  output logic       wrapped
);

  logic limit;
  logic active;

  assign limit   = count == 8'hFF;
  assign active  = enable && !clear;
  assign wrapped = enable && limit;

  always_ff @(posedge clk)
    if (clear) count <= '0;
    else if (active) count <= count + 8'd1;

  always_ff @(posedge clk)
    if (clear)
      laps <= '0;
    else if (enable && limit)
      laps <= laps + 8'd1;

  always_ff @(posedge clk)
    if (clear)
      overflow <= 1'b0;
    else if (enable && limit)
      overflow <= laps == 8'hFF;

endmodule
