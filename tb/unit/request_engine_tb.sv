// ============================================================================
// request_engine_tb.sv : unit testbench of the request and clear engine
// ============================================================================
`timescale 1ns/1ps
module request_engine_tb;
  import rob_pkg::*;

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.555 clk = !clk;

  logic                 core_ready;
  msg_word_t            msg_word;
  logic                 msg_valid;
  logic                 msg_ready;
  dir_request_t [5:0]   request;
  logic [5:0]           request_valid;
  logic [5:0]           request_ready;
  dir_result_t [5:0]    result;
  logic [5:0]           result_valid;
  logic [5:0][7:0]      done_count;
  job_word_t            job_word;
  logic                 job_valid;
  logic                 job_ready;
  job_token_t           token;
  logic                 token_valid;
  logic                 token_ready;
  logic                 job_path_reset;
  logic                 job_path_down;
  logic [4:0]           outstanding;
  port_events_t         events;

  request_engine #(.PORT(0)) dut (.*);

  int errors = 0;
  int checks = 0;
  int cycle  = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string text);
    errors++;
    $display("FAIL %0d: %s", cycle, text);
  endtask

  // ==========================================================================
  // Directory stubs
  // ==========================================================================
  typedef struct {
    logic [6:0]  flags;
    int          length;
    logic [9:0]  pages [4];
    int          free_pages;
  } entry_t;

  // Flat arrays keyed by link and ID, since delete(key) on an array of
  // associative arrays empties the whole link in this simulator.
  entry_t          content   [bit [34:0]];
  entry_t          reference [bit [34:0]];
  dir_result_t     pending   [6][$];
  int              due       [6][$];
  int              latency_min [6];
  int              latency_max [6];
  int              ready_percent = 90;
  int              lookups_seen [6];

  function automatic entry_t make_entry(int link, bit [31:0] id);
    entry_t e;
    e.flags  = 7'(id[6:0] ^ 7'(link));
    e.length = 12 + int'(id % 1500);
    for (int p = 0; p < 4; p++) e.pages[p] = 10'((id * 7 + link * 131 + p * 17) % 1024);
    e.free_pages = 1000 - link;
    return e;
  endfunction

  task automatic store(int link, bit [31:0] id);
    content[{3'(link), id}]   = make_entry(link, id);
    reference[{3'(link), id}] = content[{3'(link), id}];
  endtask

  bit hold_results = 1'b0;

  // Results of no operation, placed when no real result is due. Results
  // on hold do not hold them back.
  int stray_lookups [6];
  int stray_clears  [6];
  int strays_placed = 0;

  function automatic dir_result_t stray_result(int link, dir_op_e op);
    dir_result_t r;
    r            = '0;
    r.op         = op;
    r.found      = (op == DIR_LOOKUP);
    r.l1id       = 32'h5EED_0000 | 32'(link);
    r.flags      = 7'h55;
    r.length     = 12'hABC;
    r.free_pages = 11'd7;
    for (int p = 0; p < 4; p++) r.pages[p] = 10'(700 + p);
    return r;
  endfunction

  for (genvar link = 0; link < 6; link++) begin : g_directory
    always @(posedge clk) begin
      dir_result_t r;
      result_valid[link] <= 1'b0;
      if (rst) begin
        pending[link].delete();
        due[link].delete();
        request_ready[link] <= 1'b0;
      end else begin
        if (request_valid[link] && request_ready[link]) begin
          int d;
          r = '0;
          r.op   = request[link].op;
          r.l1id = request[link].l1id;
          r.free_pages = 11'(1000 - link);
          if (content.exists({3'(link), request[link].l1id})) begin
            entry_t e;
            e = content[{3'(link), request[link].l1id}];
            r.found  = 1'b1;
            r.flags  = e.flags;
            r.length = 12'(e.length);
            for (int p = 0; p < 4; p++) r.pages[p] = e.pages[p];
            if (request[link].op == DIR_CLEAR) content.delete({3'(link), request[link].l1id});
          end
          if (request[link].op == DIR_LOOKUP) lookups_seen[link]++;
          d = cycle + $urandom_range(latency_max[link], latency_min[link]);
          if (due[link].size() != 0 && d <= due[link][$]) d = due[link][$] + 1;
          pending[link].push_back(r);
          due[link].push_back(d);
        end
        request_ready[link] <= ($urandom_range(99) < ready_percent);
        if (!hold_results && due[link].size() != 0 && due[link][0] <= cycle) begin
          result[link]       <= pending[link].pop_front();
          result_valid[link] <= 1'b1;
          void'(due[link].pop_front());
        end else if (stray_lookups[link] != 0) begin
          result[link]       <= stray_result(link, DIR_LOOKUP);
          result_valid[link] <= 1'b1;
          stray_lookups[link]--;
          strays_placed++;
        end else if (stray_clears[link] != 0) begin
          result[link]       <= stray_result(link, DIR_CLEAR);
          result_valid[link] <= 1'b1;
          stray_clears[link]--;
          strays_placed++;
        end
      end
    end
  end

  // ==========================================================================
  // Message source
  // ==========================================================================
  typedef logic [31:0] words_t [$];

  int   gap_percent = 20;
  logic [47:0] source_mac  = 48'h0050_C2AB_0001;
  logic [31:0] source_ip   = 32'h0A00_0001;
  logic [15:0] source_port = 16'd40000;

  // Testbench drivers move 1 ns after the rising edge, so the DUT always
  // samples the value of the cycle that ends there.
  task automatic tick(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic wait_accept();
    bit taken;
    do begin
      taken = msg_ready;
      tick();
    end while (!taken);
  endtask

  task automatic send_message(words_t payload, int bytes = -1);
    words_t stream;
    logic [6:0] tag;
    if (bytes < 0) bytes = 4 * payload.size();
    // The MAC carries the journal tag in descriptor word 0, and the sender
    // leaves bits 22:16 of request word 0 zero.
    tag = payload.size() > 0 ? payload[0][22:16] : 7'h0;
    stream.push_back({9'h0, tag, source_mac[47:32]});
    stream.push_back(source_mac[31:0]);
    stream.push_back(source_ip);
    stream.push_back({source_port, 16'(bytes)});
    foreach (payload[i]) stream.push_back(i == 0 ? payload[i] & ~32'h007F_0000 : payload[i]);
    foreach (stream[i]) begin
      while ($urandom_range(99) < gap_percent) begin
        msg_valid <= 1'b0;
        tick();
      end
      msg_valid <= 1'b1;
      msg_word  <= '{first: (i == 0), last: (i == stream.size() - 1), spare: 2'b0,
                     data: stream[i]};
      wait_accept();
    end
    msg_valid <= 1'b0;
  endtask

  // ==========================================================================
  // Expected jobs
  // ==========================================================================
  words_t expected [$];
  int     expected_tag [$];
  int     expect_requests, expect_event_requests, expect_clears, expect_clear_ids;
  int     expect_not_found, expect_busy, expect_bad;
  int     lookups_expected [6];

  function automatic words_t job_header(job_kind_e kind, logic [7:0] status, logic [5:0] mask,
                                        words_t payload, logic [31:0] argument);
    words_t j;
    j.push_back({kind, 5'b0, status, 10'b0, mask});
    j.push_back(payload.size() > 0 ? payload[0] : 32'h0);
    j.push_back(payload.size() > 1 ? payload[1] : 32'h0);
    j.push_back(payload.size() > 2 ? payload[2] : 32'h0);
    j.push_back({source_mac[47:32], source_port});
    j.push_back(source_mac[31:0]);
    j.push_back(source_ip);
    j.push_back(argument);
    return j;
  endfunction

  function automatic void add_record(ref words_t j, input int link, input bit [31:0] id);
    if (reference.exists({3'(link), id})) begin
      entry_t e;
      e = reference[{3'(link), id}];
      j.push_back({1'b1, e.flags, 4'(link), 12'(e.length), 8'h00});
      j.push_back({2'b00, e.pages[2], e.pages[1], e.pages[0]});
      j.push_back({11'b0, 11'(e.free_pages), e.pages[3]});
    end else begin
      j.push_back({1'b0, 7'b0, 4'(link), 12'h0, 8'h00});
      j.push_back(32'h0);
      j.push_back({11'b0, 11'(1000 - link), 10'h0});
      expect_not_found++;
    end
  endfunction

  // Journal tag, carried into bits 22:16 of job word J1
  function automatic logic [6:0] request_tag(logic [7:0] sequence_number);
    return {1'b1, sequence_number[5], sequence_number[4:0] ^ 5'h15};
  endfunction

  function automatic words_t get_payload(logic [7:0] rol, bit [31:0] id, logic [7:0] sequence_number);
    words_t p;
    p.push_back({rol, 1'b0, request_tag(sequence_number), sequence_number, SRV_GET_FRAGMENT});
    p.push_back(32'hA000_0000 | 32'(sequence_number));
    p.push_back(32'hE000_0000 | 32'(sequence_number));
    p.push_back(id);
    return p;
  endfunction

  function automatic words_t clear_payload(bit [31:0] ids [$], logic [7:0] sequence_number);
    words_t p;
    p.push_back({8'h00, 1'b0, request_tag(sequence_number), sequence_number, SRV_CLEAR});
    p.push_back(32'hA100_0000 | 32'(sequence_number));
    p.push_back(32'hE100_0000 | 32'(sequence_number));
    p.push_back(32'(ids.size()));
    foreach (ids[i]) p.push_back(ids[i]);
    return p;
  endfunction

  // expected job of a well-formed get request
  function automatic void expect_get(logic [7:0] rol, bit [31:0] id, words_t payload);
    words_t j;
    if (rol == ROL_ALL_LINKS) begin
      j = job_header(JOB_EVENT, 8'h00, 6'h3F, payload, id);
      for (int link = 0; link < 6; link++) begin
        add_record(j, link, id);
        lookups_expected[link]++;
      end
      expect_event_requests++;
    end else begin
      j = job_header(JOB_FRAGMENT, 8'h00, 6'b1 << rol, payload, id);
      add_record(j, int'(rol), id);
      lookups_expected[rol]++;
      expect_requests++;
    end
    expected.push_back(j);
  endfunction

  function automatic void expect_clear(bit [31:0] ids [$], words_t payload);
    words_t j;
    words_t list;
    for (int i = 0; i < ids.size(); i++) begin
      logic [5:0] mask;
      mask = '0;
      for (int link = 0; link < 6; link++)
        if (reference.exists({3'(link), ids[i]})) reference.delete({3'(link), ids[i]});
        else mask[link] = 1'b1;
      if (mask != 0) begin
        list.push_back(ids[i]);
        list.push_back({26'b0, mask});
        expect_not_found += $countones(mask);
      end
    end
    j = job_header(JOB_CLEAR, 8'h00, 6'h0, payload, 32'(list.size() / 2));
    foreach (list[i]) j.push_back(list[i]);
    expected.push_back(j);
    expect_clears++;
    expect_clear_ids += ids.size();
  endfunction

  function automatic void expect_status(reply_status_e status, words_t payload);
    expected.push_back(job_header(JOB_STATUS, 8'(status), 6'h0, payload, 32'h0));
    if (status == REPLY_BAD_MESSAGE) expect_bad++;
    if (status == REPLY_BUSY) expect_busy++;
  endfunction

  // ==========================================================================
  // Job sink and token return
  // ==========================================================================
  words_t   current_job;
  int       jobs_received = 0;
  int       job_ready_percent = 80;
  bit       tokens_enabled = 1'b1;
  job_token_t token_queue [$];
  int       token_due [$];
  int       token_delay_max = 30;

  bit ignore_jobs = 1'b0;

  always @(posedge clk) begin
    if (rst || job_path_reset) begin
      job_ready <= 1'b0;
      current_job.delete();
    end else begin
      job_ready <= ($urandom_range(99) < job_ready_percent);
      if (job_valid && job_ready && ignore_jobs) begin
        current_job.delete();
      end else if (job_valid && job_ready) begin
        current_job.push_back(job_word.data);
        if (job_word.last) begin
          jobs_received++;
          checks++;
          if (expected.size() == 0) begin
            fail($sformatf("unexpected job %08x", current_job[0]));
          end else begin
            words_t want;
            want = expected.pop_front();
            if (want.size() != current_job.size())
              fail($sformatf("job %0d has %0d words, expected %0d (argument %0d, expected %0d)",
                             jobs_received, current_job.size(), want.size(), current_job[7],
                             want[7]));
            else
              foreach (want[i])
                if (want[i] !== current_job[i])
                  fail($sformatf("job %0d word %0d is %08x, expected %08x", jobs_received, i,
                                 current_job[i], want[i]));
          end
          begin
            logic [2:0] kind;
            kind = current_job[0][31:29];
            token_queue.push_back((kind == 3'(JOB_FRAGMENT) || kind == 3'(JOB_EVENT))
                                  ? current_job[0][5:0] : 6'h0);
            token_due.push_back(cycle + $urandom_range(token_delay_max, 1));
          end
          current_job.delete();
        end
      end
    end
  end

  // the head of token_queue is the token on the port while token_valid is high
  always @(posedge clk) begin
    bit presenting;
    if (rst || job_path_reset) begin
      token_valid <= 1'b0;
    end else begin
      presenting = token_valid;
      if (token_valid && token_ready) begin
        void'(token_queue.pop_front());
        void'(token_due.pop_front());
        presenting = 1'b0;
      end
      if (!presenting) begin
        token_valid <= 1'b0;
        if (tokens_enabled && token_queue.size() != 0 && token_due[0] <= cycle) begin
          token_valid <= 1'b1;
          token       <= token_queue[0];
        end
      end
    end
  end

  // ==========================================================================
  // Event counts
  // ==========================================================================
  int seen_requests, seen_event_requests, seen_clears, seen_clear_ids;
  int seen_not_found, seen_busy, seen_bad;

  always @(posedge clk)
    if (!rst) begin
      seen_requests       += int'(events.request);
      seen_event_requests += int'(events.event_request);
      seen_clears         += int'(events.clear);
      seen_clear_ids      += int'(events.clear_id);
      seen_not_found      += int'(events.not_found);
      seen_busy           += int'(events.busy);
      seen_bad            += int'(events.bad_message);
    end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic wait_jobs(int timeout = 200000);
    int start = cycle;
    while ((expected.size() != 0 || token_queue.size() != 0 || outstanding != 0)
           && cycle - start < timeout)
      tick();
    tick(4);
    if (expected.size() != 0 || token_queue.size() != 0)
      fail($sformatf("timeout with %0d jobs and %0d tokens missing", expected.size(),
                     token_queue.size()));
  endtask

  task automatic check_equal(string what, int got, int want);
    checks++;
    if (got != want) fail($sformatf("%s is %0d, expected %0d", what, got, want));
  endtask

  task automatic check_counts(string name);
    for (int link = 0; link < 6; link++)
      check_equal($sformatf("%s done_count[%0d]", name, link), int'(done_count[link]),
                  lookups_expected[link] % 256);
    check_equal({name, " outstanding"}, int'(outstanding), 0);
  endtask

  task automatic reset_dut();
    rst <= 1'b1;
    tick(4);
    expected.delete();
    token_queue.delete();
    token_due.delete();
    foreach (lookups_expected[link]) lookups_expected[link] = 0;
    content.delete();
    reference.delete();
    rst <= 1'b0;
  endtask

  function automatic bit [31:0] random_id();
    return {$urandom_range(3), 18'h0, 12'($urandom_range(4095))};
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================
  task automatic case_single_and_event();
    for (int link = 0; link < 6; link++)
      for (int i = 0; i < 20; i++) store(link, 32'h1000 + 32'(i * 6 + link) % 64);
    for (int n = 0; n < 60; n++) begin
      logic [7:0] rol;
      bit [31:0]  id;
      words_t     p;
      rol = ($urandom_range(3) == 0) ? ROL_ALL_LINKS : 8'($urandom_range(5));
      id  = 32'h1000 + 32'($urandom_range(80));
      p   = get_payload(rol, id, 8'(n));
      expect_get(rol, id, p);
      send_message(p);
    end
    wait_jobs();
    check_counts("single and event");
  endtask

  task automatic case_clear();
    bit [31:0] ids [$];
    for (int link = 0; link < 6; link++)
      for (int i = 0; i < 150; i++)
        if ($urandom_range(9) != 0) store(link, 32'h0002_0000 + 32'(i));
    for (int i = 0; i < 120; i++) ids.push_back(32'h0002_0000 + 32'(i));
    ids.push_back(32'h0BAD_0001);
    begin
      words_t p = clear_payload(ids, 8'h31);
      expect_clear(ids, p);
      send_message(p);
    end
    // a request after the clear sees its effect
    begin
      words_t p = get_payload(ROL_ALL_LINKS, 32'h0002_0005, 8'h32);
      expect_get(ROL_ALL_LINKS, 32'h0002_0005, p);
      send_message(p);
    end
    // a second clear of the same IDs finds nothing, and a full one of 256
    begin
      words_t p = clear_payload(ids, 8'h33);
      expect_clear(ids, p);
      send_message(p);
    end
    ids.delete();
    for (int i = 0; i < 256; i++) ids.push_back(32'h0002_0000 + 32'(i + 100));
    begin
      words_t p = clear_payload(ids, 8'h34);
      expect_clear(ids, p);
      send_message(p);
    end
    wait_jobs();
    check_counts("clear");
  endtask

  task automatic case_bad_messages();
    words_t p;
    bit [31:0] ids [$];
    store(2, 32'h77);

    p = get_payload(8'd6, 32'h77, 8'h40);                 // ROL out of range
    expect_status(REPLY_BAD_MESSAGE, p); send_message(p);
    p = get_payload(8'd2, 32'h77, 8'h41);                 // unknown service
    p[0][7:0] = 8'h05;
    expect_status(REPLY_BAD_MESSAGE, p); send_message(p);
    p = get_payload(8'd2, 32'h77, 8'h42);                 // one word too many
    p.push_back(32'h0);
    expect_status(REPLY_BAD_MESSAGE, p); send_message(p);
    p = get_payload(8'd2, 32'h77, 8'h43);                 // byte count disagrees
    expect_status(REPLY_BAD_MESSAGE, p); send_message(p, 15);
    p = get_payload(8'd2, 32'h77, 8'h44);                 // cut short
    void'(p.pop_back());
    expect_status(REPLY_BAD_MESSAGE, p); send_message(p);
    p.delete();                                           // header only
    p.push_back({8'd2, 1'b0, request_tag(8'h45), 8'h45, SRV_GET_FRAGMENT});
    expect_status(REPLY_BAD_MESSAGE, p); send_message(p);
    p = clear_payload(ids, 8'h46);                        // count zero
    expect_status(REPLY_BAD_MESSAGE, p); send_message(p);
    for (int i = 0; i < 3; i++) ids.push_back(32'h77);
    p = clear_payload(ids, 8'h47);                        // count larger than the IDs
    p[3] = 32'd4;
    expect_status(REPLY_BAD_MESSAGE, p); send_message(p);
    ids.delete();
    for (int i = 0; i < 300; i++) ids.push_back(32'h77);  // more than the engine holds
    p = clear_payload(ids, 8'h48);
    expect_status(REPLY_BAD_MESSAGE, p); send_message(p);
    ids.delete();
    for (int i = 0; i < 257; i++) ids.push_back(32'h77);  // count 257
    p = clear_payload(ids, 8'h49);
    expect_status(REPLY_BAD_MESSAGE, p); send_message(p);
    p = get_payload(8'd2, 32'h77, 8'h4A);                 // still served afterwards
    expect_get(8'd2, 32'h77, p); send_message(p);
    wait_jobs();
    check_equal("entry kept by bad clears", int'(content.exists({3'(2), 32'h77})), 1);
    check_counts("bad messages");
  endtask

  task automatic case_busy();
    words_t p;
    tokens_enabled = 1'b0;
    for (int n = 0; n < 16; n++) begin
      p = get_payload(8'(n % 6), 32'h300 + 32'(n), 8'(n));
      expect_get(8'(n % 6), 32'h300 + 32'(n), p);
      send_message(p);
    end
    p = get_payload(8'd1, 32'h400, 8'h50);
    expect_status(REPLY_BUSY, p);
    send_message(p);
    p.delete();
    p.push_back(32'h0);
    expect_status(REPLY_BAD_MESSAGE, p);                  // bad still answered when full
    send_message(p);
    tick(200);
    check_equal("outstanding when full", int'(outstanding), 16);
    tokens_enabled = 1'b1;
    wait_jobs();
    p = get_payload(8'd1, 32'h400, 8'h51);
    expect_get(8'd1, 32'h400, p);
    send_message(p);
    wait_jobs();
    check_counts("busy");
  endtask

  task automatic case_not_ready();
    words_t p;
    int     lookups_before;
    store(4, 32'h55);
    lookups_before = lookups_seen[4];
    core_ready <= 1'b0;
    p = get_payload(8'd4, 32'h55, 8'h60);
    expect_status(REPLY_NOT_READY, p); send_message(p);
    p = get_payload(8'd9, 32'h55, 8'h61);
    expect_status(REPLY_NOT_READY, p); send_message(p);
    wait_jobs();
    check_equal("lookups while not ready", lookups_seen[4], lookups_before);
    core_ready <= 1'b1;
    p = get_payload(8'd4, 32'h55, 8'h62);
    expect_get(8'd4, 32'h55, p); send_message(p);
    wait_jobs();
    check_counts("not ready");
  endtask

  // link 3 answers late, yet jobs leave in message order
  task automatic case_order();
    for (int link = 0; link < 6; link++) store(link, 32'h900 + 32'(link));
    latency_min[3] = 300;
    latency_max[3] = 400;
    for (int n = 0; n < 12; n++) begin
      logic [7:0] rol;
      words_t     p;
      rol = 8'(n % 6);
      p   = get_payload(rol, 32'h900 + 32'(rol), 8'(n));
      expect_get(rol, 32'h900 + 32'(rol), p);
      send_message(p);
    end
    begin
      bit [31:0] ids [$] = '{32'h903, 32'h904};
      words_t p = clear_payload(ids, 8'h70);
      expect_clear(ids, p);
      send_message(p);
    end
    // a long clear while link 3 lags fills the window of IDs in flight
    begin
      bit [31:0] ids [$];
      words_t p;
      for (int i = 0; i < 100; i++) begin
        ids.push_back(32'h0004_0000 + 32'(i));
        if (i % 3 != 0) store(3, 32'h0004_0000 + 32'(i));
        if (i % 5 != 0) store(0, 32'h0004_0000 + 32'(i));
      end
      p = clear_payload(ids, 8'h71);
      expect_clear(ids, p);
      send_message(p);
    end
    wait_jobs();
    latency_min[3] = 2;
    latency_max[3] = 12;
    check_counts("order");
  endtask

  // A result that no operation of its link awaits is ignored. Taken into a
  // result FIFO, it would stand for the record or found bit of a later job.
  task automatic case_stray_results();
    words_t p;
    bit [31:0] ids [$];
    for (int link = 0; link < 6; link++) begin
      store(link, 32'hE00 + 32'(link));
      store(link, 32'hE10);
      stray_lookups[link] = 2;
      stray_clears[link]  = 2;
    end
    tick(20);

    // one lookup waits on link 2 while the other links and the other kind
    // on link 2 receive strays
    hold_results = 1'b1;
    p = get_payload(8'd2, 32'hE02, 8'h90);
    expect_get(8'd2, 32'hE02, p);
    send_message(p);
    tick(40);
    check_equal("lookups held on link 2", pending[2].size(), 1);
    for (int link = 0; link < 6; link++) begin
      if (link != 2) stray_lookups[link] = 1;
      stray_clears[link] = 1;
    end
    tick(20);
    check_equal("stray results placed", strays_placed, 35);
    hold_results = 1'b0;

    p = get_payload(ROL_ALL_LINKS, 32'hE10, 8'h91);
    expect_get(ROL_ALL_LINKS, 32'hE10, p);
    send_message(p);
    ids = '{32'hE00, 32'hE01, 32'hE20};
    p = clear_payload(ids, 8'h92);
    expect_clear(ids, p);
    send_message(p);
    p = get_payload(8'd4, 32'hE04, 8'h93);
    expect_get(8'd4, 32'hE04, p);
    send_message(p);
    wait_jobs();
    check_counts("stray results");
  endtask

  // jobs already handed over count as completed, the others are sent again
  task automatic case_job_path_reset();
    words_t p;
    int start;
    int emitted;
    tokens_enabled = 1'b0;
    job_ready_percent = 25;
    start = jobs_received;
    for (int n = 0; n < 6; n++) begin
      store(n, 32'hA00 + 32'(n));
      p = get_payload(8'(n), 32'hA00 + 32'(n), 8'(n));
      expect_get(8'(n), 32'hA00 + 32'(n), p);
      send_message(p);
    end
    wait (jobs_received >= start + 3);
    job_ready_percent = 0;
    tick(3);
    emitted = jobs_received - start;
    // handed-over jobs are lost in the reset, and so are their tokens
    repeat (emitted) void'(token_queue.pop_front());
    repeat (emitted) void'(token_due.pop_front());
    job_path_reset <= 1'b1;
    tick();
    job_path_reset <= 1'b0;
    tick();
    check_equal("outstanding after job path reset", int'(outstanding), 6 - emitted);
    for (int link = 0; link < 6; link++)
      check_equal($sformatf("done_count[%0d] after job path reset", link),
                  int'(done_count[link]), (link < emitted) ? 1 : 0);
    // the job cut in the reset is sent again from its first word
    tokens_enabled = 1'b1;
    job_ready_percent = 80;
    wait_jobs();
    check_counts("job path reset");
  endtask

  // An SRAM-domain reset takes the job path down. Queued jobs are dropped and
  // release their requests, also when their results come after the path is
  // back, and messages decided later are served.
  task automatic case_sram_reset();
    words_t p;
    bit [31:0] ids [$];
    int start;
    int lost;
    tokens_enabled = 1'b0;
    job_ready_percent = 25;
    start = jobs_received;
    for (int n = 0; n < 6; n++) begin
      store(n, 32'hD00 + 32'(n));
      p = get_payload(8'(n), 32'hD00 + 32'(n), 8'(n));
      expect_get(8'(n), 32'hD00 + 32'(n), p);
      send_message(p);
    end
    wait (jobs_received >= start + 2);
    job_ready_percent = 0;
    hold_results = 1'b1;
    store(2, 32'hD10);
    p = get_payload(ROL_ALL_LINKS, 32'hD10, 8'h10);
    expect_get(ROL_ALL_LINKS, 32'hD10, p);
    send_message(p);
    ids = '{32'hD00, 32'hD20, 32'hD21, 32'hD22, 32'hD23, 32'hD24, 32'hD25, 32'hD26};
    p = clear_payload(ids, 8'h11);
    expect_clear(ids, p);
    send_message(p);
    tick(100);
    lost = expected.size();
    checks++;
    if (lost < 3) fail($sformatf("only %0d jobs queued at the SRAM reset", lost));
    expected.delete();
    token_queue.delete();
    token_due.delete();

    job_path_down <= 1'b1;
    job_ready_percent = 80;
    tick(3);
    for (int n = 0; n < 2; n++) begin
      store(4, 32'hD30 + 32'(n));
      p = get_payload(8'd4, 32'hD30 + 32'(n), 8'(32 + n));
      expect_get(8'd4, 32'hD30 + 32'(n), p);
      send_message(p);
    end
    for (int n = 0; n < 40; n++) begin
      if (job_valid) fail("job offered while the job path is down");
      tick();
    end
    checks++;
    job_path_down <= 1'b0;
    tick();
    job_path_reset <= 1'b1;
    tick();
    job_path_reset <= 1'b0;
    tick(20);
    hold_results = 1'b0;
    tokens_enabled = 1'b1;
    wait_jobs();
    check_equal("jobs after the SRAM reset", jobs_received - start, 10 - lost);
    check_counts("SRAM reset");
  endtask

  // a reset in mid-traffic, then a message in the first cycle after it
  task automatic case_reset();
    words_t p;
    ignore_jobs = 1'b1;
    for (int n = 0; n < 8; n++) begin
      store(n % 6, 32'hB00 + 32'(n));
      p = get_payload(8'(n % 6), 32'hB00 + 32'(n), 8'(n));
      fork send_message(p); join_none
      tick($urandom_range(30, 5));
      disable fork;
    end
    rst <= 1'b1;
    msg_valid <= 1'b0;
    tick();
    check_equal("msg_ready in reset", int'(msg_ready), 0);
    check_equal("job_valid in reset", int'(job_valid), 0);
    check_equal("request_valid in reset", int'(request_valid), 0);
    reset_dut();
    ignore_jobs = 1'b0;
    store(5, 32'hC00);
    p = get_payload(8'd5, 32'hC00, 8'h80);
    expect_get(8'd5, 32'hC00, p);
    send_message(p);
    wait_jobs();
    check_counts("reset");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string name;
    msg_valid      = 1'b0;
    msg_word       = '0;
    core_ready     = 1'b1;
    token          = '0;
    token_valid    = 1'b0;
    job_path_reset = 1'b0;
    job_path_down  = 1'b0;
    for (int link = 0; link < 6; link++) begin
      latency_min[link] = 2;
      latency_max[link] = 12;
      lookups_seen[link] = 0;
      stray_lookups[link] = 0;
      stray_clears[link] = 0;
    end
    if (!$value$plusargs("case=%s", name)) name = "all";
    reset_dut();

    if (name == "all" || name == "single") case_single_and_event();
    if (name == "all" || name == "clear")  case_clear();
    if (name == "all" || name == "bad")    case_bad_messages();
    if (name == "all" || name == "busy")   case_busy();
    if (name == "all" || name == "ready")  case_not_ready();
    if (name == "all" || name == "order")  case_order();
    if (name == "all" || name == "stray")  case_stray_results();

    // event counts cover the cases above, once the not-found count has drained
    tick(8000);
    check_equal("request events", seen_requests, expect_requests);
    check_equal("event request events", seen_event_requests, expect_event_requests);
    check_equal("clear events", seen_clears, expect_clears);
    check_equal("clear ID events", seen_clear_ids, expect_clear_ids);
    check_equal("not-found events", seen_not_found, expect_not_found);
    check_equal("busy events", seen_busy, expect_busy);
    check_equal("bad-message events", seen_bad, expect_bad);

    if (name == "all" || name == "path")   begin reset_dut(); case_job_path_reset(); end
    if (name == "all" || name == "sram")   begin reset_dut(); case_sram_reset(); end
    if (name == "all" || name == "reset")  case_reset();

    if (checks == 0) fail("nothing ran");
    $display("%0d jobs, %0d lookups issued", jobs_received,
             lookups_seen[0] + lookups_seen[1] + lookups_seen[2] + lookups_seen[3]
             + lookups_seen[4] + lookups_seen[5]);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) $fatal(1);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", checks - errors, errors + 1);
    $fatal(1);
  end

endmodule
