// ============================================================================
// link_receiver.sv : one input link, link and core domains
// ============================================================================
module link_receiver #(parameter int LINK = 0) (
  input  logic                  link_clk,
  input  logic [3:0]            lane_pad,
  output logic                  bp_pad,
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  link_reset_request,
  input  logic                  core_ready,
  input  logic                  buffer_full,
  output rob_pkg::rx_word_t     rx_word,
  output logic                  rx_valid,
  input  logic                  rx_ready,
  input  logic                  test_enable,
  input  logic [11:0]           test_length,
  output logic                  clock_present,
  output logic                  locked,
  output logic                  xoff,
  output logic                  in_reset,
  output logic                  training,
  output logic [31:0]           lane_delays,
  output rob_pkg::link_events_t events
);
  import rob_pkg::*;

  logic link_hold, fifo_hold, train_go, freeze;

  // ==========================================================================
  // Link domain reset
  // ==========================================================================
  // The hold is asserted asynchronously because the link clock may have
  // stopped, and it is released in the link clock once the clock is back.
  // Each group of control flip-flops takes its own copy, placed among its
  // loads, so no reset net spans the receiver.
  localparam int SEQUENCE_RST = 0;
  localparam int SCAN_RST     = 1;
  localparam int ALIGN_RST    = 2;
  localparam int BLOCK_RST    = 3;
  localparam int FIFO_RST     = 4;

  logic [4:0] link_rst_copy;

  reset_tree #(.COPIES(5)) link_reset (
    .clk  (link_clk),
    .arst (link_hold),
    .rst  (link_rst_copy)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [3:0]      delay_load_n, delay_move;
  logic [3:0][1:0] lane_bits;

  for (genvar l = 0; l < LANES; l++) begin : lane
    link_lane lane_capture (
      .link_clk     (link_clk),
      .pad          (lane_pad[l]),
      .delay_load_n (delay_load_n[l]),
      .delay_move   (delay_move[l]),
      .bits         (lane_bits[l])
    );
  end

  // ==========================================================================
  // Link domain training sequence
  // ==========================================================================
  logic            go_link, freeze_link;
  logic            scan_start, scan_done, scan_fail;
  logic            align_start, align_done, align_fail;
  logic            lock_search, lock_abandon, lock_fail, lock_lost;
  logic            link_locked, link_trained;
  logic [3:0][6:0] taps;
  logic [7:0]      aligned_word;
  logic            taps_toggle;
  logic            trained_before;

  sync_bit go_sync     (.clk(link_clk), .rst(link_rst_copy[SEQUENCE_RST]), .d(train_go), .q(go_link));
  sync_bit freeze_sync (.clk(link_clk), .rst(link_rst_copy[SEQUENCE_RST]), .d(freeze),   .q(freeze_link));

  typedef enum logic [2:0] { WAIT_GO, SCAN, ALIGN, LOCK, LOST } train_e;
  train_e train_state;

  always_ff @(posedge link_clk or posedge link_rst_copy[SEQUENCE_RST])
    if (link_rst_copy[SEQUENCE_RST]) begin
      train_state  <= WAIT_GO;
      scan_start   <= 1'b0;
      align_start  <= 1'b0;
      lock_search  <= 1'b0;
      lock_abandon <= 1'b0;
      taps_toggle  <= 1'b0;
      trained_before <= 1'b0;
    end else begin
      trained_before <= link_trained;
      scan_start   <= 1'b0;
      align_start  <= 1'b0;
      lock_search  <= 1'b0;
      lock_abandon <= 1'b0;

      case (train_state)
        WAIT_GO:
          if (go_link) begin
            train_state <= SCAN;
            scan_start  <= 1'b1;
          end

        SCAN:
          if (scan_done) begin
            train_state <= ALIGN;
            align_start <= 1'b1;
            taps_toggle <= !taps_toggle;
          end else if (scan_fail)
            scan_start <= 1'b1;

        ALIGN:
          if (align_done) begin
            train_state <= LOCK;
            lock_search <= 1'b1;
          end else if (align_fail) begin
            train_state <= SCAN;
            scan_start  <= 1'b1;
          end

        // A lock lost before release retrains at once, because the source
        // still sends TRAIN. After release the core must ask again.
        LOCK:
          if (lock_fail || lock_lost && !trained_before) begin
            train_state <= SCAN;
            scan_start  <= 1'b1;
          end else if (lock_lost)
            train_state <= LOST;

        default: ;
      endcase

      if (!go_link && train_state != WAIT_GO) begin
        train_state  <= WAIT_GO;
        lock_abandon <= 1'b1;
      end
    end

  link_eye_scan eye_scan (
    .clk          (link_clk),
    .rst          (link_rst_copy[SCAN_RST]),
    .start        (scan_start),
    .lane_bits    (lane_bits),
    .delay_load_n (delay_load_n),
    .delay_move   (delay_move),
    .taps         (taps),
    .done         (scan_done),
    .fail         (scan_fail)
  );

  link_align align (
    .clk       (link_clk),
    .rst       (link_rst_copy[ALIGN_RST]),
    .start     (align_start),
    .lane_bits (lane_bits),
    .word      (aligned_word),
    .done      (align_done),
    .fail      (align_fail)
  );

  // ==========================================================================
  // Blocks and receive FIFO
  // ==========================================================================
  logic        fifo_wr_valid, fifo_wr_ready;
  logic [35:0] fifo_wr_data;
  logic        fifo_rd_valid, fifo_rd_ready, fifo_rd_in_reset;
  logic [35:0] fifo_rd_data;
  logic [10:0] fifo_rd_level, fifo_wr_level;
  logic        fifo_wr_in_reset;
  logic        core_fifo_rst;

  link_block block_lock (
    .clk           (link_clk),
    .rst           (link_rst_copy[BLOCK_RST]),
    .word          (aligned_word),
    .search        (lock_search),
    .abandon       (lock_abandon),
    .freeze        (freeze_link),
    .locked        (link_locked),
    .trained       (link_trained),
    .lock_fail     (lock_fail),
    .lock_lost     (lock_lost),
    .fifo_valid    (fifo_wr_valid),
    .fifo_data     (fifo_wr_data),
    .fifo_level    (fifo_wr_level),
    .fifo_in_reset (fifo_wr_in_reset)
  );

  assign core_fifo_rst = core_rst || fifo_hold;

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(10)) receive_fifo (
    .wr_clk      (link_clk),
    .wr_rst      (link_rst_copy[FIFO_RST]),
    .wr_valid    (fifo_wr_valid),
    .wr_data     (fifo_wr_data),
    .wr_ready    (fifo_wr_ready),
    .wr_level    (fifo_wr_level),
    .wr_in_reset (fifo_wr_in_reset),
    .rd_clk      (core_clk),
    .rd_rst      (core_fifo_rst),
    .rd_valid    (fifo_rd_valid),
    .rd_data     (fifo_rd_data),
    .rd_ready    (fifo_rd_ready),
    .rd_level    (fifo_rd_level),
    .rd_in_reset (fifo_rd_in_reset)
  );

  // ==========================================================================
  // Link status into the core domain
  // ==========================================================================
  /* verilator lint_off PROCASSINIT */
  logic [2:0] monitor_count = '0;
  logic       monitor_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic       freeze_ack;
  logic       freeze_seen;   // two stages, behind the writer's output stage
  logic       monitor_core, locked_core, trained_core, freeze_core, taps_core;
  logic       taps_before;

  // Free-running and without reset, so the core sees the clock even while
  // the link domain is held.
  always_ff @(posedge link_clk) begin
    monitor_count <= monitor_count + 1'b1;
    if (monitor_count == 3'd7) monitor_toggle <= !monitor_toggle;
  end

  logic locked_level, trained_level;

  always_ff @(posedge link_clk or posedge link_rst_copy[SEQUENCE_RST])
    if (link_rst_copy[SEQUENCE_RST]) begin
      freeze_seen   <= 1'b0;
      freeze_ack    <= 1'b0;
      locked_level  <= 1'b0;
      trained_level <= 1'b0;
    end else begin
      freeze_seen   <= freeze_link;
      freeze_ack    <= freeze_seen;
      locked_level  <= link_locked;
      trained_level <= link_trained;
    end

  sync_bit monitor_sync (.clk(core_clk), .rst(core_rst), .d(monitor_toggle), .q(monitor_core));
  sync_bit locked_sync  (.clk(core_clk), .rst(core_rst), .d(locked_level),   .q(locked_core));
  sync_bit trained_sync (.clk(core_clk), .rst(core_rst), .d(trained_level),  .q(trained_core));
  sync_bit freeze_sync_core (.clk(core_clk), .rst(core_rst), .d(freeze_ack), .q(freeze_core));
  sync_bit taps_sync    (.clk(core_clk), .rst(core_rst), .d(taps_toggle),    .q(taps_core));

  // The taps are held from before their toggle until the next scan ends,
  // many microseconds later, so they are stable whenever they are sampled.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      taps_before <= 1'b0;
      lane_delays <= '0;
    end else begin
      taps_before <= taps_core;
      if (taps_core != taps_before)
        for (int l = 0; l < LANES; l++) lane_delays[8*l +: 8] <= {1'b0, taps[l]};
    end

  assign locked = locked_core;

  // ==========================================================================
  // Core side
  // ==========================================================================
  logic     close_request, close_done, decode_error;
  logic     lock_loss_event, retrain_event, clock_loss_event;
  rx_word_t link_word;
  logic     link_valid, link_ready;

  link_control control (
    .clk                (core_clk),
    .rst                (core_rst),
    .link_reset_request (link_reset_request),
    .core_ready         (core_ready),
    .buffer_full        (buffer_full),
    .monitor_toggle     (monitor_core),
    .link_locked        (locked_core),
    .link_trained       (trained_core),
    .freeze_done        (freeze_core),
    .fifo_level         (fifo_rd_level),
    .fifo_valid         (fifo_rd_valid),
    .fifo_in_reset      (fifo_rd_in_reset),
    .close_request      (close_request),
    .close_done         (close_done),
    .link_hold          (link_hold),
    .fifo_hold          (fifo_hold),
    .train_go           (train_go),
    .freeze             (freeze),
    .bp_pad             (bp_pad),
    .clock_present      (clock_present),
    .xoff               (xoff),
    .in_reset           (in_reset),
    .training           (training),
    .lock_loss          (lock_loss_event),
    .retrain            (retrain_event),
    .clock_loss         (clock_loss_event)
  );

  link_decoder decoder (
    .clk           (core_clk),
    .rst           (core_rst),
    .fifo_valid    (fifo_rd_valid),
    .fifo_data     (fifo_rd_data),
    .fifo_ready    (fifo_rd_ready),
    .close_request (close_request),
    .close_done    (close_done),
    .out_word      (link_word),
    .out_valid     (link_valid),
    .out_ready     (link_ready),
    .decode_error  (decode_error)
  );

  link_test_generator #(.LINK(LINK)) test_generator (
    .clk        (core_clk),
    .rst        (core_rst),
    .enable     (test_enable),
    .length     (test_length),
    .link_word  (link_word),
    .link_valid (link_valid),
    .link_ready (link_ready),
    .out_word   (rx_word),
    .out_valid  (rx_valid),
    .out_ready  (rx_ready)
  );

  // ==========================================================================
  // Events
  // ==========================================================================
  logic fragment_end;

  assign fragment_end = rx_valid && rx_ready &&
                        (rx_word.tag == RX_EOF || rx_word.tag == RX_EOF_CRC);

  always_comb begin
    events              = '0;
    events.fragment     = fragment_end;
    events.crc_error    = fragment_end && rx_word.tag == RX_EOF_CRC;
    events.decode_error = decode_error;
    events.lock_loss    = lock_loss_event;
    events.retrain      = retrain_event;
    events.clock_loss   = clock_loss_event;
    events.xoff_cycle   = xoff;
  end
endmodule
