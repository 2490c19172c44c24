// ============================================================================
// write_path.sv : core to SRAM write FIFO and written count
// ============================================================================
module write_path
  import rob_pkg::*;
(
  input  logic      core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic      core_rst,   // also sampled by the SRAM-side hold
  /* verilator lint_on SYNCASYNCNET */
  input  wr_word_t  core_word,
  input  logic      core_valid,
  output logic      core_ready,
  output logic [15:0] written_count,
  output logic      write_path_reset,
  input  logic      sram_clk,
  input  logic      sram_rst,
  output wr_word_t  sram_word,
  output logic      sram_valid,
  input  logic      sram_ready,
  input  logic      sram_last_written
);

  // Last-word pulses of words the SRAM controller took before a core reset
  // arrive up to five cycles late. The SRAM side stays cleared this many
  // cycles after the core reset so that none of them is counted.
  localparam int SETTLE_CYCLES = 16;

  // ==========================================================================
  // Write FIFO
  // ==========================================================================
  logic       sram_hold;
  logic       sram_hold_next;
  logic       sram_clear;
  logic       sram_hold_seen;
  logic       core_hold;
  logic       core_hold_previous;
  logic       core_clear;
  logic       core_open_next;
  wr_word_t   fifo_wr_word;
  logic       fifo_wr_valid;
  logic       fifo_wr_ready;
  wr_word_t   fifo_rd_word;
  logic       fifo_rd_valid;
  logic       fifo_rd_ready;
  logic [9:0] wr_level_unused;
  logic [9:0] rd_level_unused;
  logic       wr_in_reset_unused;
  logic       rd_in_reset_unused;

  // A word left in the core stage across a hold would enter the FIFO under
  // the new count, so the stage is flushed while the handler is held off.
  assign core_open_next = !sram_hold_seen && !core_hold && !core_hold_previous;

  flush_skid #(.WIDTH($bits(wr_word_t))) core_stage (
    .clk         (core_clk),
    .rst         (core_rst),
    .flush       (core_hold || core_hold_previous || write_path_reset),
    .accept_next (core_open_next),
    .in_valid    (core_valid),
    .in_data     (core_word),
    .in_ready    (core_ready),
    .out_valid   (fifo_wr_valid),
    .out_data    (fifo_wr_word),
    .out_ready   (fifo_wr_ready)
  );

  async_fifo #(
    .WIDTH      ($bits(wr_word_t)),
    .DEPTH_LOG2 ($clog2(WR_FIFO_WORDS))
  ) write_fifo (
    .wr_clk      (core_clk),
    .wr_rst      (core_rst),
    .wr_valid    (fifo_wr_valid),
    .wr_data     (fifo_wr_word),
    .wr_ready    (fifo_wr_ready),
    .wr_level    (wr_level_unused),
    .wr_in_reset (wr_in_reset_unused),
    .rd_clk      (sram_clk),
    .rd_rst      (sram_rst),
    .rd_valid    (fifo_rd_valid),
    .rd_data     (fifo_rd_word),
    .rd_ready    (fifo_rd_ready),
    .rd_level    (rd_level_unused),
    .rd_in_reset (rd_in_reset_unused)
  );

  // The SRAM stage is flushed from one cycle ahead of sram_hold, so after a
  // core reset the controller takes no word later than it did without the
  // stage and every last-word pulse still falls inside the settle window.
  flush_skid #(.WIDTH($bits(wr_word_t))) sram_stage (
    .clk         (sram_clk),
    .rst         (sram_rst),
    .flush       (sram_hold || sram_hold_next),
    .accept_next (!sram_hold_next),
    .in_valid    (fifo_rd_valid),
    .in_data     (fifo_rd_word),
    .in_ready    (fifo_rd_ready),
    .out_valid   (sram_valid),
    .out_data    (sram_word),
    .out_ready   (sram_ready)
  );

  // ==========================================================================
  // SRAM side hold
  // ==========================================================================
  logic                          core_reset_seen;
  logic [$clog2(SETTLE_CYCLES):0] settle;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) core_reset_sync (
    .clk (sram_clk),
    .rst (sram_rst),
    .d   (core_rst),
    .q   (core_reset_seen)
  );

  assign sram_hold_next = core_reset_seen || (settle != 0);

  // sram_clear is a flip-flop of its own because it drives the asynchronous
  // clear of the count source
  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) begin
      settle     <= '0;
      sram_hold  <= 1'b1;
      sram_clear <= 1'b1;
    end else begin
      if (core_reset_seen)  settle <= ($clog2(SETTLE_CYCLES)+1)'(SETTLE_CYCLES);
      else if (settle != 0) settle <= settle - 1'b1;
      sram_hold  <= sram_hold_next;
      sram_clear <= sram_hold_next;
    end

  // ==========================================================================
  // Written count
  // ==========================================================================
  logic [15:0] count_synced;
  logic [15:0] count_delayed;

  gray_count_sync #(.WIDTH(WRITTEN_COUNT_BITS)) written_sync (
    .src_clk       (sram_clk),
    .src_rst       (sram_clear),
    .src_increment (sram_last_written),
    .dst_clk       (core_clk),
    .dst_rst       (core_clear),
    .dst_count     (count_synced)
  );

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sram_hold_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (sram_hold),
    .q   (sram_hold_seen)
  );

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      core_hold  <= 1'b1;
      core_clear <= 1'b1;
    end else begin
      core_hold  <= sram_hold_seen;
      core_clear <= sram_hold_seen;
    end

  // The count source is cleared asynchronously by an SRAM reset while this
  // side still runs, so the synchronized count can carry one corrupt value
  // before core_hold rises. Two extra stages keep that value from the output,
  // which is frozen while core_hold is high and cleared after the pulse.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      count_delayed      <= '0;
      written_count      <= '0;
      core_hold_previous <= 1'b1;
      write_path_reset   <= 1'b0;
    end else begin
      core_hold_previous <= core_hold;
      write_path_reset   <= core_hold_previous && !core_hold;

      if (core_hold) count_delayed <= '0;
      else           count_delayed <= count_synced;

      if (write_path_reset)  written_count <= '0;
      else if (!core_hold && !core_hold_previous) written_count <= count_delayed;
    end

endmodule
