// ============================================================================
// spec_link_receiver_tb.sv : link receiver against a behavioural link source
// ============================================================================
`timescale 1ns/1ps

module spec_link_receiver_tb;
  import rob_pkg::*;

  localparam real CORE_PERIOD = 11.111;
  localparam real STEADY_NS   = 750.0;
  localparam int  XOFF_ON     = 896;
  localparam int  XOFF_OFF    = 768;

  // ==========================================================================
  // Results
  // ==========================================================================
  `include "spec_harness.svh"

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic           link_clk = 1'b0;
  logic [3:0]     lane_pad = '0;
  logic           bp_pad;
  logic           core_clk = 1'b0;
  logic           core_rst = 1'b1;
  logic           link_reset_request = 1'b0;
  logic           core_ready = 1'b1;
  logic           buffer_full = 1'b0;
  rx_word_t       rx_word;
  logic           rx_valid;
  logic           rx_ready = 1'b0;
  logic           test_enable = 1'b0;
  logic [11:0]    test_length = 12'd20;
  logic           clock_present;
  logic           locked;
  logic           xoff;
  logic           in_reset;
  logic           training;
  logic [31:0]    lane_delays;
  link_events_t   events;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  link_receiver #(.LINK(0)) dut (
    .link_clk, .lane_pad, .bp_pad,
    .core_clk, .core_rst, .link_reset_request, .core_ready, .buffer_full,
    .rx_word, .rx_valid, .rx_ready,
    .test_enable, .test_length,
    .clock_present, .locked, .xoff, .in_reset, .training, .lane_delays,
    .events
  );

  // ==========================================================================
  // CRC-32 of the fragment payloads
  // ==========================================================================
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [31:0] word);
    crc = crc ^ word;
    for (int b = 0; b < 32; b++) crc = crc[31] ? (crc << 1) ^ CRC32_POLY : crc << 1;
    return crc;
  endfunction

  function automatic logic [31:0] fragment_crc(input logic [31:0] words [$]);
    logic [31:0] crc;
    crc = CRC32_INIT;
    foreach (words[i]) crc = crc_step(crc, words[i]);
    return ~crc;
  endfunction

  // Last data word that makes the fragment CRC equal to target
  function automatic logic [31:0] forcing_word(input logic [31:0] words [$], input logic [31:0] target);
    logic [31:0] crc;
    logic [31:0] state;
    crc = CRC32_INIT;
    foreach (words[i]) crc = crc_step(crc, words[i]);
    state = ~target;
    for (int b = 0; b < 32; b++)
      state = state[0] ? ((state ^ CRC32_POLY) >> 1) | 32'h8000_0000 : state >> 1;
    return state ^ crc;
  endfunction

  // ==========================================================================
  // Link source
  // ==========================================================================
  typedef enum int {STATE_SEND, STATE_XOFF, STATE_TRAIN} bp_state_e;
  typedef enum int {END_GOOD, END_BAD_CRC, END_CUT} end_kind_e;

  typedef struct {
    logic [31:0] words [$];
    end_kind_e   kind;
  } fragment_t;

  real       half_bit = 3.3333;
  real       lane_skew [4] = '{0.0, 0.0, 0.0, 0.0};
  real       clock_phase = 0.0;
  int        generation = 0;
  bit        clock_running = 1'b0;
  bit        lane_bits [4][$];
  longint    bits_pushed = 0;
  longint    bits_sent [4] = '{0, 0, 0, 0};
  bp_state_e seen_state = STATE_SEND;
  bit        obey_train = 1'b1;
  int        corrupt_blocks = 0;
  int        spaced_errors = 0;
  int        spacing_count = 0;
  int        error_spacing = 4;

  fragment_t to_send [$];
  fragment_t expected [$];
  logic [33:0] open_blocks [$];
  bit        fragment_open = 1'b0;
  int        open_index = -1;

  // Words that the receiver writes, counted per block in stream order
  longint    block_end_bit [$];
  int        block_words [$];
  longint    words_on_wire = 0;

  function automatic void push_block(input logic [33:0] block, input bit makes_word);
    for (int i = 33; i >= 0; i--) begin
      lane_bits[(bits_pushed % 8) / 2].push_back(block[i]);
      bits_pushed++;
    end
    block_end_bit.push_back(bits_pushed);
    block_words.push_back(makes_word);
  endfunction

  function automatic logic [33:0] control(input logic [7:0] kind, input logic [23:0] value);
    return {SYNC_CONTROL, kind, value};
  endfunction

  function automatic logic [33:0] data_block(input logic [31:0] value);
    return {SYNC_DATA, value};
  endfunction

  // Next block from the source state
  function automatic void next_block();
    if (seen_state == STATE_TRAIN && obey_train) begin
      if (fragment_open) begin
        expected[open_index].kind = END_CUT;
        fragment_open = 1'b0;
        open_blocks.delete();
      end
      push_block(TRAIN_BLOCK, 1'b0);
      return;
    end
    if (spaced_errors > 0 && !fragment_open) begin
      spacing_count++;
      if (spacing_count % error_spacing == 0) begin
        spaced_errors--;
        push_block({spaced_errors[0] ? 2'b00 : 2'b11, 32'($urandom)}, 1'b0);
        return;
      end
    end
    if (corrupt_blocks > 0) begin
      corrupt_blocks--;
      push_block({corrupt_blocks[0] ? 2'b00 : 2'b11, 32'($urandom)}, 1'b0);
      if (fragment_open) begin
        expected[open_index].kind = END_CUT;
        fragment_open = 1'b0;
        open_blocks.delete();
      end
      return;
    end
    if (seen_state == STATE_XOFF || (seen_state == STATE_TRAIN && !obey_train)) begin
      push_block(IDLE_BLOCK, 1'b0);
      return;
    end
    if (!fragment_open && to_send.size() != 0) begin
      fragment_t   fragment;
      logic [31:0] crc;
      fragment = to_send.pop_front();
      crc = fragment_crc(fragment.words);
      if (fragment.kind == END_BAD_CRC) crc = crc ^ 32'h0000_0400;
      open_blocks.push_back(control(CTRL_BOF, 24'h0));
      foreach (fragment.words[i]) open_blocks.push_back(data_block(fragment.words[i]));
      open_blocks.push_back(data_block(crc));
      open_blocks.push_back(control(CTRL_EOF, 24'(fragment.words.size())));
      expected.push_back(fragment);
      open_index    = expected.size() - 1;
      fragment_open = 1'b1;
    end
    if (fragment_open) begin
      logic [33:0] block;
      bit          crc_block;
      block     = open_blocks.pop_front();
      crc_block = open_blocks.size() == 1;
      push_block(block, !crc_block);
      if (open_blocks.size() == 0) fragment_open = 1'b0;
      return;
    end
    push_block(IDLE_BLOCK, 1'b0);
  endfunction

  // Block producer, a few blocks ahead of the lanes
  initial begin
    forever begin
      #(half_bit);
      if (clock_running)
        while (lane_bits[0].size() < 24) next_block();
    end
  end

  // Clock and lanes, restarted with a new phase and skew
  task automatic run_clock(input int owner);
    #(clock_phase);
    while (generation == owner && clock_running) begin
      link_clk = 1'b1;
      #(half_bit);
      link_clk = 1'b0;
      #(half_bit);
    end
  endtask

  task automatic run_lane(input int owner, input int lane);
    #(lane_skew[lane]);
    while (generation == owner && clock_running) begin
      lane_pad[lane] = lane_bits[lane].size() != 0 ? lane_bits[lane].pop_front() : 1'b0;
      bits_sent[lane]++;
      #(half_bit);
    end
  endtask

  task automatic start_source(input real phase, input real skews [4]);
    generation++;
    clock_phase   = phase;
    lane_skew     = skews;
    clock_running = 1'b1;
    for (int l = 0; l < 4; l++) lane_bits[l].delete();
    bits_pushed = 0;
    bits_sent   = '{0, 0, 0, 0};
    block_end_bit.delete();
    block_words.delete();
    fork
      automatic int owner = generation;
      run_clock(owner);
      run_lane(owner, 0);
      run_lane(owner, 1);
      run_lane(owner, 2);
      run_lane(owner, 3);
    join_none
  endtask

  task automatic stop_source();
    clock_running = 1'b0;
    generation++;
    if (fragment_open) begin
      expected[open_index].kind = END_CUT;
      fragment_open = 1'b0;
      open_blocks.delete();
    end
    link_clk = 1'b0;
  endtask

  task automatic random_start();
    real skews [4];
    for (int l = 0; l < 4; l++) skews[l] = $urandom_range(0, 6600) / 1000.0;
    start_source($urandom_range(0, 6666) / 1000.0, skews);
  endtask

  // Count the receiver's words among the blocks that have fully left
  function automatic void update_wire();
    longint sent;
    sent = bits_sent[0] + bits_sent[1] + bits_sent[2] + bits_sent[3];
    while (block_end_bit.size() != 0 && block_end_bit[0] <= sent) begin
      void'(block_end_bit.pop_front());
      words_on_wire += block_words.pop_front();
    end
  endfunction

  always @(posedge core_clk) update_wire();

  // ==========================================================================
  // Back-pressure pair as the source sees it
  // ==========================================================================
  realtime   bp_last_change = 0;
  realtime   bp_previous_change = -1.0e6;
  realtime   train_halves [$];
  int        bp_toggles = 0;
  bit        measure_train = 1'b0;
  bit        training_seen = 1'b0;

  always @(bp_pad) begin
    if (measure_train) train_halves.push_back($realtime - bp_last_change);
    bp_previous_change = bp_last_change;
    bp_last_change     = $realtime;
    bp_toggles++;
  end

  initial begin
    forever begin
      #50;
      if ($realtime - bp_last_change >= STEADY_NS)
        seen_state = bp_pad ? STATE_XOFF : STATE_SEND;
      else if ($realtime - bp_previous_change < 2 * STEADY_NS)
        seen_state = STATE_TRAIN;
    end
  end

  // ==========================================================================
  // Receive words
  // ==========================================================================
  int         rx_ready_percent = 70;
  bit         in_fragment = 1'b0;
  logic [31:0] received [$];
  int         words_read = 0;
  int         stream_errors = 0;
  int         fragments_good = 0;
  int         fragments_bad_crc = 0;
  int         fragments_cut = 0;
  bit         generator_mode = 1'b0;
  bit         cut_allowed = 1'b0;
  int         generated = 0;

  function automatic void stream_error(input string what);
    stream_errors++;
    if (stream_errors <= 8) $display("%t: receive stream: %s", $realtime, what);
  endfunction

  function automatic void close_fragment(input rx_word_t word);
    fragment_t want;
    bit        prefix;
    if (generator_mode) begin
      if (word.tag != RX_EOF || word.data != 32'(test_length) || received.size() != int'(test_length))
        stream_error($sformatf("generated fragment of %0d words ends %s %0d",
                               received.size(), word.tag.name(), word.data));
      generated++;
      return;
    end
    if (expected.size() == 0) begin
      stream_error($sformatf("fragment of %0d words ending %s was not sent", received.size(), word.tag.name()));
      return;
    end

    // A link reset cuts the fragment still being sent, and the source then
    // drops the rest of it. Anywhere else this is an error.
    if (fragment_open && open_index == 0) begin
      if (word.tag != RX_ABORT || !cut_allowed) begin
        stream_error($sformatf("fragment ends %s before it was sent", word.tag.name()));
        return;
      end
      expected[0].kind = END_CUT;
      fragment_open    = 1'b0;
      open_blocks.delete();
    end
    want = expected.pop_front();
    open_index--;
    case (want.kind)
      END_GOOD, END_BAD_CRC: begin
        if (word.tag != (want.kind == END_GOOD ? RX_EOF : RX_EOF_CRC))
          stream_error($sformatf("fragment ends %s, expected %s", word.tag.name(),
                                 want.kind == END_GOOD ? "RX_EOF" : "RX_EOF_CRC"));
        else if (word.data != 32'(want.words.size()))
          stream_error($sformatf("end word count %0d, expected %0d", word.data, want.words.size()));
        else if (received != want.words)
          stream_error($sformatf("fragment data differs (%0d words, expected %0d)",
                                 received.size(), want.words.size()));
        else if (want.kind == END_GOOD) fragments_good++;
        else fragments_bad_crc++;
      end
      default: begin
        prefix = received.size() <= want.words.size();
        for (int i = 0; prefix && i < received.size(); i++) prefix = received[i] == want.words[i];
        if (word.tag != RX_ABORT) stream_error($sformatf("cut fragment ends %s", word.tag.name()));
        else if (!prefix) stream_error("cut fragment is not a prefix of the sent one");
        else fragments_cut++;
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (rx_valid && rx_ready) begin
      words_read++;
      case (rx_word.tag)
        RX_BOF: begin
          if (in_fragment) stream_error("RX_BOF inside a fragment");
          if (rx_word.data != 0) stream_error("RX_BOF with nonzero data");
          in_fragment = 1'b1;
          received.delete();
        end
        RX_DATA: begin
          if (!in_fragment) stream_error("RX_DATA outside a fragment");
          else received.push_back(rx_word.data);
        end
        RX_EOF, RX_EOF_CRC, RX_ABORT: begin
          if (!in_fragment) stream_error($sformatf("%s outside a fragment", rx_word.tag.name()));
          else close_fragment(rx_word);
          in_fragment = 1'b0;
        end
        default: stream_error($sformatf("unknown tag %h", rx_word.tag));
      endcase
    end
    rx_ready <= $urandom_range(99) < rx_ready_percent;
  end

  // Link events
  int crc_events = 0;
  int lock_loss_events = 0;
  int retrain_events = 0;
  int clock_loss_events = 0;
  int decode_events = 0;

  always @(posedge core_clk) begin
    if (events.decode_error) decode_events++;
    if (events.crc_error)  crc_events++;
    if (events.lock_loss)  lock_loss_events++;
    if (events.retrain)    retrain_events++;
    if (events.clock_loss) clock_loss_events++;
  end

  // ==========================================================================
  // Fragment makers
  // ==========================================================================
  function automatic fragment_t random_fragment(input int words, input end_kind_e kind = END_GOOD);
    fragment_t fragment;
    for (int i = 0; i < words; i++) fragment.words.push_back($urandom);
    fragment.kind = kind;
    return fragment;
  endfunction

  // Fragment whose CRC block carries the given payload
  function automatic fragment_t crc_fragment(input int words, input logic [31:0] crc);
    fragment_t fragment;
    fragment = random_fragment(words - 1);
    fragment.words.push_back(forcing_word(fragment.words, crc));
    return fragment;
  endfunction

  // ==========================================================================
  // Waits and summary checks
  // ==========================================================================
  task automatic wait_send(input realtime limit, output realtime took);
    realtime start;
    start = $realtime;
    while (!(locked && !training && seen_state == STATE_SEND && !bp_pad) && $realtime - start < limit)
      #100;
    took = $realtime - start;
    $display("%t: Send after %0.1f us", $realtime, took / 1000.0);
  endtask

  task automatic wait_delivered(input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while ((to_send.size() != 0 || fragment_open || expected.size() != 0) && $realtime - start < limit)
      #200;
    #500;
    check(expected.size() == 0 && to_send.size() == 0,
          $sformatf("%s: every fragment delivered (%0d waiting, %0d unsent)", what, expected.size(),
                    to_send.size()));
    check(stream_errors == 0, $sformatf("%s: receive stream as sent (%0d errors)", what, stream_errors));
  endtask

  task automatic train_from_random_start(input string what, input bit idle_first);
    realtime took;
    random_start();
    if (!idle_first) seen_state = STATE_TRAIN;
    wait_send(400us, took);
    check(took < 200us + 5us, $sformatf("%s: trained and released to Send in %0.1f us", what, took / 1000.0));
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  initial begin
    realtime took;
    longint  level_words;
    int      reads_before;
    longint  wire_before;
    $timeformat(-9, 1, " ns", 12);

    // Power-up training with IDLE blocks sent until the request is seen
    random_start();
    #300;
    core_rst = 1'b0;
    measure_train = 1'b1;
    fork
      begin
        while (!training_seen) begin
          @(posedge core_clk);
          if (training) training_seen = 1'b1;
        end
      end
    join_none
    wait_send(400us, took);
    measure_train = 1'b0;
    check(took < 200us, $sformatf("power-up training completes within 200 us (%0.1f us)", took / 1000.0));
    check(training_seen, "training requested after power-up");
    begin
      bit square;
      realtime low;
      realtime high;
      low  = 1.0e9;
      high = 0;
      square = train_halves.size() >= 12;
      for (int i = 1; i < train_halves.size() - 1; i++) begin
        if (train_halves[i] < low)  low  = train_halves[i];
        if (train_halves[i] > high) high = train_halves[i];
      end
      check(square && low > 31.5 * CORE_PERIOD && high < 32.5 * CORE_PERIOD,
            $sformatf("train request is a square wave of 64 core cycles (%0d half periods, %0.1f to %0.1f ns)",
                      train_halves.size(), low, high));
    end
    check(clock_present === 1'b1 && locked === 1'b1 && in_reset === 1'b0, "clock present, locked, out of reset");

    // Fragments, CRC equal to each control pattern
    for (int k = 0; k < 4; k++) to_send.push_back(random_fragment(1 + $urandom_range(300)));
    to_send.push_back(crc_fragment(20, {CTRL_IDLE, 24'h0}));
    to_send.push_back(crc_fragment(21, {CTRL_TRAIN, TRAIN_PATTERN}));
    to_send.push_back(crc_fragment(22, {CTRL_BOF, 24'h0}));
    to_send.push_back(crc_fragment(23, {CTRL_EOF, 24'd23}));
    to_send.push_back(crc_fragment(24, {CTRL_EOF, 24'd5}));
    begin
      fragment_t fragment;
      fragment = random_fragment(8);
      fragment.words[1] = {CTRL_IDLE, 24'h0};
      fragment.words[2] = {CTRL_TRAIN, TRAIN_PATTERN};
      fragment.words[3] = {CTRL_BOF, 24'h0};
      fragment.words[4] = {CTRL_EOF, 24'd8};
      to_send.push_back(fragment);
    end
    to_send.push_back(random_fragment(1));
    to_send.push_back(random_fragment(2048));
    wait_delivered(200us, "fragments and CRC patterns");
    check(fragments_good == 12, $sformatf("12 fragments delivered unflagged (%0d)", fragments_good));

    // Send state is steady low
    begin
      int toggles;
      toggles = bp_toggles;
      to_send.push_back(random_fragment(200));
      #5us;
      check(bp_toggles == toggles && bp_pad === 1'b0, "back-pressure pair steady low in Send");
      wait_delivered(50us, "send state");
    end

    // Bad CRC
    crc_events = 0;
    to_send.push_back(random_fragment(50, END_BAD_CRC));
    to_send.push_back(random_fragment(50));
    to_send.push_back(crc_fragment(30, {CTRL_EOF, 24'd30}));
    to_send[2].kind = END_BAD_CRC;
    wait_delivered(50us, "bad CRC");
    check(fragments_bad_crc == 2, $sformatf("bad CRC ends with RX_EOF_CRC (%0d of 2)", fragments_bad_crc));
    check(crc_events == 2, $sformatf("one CRC event per bad fragment (%0d)", crc_events));

    // XOFF at 896 and Send at 768
    rx_ready_percent = 0;
    #2us;
    reads_before = words_read;
    wire_before  = words_on_wire;
    for (int k = 0; k < 12; k++) to_send.push_back(random_fragment(100));
    begin
      realtime start;
      start = $realtime;
      while (!xoff && $realtime - start < 100us) @(posedge core_clk);
      update_wire();
      level_words = words_on_wire - wire_before - (words_read - reads_before);
      $display("XOFF raised with %0d words on the wire and not read", level_words);
      check(xoff === 1'b1 && level_words >= XOFF_ON && level_words <= XOFF_ON + 24,
            $sformatf("XOFF raised at a level of %0d words (at most %0d on the wire)", XOFF_ON, level_words));
    end
    begin
      int toggles;
      #1.5us;
      toggles = bp_toggles;
      #6us;
      check(bp_pad === 1'b1 && bp_toggles == toggles, "back-pressure pair steady high in XOFF");
      check(seen_state == STATE_XOFF && xoff === 1'b1, "source sees XOFF");
    end
    rx_ready_percent = 100;
    begin
      realtime start;
      start = $realtime;
      while (xoff && $realtime - start < 100us) @(posedge core_clk);
      update_wire();
      level_words = words_on_wire - wire_before - (words_read - reads_before);
      $display("XOFF released with %0d words not read", level_words);
      // The release is allowed 16 reads of decision latency at the full read
      // rate, because only the level is specified.
      check(!xoff && level_words >= XOFF_OFF - 16 && level_words <= XOFF_OFF,
            $sformatf("XOFF released at a level of %0d words (%0d)", XOFF_OFF, level_words));
    end
    rx_ready_percent = 70;
    wait_delivered(200us, "XOFF and resume");

    // XOFF from the input handler and from the core
    buffer_full = 1'b1;
    #3us;
    check(bp_pad === 1'b1 && xoff === 1'b1, "buffer_full raises XOFF");
    buffer_full = 1'b0;
    core_ready  = 1'b0;
    #3us;
    check(bp_pad === 1'b1 && xoff === 1'b1, "core_ready low holds XOFF");
    core_ready = 1'b1;
    #3us;
    check(bp_pad === 1'b0 && xoff === 1'b0, "Send again once both are released");

    // Invalid headers between fragments, 12 and then 16 within 64 blocks
    lock_loss_events = 0;
    decode_events    = 0;
    spaced_errors    = 12;
    #4us;
    check(spaced_errors == 0 && locked === 1'b1 && lock_loss_events == 0,
          "12 invalid headers in 48 blocks keep the lock");
    check(decode_events == 12, $sformatf("one decode error per invalid header (%0d of 12)", decode_events));
    to_send.push_back(random_fragment(100));
    wait_delivered(50us, "invalid headers kept");
    // Whether the 64 blocks are a sliding or a fixed window is not stated,
    // and 32 invalid headers in 63 blocks put 16 into one window either way.
    error_spacing = 2;
    spaced_errors = 32;
    #4us;
    check(lock_loss_events == 1,
          $sformatf("32 invalid headers in 63 blocks drop the lock (%0d)", lock_loss_events));
    spaced_errors = 0;
    wait_send(400us, took);
    check(took < 200us, $sformatf("retrained after spaced invalid headers (%0.1f us)", took / 1000.0));
    to_send.push_back(random_fragment(100));
    wait_delivered(50us, "invalid headers dropped");

    // Lock loss inside a fragment
    lock_loss_events = 0;
    retrain_events   = 0;
    to_send.push_back(random_fragment(400));
    #3us;
    check(fragment_open, "lock loss case: fragment under way");
    corrupt_blocks = 32;
    #3us;
    check(locked === 1'b0, "32 invalid headers inside a fragment drop the lock");
    wait_send(400us, took);
    check(took < 200us, $sformatf("retrained after lock loss (%0.1f us)", took / 1000.0));
    to_send.push_back(random_fragment(300));
    wait_delivered(50us, "lock loss");
    check(fragments_cut == 1, $sformatf("fragment cut by lock loss ends RX_ABORT (%0d)", fragments_cut));
    check(lock_loss_events == 1 && retrain_events == 1,
          $sformatf("one lock-loss and one retrain event (%0d, %0d)", lock_loss_events, retrain_events));

    // Training from random phases and skews, by link reset
    for (int k = 0; k < 8; k++) begin
      link_reset_request = 1'b1;
      stop_source();
      #3us;
      link_reset_request = 1'b0;
      train_from_random_start($sformatf("start %0d", k), k[0]);
      for (int f = 0; f < 3; f++) to_send.push_back(random_fragment(1 + $urandom_range(200)));
      to_send.push_back(crc_fragment(40, {CTRL_TRAIN, TRAIN_PATTERN}));
      to_send.push_back(crc_fragment(41, {CTRL_IDLE, 24'h0}));
      wait_delivered(50us, $sformatf("start %0d", k));
    end

    // No lock on IDLE blocks alone
    link_reset_request = 1'b1;
    stop_source();
    #3us;
    link_reset_request = 1'b0;
    obey_train = 1'b0;
    random_start();
    begin
      bit ever_locked;
      ever_locked = 1'b0;
      for (int t = 0; t < 300; t++) begin
        #1us;
        if (locked) ever_locked = 1'b1;
      end
      check(!ever_locked, "no lock while the source sends IDLE blocks only");
    end
    obey_train = 1'b1;
    wait_send(400us, took);
    check(took < 200us, $sformatf("trained once TRAIN blocks are sent (%0.1f us)", took / 1000.0));

    // Clock loss with a full receive FIFO
    clock_loss_events = 0;
    fragments_cut     = 0;
    fragments_good    = 0;
    rx_ready_percent  = 0;
    #2us;
    for (int k = 0; k < 8; k++) to_send.push_back(random_fragment(100));
    to_send.push_back(random_fragment(300));
    begin
      realtime start;
      start = $realtime;
      while (!(seen_state == STATE_XOFF) && $realtime - start < 100us) #100;
      #3us;
    end
    check(fragment_open && to_send.size() == 0, "clock loss case: last fragment open under XOFF");
    stop_source();
    #3us;
    check(clock_present === 1'b0, "clock loss flagged within 3 us");
    rx_ready_percent = 70;
    #30us;
    check(in_reset === 1'b1, "link held in reset while its clock is missing");
    check(expected.size() == 0 && stream_errors == 0,
          $sformatf("clock loss: queued fragments delivered (%0d waiting, %0d errors)", expected.size(), stream_errors));
    check(fragments_good == 8 && fragments_cut == 1,
          $sformatf("clock loss: 8 complete fragments unflagged and the open one RX_ABORT (%0d, %0d)",
                    fragments_good, fragments_cut));
    check(clock_loss_events == 1, $sformatf("one clock-loss event (%0d)", clock_loss_events));
    random_start();
    wait_send(400us, took);
    check(took < 200us, $sformatf("rejoined after the clock returned (%0.1f us)", took / 1000.0));
    to_send.push_back(random_fragment(120));
    wait_delivered(50us, "after clock loss");

    // Link reset in the middle of a fragment
    fragments_cut  = 0;
    retrain_events = 0;
    to_send.push_back(random_fragment(1000));
    #5us;
    check(fragment_open, "link reset case: fragment under way");
    cut_allowed        = 1'b1;
    link_reset_request = 1'b1;
    #2us;
    check(in_reset === 1'b1, "link reset case: link in reset");
    link_reset_request = 1'b0;
    wait_send(400us, took);
    check(took < 200us, $sformatf("link reset case: retrained (%0.1f us)", took / 1000.0));
    to_send.push_back(random_fragment(77));
    wait_delivered(50us, "link reset");
    cut_allowed = 1'b0;
    check(fragments_cut == 1, $sformatf("fragment cut by the link reset ends RX_ABORT (%0d)", fragments_cut));
    check(retrain_events == 1, $sformatf("one retrain event after the link reset (%0d)", retrain_events));

    // Test generator
    generator_mode = 1'b1;
    test_length    = 12'd20;
    test_enable    = 1'b1;
    #20us;
    test_enable = 1'b0;
    #10us;
    generator_mode = 1'b0;
    check(generated >= 5 && stream_errors == 0,
          $sformatf("test generator fragments of 20 words (%0d, %0d errors)", generated, stream_errors));
    to_send.push_back(random_fragment(64));
    wait_delivered(50us, "after test generator");

    finish_run();
  end

  initial time_out(5ms);

endmodule
