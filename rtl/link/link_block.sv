// ============================================================================
// link_block.sv : gearbox, block lock and receive FIFO writer
// ============================================================================
module link_block #(
  parameter int LOCK_BLOCKS    = 8,
  parameter int RELEASE_BLOCKS = 64,
  parameter int MAX_SLIPS      = 40
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  word,
  input  logic        search,        // pulse, TRAIN expected on the link
  input  logic        abandon,       // pulse, back to idle
  input  logic        freeze,        // stop every FIFO write
  output logic        locked,
  output logic        trained,
  output logic        lock_fail,     // pulse, no offset found
  output logic        lock_lost,     // pulse, too many invalid headers
  output logic        fifo_valid,
  output logic [35:0] fifo_data,
  input  logic [10:0] fifo_level,
  input  logic        fifo_in_reset
);
  import rob_pkg::*;

  localparam logic [1:0] KIND_BLOCK = 2'b00;
  localparam logic [1:0] KIND_CUT   = 2'b01;

  localparam logic [3:0] LOCK_LAST    = 4'(LOCK_BLOCKS - 1);
  localparam logic [5:0] SLIP_LAST    = 6'(MAX_SLIPS - 1);
  localparam logic [6:0] RELEASE_LAST = 7'(RELEASE_BLOCKS - 1);

  // ==========================================================================
  // Gearbox
  // ==========================================================================
  // Four blocks end in every 17 cycles, at phases 4, 8, 12 and 16, with their
  // last bit 6, 4, 2 and 0 bits from the newest end of the shift register.
  // The four cut positions are decoded from the next phase and registered,
  // so the 34-bit block load is selected by flip-flops.
  logic [39:0] shift;
  logic [4:0]  phase, phase_next;
  logic [3:0]  cut;
  logic        slip;
  logic [33:0] block;
  logic        block_valid;

  always_ff @(posedge clk)
    shift <= {shift[31:0], word};

  always_comb
    if (slip)                phase_next = phase;
    else if (phase == 5'd16) phase_next = '0;
    else                     phase_next = phase + 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase       <= '0;
      cut         <= '0;
      block_valid <= 1'b0;
    end else begin
      phase       <= phase_next;
      cut         <= {phase_next == 5'd16, phase_next == 5'd12, phase_next == 5'd8, phase_next == 5'd4};
      block_valid <= |cut;
    end

  always_ff @(posedge clk)
    if (|cut)
      block <= ({34{cut[0]}} & shift[39:6]) | ({34{cut[1]}} & shift[37:4])
             | ({34{cut[2]}} & shift[35:2]) | ({34{cut[3]}} & shift[33:0]);

  // ==========================================================================
  // Block classes
  // ==========================================================================
  // Only the valid flag is reset. The classes are judged afresh every cycle.
  logic [33:0] checked;
  logic        checked_valid;
  logic        is_train, is_bof, header_valid, keep;

  always_ff @(posedge clk or posedge rst)
    if (rst) checked_valid <= 1'b0;
    else     checked_valid <= block_valid;

  always_ff @(posedge clk) begin
    checked      <= block;
    is_train     <= block == TRAIN_BLOCK;
    keep         <= block_valid && !(block[33:32] == SYNC_CONTROL &&
                    (block[31:24] == CTRL_IDLE || block[31:24] == CTRL_TRAIN));
    is_bof       <= block[33:32] == SYNC_CONTROL && block[31:24] == CTRL_BOF;
    header_valid <= block[33:32] == SYNC_DATA || block[33:32] == SYNC_CONTROL;
  end

  // ==========================================================================
  // Lock
  // ==========================================================================
  typedef enum logic [1:0] { IDLE, HUNT, COUNT, RUN } state_e;
  state_e state;

  logic [3:0] good_count;
  logic [5:0] slip_count;
  logic [1:0] holdoff;
  logic [6:0] train_count;
  logic [5:0] window_count;
  logic [4:0] invalid_count;

  assign locked  = state == COUNT || state == RUN;
  assign trained = state == RUN;

  // The counters are loaded on entry to the state that uses them, so only
  // the state and the pulses are reset.
  logic good_last, slip_last, train_last, window_last, invalid_last;

  assign good_last    = good_count == LOCK_LAST;
  assign slip_last    = slip_count == SLIP_LAST;
  assign train_last   = train_count == RELEASE_LAST;
  assign window_last  = window_count == 6'd63;
  assign invalid_last = invalid_count == 5'd15;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state     <= IDLE;
      slip      <= 1'b0;
      lock_fail <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      slip      <= 1'b0;
      lock_fail <= 1'b0;
      lock_lost <= 1'b0;

      case (state)
        IDLE:
          if (search) state <= HUNT;

        // Only the whole TRAIN block locks, and it differs from each of its
        // rotations, so no other offset can pass eight checks in a row.
        HUNT:
          if (checked_valid && holdoff == 0) begin
            if (is_train) begin
              if (good_last) state <= COUNT;
            end else begin
              slip <= 1'b1;
              if (slip_last) begin
                state     <= IDLE;
                lock_fail <= 1'b1;
              end
            end
          end

        COUNT, RUN: begin
          if (checked_valid && state == COUNT && is_train && train_last) state <= RUN;

          if (checked_valid && !header_valid && invalid_last) begin
            state     <= IDLE;
            lock_lost <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase

      if (abandon) state <= IDLE;
    end

  always_ff @(posedge clk)
    case (state)
      IDLE: begin
        good_count <= '0;
        slip_count <= '0;
        holdoff    <= 2'd2;
      end

      HUNT: begin
        train_count   <= '0;
        window_count  <= '0;
        invalid_count <= '0;
        if (checked_valid) begin
          if (holdoff != 0)
            holdoff <= holdoff - 1'b1;
          else if (is_train)
            good_count <= good_count + 1'b1;
          else begin
            good_count <= '0;
            holdoff    <= 2'd2;
            slip_count <= slip_count + 1'b1;
          end
        end
      end

      COUNT, RUN:
        if (checked_valid) begin
          if (state == COUNT && is_train) train_count <= train_count + 1'b1;

          window_count <= window_count + 1'b1;
          if (window_last)
            invalid_count <= '0;
          else if (!header_valid)
            invalid_count <= invalid_count + 1'b1;
        end

      default: ;
    endcase

  // ==========================================================================
  // FIFO writer
  // ==========================================================================
  // Room is judged from the registered FIFO level with 8 words to spare, so
  // a write is a single strobe that the FIFO always takes, and the slow
  // full flag stays out of this clock's paths. A block that finds no room,
  // or a lost lock, leaves a cut marker. Blocks are then skipped up to the
  // next BOF so that the rest of the cut fragment does not reach the decoder
  // as stray data.
  localparam logic [10:0] ROOM_LIMIT = 11'd1016;

  logic        room, write_block, cut_pending, skipping, strobe, locked_before;
  logic [35:0] block_data;

  assign write_block = locked && keep && !freeze
                    && !(skipping && !is_bof) && !cut_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      strobe        <= 1'b0;
      cut_pending   <= 1'b0;
      skipping      <= 1'b0;
      locked_before <= 1'b0;
      fifo_valid    <= 1'b0;
    end else begin
      locked_before <= locked;
      strobe        <= 1'b0;

      if (write_block && room) begin
        strobe <= 1'b1;
        if (is_bof) skipping <= 1'b0;
      end else if (write_block || (locked_before && !locked)) begin
        cut_pending <= 1'b1;
      end else if (cut_pending && room && !freeze && !strobe) begin
        strobe      <= 1'b1;
        cut_pending <= 1'b0;
        skipping    <= 1'b1;
      end

      // Output stage toward the FIFO block RAM, which sits away from the
      // lock logic. A strobe set before freeze rises is written one cycle
      // later, and the freeze acknowledge comes later still, so no write
      // follows it.
      fifo_valid <= strobe;
    end

  always_ff @(posedge clk) begin
    room <= !fifo_in_reset && fifo_level < ROOM_LIMIT;

    // Only a strobed word reaches the FIFO, and a block is never written
    // while a cut is pending, so the flip-flop cut_pending selects the word.
    block_data <= cut_pending ? {KIND_CUT, 34'd0} : {KIND_BLOCK, checked};

    fifo_data <= block_data;
  end

endmodule
