// ============================================================================
// async_fifo.sv : Gray-pointer clock-crossing FIFO with reset bridge
// ============================================================================
module async_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                wr_clk,
  input  logic                wr_rst,
  input  logic                wr_valid,
  input  logic [WIDTH-1:0]    wr_data,
  output logic                wr_ready,
  output logic [DEPTH_LOG2:0] wr_level,
  output logic                wr_in_reset,
  input  logic                rd_clk,
  input  logic                rd_rst,
  output logic                rd_valid,
  output logic [WIDTH-1:0]    rd_data,
  input  logic                rd_ready,
  output logic [DEPTH_LOG2:0] rd_level,
  output logic                rd_in_reset
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR   = DEPTH_LOG2 + 1;

  function automatic logic [PTR-1:0] to_gray(input logic [PTR-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // The pointer view is converted two bits per registered step, from the
  // top bit down. Synthesis otherwise shares the per-bit reductions into one
  // XOR chain through every bit and maps it for area, because it cannot see
  // that the link clock is the fastest on the card.
  localparam int STEPS = (PTR + 1) / 2;

  function automatic logic [PTR-1:0] convert_step(input logic [PTR-1:0] value, input int step);
    logic [PTR-1:0] result;
    result = value;
    for (int i = PTR - 1; i >= 0; i--)
      if (i <= PTR - 1 - 2 * step && i >= PTR - 2 - 2 * step && i < PTR - 1)
        result[i] = value[i] ^ result[i + 1];
    return result;
  endfunction

  // Reset bridge. Each side runs RUN (stop 0, done 0), STOP (1, 0) and DONE
  // (1, 1), and the two flags are the only state that crosses. A side stops on
  // its own reset (asynchronously) or on seeing the other side stop, clears its
  // pointers once both have stopped, and runs again when the other side has
  // cleared too. The exported Gray pointer is never reset asynchronously, so
  // the far side can never see it jump while that side is still running. The
  // done flag crosses through one stage more than the stop flag, so leaving
  // DONE is never seen as a fresh stop, and a side opens only after
  // STEPS + 3 stages of the other's stop flag, one more than its pointer
  // view takes.

  logic           wr_stop, wr_done;
  logic           rd_stop, rd_done;
  logic [PTR-1:0] wr_binary, wr_gray;
  logic [PTR-1:0] rd_binary, rd_gray;

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic [STEPS+2:0]     rd_stop_pipe;
  logic [2:0]           rd_done_pipe;
  logic [PTR-1:0]       rd_gray_meta;
  logic [PTR-1:0]       rd_gray_sync;
  logic [PTR-1:0]       rd_convert [STEPS];
  logic [PTR-1:0]       rd_binary_view;
  logic [PTR-1:0]       wr_gray_pushed;
  logic [PTR-1:0]       wr_full_target;
  logic                 wr_open, wr_full, wr_push, wr_clear;

  cdc_capture #(.WIDTH(PTR + 2)) rd_capture (
    .clk(wr_clk), .d({rd_stop, rd_done, rd_gray}),
    .q({rd_stop_pipe[0], rd_done_pipe[0], rd_gray_meta}));

  always_ff @(posedge wr_clk) begin
    rd_stop_pipe[STEPS+2:1] <= rd_stop_pipe[STEPS+1:0];
    rd_done_pipe[2:1]       <= rd_done_pipe[1:0];
    rd_gray_sync            <= rd_gray_meta;
    rd_convert[0]           <= convert_step(rd_gray_sync, 0);
    for (int step = 1; step < STEPS; step++)
      rd_convert[step] <= convert_step(rd_convert[step-1], step);
  end

  assign rd_binary_view = rd_convert[STEPS-1];

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_stop <= 1'b1;
      wr_done <= 1'b0;
    end else if (!wr_stop) begin
      if (rd_stop_pipe[1] && !rd_done_pipe[2]) wr_stop <= 1'b1;
    end else if (!wr_done) begin
      if (rd_stop_pipe[1]) wr_done <= 1'b1;
    end else if (rd_done_pipe[2] || !rd_stop_pipe[1]) begin
      wr_stop <= 1'b0;
      wr_done <= 1'b0;
    end

  assign wr_clear = wr_stop && !wr_done && rd_stop_pipe[1];
  assign wr_open  = !wr_stop && (rd_stop_pipe[STEPS+2:1] == '0);
  assign wr_ready = wr_open && !wr_full;
  assign wr_push  = wr_valid && wr_ready;

  // Full is registered against the pointer view of the next cycle, so
  // wr_ready leaves a flip-flop through one gate for the writer's logic. Both
  // outcomes are compared ahead and the late push only selects between them.
  assign wr_full_target = {~rd_gray_sync[PTR-1:PTR-2], rd_gray_sync[PTR-3:0]};

  always_ff @(posedge wr_clk) begin
    if (wr_clear)     wr_gray_pushed <= to_gray(PTR'(1));
    else if (wr_push) wr_gray_pushed <= to_gray(wr_binary + PTR'(2));

    if (wr_clear)     wr_gray <= '0;
    else if (wr_push) wr_gray <= wr_gray_pushed;

    if (wr_clear)     wr_full <= 1'b0;
    else if (wr_push) wr_full <= (wr_gray_pushed == wr_full_target);
    else              wr_full <= (wr_gray == wr_full_target);
  end

  // The view of the far pointer lags the full and empty flags by the
  // conversion steps, so the write level can read above the depth and the
  // read level below zero for a few cycles. Both are clamped, which errs
  // towards full on the write side.
  logic [PTR-1:0] wr_distance;
  assign wr_distance = wr_binary - rd_binary_view;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_binary <= '0;
      wr_level  <= '0;
    end else begin
      if (wr_clear)     wr_binary <= '0;
      else if (wr_push) wr_binary <= wr_binary + 1'b1;
      if (!wr_open)                        wr_level <= '0;
      else if (wr_distance[DEPTH_LOG2])    wr_level <= PTR'(DEPTH);
      else                                 wr_level <= wr_distance;
    end

  assign wr_in_reset = !wr_open;

  // ==========================================================================
  // Read side
  // ==========================================================================
  logic [STEPS+2:0]     wr_stop_pipe;
  logic [2:0]           wr_done_pipe;
  logic [PTR-1:0]       wr_gray_meta;
  logic [PTR-1:0]       wr_gray_sync;
  logic [PTR-1:0]       wr_convert [STEPS];
  logic [PTR-1:0]       wr_binary_view;
  logic [PTR-1:0]       rd_gray_fetched;
  logic                 rd_open, rd_empty, rd_fetch, rd_clear, rd_held;

  cdc_capture #(.WIDTH(PTR + 2)) wr_capture (
    .clk(rd_clk), .d({wr_stop, wr_done, wr_gray}),
    .q({wr_stop_pipe[0], wr_done_pipe[0], wr_gray_meta}));

  always_ff @(posedge rd_clk) begin
    wr_stop_pipe[STEPS+2:1] <= wr_stop_pipe[STEPS+1:0];
    wr_done_pipe[2:1]       <= wr_done_pipe[1:0];
    wr_gray_sync            <= wr_gray_meta;
    wr_convert[0]           <= convert_step(wr_gray_sync, 0);
    for (int step = 1; step < STEPS; step++)
      wr_convert[step] <= convert_step(wr_convert[step-1], step);
  end

  assign wr_binary_view = wr_convert[STEPS-1];

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_stop <= 1'b1;
      rd_done <= 1'b0;
    end else if (!rd_stop) begin
      if (wr_stop_pipe[1] && !wr_done_pipe[2]) rd_stop <= 1'b1;
    end else if (!rd_done) begin
      if (wr_stop_pipe[1]) rd_done <= 1'b1;
    end else if (wr_done_pipe[2] || !wr_stop_pipe[1]) begin
      rd_stop <= 1'b0;
      rd_done <= 1'b0;
    end

  assign rd_clear = rd_stop && !rd_done && wr_stop_pipe[1];
  assign rd_open  = !rd_stop && (wr_stop_pipe[STEPS+2:1] == '0);
  assign rd_fetch = rd_open && !rd_empty && (!rd_held || rd_ready);
  assign rd_valid = rd_open && rd_held;

  // Empty is registered like full on the write side.
  always_ff @(posedge rd_clk) begin
    if (rd_clear)      rd_gray_fetched <= to_gray(PTR'(1));
    else if (rd_fetch) rd_gray_fetched <= to_gray(rd_binary + PTR'(2));

    if (rd_clear)      rd_gray <= '0;
    else if (rd_fetch) rd_gray <= rd_gray_fetched;

    if (rd_clear)      rd_empty <= 1'b1;
    else if (rd_fetch) rd_empty <= (rd_gray_fetched == wr_gray_sync);
    else               rd_empty <= (rd_gray == wr_gray_sync);
  end

  logic [PTR-1:0] rd_distance;
  assign rd_distance = wr_binary_view - rd_binary + PTR'(rd_held);

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_binary <= '0;
      rd_held   <= 1'b0;
      rd_level  <= '0;
    end else begin
      if (rd_clear)      rd_binary <= '0;
      else if (rd_fetch) rd_binary <= rd_binary + 1'b1;

      if (rd_clear)                  rd_held <= 1'b0;
      else if (rd_fetch)             rd_held <= 1'b1;
      else if (rd_valid && rd_ready) rd_held <= 1'b0;

      if (!rd_open || rd_distance[PTR-1] && rd_distance[PTR-2]) rd_level <= '0;
      else                                                        rd_level <= rd_distance;
    end

  assign rd_in_reset = !rd_open;

  // ==========================================================================
  // Storage
  // ==========================================================================
  // Shallow FIFOs are held in distributed RAM to leave the block RAMs free.
  if (DEPTH_LOG2 >= 8) begin : block_ram
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wr_clk)
      if (wr_push) memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;

    always_ff @(posedge rd_clk)
      if (rd_fetch) rd_data <= memory[rd_binary[DEPTH_LOG2-1:0]];
  end else begin : distributed_ram
    (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wr_clk)
      if (wr_push) memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;

    always_ff @(posedge rd_clk)
      if (rd_fetch) rd_data <= memory[rd_binary[DEPTH_LOG2-1:0]];
  end

endmodule
