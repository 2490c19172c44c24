// ============================================================================
// input_handler_tb.sv : self-checking unit testbench of the input handler
// ============================================================================
`timescale 1ns/1ps

module input_handler_tb;
  import rob_pkg::*;

  // ==========================================================================
  // Clock, reset, DUT
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.555 clk = ~clk;

  rx_word_t         rx_word;
  logic             rx_valid;
  logic             rx_ready;
  wr_word_t         wr_word;
  logic             wr_valid;
  logic             wr_ready;
  logic [15:0]      written_count;
  logic             write_path_reset;
  dir_insert_t      insert;
  logic [3:0][9:0]  insert_pages;
  logic             insert_valid;
  logic             insert_ready;
  logic [9:0]       free_page;
  logic             free_valid;
  logic             buffer_full;
  logic [10:0]      free_level;
  logic [10:0]      open_pages;
  logic             init_done;
  link_events_t     events;

  input_handler #(.LINK(1)) dut (.*);

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  typedef struct {
    int          words;
    logic [31:0] data [$];
    rx_tag_e     end_tag;
    bit          cut_by_bof;
    frag_flags_t flags;
    bit          id_valid;
    logic [31:0] l1id;
    int          length;
    int          page_count;
    int          written;
    bit          lost_word;
    bit          confirmed_before_reset;
    bit          fully_written;
  } fragment_t;

  fragment_t   expected [$];
  rx_word_t    rx_queue [$];
  int          inserted = 0;
  int          closed = 0;

  // ==========================================================================
  // Reference checks
  // ==========================================================================
  function automatic frag_flags_t reference_flags(ref logic [31:0] data [$],
                                                  input rx_tag_e end_tag,
                                                  input bit cut_by_bof);
    frag_flags_t flags = '0;
    int n = data.size();
    int length;
    bit header_ok;
    header_ok = 0;
    length = 0;
    if (n >= 2) begin
      length = int'(data[1][31:16]);
      header_ok = (data[0] == ROD_MARKER) && (data[1][15:0] == 16'd9)
                  && length >= 12 && length <= 2048;
    end
    flags.header_error    = !header_ok;
    flags.overrun         = (n > 2048) || (header_ok && n > length);
    flags.missing_trailer = cut_by_bof || (header_ok && n < length);
    flags.length_mismatch = header_ok && n == length
                            && (64'(length) != 64'd12 + 64'(data[length-3]) + 64'(data[length-2]));
    flags.link_error      = (end_tag == RX_EOF_CRC) || (end_tag == RX_ABORT);
    return flags;
  endfunction

  // kinds: 0 good, 1 overrun, 2 short, 3 bad marker, 4 bad size, 5 bad length,
  // 6 mismatch, 7 crc, 8 abort, 9 orphan, 10 empty, 11 cut by BOF, 12 huge
  task automatic send_fragment(input int kind, input int length_words);
    fragment_t   f;
    logic [31:0] l1id;
    int          n;
    int          length_field;
    f.written = 0;
    f.lost_word = 0;
    f.confirmed_before_reset = 0;
    f.fully_written = 0;
    l1id = $urandom;
    length_field = length_words;
    n = length_words;
    case (kind)
      1:  n = length_words + 1 + $urandom_range(0, 20);
      2:  n = $urandom_range(6, length_words - 1);
      5:  length_field = ($urandom_range(0, 1) == 0) ? 11 : 2049;
      9:  n = $urandom_range(1, 5);
      10: n = 0;
      12: begin length_field = 2048; n = 2048 + $urandom_range(1, 60); end
      default: ;
    endcase
    for (int i = 0; i < n; i++) begin
      logic [31:0] word;
      word = $urandom;
      if (i == 0) word = (kind == 3) ? 32'hEE1234EF : ROD_MARKER;
      if (i == 1) word = {16'(length_field), (kind == 4) ? 16'd8 : 16'd9};
      if (i == 5) word = l1id;
      if (i == length_field - 3) word = 32'd2;
      if (i == length_field - 2) word = 32'(length_field - 12 - 2 + ((kind == 6) ? 1 : 0));
      f.data.push_back(word);
    end
    f.words      = n;
    f.end_tag    = (kind == 7) ? RX_EOF_CRC : (kind == 8) ? RX_ABORT : RX_EOF;
    f.cut_by_bof = (kind == 11);
    f.flags      = reference_flags(f.data, f.end_tag, f.cut_by_bof);
    f.id_valid   = (n >= 6);
    f.l1id       = (n >= 6) ? l1id : 32'd0;
    f.length     = (n > 2048) ? 2048 : n;
    f.page_count = (f.length == 0) ? 1 : (f.length + 511) / 512;
    expected.push_back(f);

    rx_queue.push_back('{tag: RX_BOF, data: 32'd0});
    foreach (f.data[i]) rx_queue.push_back('{tag: RX_DATA, data: f.data[i]});
    if (!f.cut_by_bof) rx_queue.push_back('{tag: f.end_tag, data: 32'(n)});
  endtask

  // ==========================================================================
  // Link side
  // ==========================================================================
  int rx_gap_percent = 10;

  always @(posedge clk) begin
    if (rx_valid && rx_ready) void'(rx_queue.pop_front());
    #0.1;
    rx_valid <= 1'b0;
    if (rx_queue.size() != 0 && $urandom_range(0, 99) >= rx_gap_percent) begin
      rx_valid <= 1'b1;
      rx_word  <= rx_queue[0];
    end
  end

  initial begin
    rx_valid = 1'b0;
    rx_word  = '0;
  end

  // ==========================================================================
  // Write path and SRAM model
  // ==========================================================================
  typedef struct {
    wr_word_t word;
    int       fragment;
    longint   cycle;
  } pipe_entry_t;

  logic [31:0]  sram [logic [19:0]];
  pipe_entry_t  pipe [$];
  longint       cycle = 0;
  int           write_fragment = 0;
  int           true_count = 0;
  int           write_delay = 20;
  int           wr_stall_percent = 10;
  bit           path_in_reset = 0;
  logic [15:0]  count_delay [4];

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (wr_valid && wr_ready) begin
      pipe.push_back('{word: wr_word, fragment: write_fragment, cycle: cycle});
      if (wr_word.last) write_fragment++;
    end
    while (pipe.size() != 0 && cycle - pipe[0].cycle >= write_delay) begin
      pipe_entry_t e;
      e = pipe.pop_front();
      sram[{1'b1, e.word.page, e.word.offset}] = e.word.data;
      if (e.fragment < expected.size()) expected[e.fragment].written++;
      if (e.word.last) begin
        true_count++;
        if (e.fragment < expected.size()) expected[e.fragment].fully_written = 1;
      end
    end
    #0.1;
    wr_ready <= !path_in_reset && ($urandom_range(0, 99) >= wr_stall_percent);
    if (!path_in_reset) begin
      count_delay[0] <= 16'(true_count);
      for (int i = 1; i < 4; i++) count_delay[i] <= count_delay[i-1];
    end
  end

  assign written_count = count_delay[3];

  // An SRAM-side reset of the write path: words in flight are lost, the count
  // holds, one pulse follows and the count restarts from zero.
  task automatic reset_write_path();
    @(posedge clk);
    #0.2;
    path_in_reset = 1;
    wr_ready = 1'b0;
    foreach (pipe[i])
      if (pipe[i].fragment < expected.size()) expected[pipe[i].fragment].lost_word = 1;
    pipe.delete();
    repeat ($urandom_range(5, 40)) @(posedge clk);
    #0.2;
    for (int i = 0; i < expected.size(); i++)
      if (expected[i].fully_written && i < true_count_index(written_count))
        expected[i].confirmed_before_reset = 1;
    write_path_reset = 1'b1;
    @(posedge clk);
    #0.2;
    write_path_reset = 1'b0;
    true_count = 0;
    epoch_base = write_fragment;
    for (int i = 0; i < 4; i++) count_delay[i] = 16'd0;
    path_in_reset = 0;
  endtask

  // fragment index reached by a count of the current epoch
  int epoch_base = 0;
  function automatic int true_count_index(input logic [15:0] count);
    return epoch_base + int'(count);
  endfunction

  initial begin
    write_path_reset = 1'b0;
    wr_ready = 1'b0;
    for (int i = 0; i < 4; i++) count_delay[i] = '0;
  end

  // ==========================================================================
  // Directory model
  // ==========================================================================
  int          held = 0;
  bit          page_held [1024];
  int          free_queue [$];
  longint      free_due [$];
  int          insert_stall_percent = 20;
  bit          directory_blocked = 0;
  bit          keep_pages = 0;
  int          free_delay = 200;
  int          flagged_lost = 0;
  bit          stale_return = 0;

  always @(posedge clk) begin
    if (insert_valid && insert_ready) begin
      fragment_t f;
      int        pages_used;
      if (inserted >= expected.size()) begin
        check(0, "insert without a fragment");
      end else begin
        f = expected[inserted];
        pages_used = (insert.length == 0) ? 1 : (int'(insert.length) + 511) / 512;
        check(insert.id_valid == f.id_valid && insert.l1id == f.l1id,
              $sformatf("fragment %0d id %h/%0d expected %h/%0d", inserted,
                        insert.l1id, insert.id_valid, f.l1id, f.id_valid));
        check(int'(insert.length) == f.length,
              $sformatf("fragment %0d length %0d expected %0d", inserted, insert.length, f.length));
        check(insert.flags.overrun == f.flags.overrun
              && insert.flags.missing_trailer == f.flags.missing_trailer
              && insert.flags.link_error == f.flags.link_error
              && insert.flags.header_error == f.flags.header_error
              && insert.flags.length_mismatch == f.flags.length_mismatch
              && !insert.flags.held_slot,
              $sformatf("fragment %0d flags %b expected %b", inserted, insert.flags, f.flags));
        check(insert.head_page == insert_pages[0], "head page differs from chain");
        if (f.lost_word)
          check(insert.flags.write_lost, $sformatf("fragment %0d lost words but not flagged", inserted));
        if (f.confirmed_before_reset)
          check(!insert.flags.write_lost, $sformatf("fragment %0d confirmed but flagged lost", inserted));
        if (!insert.flags.write_lost) begin
          bit data_ok;
          data_ok = f.fully_written;
          for (int i = 0; i < f.length && data_ok; i++)
            if (sram[{1'b1, insert_pages[i / 512], 9'(i % 512)}] !== f.data[i]) begin
              data_ok = 0;
              $display("word %0d: %h expected %h", i, sram[{1'b1, insert_pages[i / 512], 9'(i % 512)}], f.data[i]);
            end
          if (f.length == 0 && sram[{1'b1, insert_pages[0], 9'd0}] !== 32'd0) data_ok = 0;
          check(data_ok, $sformatf("fragment %0d inserted before its data was written (written %0d of %0d, last %0d, page %0d word0 %h/%h)",
                                   inserted, f.written, f.length, f.fully_written, insert_pages[0],
                                   sram[{1'b1, insert_pages[0], 9'd0}], f.data.size() ? f.data[0] : 0));
        end
        for (int p = 0; p < pages_used; p++) begin
          check(!page_held[insert_pages[p]], $sformatf("page %0d allocated twice", insert_pages[p]));
          page_held[insert_pages[p]] = 1;
          free_queue.push_back(int'(insert_pages[p]));
          free_due.push_back(cycle + free_delay + $urandom_range(0, 100));
        end
        held += pages_used;
        if (insert.flags.write_lost) flagged_lost++;
      end
      inserted++;
    end

    if (free_valid && !stale_return) begin
      page_held[free_page] = 0;
      held--;
    end

    #0.1;
    insert_ready <= !directory_blocked && ($urandom_range(0, 99) >= insert_stall_percent);
    free_valid <= 1'b0;
    if (!keep_pages && free_queue.size() != 0 && free_due[0] <= cycle) begin
      free_valid <= 1'b1;
      free_page  <= 10'(free_queue.pop_front());
      void'(free_due.pop_front());
    end
  end

  initial begin
    insert_ready = 1'b0;
    free_valid   = 1'b0;
    free_page    = '0;
  end

  // ==========================================================================
  // Invariants and event counts
  // ==========================================================================
  int accounting_errors = 0;
  int event_fragments = 0;
  int event_words = 0;
  int event_overruns = 0;
  int event_orphans = 0;
  int buffer_full_cycles = 0;

  always @(negedge clk) begin
    if (!rst && init_done && int'(free_level) + int'(open_pages) + held != 1024) begin
      if (accounting_errors < 5)
        $display("FAIL %0t: free %0d + open %0d + held %0d != 1024",
                 $time, free_level, open_pages, held);
      accounting_errors++;
    end
    if (events.fragment)  event_fragments++;
    if (events.word)      event_words++;
    if (events.overrun)   event_overruns++;
    if (events.orphan)    event_orphans++;
    if (buffer_full)      buffer_full_cycles++;
  end

  // ==========================================================================
  // Cases
  // ==========================================================================
  task automatic wait_inserted(input int timeout_cycles);
    int waited = 0;
    while (inserted < expected.size() && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    check(inserted == expected.size(),
          $sformatf("%0d of %0d fragments inserted", inserted, expected.size()));
  endtask

  task automatic random_mix(input int count);
    for (int i = 0; i < count; i++) begin
      int kind = $urandom_range(0, 12);
      int length = $urandom_range(12, 700);
      if ($urandom_range(0, 9) == 0) length = $urandom_range(1000, 2048);
      send_fragment(kind, length);
    end
  endtask

  initial begin
    int expected_words;
    int expected_overruns;
    int expected_orphans;
    int full_before;

    repeat (5) @(posedge clk);
    #0.2 rst = 1'b0;

    // refill
    repeat (1030) @(posedge clk);
    check(init_done && free_level == 11'd1024, "refill gives 1024 free pages");

    // every kind, page boundaries
    send_fragment(0, 12);
    send_fragment(0, 511);
    send_fragment(0, 512);
    send_fragment(0, 513);
    send_fragment(0, 1537);
    send_fragment(0, 2048);
    for (int kind = 0; kind <= 12; kind++) send_fragment(kind, 40);
    rx_queue.push_back('{tag: RX_DATA, data: 32'h1234});
    rx_queue.push_back('{tag: RX_EOF, data: 32'd1});
    wait_inserted(40000);

    // random mix under back-pressure on every side
    rx_gap_percent = 30;
    wr_stall_percent = 40;
    insert_stall_percent = 50;
    random_mix(60);
    wait_inserted(200000);

    // free-page exhaustion
    rx_gap_percent = 0;
    wr_stall_percent = 0;
    insert_stall_percent = 0;
    keep_pages = 1;
    full_before = buffer_full_cycles;
    for (int i = 0; i < 1100; i++) send_fragment(0, 12);
    repeat (40000) @(posedge clk);
    check(free_level == 0 && buffer_full && rx_queue.size() != 0,
          "free-page FIFO runs dry and the link stalls");
    keep_pages = 0;
    wait_inserted(400000);
    check(buffer_full_cycles > full_before, "buffer_full raised while pages ran out");

    // directory stall fills the insert queue
    directory_blocked = 1;
    full_before = buffer_full_cycles;
    for (int i = 0; i < 24; i++) send_fragment(0, 12);
    repeat (3000) @(posedge clk);
    check(buffer_full && dut.queue_full, "insert queue full raises buffer_full");
    directory_blocked = 0;
    wait_inserted(20000);

    // insert gating against a slow SRAM
    write_delay = 400;
    for (int i = 0; i < 10; i++) send_fragment(0, 20);
    wait_inserted(40000);
    write_delay = 20;

    // write-path resets in mid-traffic
    write_delay = 150;
    wr_stall_percent = 20;
    for (int round = 0; round < 6; round++) begin
      random_mix(12);
      repeat ($urandom_range(200, 3000)) @(posedge clk);
      reset_write_path();
    end
    write_delay = 20;
    wait_inserted(400000);

    // fragments after the last reset wait for the new count
    for (int i = 0; i < 10; i++) send_fragment(0, 30);
    wait_inserted(40000);

    // totals
    repeat (2000) @(posedge clk);
    expected_words = 0;
    expected_overruns = 0;
    expected_orphans = 0;
    foreach (expected[i]) begin
      expected_words += expected[i].length;
      if (expected[i].flags.overrun) expected_overruns++;
      if (!expected[i].id_valid) expected_orphans++;
    end
    check(event_fragments == expected.size(),
          $sformatf("fragment events %0d expected %0d", event_fragments, expected.size()));
    check(event_words == expected_words,
          $sformatf("word events %0d expected %0d", event_words, expected_words));
    check(event_overruns == expected_overruns, "overrun events");
    check(event_orphans == expected_orphans, "orphan events");
    begin
      int lost_fragments;
      int confirmed_fragments;
      lost_fragments = 0;
      confirmed_fragments = 0;
      foreach (expected[i]) begin
        if (expected[i].lost_word) lost_fragments++;
        if (expected[i].confirmed_before_reset) confirmed_fragments++;
      end
      $display("fragments %0d, words %0d, with lost words %0d, confirmed before a reset %0d, flagged lost %0d",
               expected.size(), expected_words, lost_fragments, confirmed_fragments, flagged_lost);
      check(lost_fragments != 0 && confirmed_fragments != 0, "write-path resets cut fragments in flight");
    end
    check(accounting_errors == 0,
          $sformatf("page accounting held on every cycle (%0d errors)", accounting_errors));
    check(free_level == 11'd1024 && open_pages == 0, "every page returned");

    // Core reset in mid-traffic, then a BOF in the first cycle after the
    // refill. Pages returned on the first edge after the reset and during the
    // refill date from before it and must be dropped, so the first fragment
    // still takes page 0.
    rx_gap_percent = 10;
    wr_stall_percent = 10;
    insert_stall_percent = 20;
    random_mix(10);
    repeat (1500) @(posedge clk);
    #3 rst = 1'b1;
    repeat (2) @(negedge clk)
      check(!rx_ready && !wr_valid && !insert_valid && !init_done, "no transfer during reset");
    rx_queue.delete();
    expected.delete();
    pipe.delete();
    free_queue.delete();
    free_due.delete();
    foreach (page_held[i]) page_held[i] = 0;
    held = 0;
    inserted = 0;
    write_fragment = 0;
    true_count = 0;
    epoch_base = 0;
    for (int i = 0; i < 4; i++) count_delay[i] = '0;
    @(posedge clk);
    #0.2 rst = 1'b0;
    stale_return = 1;
    free_valid   = 1'b1;
    free_page    = 10'd700;
    send_fragment(0, 40);
    send_fragment(9, 3);
    fork
      begin
        while (!(insert_valid && insert_ready)) @(posedge clk);
        check(insert.head_page == 10'd0,
              $sformatf("first fragment after the reset took page %0d, not page 0", insert.head_page));
      end
    join_none
    begin
      int waited;
      waited = 0;
      while (!init_done && waited < 1100) begin
        @(negedge clk);
        waited++;
        if (waited == 300) begin
          free_valid = 1'b1;
          free_page  = 10'd3;
        end
      end
      stale_return = 0;
      check(init_done && free_level == 11'd1024 && open_pages == 0,
            $sformatf("refill after reset in %0d cycles", waited));
      check(rx_valid && rx_ready && rx_word.tag == RX_BOF, "BOF taken in the first cycle after the refill");
    end
    wait_inserted(5000);
    check(accounting_errors == 0, "page accounting held through the reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "input_handler_tb failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "input_handler_tb timeout");
  end

endmodule
