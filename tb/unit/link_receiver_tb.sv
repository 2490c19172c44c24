// ============================================================================
// link_receiver_tb.sv : unit testbench of the link receiver
// ============================================================================
`timescale 1ps/1ps

module link_receiver_tb;
  import rob_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam realtime UI          = 3333.333;
  localparam realtime CORE_PERIOD = 11111.111;
  localparam realtime BP_CABLE    = 200_000.0;   // round trip, 20 m at 5 ns/m
  localparam realtime STEADY_TIME = 1_000_000.0; // 0.75 us filter and reaction
  localparam realtime TOGGLE_TIME = 750_000.0;

  string   test_case;
  int      seed;
  int      start_phase;
  int      passed, failed;
  realtime link_ppm, core_ppm, data_phase, jitter;
  realtime lane_fraction [4];
  int      lane_bits_skew [4];

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                  link_clk = 1'b0;
  logic [3:0]            lane_pad = '0;
  logic                  bp_pad;
  logic                  core_clk = 1'b0;
  logic                  core_rst = 1'b0;
  logic                  link_reset_request = 1'b0;
  logic                  core_ready = 1'b1;
  logic                  buffer_full = 1'b0;
  rx_word_t              rx_word;
  logic                  rx_valid;
  logic                  rx_ready = 1'b1;
  logic                  test_enable = 1'b0;
  logic [11:0]           test_length = 12'd20;
  logic                  clock_present, locked, xoff, in_reset, training;
  logic [31:0]           lane_delays;
  link_events_t          events;

  link_receiver #(.LINK(3)) dut (.*);

  // The core reset rises at 1 ps, so that every asynchronous reset sees an
  // edge even when the flip-flops start from random values.
  initial #1 core_rst = 1'b1;

  // ==========================================================================
  // Checks
  // ==========================================================================
  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("%0t ns FAIL %s", $realtime / 1000.0, what);
    end
  endtask

  function automatic int signed_random(int span);
    int value;
    value = $urandom_range(2 * span);
    return value - span;
  endfunction

  function automatic logic [31:0] crc32(logic [31:0] words [$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (words[i])
      for (int b = 31; b >= 0; b--) begin
        logic feedback = crc[31] ^ words[i][b];
        crc = {crc[30:0], 1'b0};
        if (feedback) crc ^= 32'h04C1_1DB7;
      end
    return ~crc;
  endfunction

  // Data word that makes the CRC of the fragment come out as the target.
  function automatic logic [31:0] crc_forcing_word(logic [31:0] words [$], logic [31:0] target);
    logic [31:0] state = 32'hFFFF_FFFF;
    logic [31:0] wanted = ~target;
    foreach (words[i])
      for (int b = 31; b >= 0; b--) begin
        logic feedback = state[31] ^ words[i][b];
        state = {state[30:0], 1'b0};
        if (feedback) state ^= 32'h04C1_1DB7;
      end
    for (int i = 0; i < 32; i++) begin
      logic top = wanted[0];
      if (top) wanted ^= 32'h04C1_1DB7;
      wanted = {top, wanted[31:1]};
    end
    return wanted ^ state;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  bit link_running = 1'b1;

  initial forever begin
    #(CORE_PERIOD / 2.0 * (1.0 + core_ppm * 1e-6));
    core_clk = !core_clk;
  end

  initial begin
    #(1000.0 + data_phase);
    forever begin
      #(UI * (1.0 + link_ppm * 1e-6));
      if (link_running) link_clk = !link_clk;
    end
  end

  // ==========================================================================
  // Link source
  // ==========================================================================
  typedef enum { SOURCE_SEND, SOURCE_XOFF, SOURCE_TRAIN } source_mode_e;
  typedef struct {
    logic [31:0] words [$];
    bit          bad_crc;
    logic [31:0] crc;
  } fragment_t;

  source_mode_e mode = SOURCE_XOFF;
  fragment_t    send_queue [$];
  fragment_t    expected [$];
  fragment_t    current;
  bit           fragment_active;
  int           fragment_position;
  logic [33:0]  block;
  int           block_bit;
  bit           train_and_idle;
  int           corrupt_headers;
  int           stray_data_blocks;
  int           blocks_sent;
  int           pad_bits;

  logic         bp_seen = 1'b1;
  realtime      last_edge, previous_edge;

  always @(bp_pad) bp_seen <= #(BP_CABLE) bp_pad;
  always @(bp_seen) begin
    previous_edge = last_edge;
    last_edge     = $realtime;
  end

  int train_entries;

  function automatic void update_mode();
    if ($realtime - last_edge >= STEADY_TIME)
      mode = bp_seen ? SOURCE_XOFF : SOURCE_SEND;
    else if (last_edge - previous_edge < TOGGLE_TIME && $realtime - last_edge < TOGGLE_TIME) begin
      if (mode != SOURCE_TRAIN) train_entries++;
      mode = SOURCE_TRAIN;
    end
  endfunction

  // ==========================================================================
  // Pair levels
  // ==========================================================================
  // Every level of the pair lasts exactly one Train half period or at least
  // the 1.5 us hold, unless a core reset cuts it.
  localparam int HOLD_MINIMUM = 135;

  int pair_run;
  int pair_short;
  bit pair_before = 1'b1;
  bit pair_cut    = 1'b1;

  always @(posedge core_clk) begin
    if (core_rst) pair_cut = 1'b1;
    if (bp_pad !== pair_before) begin
      if (!pair_cut && pair_run != BP_TRAIN_HALF_PERIOD && pair_run < HOLD_MINIMUM) begin
        pair_short++;
        $display("%0t ns pair level %b held only %0d core cycles", $realtime / 1000.0,
                 pair_before, pair_run);
      end
      pair_run    = 0;
      pair_cut    = core_rst;
      pair_before = bp_pad;
    end
    pair_run++;
  end

  function automatic logic [33:0] fragment_block(fragment_t fragment, int position);
    int words = fragment.words.size();
    if (position == 0)          return {SYNC_CONTROL, CTRL_BOF, 24'd0};
    if (position <= words)      return {SYNC_DATA, fragment.words[position - 1]};
    if (position == words + 1)  return {SYNC_DATA, fragment.bad_crc ? ~fragment.crc : fragment.crc};
    return {SYNC_CONTROL, CTRL_EOF, 24'(words)};
  endfunction

  function automatic logic [33:0] next_block();
    blocks_sent++;
    update_mode();
    if (train_and_idle)
      return blocks_sent[0] ? TRAIN_BLOCK : IDLE_BLOCK;
    if (mode == SOURCE_TRAIN) begin
      fragment_position = 0;
      return TRAIN_BLOCK;
    end
    if (mode == SOURCE_XOFF)
      return IDLE_BLOCK;
    if (stray_data_blocks > 0 && !fragment_active) begin
      stray_data_blocks--;
      return {SYNC_DATA, 32'hBAD0_DA7A};
    end
    if (!fragment_active && send_queue.size() != 0) begin
      current           = send_queue.pop_front();
      fragment_active   = 1'b1;
      fragment_position = 0;
    end
    if (fragment_active) begin
      logic [33:0] result;
      // a resent fragment replaces the attempt that training cut
      if (fragment_position == 0) begin
        foreach (expected[i])
          if (expected[i].words[ROD_W_L1ID] == current.words[ROD_W_L1ID]) begin
            expected.delete(i);
            break;
          end
        expected.push_back(current);
      end
      result = fragment_block(current, fragment_position);
      if (corrupt_headers > 0 && fragment_position > 1) begin
        corrupt_headers--;
        result[33:32] = 2'b11;
      end
      fragment_position++;
      if (fragment_position == current.words.size() + 3) fragment_active = 1'b0;
      return result;
    end
    return IDLE_BLOCK;
  endfunction

  // Padding ones ahead of the next block move every later block boundary by
  // that many stream bits, as a source does when it restarts its clock.
  function automatic logic next_bit();
    if (block_bit == 34 && pad_bits > 0) begin
      pad_bits--;
      return 1'b1;
    end
    if (block_bit == 34) begin
      block     = next_block();
      block_bit = 0;
    end
    block_bit++;
    return block[34 - block_bit];
  endfunction

  // Each lane keeps its last 64 bits, so a lane can lag by whole bits. All
  // lanes lag by the start phase, which sets the bit phase the receiver sees.
  logic [7:0] cycle_bits;
  event       rising_launch, falling_launch;

  always @(posedge link_clk) begin
    for (int i = 0; i < 8; i++) cycle_bits[7 - i] = next_bit();
    -> rising_launch;
  end

  always @(negedge link_clk)
    -> falling_launch;

  for (genvar l = 0; l < 4; l++) begin : source_lane
    logic [63:0] history = '0;

    task automatic launch(int half);
      realtime delay;
      history = {history[62:0], cycle_bits[7 - 2*l - half]};
      delay   = UI * 0.5 + 100.0 + lane_fraction[l] + jitter * signed_random(1000) / 1000.0;
      lane_pad[l] <= #(delay) history[start_phase + lane_bits_skew[l]];
    endtask

    always @(rising_launch)  launch(0);
    always @(falling_launch) launch(1);
  end

  // ==========================================================================
  // Fragments
  // ==========================================================================
  int level1_id = 0;

  function automatic fragment_t make_fragment(int data_words, bit bad_crc = 0,
                                              bit force_crc = 0, logic [31:0] crc_value = '0);
    fragment_t fragment;
    int length = data_words + 12;
    fragment.words.push_back(ROD_MARKER);
    fragment.words.push_back({16'(length), 16'd9});
    fragment.words.push_back(32'h0301_0000);
    fragment.words.push_back(32'h77);
    fragment.words.push_back(32'd77);
    fragment.words.push_back(32'(level1_id));
    fragment.words.push_back(32'(level1_id & 12'hFFF));
    fragment.words.push_back(32'd0);
    fragment.words.push_back(32'd0);
    for (int i = 0; i < data_words; i++) fragment.words.push_back($urandom);
    fragment.words.push_back(32'd0);
    fragment.words.push_back(32'(data_words));
    fragment.words.push_back(32'd0);
    if (force_crc) begin
      logic [31:0] head [$];
      head = fragment.words[0:fragment.words.size() - 2];
      fragment.words[fragment.words.size() - 1] = crc_forcing_word(head, crc_value);
    end
    fragment.crc     = crc32(fragment.words);
    fragment.bad_crc = bad_crc;
    level1_id++;
    return fragment;
  endfunction

  // ==========================================================================
  // Receive checker
  // ==========================================================================
  logic [31:0] received [$];
  bit          receiving;
  bit          cut_allowed;
  int          fragments_good, fragments_crc, fragments_cut;
  int          count_fragment, count_crc, count_decode, count_lock_loss;
  int          count_retrain, count_clock_loss, count_xoff;
  int          highest_level;

  function automatic int find_expected(logic [31:0] id);
    foreach (expected[i])
      if (expected[i].words[ROD_W_L1ID] == id) return i;
    return -1;
  endfunction

  task automatic finish_fragment(rx_word_t last);
    int index = (received.size() > ROD_W_L1ID) ? find_expected(received[ROD_W_L1ID]) : -1;

    if (last.tag == RX_ABORT) begin
      fragments_cut++;
      if (trace) $display("%0t ns cut after %0d words, index %0d", $realtime / 1000.0, received.size(), index);
      check(cut_allowed, "fragment cut where no cut was allowed");
      if (index >= 0) begin
        for (int i = 0; i < received.size(); i++)
          if (received[i] !== expected[index].words[i]) begin
            check(0, $sformatf("cut fragment word %0d differs", i));
            break;
          end
        expected.delete(index);
      end
      return;
    end

    if (index < 0) begin
      check(0, "fragment not expected");
      return;
    end
    if (index != 0) begin
      check(cut_allowed, "fragments missing before this one");
      if (trace) foreach (expected[i]) $display("expected %0d id %0d, received id %0d", i,
                                                expected[i].words[ROD_W_L1ID], received[ROD_W_L1ID]);
    end
    for (int i = 0; i < index; i++) void'(expected.pop_front());

    begin
      fragment_t want = expected.pop_front();
      check(received == want.words, $sformatf("fragment %0d words", received[ROD_W_L1ID]));
      check(last.data == 32'(want.words.size()), "EOF word count");
      if (want.bad_crc) begin
        check(last.tag == RX_EOF_CRC, "bad CRC flagged");
        fragments_crc++;
      end else begin
        check(last.tag == RX_EOF, $sformatf("fragment %0d CRC good", received[ROD_W_L1ID]));
        fragments_good++;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (rx_valid && rx_ready) begin
      case (rx_word.tag)
        RX_BOF: begin
          if (receiving) check(0, "BOF inside a fragment");
          received.delete();
          receiving = 1'b1;
        end
        RX_DATA: begin
          check(receiving, "data outside a fragment");
          received.push_back(rx_word.data);
        end
        RX_EOF, RX_EOF_CRC, RX_ABORT: begin
          check(receiving, "end outside a fragment");
          if (receiving && !(received.size() > ROD_W_SOURCE && received[ROD_W_SOURCE] == 32'd3))
            finish_fragment(rx_word);
          receiving = 1'b0;
        end
        default: check(0, "unknown tag");
      endcase
    end

    count_fragment   += events.fragment;
    count_crc        += events.crc_error;
    count_decode     += events.decode_error;
    count_lock_loss  += events.lock_loss;
    count_retrain    += events.retrain;
    count_clock_loss += events.clock_loss;
    count_xoff       += events.xoff_cycle;
    if (32'(dut.fifo_rd_level) > highest_level) highest_level = 32'(dut.fifo_rd_level);
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================
  task automatic wait_ns(realtime ns);
    #(ns * 1000.0);
  endtask

  task automatic wait_for_send(realtime limit_us);
    realtime start = $realtime;
    while (!(dut.control.state == dut.control.RUN && mode == SOURCE_SEND)
           && $realtime - start < limit_us * 1e6)
      @(posedge core_clk);
  endtask

  task automatic wait_drained(realtime limit_us);
    realtime start = $realtime;
    while ((send_queue.size() != 0 || fragment_active || expected.size() != 0)
           && $realtime - start < limit_us * 1e6)
      @(posedge core_clk);
    wait_ns(2000);
  endtask

  task automatic queue_fragments(int count, int shortest, int longest);
    for (int i = 0; i < count; i++)
      send_queue.push_back(make_fragment(shortest + $urandom % (longest - shortest + 1)));
  endtask

  task automatic train(realtime limit_us = 400);
    realtime start = $realtime;
    wait_for_send(limit_us);
    check(dut.control.state == dut.control.RUN, "training completes");
    $display("%0t ns trained after %0.1f us, taps %h", $realtime / 1000.0,
             ($realtime - start) / 1e6, lane_delays);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  // The centre tap of each lane must lie within 200 ps of the middle of its
  // eye, half a bit away from where the delayed transition meets the clock.
  task automatic check_centres();
    for (int l = 0; l < 4; l++) begin
      realtime launch, edge_tap, ideal, measured, distance;
      launch   = UI * 0.5 + 100.0 + lane_fraction[l];
      edge_tap = UI - (launch - UI * $floor(launch / UI));
      ideal    = edge_tap + UI * 0.5;
      ideal    = ideal - UI * $floor(ideal / UI);
      measured = lane_delays[8*l +: 8] * 25.0;
      distance = ideal - measured;
      distance = distance - UI * $floor(distance / UI);
      if (distance > UI * 0.5) distance = UI - distance;
      check(distance < 200.0, $sformatf("lane %0d centre tap %0d, %0.0f ps from the eye middle",
                                        l, lane_delays[8*l +: 8], distance));
    end
  endtask

  task automatic case_traffic();
    train();
    check_centres();
    queue_fragments(40, 0, 60);
    wait_drained(400);
    check(expected.size() == 0 && send_queue.size() == 0, "every fragment arrived");
    check(fragments_good == 40, $sformatf("40 good fragments, saw %0d", fragments_good));
    check(count_fragment == 40, "fragment events");
    check(count_retrain == 1, "one completed training");
    check(count_decode == 0, "no decode error");
  endtask

  task automatic case_crc_control();
    logic [31:0] patterns [$];
    train();
    patterns = '{{CTRL_IDLE, 24'd0}, {CTRL_TRAIN, TRAIN_PATTERN}, {CTRL_BOF, 24'd0},
                 {CTRL_EOF, 24'd0}, {CTRL_EOF, 24'd13}, 32'hFFFF_FFFF, 32'h0};
    foreach (patterns[i]) begin
      fragment_t fragment = make_fragment(1 + i, 0, 1, patterns[i]);
      check(fragment.crc == patterns[i], "forced CRC value");
      send_queue.push_back(fragment);
    end
    send_queue.push_back(make_fragment(5, 1));
    wait_drained(200);
    check(fragments_good == patterns.size(), "fragments with control-like CRC pass");
    check(fragments_crc == 1 && count_crc == 1, "bad CRC flagged once");
  endtask

  task automatic case_xoff();
    train();
    rx_ready = 1'b0;
    queue_fragments(60, 20, 40);
    wait_ns(60_000);
    check(bp_pad == 1'b1 && xoff, "XOFF asserted on a full FIFO");
    check(highest_level >= XOFF_ON_LEVEL, "FIFO reached the XOFF level");
    check(highest_level < RX_FIFO_WORDS, $sformatf("FIFO never full, highest %0d", highest_level));
    $display("%0t ns highest level %0d", $realtime / 1000.0, highest_level);
    rx_ready = 1'b1;
    wait_ns(3000);
    check(!xoff, "XOFF released");
    wait_drained(400);
    check(expected.size() == 0, "every fragment arrived after XOFF");
    check(fragments_good == 60 && fragments_cut == 0, "no fragment lost or cut");
    check(count_xoff > 0, "XOFF cycles counted");

    @(negedge core_clk);
    buffer_full = 1'b1;
    wait_ns(100);
    check(bp_pad && xoff, "XOFF on a full buffer");
    buffer_full = 1'b0;
    core_ready  = 1'b0;
    wait_ns(100);
    check(bp_pad && xoff, "XOFF while the core is not ready");
    core_ready = 1'b1;
    wait_ns(100);
    check(bp_pad && xoff, "XOFF held after a short request");
    wait_ns(1500);
    check(!bp_pad && !xoff, "Send once the core is ready and the hold is over");
  endtask

  // One-cycle requests of XOFF, alone and in a burst, must each give a level
  // of at least 1.5 us that the source follows, and never look like Train.
  task automatic case_bp_hold();
    realtime start;
    int      entries;
    train();
    queue_fragments(20, 20, 60);
    wait_ns(3000);
    entries = train_entries;

    @(negedge core_clk);
    buffer_full = 1'b1;
    @(negedge core_clk);
    buffer_full = 1'b0;
    @(posedge core_clk);
    start = $realtime;
    check(bp_pad, "XOFF follows a one-cycle request at once");
    wait (!bp_pad);
    check($realtime - start >= 1_490_000.0,
          $sformatf("XOFF held %0.0f ns", ($realtime - start) / 1000.0));

    wait_ns(200);
    for (int n = 0; n < 40; n++) begin
      @(negedge core_clk);
      core_ready = 1'b0;
      @(negedge core_clk);
      core_ready = 1'b1;
      repeat (20 + $urandom % 100) @(negedge core_clk);
    end
    wait_ns(4000);
    check(!bp_pad && mode == SOURCE_SEND, "Send after the burst");
    check(train_entries == entries, "source never saw Train");
    wait_drained(400);
    check(send_queue.size() == 0 && expected.size() == 0, "traffic through short requests");
    check(fragments_good == 20 && fragments_cut == 0, "no fragment lost or cut");
  endtask

  task automatic case_clock_loss();
    int queued;
    train();
    rx_ready = 1'b0;
    queue_fragments(50, 20, 40);

    // Stop inside a fragment just below XOFF, because a source stopped by
    // XOFF may have stopped between fragments. Twelve blocks cover the lane
    // lag of the source and the receiver pipeline, so the BOF is stored.
    do @(posedge core_clk);
    while (!(dut.fifo_rd_level >= 11'd850 && fragment_active && fragment_position > 12));
    link_running = 1'b0;
    cut_allowed  = 1'b1;
    queued = expected.size();
    wait_ns(3000);
    check(!clock_present, "clock loss detected");
    check(count_clock_loss == 1, "clock loss event");
    rx_ready = 1'b1;
    wait_ns(40_000);
    check(in_reset, "link held in reset");
    check(fragments_cut == 1, $sformatf("open fragment closed by RX_ABORT, cut %0d", fragments_cut));
    check(fragments_good >= queued - 2, $sformatf("complete fragments stored, %0d of %0d", fragments_good, queued));
    cut_allowed  = 1'b0;
    link_running = 1'b1;
    train();
    check(count_retrain == 2, "retrained after the clock returned");
    wait_drained(400);
    check(send_queue.size() == 0 && expected.size() == 0, "traffic resumed");
  endtask

  // The clock stops, and the source puts padding bits ahead of its next
  // block, so blocks may start at an odd stream bit after the restart.
  task automatic case_restart_offset();
    int padding;
    if (!$value$plusargs("pad=%d", padding)) padding = 1;
    train();
    queue_fragments(10, 10, 40);
    wait_drained(200);
    pad_bits     = padding;
    link_running = 1'b0;
    wait_ns(3000);
    check(!clock_present, "clock loss detected");
    wait_ns(10_000);
    link_running = 1'b1;
    train();
    check(count_retrain == 2, $sformatf("retrained with %0d padding bits", padding));
    queue_fragments(20, 0, 60);
    wait_drained(400);
    check(send_queue.size() == 0 && expected.size() == 0, "traffic after the restart");
    check(fragments_good == 30, $sformatf("30 good fragments, saw %0d", fragments_good));
    check(count_decode == 0, "no decode error");
  endtask

  task automatic case_reset_request();
    train();
    queue_fragments(30, 100, 200);
    wait (fragment_active && fragment_position > 50);
    link_reset_request = 1'b1;
    cut_allowed        = 1'b1;
    wait_ns(2000);
    link_reset_request = 1'b0;
    wait_ns(10_000);
    check(fragments_cut == 1, "open fragment closed by RX_ABORT");
    cut_allowed = 1'b0;
    train();
    wait_drained(600);
    check(send_queue.size() == 0 && expected.size() == 0, "traffic resumed after reset");
  endtask

  task automatic case_lock_loss();
    train();
    queue_fragments(10, 100, 200);
    wait (fragment_active && fragment_position > 20);
    cut_allowed     = 1'b1;
    corrupt_headers = 40;
    wait (count_lock_loss == 1);
    check(1, "lock loss seen");
    train();
    wait_drained(400);
    check(fragments_cut == 1, "open fragment closed by RX_ABORT");
    check(count_decode >= 1, "invalid headers counted");
    check(send_queue.size() == 0 && expected.size() == 0, "traffic resumed after lock loss");
  endtask

  // Core reset in mid-fragment: nothing is offered during the reset or in
  // the first cycle after it, and the link trains and delivers again.
  task automatic case_core_reset();
    bit offered = 1'b0;
    train();
    queue_fragments(20, 100, 200);
    wait (fragment_active && fragment_position > 50);
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (20) begin
      @(negedge core_clk);
      offered |= rx_valid;
    end
    core_rst = 1'b0;
    @(posedge core_clk);
    offered |= rx_valid;
    check(!offered, "no word offered during a core reset or the cycle after");
    check(bp_pad, "XOFF during and after a core reset");
    receiving = 1'b0;
    expected.delete();
    train();
    check(count_retrain == 2, "trained again after a core reset");
    wait_drained(600);
    check(send_queue.size() == 0 && expected.size() == 0, "traffic resumed after a core reset");
    check(fragments_cut == 0, "no cut fragment after a core reset");
  endtask

  task automatic case_stray();
    train();
    stray_data_blocks = 3;
    queue_fragments(3, 0, 4);
    wait_drained(100);
    check(count_decode == 3, $sformatf("stray data counted, %0d", count_decode));
    check(fragments_good == 3, "fragments after stray data");
  endtask

  task automatic case_train_idle();
    train_and_idle = 1'b1;
    wait_ns(400_000);
    check(!locked && dut.control.state != dut.control.RUN, "no lock on alternating TRAIN and IDLE");
    train_and_idle = 1'b0;
    train(600);
    queue_fragments(5, 0, 20);
    wait_drained(100);
    check(fragments_good == 5, "fragments after late TRAIN");
  endtask

  task automatic case_generator();
    int fragments;
    train();
    test_length = 12'd16;

    // the generator takes a new length a few core cycles after it is written
    repeat (4) @(posedge core_clk);
    test_enable = 1'b1;
    fragments   = 0;
    for (int n = 0; n < 2000 && fragments < 5; n++) begin
      @(posedge core_clk);
      if (rx_valid && rx_ready && rx_word.tag == RX_EOF) fragments++;
    end
    check(fragments == 5, "generated fragments");
    check(fragments_good == 0, "checker saw only generated data");
    @(negedge core_clk);
    test_enable = 1'b0;
    expected.delete();
    wait_ns(1000);
    queue_fragments(3, 0, 4);
    wait_drained(100);
    check(fragments_good == 3, "link fragments after the generator");
  endtask

  // Generated fragments carry the link number as source ID, so the receive
  // checker leaves them to this one.
  logic [31:0] generated [$];
  int          generated_id = 0;
  always @(posedge core_clk)
    if (test_case == "generator" && test_enable && rx_valid && rx_ready) begin
      if (rx_word.tag == RX_BOF) generated.delete();
      else if (rx_word.tag == RX_DATA) generated.push_back(rx_word.data);
      else if (rx_word.tag == RX_EOF) begin
        check(generated.size() == 16 && rx_word.data == 16, "generated length");
        check(generated[0] == ROD_MARKER, "generated marker");
        check(generated[1] == {16'd16, 16'd9}, "generated size word");
        check(generated[5] == 32'(generated_id), "generated level-1 ID");
        check(generated[14] == 32'd4, "generated data element count");
        check(generated[13] == 0 && generated[15] == 0, "generated trailer");
        generated_id++;
      end
    end

  // ==========================================================================
  // Trace
  // ==========================================================================
  bit trace;
  always @(dut.control.state)
    if (trace) $display("%0t ns control %s", $realtime / 1000.0, dut.control.state.name());
  always @(dut.train_state)
    if (trace) $display("%0t ns training %s", $realtime / 1000.0, dut.train_state.name());
  always @(posedge dut.link_clk)
    if (trace && (dut.scan_fail || dut.align_fail || dut.lock_fail || dut.lock_lost))
      $display("%0t ns scan fail %b align fail %b lock fail %b lock lost %b taps %p", $realtime / 1000.0,
               dut.scan_fail, dut.align_fail, dut.lock_fail, dut.lock_lost, dut.eye_scan.centre);

  always @(posedge dut.link_clk)
    if (trace && dut.block_lock.checked_valid && !dut.block_lock.header_valid)
      $display("%0t ns invalid header, count %0d state %s", $realtime / 1000.0,
               dut.block_lock.invalid_count, dut.block_lock.state.name());

  always @(posedge dut.link_clk)
    if (trace && (dut.align_fail || dut.align_done))
      $display("align found %b offsets %h earliest %0d delays %h overflow %b",
               dut.align.found, dut.align.offset, dut.align.earliest,
               dut.align.delay, dut.align.delay_overflow);

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("case=%s", test_case)) test_case = "traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    if (!$value$plusargs("phase=%d", start_phase)) start_phase = $urandom % 34;

    link_ppm   = signed_random(1000) / 10.0;
    core_ppm   = signed_random(1000) / 10.0;
    data_phase = ($urandom % 3333);
    jitter     = 60.0;
    for (int l = 0; l < 4; l++) begin
      lane_fraction[l]  = signed_random(1667) * 1.0;
      lane_bits_skew[l] = $urandom % 4;
    end
    block     = TRAIN_BLOCK;
    block_bit = (8 * $urandom_range(16)) % 34;
    $display("case %s seed %0d phase %0d link %0.1f ppm core %0.1f ppm skew %0d %0d %0d %0d bits",
             test_case, seed, start_phase, link_ppm, core_ppm,
             lane_bits_skew[0], lane_bits_skew[1], lane_bits_skew[2], lane_bits_skew[3]);

    repeat (10) @(posedge core_clk);
    core_rst = 1'b0;

    case (test_case)
      "traffic":      case_traffic();
      "crc_control":  case_crc_control();
      "xoff":         case_xoff();
      "clock_loss":   case_clock_loss();
      "restart_offset": case_restart_offset();
      "bp_hold":      case_bp_hold();
      "reset":        case_reset_request();
      "lock_loss":    case_lock_loss();
      "stray":        case_stray();
      "core_reset":   case_core_reset();
      "train_idle":   case_train_idle();
      "generator":    case_generator();
      default:        check(0, {"unknown case ", test_case});
    endcase

    check(pair_short == 0, $sformatf("pair levels held, %0d short", pair_short));
    if (passed + failed == 0) failed = 1;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "link_receiver_tb %s failed", test_case);
    $finish;
  end

  initial begin
    #(5_000_000_000.0);
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "link_receiver_tb timeout");
  end
endmodule
