// ============================================================================
// link_control.sv : back-pressure, training, clock monitor and drain
// ============================================================================
module link_control #(
  parameter int LOSS_CYCLES       = 90,    // 1 us of core cycles
  parameter int PRESENT_CHANGES   = 16,
  parameter int TRAIN_WAIT_CYCLES = 360,   // 4 us of core cycles
  parameter int GUARD_CYCLES      = 8,
  parameter int HOLD_CYCLES       = 136    // 1.51 us of core cycles
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        link_reset_request,
  input  logic        core_ready,
  input  logic        buffer_full,

  // synchronized link status
  input  logic        monitor_toggle,
  input  logic        link_locked,
  input  logic        link_trained,
  input  logic        freeze_done,

  // receive FIFO and decoder
  input  logic [10:0] fifo_level,
  input  logic        fifo_valid,
  input  logic        fifo_in_reset,
  output logic        close_request,
  input  logic        close_done,

  // to the link domain
  output logic        link_hold,     // asynchronous link-domain reset
  output logic        fifo_hold,
  output logic        train_go,
  output logic        freeze,

  output logic        bp_pad,
  output logic        clock_present,
  output logic        xoff,
  output logic        in_reset,
  output logic        training,
  output logic        lock_loss,     // pulses
  output logic        retrain,
  output logic        clock_loss
);
  import rob_pkg::*;

  localparam logic [6:0]  LOSS_LIMIT    = 7'(LOSS_CYCLES);
  localparam logic [4:0]  PRESENT_LIMIT = 5'(PRESENT_CHANGES);
  localparam logic [8:0]  TRAIN_LAST    = 9'(TRAIN_WAIT_CYCLES - 1);
  localparam logic [8:0]  GUARD_LAST    = 9'(GUARD_CYCLES - 1);
  localparam logic [10:0] ON_LEVEL      = 11'(XOFF_ON_LEVEL);
  localparam logic [10:0] OFF_LEVEL     = 11'(XOFF_OFF_LEVEL);
  localparam logic [5:0]  HALF_LAST     = 6'(BP_TRAIN_HALF_PERIOD - 1);
  localparam logic [7:0]  HOLD_LAST     = 8'(HOLD_CYCLES - 1);

  // ==========================================================================
  // Clock monitor
  // ==========================================================================
  logic       toggle_before;
  logic [6:0] silent_count;
  logic [4:0] change_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      toggle_before <= 1'b0;
      silent_count  <= '0;
      change_count  <= '0;
      clock_present <= 1'b0;
    end else begin
      toggle_before <= monitor_toggle;
      if (monitor_toggle != toggle_before) begin
        silent_count <= '0;
        if (change_count != PRESENT_LIMIT) change_count <= change_count + 1'b1;
        if (change_count == PRESENT_LIMIT - 1'b1) clock_present <= 1'b1;
      end else if (silent_count != LOSS_LIMIT) begin
        silent_count <= silent_count + 1'b1;
      end else begin
        change_count  <= '0;
        clock_present <= 1'b0;
      end
    end

  // ==========================================================================
  // XOFF threshold
  // ==========================================================================
  logic level_high;

  always_ff @(posedge clk or posedge rst)
    if (rst)                             level_high <= 1'b0;
    else if (fifo_level >= ON_LEVEL)  level_high <= 1'b1;
    else if (fifo_level <  OFF_LEVEL) level_high <= 1'b0;

  // ==========================================================================
  // Link sequence
  // ==========================================================================
  typedef enum logic [2:0] {
    HOLD, RELEASE, TRAIN_WAIT, TRAINING, RUN, FREEZE, GUARD, DRAIN
  } state_e;
  state_e state;

  logic [8:0] timer;
  logic       present_before;
  logic       stop;

  assign stop = !clock_present || link_reset_request;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= HOLD;
      timer          <= '0;
      present_before <= 1'b0;
      lock_loss      <= 1'b0;
      retrain        <= 1'b0;
      clock_loss     <= 1'b0;
    end else begin
      present_before <= clock_present;
      lock_loss      <= 1'b0;
      retrain        <= 1'b0;
      clock_loss     <= present_before && !clock_present;

      case (state)
        HOLD:
          if (!stop) state <= RELEASE;

        RELEASE:
          if (stop) state <= HOLD;
          else if (!fifo_in_reset) begin
            state <= TRAIN_WAIT;
            timer <= '0;
          end

        // The source is asked to train only once the core can take data, so
        // the pair shows XOFF through a core reset and its directory sweep.
        TRAIN_WAIT:
          if (!core_ready)
            timer <= '0;
          else begin
            timer <= timer + 1'b1;
            if (timer == TRAIN_LAST) state <= TRAINING;
          end

        TRAINING:
          if (link_trained) begin
            state   <= RUN;
            retrain <= 1'b1;
          end

        RUN:
          if (!link_trained) begin
            state     <= TRAIN_WAIT;
            timer     <= '0;
            lock_loss <= 1'b1;
          end

        // Writes stop in the link domain before the freeze is acknowledged,
        // and the guard covers the write pointer synchronizer.
        FREEZE:
          if (freeze_done || !clock_present) begin
            state <= GUARD;
            timer <= '0;
          end

        GUARD: begin
          timer <= timer + 1'b1;
          if (timer == GUARD_LAST) state <= DRAIN;
        end

        DRAIN:
          if (close_done) state <= HOLD;

        default: state <= HOLD;
      endcase

      if (stop && (state == TRAIN_WAIT || state == TRAINING || state == RUN))
        state <= clock_present ? FREEZE : DRAIN;
    end

  // Levels that leave the core domain, or reset a FIFO side, come straight
  // from flip-flops so that a state decode can never glitch into them.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      link_hold <= 1'b1;
      fifo_hold <= 1'b1;
      train_go  <= 1'b0;
      freeze    <= 1'b0;
    end else begin
      link_hold <= state == HOLD;
      fifo_hold <= state == HOLD;
      train_go  <= state == TRAINING || state == RUN;
      freeze    <= state == FREEZE || state == GUARD || state == DRAIN;
    end

  assign close_request = state == DRAIN && !fifo_valid;

  // The status crosses into the register domain, so it leaves from a flip-flop
  always_ff @(posedge clk or posedge rst)
    if (rst) in_reset <= 1'b1;
    else     in_reset <= state == HOLD || state == RELEASE || fifo_in_reset;
  assign training      = state == TRAIN_WAIT || state == TRAINING;

  // ==========================================================================
  // Back-pressure pair
  // ==========================================================================
  // A steady level is held for HOLD_CYCLES before the pair may change again,
  // so a source never takes a short level for part of the Train waveform.
  // Train is left only at the end of a half period, and it starts with an
  // edge, so every half period is exactly BP_TRAIN_HALF_PERIOD cycles.
  typedef enum logic [1:0] { PAIR_SEND, PAIR_XOFF, PAIR_TRAIN } pair_e;
  pair_e      pair, wanted;
  logic [5:0] half_count;
  logic [7:0] hold_count;
  logic       held;

  assign xoff = pair == PAIR_XOFF;

  always_comb
    if (!core_ready || state == RUN && (level_high || buffer_full)) wanted = PAIR_XOFF;
    else if (state == RUN)                                          wanted = PAIR_SEND;
    else                                                            wanted = PAIR_TRAIN;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pair       <= PAIR_XOFF;
      half_count <= '0;
      hold_count <= '0;
      held       <= 1'b0;
      bp_pad     <= 1'b1;
    end else begin
      half_count <= (half_count == HALF_LAST) ? '0 : half_count + 1'b1;
      if (hold_count != HOLD_LAST) hold_count <= hold_count + 1'b1;
      held <= hold_count >= HOLD_LAST - 1'b1;

      case (pair)
        PAIR_TRAIN:
          if (half_count == HALF_LAST) begin
            if (wanted == PAIR_TRAIN) bp_pad <= !bp_pad;
            else begin
              pair       <= wanted;
              bp_pad     <= wanted == PAIR_XOFF;
              hold_count <= '0;
              held       <= 1'b0;
            end
          end

        default:
          if (held && wanted != pair) begin
            pair       <= wanted;
            hold_count <= '0;
            held       <= 1'b0;
            half_count <= '0;
            if (wanted == PAIR_TRAIN) bp_pad <= !bp_pad;
            else                      bp_pad <= wanted == PAIR_XOFF;
          end
      endcase
    end
endmodule
