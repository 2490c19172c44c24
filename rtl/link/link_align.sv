// ============================================================================
// link_align.sv : lane phase search and bit deskew of four lanes
// ============================================================================
module link_align #(
  parameter int MATCH_CYCLES  = 68,
  parameter int SEARCH_CYCLES = 2048,
  parameter int MAX_DELAY     = 15
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic [3:0][1:0] lane_bits,
  output logic [7:0]      word,          // eight stream bits, earliest in the MSB
  output logic            done,
  output logic            fail
);
  import rob_pkg::*;

  // Stream bit 8t+2l+b of a TRAIN block lands on lane l in cycle t, so the
  // lane repeats a 34-bit permutation of the block every 17 cycles.
  function automatic logic [33:0] lane_sequence(int lane);
    logic [33:0] sequence_bits;
    for (int t = 0; t < 17; t++) begin
      sequence_bits[33 - 2*t] = TRAIN_BLOCK[33 - ((8*t + 2*lane) % 34)];
      sequence_bits[32 - 2*t] = TRAIN_BLOCK[33 - ((8*t + 2*lane + 1) % 34)];
    end
    return sequence_bits;
  endfunction

  // A block that starts at an odd stream bit gives every lane a sequence of
  // the other parity, which no rotation of the even one reaches. Element j
  // of the odd sequence is element odd_source(j) of the even one, and the
  // map commutes with rotations by whole cycles, so a search can swap the
  // parity of a rotated sequence by wiring alone.
  function automatic int odd_source(int j);
    return (j % 2 == 1) ? j - 1 : (2 * ((j / 2 + 4) % 17) + 1);
  endfunction

  function automatic logic [33:0] to_odd(logic [33:0] even_bits);
    logic [33:0] odd_bits;
    for (int j = 0; j < 34; j++) odd_bits[33 - j] = even_bits[33 - odd_source(j)];
    return odd_bits;
  endfunction

  function automatic logic [33:0] to_even(logic [33:0] odd_bits);
    logic [33:0] even_bits;
    for (int j = 0; j < 34; j++) even_bits[33 - odd_source(j)] = odd_bits[33 - j];
    return even_bits;
  endfunction

  typedef enum logic [3:0] {
    IDLE, SEARCH, PICK, SUBTRACT, TEST, FOLD, COMPARE, STORE, TARGET, LOAD,
    OFFSET, CHECK, REPORT
  } state_e;
  state_e state;

  localparam logic [6:0]        MATCH_LAST  = 7'(MATCH_CYCLES - 1);
  localparam logic [11:0]       SEARCH_LAST = 12'(SEARCH_CYCLES - 1);
  localparam logic signed [6:0] DELAY_LIMIT = 7'(MAX_DELAY);

  logic [11:0] timer;
  logic [1:0]  lane;

  // ==========================================================================
  // Phase search per lane
  // ==========================================================================
  // The expected sequence rotates two bits a cycle with the lane. A mismatch
  // rotates it one bit further, which tries the next of the 34 phases, and
  // counts one bit in the lane offset. After the last phase of one parity the
  // search goes on with the first phase of the other.
  logic [3:0][33:0] expected, expected_next;
  logic [3:0][5:0]  offset;
  logic [3:0]       offset_last;
  logic [3:0]       odd;
  logic [3:0][6:0]  match_count;
  logic [3:0]       found;
  logic [3:0]       hit;
  logic [3:0][33:0] advanced;
  logic [3:0]       searching;

  // The compare of each lane pair is made a cycle ahead against the next
  // expected sequence and registered as hit, because its result selects all
  // 34 bits of the sequence and the lane counters. The pair compared is the
  // one of the previous cycle, which delays the whole search by one cycle
  // and leaves the relative lane offsets unchanged.
  always_comb
    for (int l = 0; l < 4; l++) begin
      advanced[l] = {expected[l][30:0], expected[l][33:31]};
      if (!searching[l])
        expected_next[l] = lane_sequence(l);
      else if (hit[l] || found[l])
        expected_next[l] = {expected[l][31:0], expected[l][33:32]};
      else if (!offset_last[l])
        expected_next[l] = advanced[l];
      else
        expected_next[l] = odd[l] ? to_even(advanced[l]) : to_odd(advanced[l]);
    end

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++) begin
      expected[l] <= expected_next[l];
      hit[l]      <= lane_bits[l] == expected_next[l][33:32];
    end

  always_ff @(posedge clk)
    if (state == IDLE) begin
      offset      <= '0;
      offset_last <= '0;
      odd         <= '0;
      match_count <= '0;
      found       <= '0;
    end else begin
      for (int l = 0; l < 4; l++)
        if (searching[l]) begin
          if (hit[l] || found[l]) begin
            if (!found[l]) match_count[l] <= match_count[l] + 1'b1;
            if (match_count[l] == MATCH_LAST) found[l] <= 1'b1;
          end else begin
            match_count[l] <= '0;
            if (!offset_last[l]) begin
              offset[l]      <= offset[l] + 1'b1;
              offset_last[l] <= offset[l] == 6'd32;
            end else begin
              offset[l]      <= '0;
              offset_last[l] <= 1'b0;
              odd[l]         <= !odd[l];
            end
          end
        end
    end

  // ==========================================================================
  // Lane delays
  // ==========================================================================
  // Offsets are taken relative to lane 0 and folded into -17..16 bits, which
  // assumes the lanes are skewed by less than half a TRAIN period. One lane
  // and one operation are handled per cycle, because training is not in a
  // hurry. Each operation writes its own register, so no adder shares an
  // input mux with another. Every register is written before it is read.
  logic signed [6:0] relative [4];
  logic signed [6:0] picked, difference, minus_period, plus_period, folded;
  logic signed [6:0] loaded, shifted, earliest, target;
  logic              above, below, lowest;
  logic [3:0][4:0]   delay;
  logic              delay_overflow;

  always_ff @(posedge clk)
    case (state)
      PICK:     picked     <= $signed({1'b0, offset[lane]});
      SUBTRACT: difference <= picked - $signed({1'b0, offset[0]});

      TEST: begin
        above        <= difference > 7'sd16;
        below        <= difference < -7'sd17;
        minus_period <= difference - 7'sd34;
        plus_period  <= difference + 7'sd34;
      end

      FOLD:
        if (above)      folded <= minus_period;
        else if (below) folded <= plus_period;
        else            folded <= difference;

      COMPARE:
        lowest <= lane == 2'd0 || folded < earliest;

      STORE: begin
        relative[lane] <= folded;
        if (lowest) earliest <= folded;
      end

      // the common position must start a rising-edge pair
      TARGET: begin
        target         <= (offset[0][0] ^ earliest[0]) ? earliest - 7'sd1 : earliest;
        delay_overflow <= 1'b0;
      end

      LOAD:   loaded  <= relative[lane];
      OFFSET: shifted <= loaded - target;

      CHECK: begin
        delay[lane] <= shifted[4:0];
        if (shifted > DELAY_LIMIT) delay_overflow <= 1'b1;
      end

      default: ;
    endcase

  // ==========================================================================
  // Delay lines
  // ==========================================================================
  // The 18-bit select is split over two registers, whole groups of four bits
  // first and then the pair within the group, so each stage is a 4:1 mux.
  // The extra cycle is the same for every lane. Delays above 15 fail the
  // alignment, so bit 4 of the delay is left out of the select.
  logic [3:0][17:0] line;
  logic [3:0][5:0]  coarse;
  logic [3:0][1:0]  fine_delay;
  logic [3:0][1:0]  aligned;

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++) begin
      line[l]       <= {line[l][15:0], lane_bits[l]};
      coarse[l]     <= 6'(line[l] >> {delay[l][3:2], 2'b00});
      fine_delay[l] <= delay[l][1:0];
      aligned[l]    <= 2'(coarse[l] >> fine_delay[l]);
    end

  // ==========================================================================
  // Block parity
  // ==========================================================================
  // A stream with blocks on odd bits leaves the word one bit later, so that
  // every block starts on an even bit as the gearbox expects.
  logic [7:0] assembled;
  logic       carry;
  logic       shift_bit;

  assign assembled = {aligned[0], aligned[1], aligned[2], aligned[3]};

  always_ff @(posedge clk or posedge rst)
    if (rst)       shift_bit <= 1'b0;
    else if (done) shift_bit <= odd[0];

  always_ff @(posedge clk) begin
    carry <= assembled[0];
    word  <= shift_bit ? {carry, assembled[7:1]} : assembled;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      done  <= 1'b0;
      fail  <= 1'b0;
    end else begin
      done <= 1'b0;
      fail <= 1'b0;
      case (state)
        IDLE:
          if (start) state <= SEARCH;

        SEARCH:
          if (&found)
            state <= PICK;
          else if (timer == SEARCH_LAST) begin
            state <= IDLE;
            fail  <= 1'b1;
          end

        PICK:     state <= SUBTRACT;
        SUBTRACT: state <= TEST;
        TEST:     state <= FOLD;
        FOLD:     state <= COMPARE;
        COMPARE:  state <= STORE;
        STORE:    state <= (lane == 2'd3) ? TARGET : PICK;
        TARGET:   state <= LOAD;
        LOAD:     state <= OFFSET;
        OFFSET:   state <= CHECK;
        CHECK:    state <= (lane == 2'd3) ? REPORT : LOAD;

        // every lane must see the same block parity
        REPORT: begin
          state <= IDLE;
          if (delay_overflow || (odd != 4'b0000 && odd != 4'b1111)) fail <= 1'b1;
          else                                                      done <= 1'b1;
        end

        default: state <= IDLE;
      endcase
    end

  // One copy of the search state for each lane, because each drives the
  // select of 34 bits of the expected sequence and the lane counters.
  logic search_end;

  assign search_end = &found || timer == SEARCH_LAST;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst)                               searching <= '0;
    else if (state == IDLE && start)       searching <= '1;
    else if (state == SEARCH && search_end) searching <= '0;

  always_ff @(posedge clk)
    case (state)
      IDLE:          timer <= '0;
      SEARCH: begin
        timer <= timer + 1'b1;
        lane  <= '0;
      end
      STORE, CHECK:  lane <= lane + 1'b1;
      default: ;
    endcase
endmodule
