// ============================================================================
// link_test_generator.sv : generated fragments in place of the link
// ============================================================================
module link_test_generator #(parameter int LINK = 0) (
  input  logic              clk,
  input  logic              rst,
  input  logic              enable,
  input  logic [11:0]       length,
  input  rob_pkg::rx_word_t link_word,
  input  logic              link_valid,
  output logic              link_ready,
  output rob_pkg::rx_word_t out_word,
  output logic              out_valid,
  input  logic              out_ready
);
  import rob_pkg::*;

  // ==========================================================================
  // Source selection
  // ==========================================================================
  // The source changes only between fragments of both streams. Link words
  // that arrive while generated fragments are sent are dropped whole.
  logic select_test;
  logic link_open;
  logic out_free;
  logic link_take;

  assign out_free   = !out_valid || out_ready;
  assign link_ready = select_test || out_free;
  assign link_take  = link_valid && link_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      link_open <= 1'b0;
    end else if (link_take) begin
      if (link_word.tag == RX_BOF)
        link_open <= 1'b1;
      else if (link_word.tag != RX_DATA)
        link_open <= 1'b0;
    end

  // ==========================================================================
  // Fragment generator
  // ==========================================================================
  logic [11:0] fragment_length, clamped_length;
  logic [11:0] index, remaining;
  logic [31:0] level1_id;
  logic        test_take;
  rx_word_t    test_word;

  typedef enum logic [1:0] { GEN_BOF, GEN_DATA, GEN_EOF } step_e;
  step_e step;

  // The length is one register value shared by the six links. Each link
  // registers and clamps its own copy, kept so that synthesis does not merge
  // the six into one cell that reaches across the die.
  logic [11:0] length_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    length_copy <= length;
    if (length_copy < 12'(ROD_MIN_WORDS))  clamped_length <= 12'(ROD_MIN_WORDS);
    else if (length_copy > 12'(MAX_WORDS)) clamped_length <= 12'(MAX_WORDS);
    else                                   clamped_length <= length_copy;
  end

  always_comb begin
    test_word.tag  = RX_DATA;
    test_word.data = {level1_id[15:0], 4'd0, index};
    case (step)
      GEN_BOF: begin
        test_word.tag  = RX_BOF;
        test_word.data = '0;
      end
      GEN_EOF: begin
        test_word.tag  = RX_EOF;
        test_word.data = {20'd0, fragment_length};
      end
      default:
        if (remaining <= 12'd3)
          test_word.data = (remaining == 12'd2) ? {20'd0, fragment_length - 12'(ROD_MIN_WORDS)} : '0;
        else
          case (int'(index))
            ROD_W_MARKER:  test_word.data = ROD_MARKER;
            ROD_W_SIZE:    test_word.data = {4'd0, fragment_length, 16'(ROD_HEADER_WORDS)};
            ROD_W_VERSION: test_word.data = 32'h0301_0000;
            ROD_W_SOURCE:  test_word.data = 32'(LINK);
            ROD_W_RUN:     test_word.data = '0;
            ROD_W_L1ID:    test_word.data = level1_id;
            ROD_W_BCID:    test_word.data = {20'd0, level1_id[11:0]};
            ROD_W_TTYPE:   test_word.data = '0;
            ROD_W_ETYPE:   test_word.data = '0;
            default: ;
          endcase
    endcase
  end

  assign test_take = select_test && out_free && (step != GEN_BOF || enable);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      step            <= GEN_BOF;
      index           <= '0;
      remaining       <= '0;
      level1_id       <= '0;
      fragment_length <= 12'(ROD_MIN_WORDS);
    end else if (test_take) begin
      case (step)
        GEN_BOF: begin
          step            <= GEN_DATA;
          index           <= '0;
          remaining       <= clamped_length;
          fragment_length <= clamped_length;
        end
        GEN_DATA: begin
          index     <= index + 1'b1;
          remaining <= remaining - 1'b1;
          if (remaining == 12'd1) step <= GEN_EOF;
        end
        default: begin
          step      <= GEN_BOF;
          level1_id <= level1_id + 1'b1;
        end
      endcase
    end

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      select_test <= 1'b0;
      out_word    <= '0;
      out_valid   <= 1'b0;
    end else begin
      if (out_valid && out_ready) out_valid <= 1'b0;

      if (test_take) begin
        out_word  <= test_word;
        out_valid <= 1'b1;
      end else if (!select_test && link_take) begin
        out_word  <= link_word;
        out_valid <= 1'b1;
      end

      if (enable && !select_test && !link_open && !(link_take && link_word.tag == RX_BOF))
        select_test <= 1'b1;
      else if (!enable && select_test && step == GEN_BOF
               && !link_open && !(link_take && link_word.tag == RX_BOF))
        select_test <= 1'b0;
    end
endmodule
