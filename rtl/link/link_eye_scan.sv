// ============================================================================
// link_eye_scan.sv : input delay scan and eye centring of four lanes
// ============================================================================
module link_eye_scan #(
  parameter int SETTLE_CYCLES = 32,
  parameter int CHECK_CYCLES  = 136,
  parameter int MIN_EYE_TAPS  = 8
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic [3:0][1:0] lane_bits,
  output logic [3:0]      delay_load_n,
  output logic [3:0]      delay_move,
  output logic [3:0][6:0] taps,
  output logic            done,
  output logic            fail
);
  typedef enum logic [2:0] {
    IDLE, CLEAR, SETTLE, CHECK, RECORD, STEP, CHOOSE, CENTRE
  } state_e;
  state_e state;

  localparam logic [7:0] SETTLE_LAST = 8'(SETTLE_CYCLES - 1);
  localparam logic [7:0] CHECK_LAST  = 8'(CHECK_CYCLES - 1);
  localparam logic [7:0] MIN_EYE     = 8'(MIN_EYE_TAPS);

  logic [7:0] timer;
  logic [6:0] tap;
  logic [1:0] lane_step;
  logic [1:0] choose_step;
  logic [7:0] centre_step;

  // ==========================================================================
  // Repeat check
  // ==========================================================================
  // The TRAIN sequence of every lane repeats after 17 cycles, so a stable
  // sample point gives the same pair as 17 cycles earlier.
  logic [3:0][33:0] history;
  logic [3:0]       mismatch;

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++)
      history[l] <= {history[l][31:0], lane_bits[l]};

  always_ff @(posedge clk)
    if (state == SETTLE)
      mismatch <= '0;
    else if (state == CHECK) begin
      for (int l = 0; l < 4; l++)
        if (lane_bits[l] != history[l][33:32]) mismatch[l] <= 1'b1;
    end else if (state == RECORD || state == CLEAR)
      mismatch <= {mismatch[0], mismatch[3:1]};

  // ==========================================================================
  // Window tracking
  // ==========================================================================
  // One tracker serves the four lanes in turn. The lane records form a ring
  // that turns once per lane, so it is back in lane order after four steps.
  typedef struct packed {
    logic [6:0] run_start;
    logic [6:0] best_start;
    logic [7:0] run_length;
    logic [7:0] best_length;
    logic [7:0] first_length;
    logic       first_open;
  } tracker_t;

  tracker_t [3:0] ring;
  tracker_t       head, updated;
  logic     [7:0] merged_length, chosen_length;
  logic     [6:0] chosen_start;
  logic           wraps;
  logic [3:0][6:0] centre;
  logic [3:0]      moving;
  logic            eye_small;

  assign head = ring[0];

  // The two compares of the head record are made a cycle ahead on the record
  // that becomes the head, which is ring[1] whenever the ring turns. Both
  // records are compared and the turn only selects the result.
  logic ring_turns, head_empty, head_longer;

  assign ring_turns = state == CLEAR || state == RECORD || (state == CHOOSE && choose_step == 2'd2);

  always_ff @(posedge clk) begin
    head_empty  <= ring_turns ? ring[1].run_length == 0 : ring[0].run_length == 0;
    head_longer <= ring_turns ? ring[1].run_length >= ring[1].best_length
                              : ring[0].run_length >= ring[0].best_length;
  end

  always_comb begin
    updated = head;
    if (state == CLEAR) begin
      updated.run_start    = '0;
      updated.best_start   = '0;
      updated.run_length   = '0;
      updated.best_length  = '0;
      updated.first_length = '0;
      updated.first_open   = 1'b1;
    end else if (!mismatch[0]) begin
      if (head_empty) updated.run_start = tap;
      updated.run_length = head.run_length + 1'b1;
      if (head.first_open) updated.first_length = head.first_length + 1'b1;
      if (head_longer) begin
        updated.best_length = head.run_length + 1'b1;
        updated.best_start  = head_empty ? tap : head.run_start;
      end
    end else begin
      updated.run_length = '0;
      updated.first_open = 1'b0;
    end
  end

  // The records are cleared in CLEAR at the start of every scan, so they
  // carry no reset.
  always_ff @(posedge clk)
    case (state)
      CLEAR, RECORD:
        ring <= {updated, ring[3:1]};

      // A window that runs off tap 127 and one that starts at tap 0 are one
      // window, because 128 taps cover nearly one bit period.
      CHOOSE:
        case (choose_step)
          2'd0: begin
            merged_length <= head.run_length + head.first_length;
            wraps         <= head.run_length != 0 && head.first_length != 0;
          end
          2'd1:
            if (head.first_open) begin
              chosen_start  <= 7'd0;
              chosen_length <= 8'd128;
            end else if (wraps && merged_length > head.best_length) begin
              chosen_start  <= head.run_start;
              chosen_length <= merged_length;
            end else begin
              chosen_start  <= head.best_start;
              chosen_length <= head.best_length;
            end
          default: begin
            centre <= {chosen_start + chosen_length[7:1], centre[3:1]};
            ring   <= {head, ring[3:1]};
            if (chosen_length < MIN_EYE) eye_small <= 1'b1;
          end
        endcase

      IDLE:
        eye_small <= 1'b0;

      default: ;
    endcase

  // ==========================================================================
  // Scan sequence
  // ==========================================================================
  // Only the state, the delay controls and the pulses are reset. Every
  // counter is loaded before the state that uses it.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= IDLE;
      delay_load_n <= '0;
      delay_move   <= '0;
      done         <= 1'b0;
      fail         <= 1'b0;
    end else begin
      done       <= 1'b0;
      fail       <= 1'b0;
      delay_move <= '0;

      case (state)
        IDLE:
          if (start) begin
            state        <= CLEAR;
            delay_load_n <= '0;
          end

        CLEAR:
          if (lane_step == 2'd3) begin
            delay_load_n <= '1;
            state        <= SETTLE;
          end

        SETTLE:
          if (timer == SETTLE_LAST) state <= CHECK;

        CHECK:
          if (timer == CHECK_LAST) state <= RECORD;

        RECORD:
          if (lane_step == 2'd3) state <= (tap == 7'd127) ? CHOOSE : STEP;

        STEP: begin
          delay_move <= '1;
          state      <= SETTLE;
        end

        CHOOSE:
          if (choose_step == 2'd2 && lane_step == 2'd3) begin
            state        <= CENTRE;
            delay_load_n <= '0;
          end

        // one tap every second cycle, each lane up to its own centre
        CENTRE: begin
          delay_load_n <= '1;
          if (centre_step[0] && delay_load_n[0])
            for (int l = 0; l < 4; l++)
              if (moving[l]) delay_move[l] <= 1'b1;
          if (centre_step == 8'd255) begin
            state <= IDLE;
            if (eye_small) fail <= 1'b1;
            else           done <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end

  always_ff @(posedge clk)
    case (state)
      IDLE:
        if (start) begin
          tap       <= '0;
          lane_step <= '0;
        end

      CLEAR: begin
        lane_step <= lane_step + 1'b1;
        timer     <= '0;
      end

      SETTLE: begin
        timer <= timer + 1'b1;
        if (timer == SETTLE_LAST) timer <= '0;
      end

      CHECK:
        timer <= timer + 1'b1;

      RECORD: begin
        lane_step   <= lane_step + 1'b1;
        choose_step <= '0;
      end

      STEP: begin
        tap   <= tap + 1'b1;
        timer <= '0;
      end

      CHOOSE: begin
        choose_step <= (choose_step == 2'd2) ? 2'd0 : choose_step + 1'b1;
        if (choose_step == 2'd2) lane_step <= lane_step + 1'b1;
        centre_step <= '0;
        moving      <= '1;
      end

      CENTRE: begin
        centre_step <= centre_step + 1'b1;
        for (int l = 0; l < 4; l++)
          if (centre_step[7:1] == centre[l]) moving[l] <= 1'b0;
        if (centre_step == 8'd255) taps <= centre;
      end

      default: ;
    endcase
endmodule
