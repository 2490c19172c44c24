// ============================================================================
// ecp5_models.sv : behavioral models of the ECP5 primitives used
// ============================================================================
`timescale 1ps/1ps

// ============================================================================
// IDDRX1F
// ============================================================================
// Both samples of one clock period appear together after the next rising
// edge. Q0 holds the earlier bit (rising edge), Q1 the later one.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  reg rise_sample;
  reg fall_sample;

  initial begin
    rise_sample = 1'b0;
    fall_sample = 1'b0;
    Q0          = 1'b0;
    Q1          = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_sample <= 1'b0;
      Q0          <= 1'b0;
      Q1          <= 1'b0;
    end else begin
      Q0          <= rise_sample;
      Q1          <= fall_sample;
      rise_sample <= D;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;

endmodule

// ============================================================================
// ODDRX1F
// ============================================================================
// D0 and D1 are taken at the rising edge. D0 is driven for the high half of
// SCLK and D1 for the low half.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);

  reg first;
  reg second;

  initial begin
    first  = 1'b0;
    second = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end

  assign Q = SCLK ? first : second;

endmodule

// ============================================================================
// DELAYF
// ============================================================================
// 128 taps of 25 ps. LOADN low returns to DEL_VALUE, a rising edge of MOVE
// steps one tap (DIRECTION low adds delay), and CFLAG is raised at the end
// of the range in the selected direction.
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output wire CFLAG
);

  localparam integer TAP_PS = 25;
  localparam integer TAPS   = 128;

  integer tap;

  initial begin
    tap = DEL_VALUE;
    Z   = 1'b0;
    if (DEL_MODE != "USER_DEFINED")
      $display("DELAYF %m: DEL_MODE %s is modelled as USER_DEFINED", DEL_MODE);
  end

  always @(negedge LOADN) tap = DEL_VALUE;

  always @(posedge MOVE)
    if (LOADN) begin
      if (!DIRECTION && tap < TAPS - 1) tap = tap + 1;
      else if (DIRECTION && tap > 0)    tap = tap - 1;
    end

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == TAPS - 1);

  always @(A) Z <= #(tap * TAP_PS) A;

endmodule

// ============================================================================
// DCCA
// ============================================================================
// The enable is taken while the clock is low, so the output never glitches.
module DCCA (
  input  wire CLKI,
  input  wire CE,
  output wire CLKO
);

  reg enable;

  initial enable = 1'b0;

  always @(CLKI or CE)
    if (!CLKI) enable = CE;

  assign CLKO = CLKI & enable;

endmodule

// ============================================================================
// USRMCLK
// ============================================================================
// The cell has no output port, because it drives the dedicated MCLK pin. The
// pin level is kept on MCLK for a testbench to read by hierarchical name.
module USRMCLK (
  input  wire USRMCLKI,
  input  wire USRMCLKTS
);

  wire MCLK;

  assign MCLK = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule

// ============================================================================
// EHXPLLL
// ============================================================================
// The reference period is measured on CLKI. After four periods that agree to
// within 1 %, every enabled output starts from one common time base, and LOCK
// follows LOCK_DELAY_PS later. Only feedback from CLKOP is modelled, and the
// dynamic phase and enable ports are ignored.
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED",
  parameter LOCK_DELAY_PS    = 3_000_000
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output reg  LOCK,
  output reg  INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  // ==========================================================================
  // Reference measurement
  // ==========================================================================
  realtime last_edge;
  realtime period;
  realtime measured;
  realtime origin;
  integer  agreeing;
  reg      running;
  integer  generation;

  initial begin
    last_edge  = 0.0;
    period     = 0.0;
    measured   = 0.0;
    origin     = 0.0;
    agreeing   = 0;
    running    = 1'b0;
    generation = 0;
    LOCK       = 1'b0;
    INTLOCK    = 1'b0;
    if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "INT_OP")
      $display("EHXPLLL %m: FEEDBK_PATH %s is modelled as CLKOP", FEEDBK_PATH);
  end

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      agreeing   = 0;
      running    = 1'b0;
      generation = generation + 1;
      LOCK       = 1'b0;
      INTLOCK    = 1'b0;
    end else begin
      if (last_edge > 0.0) begin
        period = $realtime - last_edge;
        if (measured > 0.0 && period > 0.99 * measured && period < 1.01 * measured)
          agreeing = agreeing + 1;
        else begin
          agreeing = 0;
          if (running) begin
            running    = 1'b0;
            generation = generation + 1;
            LOCK       = 1'b0;
            INTLOCK    = 1'b0;
          end
        end
        measured = period;
      end
      last_edge = $realtime;
      if (!running && agreeing >= 4) begin
        origin     = $realtime;
        running    = 1'b1;
        generation = generation + 1;
        check_vco();
        fork
          raise_lock(generation);
        join_none
      end
    end

  task automatic raise_lock(input integer start_generation);
    #(LOCK_DELAY_PS);
    if (running && generation == start_generation) begin
      LOCK    = 1'b1;
      INTLOCK = 1'b1;
    end
  endtask

  // ==========================================================================
  // Output frequencies and phases
  // ==========================================================================
  function automatic real vco_period();
    return measured * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
  endfunction

  task automatic check_vco();
    real vco_mhz;
    vco_mhz = 1.0e6 / vco_period();
    if (vco_mhz < 400.0 || vco_mhz > 800.0)
      $display("EHXPLLL %m: VCO at %0.1f MHz is outside 400 to 800 MHz", vco_mhz);
  endtask

  // Zero phase is CPHASE = DIV - 1, as the vendor tools set it. Every VCO
  // period above that, and every eighth of one in FPHASE, delays the output.
  function automatic real phase_delay(input integer divider, input integer cphase,
                                      input integer fphase);
    return (cphase - (divider - 1) + fphase / 8.0) * vco_period();
  endfunction

  task automatic drive(input integer which, input integer divider, input integer cphase,
                       input integer fphase, input integer start_generation);
    realtime half;
    realtime start;
    realtime next;
    integer  edge_count;
    half       = vco_period() * divider / 2.0;
    start      = origin + phase_delay(divider, cphase, fphase);
    while (start < $realtime) start = start + 2.0 * half;
    edge_count = 0;
    while (running && generation == start_generation) begin
      next = start + edge_count * half;
      if (next > $realtime) #(next - $realtime);
      if (!(running && generation == start_generation)) break;
      case (which)
        0: CLKOP  = (edge_count % 2 == 0);
        1: CLKOS  = (edge_count % 2 == 0);
        2: CLKOS2 = (edge_count % 2 == 0);
        default: CLKOS3 = (edge_count % 2 == 0);
      endcase
      edge_count = edge_count + 1;
    end
    case (which)
      0: CLKOP  = 1'b0;
      1: CLKOS  = 1'b0;
      2: CLKOS2 = 1'b0;
      default: CLKOS3 = 1'b0;
    endcase
  endtask

  initial begin
    CLKOP  = 1'b0;
    CLKOS  = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    forever begin
      @(posedge running);
      if (CLKOP_ENABLE == "ENABLED")
        fork drive(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, generation); join_none
      if (CLKOS_ENABLE == "ENABLED")
        fork drive(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, generation); join_none
      if (CLKOS2_ENABLE == "ENABLED")
        fork drive(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, generation); join_none
      if (CLKOS3_ENABLE == "ENABLED")
        fork drive(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, generation); join_none
    end
  end

endmodule
