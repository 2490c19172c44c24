// ============================================================================
// mdio_phy.sv : clause-22 management interface of one PHY
// ============================================================================
`timescale 1ps/1ps
module mdio_phy #(
  parameter int         PORT        = 0,
  parameter logic [4:0] ADDRESS     = 5'd1,
  parameter real        MDC_MIN_PS  = 399960.0,   // 2.5 MHz and 100 ppm
  parameter real        HIGH_MIN_PS = 160000.0,   // MDC high or low
  parameter real        OUTPUT_PS   = 20000.0     // MDC rise to MDIO driven
) (
  input  logic phy_mdc,
  inout  wire  phy_mdio,
  input  logic phy_reset_n
);
  import card_probe_pkg::*;

  typedef enum int { IDLE, START, OPCODE, PHY_ADDRESS, REGISTER, TURNAROUND, READ_DATA, WRITE_DATA } state_e;

  state_e      state;
  int          ones;
  int          count;
  bit          reading;
  bit          selected;
  logic [4:0]  phy_address;
  logic [4:0]  register_address;
  logic [15:0] shift;
  logic        drive_en;
  logic        drive_value;
  realtime     last_rise;
  realtime     last_fall;
  realtime     reset_rise;

  assign phy_mdio = drive_en ? drive_value : 1'bz;

  initial begin
    drive_en = 1'b0;
    drive_value = 1'b1;
    state = IDLE;
    last_rise = -1.0;
    last_fall = -1.0;
    reset_rise = 0.0;
    for (int r = 0; r < 32; r++) mdio_registers[PORT][r] = 16'h0000;
    mdio_registers[PORT][1] = 16'h796D;   // link up, autonegotiation complete
  end

  // ==========================================================================
  // MDC timing
  // ==========================================================================
  // A PHY held in reset ignores MDC, so its timing is checked only while the
  // reset pin has been high since the previous edge.
  always @(posedge phy_reset_n) reset_rise = $realtime;

  function automatic bit timed(realtime previous_edge);
    return phy_reset_n === 1'b1 && previous_edge >= 0 && reset_rise < previous_edge;
  endfunction

  // The reset pin is read 1 ps after the edge, because a domain reset can move
  // both pins in the same time step.
  always @(negedge phy_mdc) begin
    realtime now;
    now = $realtime;
    last_fall = now;
    #1;
    if (timed(last_rise) && now - last_rise < HIGH_MIN_PS)
      mdio_flag(PORT, $sformatf("MDC high for %0t", now - last_rise));
  end

  // ==========================================================================
  // Frames, sampled on the rising edge
  // ==========================================================================
  // a PHY in reset ignores the frame, so nothing in it is reported
  function automatic void frame_flag(string what);
    if (phy_reset_n === 1'b1) mdio_flag(PORT, what);
  endfunction

  task automatic drive_after(logic enable, logic value);
    #(OUTPUT_PS);
    drive_en    = enable;
    drive_value = value;
  endtask

  always @(posedge phy_mdc) begin
    logic bit_in;
    bit_in = phy_mdio;
    if (timed(last_rise) && $realtime - last_rise < MDC_MIN_PS)
      mdio_flag(PORT, $sformatf("MDC period %0t, above 2.5 MHz", $realtime - last_rise));
    if (timed(last_fall) && $realtime - last_fall < HIGH_MIN_PS)
      mdio_flag(PORT, $sformatf("MDC low for %0t", $realtime - last_fall));
    last_rise = $realtime;

    case (state)
      IDLE: begin
        if (bit_in === 1'b1) ones++;
        else if (bit_in === 1'b0 && ones >= 32) begin
          state = START;
        end else begin
          if (ones > 0 && bit_in === 1'b0) frame_flag($sformatf("frame after %0d preamble bits", ones));
          ones = 0;
        end
      end
      START: begin
        if (bit_in !== 1'b1) frame_flag("start field is not 01");
        state = OPCODE;
        count = 0;
        ones  = 0;
      end
      OPCODE: begin
        shift = {shift[14:0], bit_in};
        count++;
        if (count == 2) begin
          if (shift[1:0] != 2'b10 && shift[1:0] != 2'b01)
            frame_flag($sformatf("opcode %02b", shift[1:0]));
          reading = shift[1:0] == 2'b10;
          state = PHY_ADDRESS;
          count = 0;
        end
      end
      PHY_ADDRESS: begin
        phy_address = {phy_address[3:0], bit_in};
        count++;
        if (count == 5) begin
          state = REGISTER;
          count = 0;
        end
      end
      REGISTER: begin
        register_address = {register_address[3:0], bit_in};
        count++;
        if (count == 5) begin
          selected = phy_address == ADDRESS && phy_reset_n === 1'b1;
          if (!selected) mdio_ignored[PORT]++;
          state = TURNAROUND;
          count = 0;
        end
      end
      TURNAROUND: begin
        count++;
        if (reading) begin
          // first bit released by both ends, the PHY drives zero in the second
          if (count == 1 && selected) fork drive_after(1'b1, 1'b0); join_none
          if (count == 2) begin
            shift = mdio_registers[PORT][register_address];
            if (selected) fork drive_after(1'b1, shift[15]); join_none
            state = READ_DATA;
            count = 0;
          end
        end else begin
          if (count == 1 && bit_in !== 1'b1) frame_flag("write turnaround does not start with 1");
          if (count == 2) begin
            if (bit_in !== 1'b0) frame_flag("write turnaround does not end with 0");
            state = WRITE_DATA;
            count = 0;
          end
        end
      end
      READ_DATA: begin
        count++;
        if (count < 16) begin
          if (selected) fork drive_after(1'b1, shift[15 - count]); join_none
        end else begin
          if (selected) begin
            fork drive_after(1'b0, 1'b1); join_none
            mdio_reads[PORT]++;
          end
          state = IDLE;
        end
      end
      WRITE_DATA: begin
        shift = {shift[14:0], bit_in};
        count++;
        if (count == 16) begin
          if (selected) begin
            mdio_registers[PORT][register_address] = shift;
            mdio_writes[PORT]++;
          end
          state = IDLE;
        end
      end
      default: state = IDLE;
    endcase
  end

  // the station must not drive while the PHY does
  always @(phy_mdio) begin
    #1;
    if (drive_en && phy_mdio !== drive_value) frame_flag("MDIO driven by both ends");
  end

endmodule
