// ============================================================================
// hold_plant.sv : register pair with a clock delayed through LUT buffers
// ============================================================================
(* blackbox *)
module LUT4 #(parameter logic [15:0] INIT = 16'h0000) (
  input  logic A, B, C, D,
  output logic Z
);
endmodule

module hold_plant (
  input  logic clk,
  input  logic d,
  output logic q
);
  logic       launch, capture;
  logic [8:0] late_clock;
  logic       launch_clock, capture_clock;

  // Eight buffers, A passed to Z
  assign late_clock[0] = clk;
  for (genvar i = 0; i < 8; i++) begin : buffer
    (* keep *) LUT4 #(.INIT(16'hAAAA)) lut (
      .A(late_clock[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(late_clock[i+1]));
  end

  // Delayed clock for one register
`ifdef LATE_LAUNCH
  assign launch_clock  = late_clock[8];
`else
  assign launch_clock  = clk;
`endif
`ifdef LATE_CAPTURE
  assign capture_clock = late_clock[8];
`else
  assign capture_clock = clk;
`endif

  always_ff @(posedge launch_clock)  launch  <= d;
  always_ff @(posedge capture_clock) capture <= launch;

  assign q = capture;
endmodule
