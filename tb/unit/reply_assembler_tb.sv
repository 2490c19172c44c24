// ============================================================================
// reply_assembler_tb.sv : unit testbench of the reply assembler
// ============================================================================
`timescale 1ns/1ps
module reply_assembler_tb;
  import rob_pkg::*;

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = !clk;

  logic                 abort;
  logic                 idle;
  logic [31:0]          card_id = 32'h524F_4236;
  job_word_t            job_word;
  logic                 job_valid;
  logic                 job_ready;
  job_token_t           token;
  logic                 token_valid;
  logic                 token_ready;
  sram_read_t [2:0]     rd_cmd;
  logic [2:0]           rd_cmd_valid;
  logic [2:0]           rd_cmd_ready;
  logic [2:0][31:0]     rd_data;
  logic [2:0]           rd_parity_error;
  logic [2:0]           rd_data_valid;
  msg_word_t            tx_word;
  logic                 tx_valid;
  logic                 tx_ready;
  logic                 datagram_sent;
  logic                 late_parity;
  logic [2:0]           late_parity_link;
  logic [31:0]          late_parity_id;
  logic [10:0]          late_parity_offset;

  reply_assembler #(.PORT(1)) dut (.*);

  int errors = 0;
  int checks = 0;
  int cycle  = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string text);
    errors++;
    $display("FAIL %0d: %s", cycle, text);
  endtask

  task automatic check_equal(string what, longint got, longint want);
    checks++;
    if (got != want) fail($sformatf("%s is %0d, expected %0d", what, got, want));
  endtask

  typedef logic [31:0] words_t [$];

  // ==========================================================================
  // SRAM stubs
  // ==========================================================================
  // Stored words follow from the address, and a few addresses carry a bad parity.
  bit parity_bad [bit [21:0]];
  int read_latency = 5;
  int sram_ready_percent = 70;
  int sram_gap_percent = 10;
  int bursts_seen = 0;
  int stray_percent = 0;
  int strays_sent = 0;

  function automatic logic [31:0] stored_word(int sram, logic [19:0] address);
    return {4'(sram), address, 8'h5A} ^ (32'(address) * 32'h9E37_79B9);
  endfunction

  for (genvar sram = 0; sram < 3; sram++) begin : g_sram
    logic [19:0] queue_address [$];
    int          queue_due [$];
    always @(posedge clk) begin
      rd_data_valid[sram]   <= 1'b0;
      rd_parity_error[sram] <= 1'b0;
      if (rst) begin
        rd_cmd_ready[sram] <= 1'b0;
        queue_address.delete();
        queue_due.delete();
      end else begin
        if (rd_cmd_valid[sram] && rd_cmd_ready[sram]) begin
          sram_read_t c;
          c = rd_cmd[sram];
          bursts_seen++;
          checks++;
          if (c.words == 0 || int'(c.offset) + int'(c.words) > 512)
            fail($sformatf("SRAM %0d burst of %0d words at offset %0d", sram, c.words, c.offset));
          for (int i = 0; i < int'(c.words); i++) begin
            queue_address.push_back({c.link_select, c.page, 9'(int'(c.offset) + i)});
            queue_due.push_back(cycle + read_latency);
          end
        end
        rd_cmd_ready[sram] <= ($urandom_range(99) < sram_ready_percent);
        if (queue_due.size() != 0 && queue_due[0] <= cycle
            && $urandom_range(99) >= sram_gap_percent) begin
          logic [19:0] a;
          a = queue_address.pop_front();
          void'(queue_due.pop_front());
          rd_data[sram]         <= stored_word(sram, a);
          rd_parity_error[sram] <= parity_bad.exists({2'(sram), a});
          rd_data_valid[sram]   <= 1'b1;
        end else if (queue_address.size() == 0 && !rd_cmd_valid[sram]
                     && !(dut.issuing && dut.burst_sram == 2'(sram))
                     && $urandom_range(99) < stray_percent) begin
          // A word that no burst asked for, with a parity error. The window
          // of a burst opens in the cycle in which its command is raised.
          rd_data[sram]         <= $urandom;
          rd_parity_error[sram] <= 1'b1;
          rd_data_valid[sram]   <= 1'b1;
          strays_sent++;
        end
      end
    end
  end

  // ==========================================================================
  // Reference model of a reply
  // ==========================================================================
  typedef struct {
    bit          found;
    logic [6:0]  flags;
    int          length;
    logic [9:0]  pages [4];
    int          free_pages;
  } record_t;

  typedef struct {
    job_kind_e   kind;
    logic [7:0]  status;
    logic [31:0] request_word;
    logic [31:0] address_field;
    logic [31:0] extended_field;
    logic [47:0] mac;
    logic [15:0] port;
    logic [31:0] ip;
    logic [31:0] argument;
    int          link;
    record_t     records [6];
    words_t      pairs;
  } job_t;

  function automatic words_t job_words(job_t j);
    words_t w;
    logic [5:0] mask;
    mask = (j.kind == JOB_FRAGMENT) ? 6'(1 << j.link) : (j.kind == JOB_EVENT) ? 6'h3F : 6'h0;
    w.push_back({j.kind, 5'b0, j.status, 10'b0, mask});
    w.push_back(j.request_word);
    w.push_back(j.address_field);
    w.push_back(j.extended_field);
    w.push_back({j.mac[47:32], j.port});
    w.push_back(j.mac[31:0]);
    w.push_back(j.ip);
    w.push_back(j.argument);
    for (int link = 0; link < 6; link++) begin
      record_t r;
      if (!((j.kind == JOB_FRAGMENT && link == j.link) || j.kind == JOB_EVENT)) continue;
      r = j.records[link];
      w.push_back({r.found, r.flags, 4'(link), 12'(r.length), 8'h00});
      w.push_back({2'b00, r.pages[2], r.pages[1], r.pages[0]});
      w.push_back({11'b0, 11'(r.free_pages), r.pages[3]});
    end
    foreach (j.pairs[i]) w.push_back(j.pairs[i]);
    return w;
  endfunction

  function automatic logic [19:0] word_address(int link, record_t r, int index);
    return {1'(link & 1), r.pages[index / 512], 9'(index % 512)};
  endfunction

  // A bad word sets status bit 24 when it is read before the status word has
  // left: in the header burst, or in the datagram of the status word. Further
  // on, the reply ends with status 5. The datagram right after the status
  // word depends on the MAC timing, so no case puts a bad word there.
  bit late_status;

  typedef struct {
    int          link;
    logic [31:0] id;
    int          offset;
  } report_t;

  report_t expected_reports [$];

  function automatic words_t rob_fragment(job_t j, int link, int base);
    words_t w;
    record_t r;
    logic [31:0] rod [9];
    bit parity;
    bit reported;
    int status_datagram;
    r = j.records[link];
    parity = 1'b0;
    reported = 1'b0;
    status_datagram = (base + 6) / 363;
    for (int i = 0; i < 9; i++) rod[i] = 32'h0;
    if (r.found)
      for (int i = 0; i < r.length; i++) begin
        int word_datagram;
        word_datagram = (base + 15 + i) / 363;
        if (i < 9) rod[i] = stored_word(link / 2, word_address(link, r, i));
        if (parity_bad.exists({2'(link / 2), word_address(link, r, i)})) begin
          if (i < 9 || word_datagram == status_datagram) parity = 1'b1;
          else if (word_datagram == status_datagram + 1) begin
            errors++;
            $display("FAIL bad parity word %0d of link %0d has no defined outcome", i, link);
          end else begin
            late_status = 1'b1;
            if (!reported) expected_reports.push_back('{link, j.argument, i});
            reported = 1'b1;
          end
        end
      end
    w.push_back(ROB_MARKER);
    w.push_back(32'(15 + (r.found ? r.length : 0)));
    w.push_back(32'd15);
    w.push_back(rod[2]);
    w.push_back(rod[3]);
    w.push_back(32'd2);
    if (r.found)
      w.push_back({1'b0, r.flags[5:0], parity, r.flags[6], 23'b0});
    else
      w.push_back(32'h8000_0000);
    w.push_back({5'b0, 11'(r.free_pages), 8'(link), 8'h00});
    w.push_back(32'd15);
    w.push_back(32'd5);
    w.push_back(j.argument);
    w.push_back(rod[6]);
    w.push_back(rod[7]);
    w.push_back(rod[8]);
    w.push_back(rod[4]);
    if (r.found)
      for (int i = 0; i < r.length; i++) w.push_back(stored_word(link / 2, word_address(link, r, i)));
    return w;
  endfunction

  function automatic words_t reply_payload(job_t j);
    words_t p;
    case (j.kind)
      JOB_FRAGMENT: p = rob_fragment(j, j.link, 0);
      JOB_EVENT: begin
        words_t robs;
        logic [5:0] absent;
        absent = '0;
        for (int link = 0; link < 6; link++) begin
          words_t one;
          one = rob_fragment(j, link, 9 + robs.size());
          foreach (one[i]) robs.push_back(one[i]);
          absent[link] = !j.records[link].found;
        end
        p.push_back(ROS_MARKER);
        p.push_back(32'(9 + robs.size()));
        p.push_back(32'd9);
        p.push_back(32'h0301_0000);
        p.push_back(card_id);
        p.push_back(32'd1);
        p.push_back({26'b0, absent});
        p.push_back(32'd6);
        p.push_back(j.argument);
        foreach (robs[i]) p.push_back(robs[i]);
      end
      JOB_CLEAR: begin
        p.push_back(j.argument);
        foreach (j.pairs[i]) p.push_back(j.pairs[i]);
      end
      default: ;
    endcase
    return p;
  endfunction

  // datagrams as the MAC sees them, descriptor first
  words_t expected_datagrams [$];
  job_token_t expected_tokens [$];

  function automatic void expect_reply(job_t j);
    words_t p;
    int total;
    int count;
    late_status = 1'b0;
    p = reply_payload(j);
    total = p.size();
    count = (total + 362) / 363;
    if (count == 0) count = 1;
    for (int d = 0; d < count; d++) begin
      words_t g;
      int n;
      n = (total - 363 * d > 363) ? 363 : total - 363 * d;
      g.push_back({j.mac[47:32], j.port});
      g.push_back(j.mac[31:0]);
      g.push_back(j.ip);
      g.push_back({9'b0, j.request_word[22:16], 16'(20 + 4 * n)});
      g.push_back({j.request_word[31:24],
                   (late_status && d == count - 1) ? 8'(REPLY_PARITY) : j.status,
                   j.request_word[15:8], j.request_word[7:0] | 8'h80});
      g.push_back(j.address_field);
      g.push_back(j.extended_field);
      g.push_back({16'(d), 16'(count)});
      g.push_back(32'(total));
      for (int i = 0; i < n; i++) g.push_back(p[363 * d + i]);
      expected_datagrams.push_back(g);
    end
    expected_tokens.push_back((j.kind == JOB_FRAGMENT) ? 6'(1 << j.link)
                              : (j.kind == JOB_EVENT) ? 6'h3F : 6'h0);
  endfunction

  // ==========================================================================
  // Job source
  // ==========================================================================
  int job_gap_percent = 10;
  int jobs_sent = 0;

  // Testbench drivers move 1 ns after the rising edge, so the DUT always
  // samples the value of the cycle that ends there.
  task automatic tick(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic wait_accept();
    bit taken;
    do begin
      taken = job_ready;
      tick();
    end while (!taken);
  endtask

  task automatic send_job(job_t j, bit expect_it = 1'b1);
    words_t w;
    w = job_words(j);
    if (expect_it) expect_reply(j);
    foreach (w[i]) begin
      while ($urandom_range(99) < job_gap_percent) begin
        job_valid <= 1'b0;
        tick();
      end
      job_valid <= 1'b1;
      job_word  <= '{last: (i == w.size() - 1), spare: 3'b0, data: w[i]};
      wait_accept();
    end
    job_valid <= 1'b0;
    jobs_sent++;
  endtask

  // valid bit, generation and slot of the request journal
  function automatic logic [6:0] request_tag(int sequence_number);
    return {1'b1, 1'(sequence_number / 32), 5'(sequence_number * 7 + 3)};
  endfunction

  function automatic job_t new_job(job_kind_e kind, int sequence_number);
    job_t j;
    j.kind           = kind;
    j.status         = 8'h00;
    j.request_word   = {8'(kind == JOB_EVENT ? 8'hFF : 8'h00), 1'b0, request_tag(sequence_number),
                        8'(sequence_number),
                        (kind == JOB_CLEAR) ? SRV_CLEAR : SRV_GET_FRAGMENT};
    j.address_field  = 32'hADD0_0000 + 32'(sequence_number);
    j.extended_field = 32'hE0E0_0000 + 32'(sequence_number);
    j.mac            = 48'h0050_C2AB_0000 + 48'(sequence_number);
    j.port           = 16'd40000 + 16'(sequence_number);
    j.ip             = 32'h0A00_0100 + 32'(sequence_number);
    j.argument       = 32'h1234_0000 + 32'(sequence_number);
    j.link           = 0;
    for (int link = 0; link < 6; link++) begin
      j.records[link].found      = 1'b0;
      j.records[link].flags      = '0;
      j.records[link].length     = 0;
      j.records[link].free_pages = 900 + link;
      for (int p = 0; p < 4; p++) j.records[link].pages[p] = '0;
    end
    return j;
  endfunction

  function automatic record_t found_record(int link, int length, int seed);
    record_t r;
    r.found      = 1'b1;
    r.flags      = 7'(seed * 13 + link);
    r.length     = length;
    r.free_pages = 700 + seed % 300;
    for (int p = 0; p < 4; p++) r.pages[p] = 10'((seed * 37 + link * 101 + p * 257) % 1024);
    return r;
  endfunction

  // ==========================================================================
  // MAC and token sinks
  // ==========================================================================
  int     tx_ready_percent = 85;
  words_t current_datagram;
  int     datagrams_received = 0;
  int     sent_pulses = 0;
  bit     in_datagram = 1'b0;
  bit     discard_output = 1'b0;
  int     token_ready_percent = 70;
  int     tokens_received = 0;
  int     late_replies = 0;

  always @(posedge clk) begin
    if (rst) begin
      tx_ready    <= 1'b0;
      in_datagram = 1'b0;
      current_datagram.delete();
    end else begin
      tx_ready <= ($urandom_range(99) < tx_ready_percent);
      if (in_datagram && !tx_valid)
        fail("tx_valid dropped inside a datagram");
      if (tx_valid && tx_ready) begin
        if (tx_word.first != (current_datagram.size() == 0))
          fail("first flag out of place");
        current_datagram.push_back(tx_word.data);
        in_datagram = !tx_word.last;
        if (tx_word.last) begin
          datagrams_received++;
          if (current_datagram.size() > 4 && current_datagram[4][23:16] == 8'(REPLY_PARITY))
            late_replies++;
          checks++;
          if (discard_output) begin
            void'(expected_datagrams.size());
          end else if (expected_datagrams.size() == 0) begin
            fail("unexpected datagram");
          end else begin
            words_t want;
            want = expected_datagrams.pop_front();
            if (want.size() != current_datagram.size())
              fail($sformatf("datagram %0d has %0d words, expected %0d", datagrams_received,
                             current_datagram.size(), want.size()));
            else
              foreach (want[i])
                if (want[i] !== current_datagram[i]) begin
                  fail($sformatf("datagram %0d word %0d is %08x, expected %08x",
                                 datagrams_received, i, current_datagram[i], want[i]));
                  break;
                end
          end
          current_datagram.delete();
        end
      end
    end
  end

  always @(posedge clk)
    if (!rst) sent_pulses += int'(datagram_sent);

  always @(posedge clk) begin
    if (rst) begin
      token_ready <= 1'b0;
    end else begin
      token_ready <= ($urandom_range(99) < token_ready_percent);
      if (token_valid && token_ready) begin
        tokens_received++;
        checks++;
        if (expected_tokens.size() == 0)
          fail("unexpected token");
        else if (expected_tokens.pop_front() != token)
          fail($sformatf("token %0d has the wrong mask %b", tokens_received, token));
      end
    end
  end

  // Each late report must match the next one of the reference, in order.
  int reports_received = 0;

  always @(posedge clk)
    if (!rst && late_parity) begin
      reports_received++;
      checks++;
      if (expected_reports.size() == 0)
        fail($sformatf("unexpected late parity report, link %0d ID %h offset %0d",
                       late_parity_link, late_parity_id, late_parity_offset));
      else begin
        report_t want;
        want = expected_reports.pop_front();
        if (int'(late_parity_link) != want.link || late_parity_id != want.id
            || int'(late_parity_offset) != want.offset)
          fail($sformatf("late parity report link %0d ID %h offset %0d, expected %0d %h %0d",
                         late_parity_link, late_parity_id, late_parity_offset,
                         want.link, want.id, want.offset));
      end
    end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic wait_replies(int timeout = 400000);
    int start = cycle;
    while ((expected_datagrams.size() != 0 || expected_tokens.size() != 0 || !idle)
           && cycle - start < timeout)
      tick();
    tick(4);
    if (expected_datagrams.size() != 0 || expected_tokens.size() != 0)
      fail($sformatf("timeout with %0d datagrams and %0d tokens missing",
                     expected_datagrams.size(), expected_tokens.size()));
    checks++;
    if (expected_reports.size() != 0)
      fail($sformatf("%0d late parity reports missing", expected_reports.size()));
    checks++;
    if (!idle) fail("not idle after the replies");
  endtask

  task automatic reset_dut();
    rst <= 1'b1;
    job_valid <= 1'b0;
    tick(4);
    expected_datagrams.delete();
    expected_tokens.delete();
    rst <= 1'b0;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  task automatic case_fragments();
    int lengths [$] = '{12, 256, 348, 349, 600, 1024, 2048, 0, 5, 9, 511, 512, 513};
    foreach (lengths[i]) begin
      job_t j;
      j = new_job(JOB_FRAGMENT, i);
      j.link = i % 6;
      j.records[j.link] = found_record(j.link, lengths[i], i);
      send_job(j);
    end
    begin
      job_t j;
      j = new_job(JOB_FRAGMENT, 40);
      j.link = 3;
      send_job(j);
    end
    wait_replies();
  endtask

  task automatic case_events();
    for (int n = 0; n < 6; n++) begin
      job_t j;
      j = new_job(JOB_EVENT, 50 + n);
      for (int link = 0; link < 6; link++)
        if ($urandom_range(4) != 0)
          j.records[link] = found_record(link, (n == 5) ? 2048 : $urandom_range(700, 12),
                                         n * 6 + link);
      send_job(j);
    end
    wait_replies();
  endtask

  task automatic case_clears();
    int counts [$] = '{0, 1, 181, 182, 256};
    foreach (counts[i]) begin
      job_t j;
      j = new_job(JOB_CLEAR, 60 + i);
      j.argument = 32'(counts[i]);
      for (int k = 0; k < counts[i]; k++) begin
        j.pairs.push_back(32'h0003_0000 + 32'(k));
        j.pairs.push_back(32'(k % 63 + 1));
      end
      send_job(j);
    end
    wait_replies();
  endtask

  task automatic case_status();
    reply_status_e codes [$] = '{REPLY_BUSY, REPLY_BAD_MESSAGE, REPLY_NOT_READY};
    foreach (codes[i]) begin
      job_t j;
      j = new_job(JOB_STATUS, 70 + i);
      j.status   = 8'(codes[i]);
      j.argument = 32'h0;
      send_job(j);
    end
    wait_replies();
  endtask

  // parity errors in the ROD header words and in the data of the first datagram
  task automatic case_parity();
    job_t j;
    j = new_job(JOB_FRAGMENT, 80);
    j.link = 2;
    j.records[2] = found_record(2, 40, 80);
    parity_bad[{2'd1, word_address(2, j.records[2], 3)}] = 1'b1;
    send_job(j);
    j = new_job(JOB_FRAGMENT, 81);
    j.link = 5;
    j.records[5] = found_record(5, 300, 81);
    parity_bad[{2'd2, word_address(5, j.records[5], 250)}] = 1'b1;
    send_job(j);
    // the status word waits in the frame buffer while the MAC is held off
    tx_ready_percent = 0;
    j = new_job(JOB_EVENT, 82);
    for (int link = 0; link < 6; link++) j.records[link] = found_record(link, 100, 90 + link);
    parity_bad[{2'd0, word_address(1, j.records[1], 95)}] = 1'b1;
    fork send_job(j); join_none
    tick(3000);
    tx_ready_percent = 85;
    wait_replies();
    parity_bad.delete();
  endtask

  // bad words found after the datagram of their status word has left
  task automatic case_late_parity();
    job_t j;
    int late_before;
    int reports_before;
    late_before = late_replies;
    reports_before = reports_received;
    j = new_job(JOB_FRAGMENT, 83);
    j.link = 3;
    j.records[3] = found_record(3, 2048, 83);
    parity_bad[{2'd1, word_address(3, j.records[3], 1500)}] = 1'b1;
    send_job(j);
    // late on links 0 and 2 and early on link 4, in one event reply
    j = new_job(JOB_EVENT, 84);
    for (int link = 0; link < 6; link++) j.records[link] = found_record(link, 1200, 120 + link);
    parity_bad[{2'd0, word_address(0, j.records[0], 1000)}] = 1'b1;
    parity_bad[{2'd1, word_address(2, j.records[2], 900)}] = 1'b1;
    parity_bad[{2'd2, word_address(4, j.records[4], 3)}] = 1'b1;
    send_job(j);
    // an early and two late bad words in one fragment, one report
    j = new_job(JOB_FRAGMENT, 85);
    j.link = 1;
    j.records[1] = found_record(1, 1800, 85);
    parity_bad[{2'd0, word_address(1, j.records[1], 4)}] = 1'b1;
    parity_bad[{2'd0, word_address(1, j.records[1], 1700)}] = 1'b1;
    parity_bad[{2'd0, word_address(1, j.records[1], 1750)}] = 1'b1;
    send_job(j);
    // the next job starts clean
    j = new_job(JOB_FRAGMENT, 86);
    j.link = 2;
    j.records[2] = found_record(2, 1400, 86);
    send_job(j);
    wait_replies();
    check_equal("replies with status 5", late_replies - late_before, 3);
    check_equal("late parity reports", reports_received - reports_before, 4);
    parity_bad.delete();
  endtask

  // Words that no burst asked for, with parity errors, on every SRAM without
  // an outstanding burst, also in the cycle after the last word of a burst.
  // They must leave the replies and the reports unchanged.
  task automatic case_stray();
    job_t j;
    int strays_before;
    int reports_before;
    strays_before  = strays_sent;
    reports_before = reports_received;
    stray_percent  = 30;
    for (int i = 0; i < 6; i++) begin
      j = new_job(JOB_FRAGMENT, 100 + i);
      j.link = i;
      j.records[i] = found_record(i, (i == 3) ? 1500 : 20 + 97 * i, 200 + i);
      send_job(j);
    end
    j = new_job(JOB_EVENT, 106);
    for (int link = 0; link < 6; link++)
      if (link != 2) j.records[link] = found_record(link, 300 + 50 * link, 210 + link);
    send_job(j);
    j = new_job(JOB_CLEAR, 107);
    j.argument = 32'd3;
    for (int k = 0; k < 3; k++) begin
      j.pairs.push_back(32'h0004_0000 + 32'(k));
      j.pairs.push_back(32'(k + 1));
    end
    send_job(j);
    wait_replies();
    stray_percent = 0;
    checks++;
    if (strays_sent - strays_before < 100)
      fail($sformatf("only %0d stray words sent", strays_sent - strays_before));
    check_equal("late parity reports from stray words", reports_received - reports_before, 0);
    $display("%0d stray read words sent", strays_sent - strays_before);
  endtask

  // an abort ends at a datagram boundary and returns no token
  task automatic case_abort();
    job_t j;
    int tokens_before;
    int datagrams_before;
    bit sending;
    j = new_job(JOB_EVENT, 90);
    for (int link = 0; link < 6; link++) j.records[link] = found_record(link, 2048, 100 + link);
    discard_output = 1'b1;
    tokens_before = tokens_received;
    fork send_job(j, 1'b0); join_none
    tick(1500);
    // hold the MAC so that one datagram waits on the port and the other slot fills
    tx_ready_percent = 0;
    tick(3000);
    datagrams_before = datagrams_received;
    sending = tx_valid;
    abort <= 1'b1;
    tick(2);
    abort <= 1'b0;
    tx_ready_percent = 85;
    begin
      int start;
      start = cycle;
      while (!idle && cycle - start < 20000) tick();
    end
    disable fork;
    job_valid <= 1'b0;
    checks++;
    if (!idle) fail("not idle after abort");
    check_equal("tokens after abort", tokens_received, tokens_before);
    check_equal("datagrams sent after abort", datagrams_received,
                datagrams_before + int'(sending));
    check_equal("open datagram after abort", int'(in_datagram), 0);
    tick(20);
    check_equal("datagrams started after abort", int'(tx_valid), 0);
    // an abort while the last datagram waits for the MAC lets it finish, without a token
    tx_ready_percent = 0;
    j = new_job(JOB_FRAGMENT, 92);
    j.link = 1;
    j.records[1] = found_record(1, 30, 92);
    tokens_before = tokens_received;
    send_job(j, 1'b0);
    while (!tx_valid) tick();
    abort <= 1'b1;
    tick(3);
    abort <= 1'b0;
    tx_ready_percent = 85;
    tick(500);
    checks++;
    if (!idle) fail("not idle after abort of a finished reply");
    check_equal("token after abort of a finished reply", tokens_received, tokens_before);
    check_equal("open datagram after abort of a finished reply", int'(in_datagram), 0);
    discard_output = 1'b0;
    // the job FIFO is emptied with the core reset, so the next job starts clean
    j = new_job(JOB_FRAGMENT, 91);
    j.link = 4;
    j.records[4] = found_record(4, 700, 91);
    send_job(j);
    wait_replies();
  endtask

  // a reset in mid-reply, then a job in the first cycle after it
  task automatic case_reset();
    job_t j;
    j = new_job(JOB_EVENT, 95);
    for (int link = 0; link < 6; link++) j.records[link] = found_record(link, 1500, 110 + link);
    discard_output = 1'b1;
    fork send_job(j, 1'b0); join_none
    tick(2000);
    disable fork;
    rst <= 1'b1;
    job_valid <= 1'b0;
    tick();
    check_equal("job_ready in reset", int'(job_ready), 0);
    check_equal("tx_valid in reset", int'(tx_valid), 0);
    check_equal("rd_cmd_valid in reset", int'(rd_cmd_valid), 0);
    check_equal("token_valid in reset", int'(token_valid), 0);
    tick(3);
    expected_datagrams.delete();
    expected_tokens.delete();
    discard_output = 1'b0;
    rst <= 1'b0;
    // read words that no burst asked for, with parity errors, on the first edge
    rd_data         = {32'hBAD0_0002, 32'hBAD0_0001, 32'hBAD0_0000};
    rd_parity_error = 3'b111;
    rd_data_valid   = 3'b111;
    j = new_job(JOB_FRAGMENT, 96);
    j.link = 0;
    j.records[0] = found_record(0, 64, 96);
    send_job(j);
    wait_replies();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string name;
    int    expected_pulses;
    abort     = 1'b0;
    job_valid = 1'b0;
    job_word  = '0;
    if (!$value$plusargs("case=%s", name)) name = "all";
    reset_dut();

    if (name == "all" || name == "fragment") case_fragments();
    if (name == "all" || name == "event")    case_events();
    if (name == "all" || name == "clear")    case_clears();
    if (name == "all" || name == "status")   case_status();
    if (name == "all" || name == "parity")   case_parity();
    if (name == "all" || name == "late")     case_late_parity();
    if (name == "all" || name == "stray")    case_stray();
    check_equal("datagram_sent pulses", sent_pulses, datagrams_received);
    if (name == "all" || name == "abort")    case_abort();
    if (name == "all" || name == "reset")    case_reset();

    if (checks == 0) fail("nothing ran");
    $display("%0d datagrams, %0d tokens, %0d SRAM bursts", datagrams_received, tokens_received,
             bursts_seen);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) $fatal(1);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", checks - errors, errors + 1);
    $fatal(1);
  end

endmodule
