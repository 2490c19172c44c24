// ============================================================================
// mdio_master.sv : clause 22 management frames on two PHY ports
// ============================================================================
module mdio_master #(
  parameter int HALF_PERIOD = 10
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        pin_rst,

  input  logic        start,
  input  logic        port,
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic        no_response,
  output logic [15:0] read_data,

  output logic [1:0]  mdc,
  output logic [1:0]  mdio_out,
  output logic [1:0]  mdio_enable,
  input  logic [1:0]  mdio_in
);
  localparam int FRAME_BITS  = 64;
  localparam int DRIVEN_READ = 46;
  localparam int TURNAROUND  = 47;
  localparam int PHASE_BITS  = $clog2(2 * HALF_PERIOD);

  // ==========================================================================
  // Input synchronizers
  // ==========================================================================
  logic [1:0] mdio_sync;

  for (genvar p = 0; p < 2; p++) begin : g_sync
    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) mdio_sync_bit (
      .clk(clk), .rst(rst), .d(mdio_in[p]), .q(mdio_sync[p]));
  end

  // ==========================================================================
  // Frame sequencer
  // ==========================================================================
  // A bit period is 2 x HALF_PERIOD cycles, MDC low in the first half. The
  // master changes MDIO at the start of the period, and the PHY samples it on
  // the rising MDC edge in the middle. Read bits are taken from the
  // synchronized input in the last low cycle, which sees the pin about 340 ns
  // after the previous rising edge, past the 300 ns PHY output delay.
  logic [FRAME_BITS-1:0] frame;
  logic [5:0]            bit_index;
  logic [PHASE_BITS-1:0] phase;
  logic                  selected;
  logic                  reading;
  logic                  driving;
  logic [1:0]            mdc_rise;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy        <= 1'b0;
      bit_index   <= '0;
      phase       <= '0;
      mdio_enable <= '0;
      no_response <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy      <= 1'b1;
        bit_index <= '0;
        phase     <= '0;
      end
    end else begin
      phase <= phase == PHASE_BITS'(2 * HALF_PERIOD - 1) ? '0 : phase + 1'b1;

      if (phase == 0) begin
        mdio_enable           <= '0;
        mdio_enable[selected] <= driving;
      end
      if (phase == PHASE_BITS'(2 * HALF_PERIOD - 1)) begin
        if (bit_index == 6'(FRAME_BITS - 1)) begin
          busy        <= 1'b0;
          mdio_enable <= '0;
        end
        bit_index <= bit_index + 1'b1;
      end

      if (reading && phase == PHASE_BITS'(HALF_PERIOD - 1) && bit_index == 6'(TURNAROUND))
        no_response <= mdio_sync[selected];
    end

  assign driving = !reading || int'(bit_index) < DRIVEN_READ;

  // MDC pins
  // A high phase runs to its end on its own timer, which only the board
  // reset clears, so a register-domain reset in a frame leaves no runt
  // pulse. The reset lasts longer than a half period, so no new frame
  // starts before the pulse has ended.
  logic [PHASE_BITS-1:0] high_left;

  always_comb begin
    mdc_rise = '0;
    if (busy && phase == PHASE_BITS'(HALF_PERIOD)) mdc_rise[selected] = 1'b1;
  end

  always_ff @(posedge clk or posedge pin_rst)
    if (pin_rst) begin
      mdc       <= '0;
      high_left <= '0;
    end else if (mdc_rise != 0) begin
      mdc       <= mdc_rise;
      high_left <= PHASE_BITS'(HALF_PERIOD - 2);
    end else if (high_left != 0) begin
      high_left <= high_left - 1'b1;
    end else begin
      mdc       <= '0;
    end

  // frame contents and read data
  always_ff @(posedge clk) begin
    if (!busy && start) begin
      selected <= port;
      reading  <= read;
      frame    <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                   2'b10, write_data};
    end
    if (busy && phase == 0) begin
      mdio_out           <= '1;
      mdio_out[selected] <= frame[FRAME_BITS-1];
      frame              <= {frame[FRAME_BITS-2:0], 1'b1};
    end
    if (busy && reading && phase == PHASE_BITS'(HALF_PERIOD - 1) && bit_index > 6'(TURNAROUND))
      read_data <= {read_data[14:0], mdio_sync[selected]};
  end
endmodule
