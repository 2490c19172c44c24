// ============================================================================
// spec_reply_assembler_tb.sv : reply assembler against reference replies
// ============================================================================
`timescale 1ns/1ps

module spec_reply_assembler_tb;
  import rob_pkg::*;

  // Figures of the interface document, kept apart from the package
  localparam int          CARD_ID        = 32'h524F_4236;
  localparam int          DATAGRAM_DATA  = 363;
  localparam int          HEADER_WORDS   = 5;
  localparam int          ROB_HEADER     = 15;
  localparam int          ROS_HEADER     = 9;
  localparam logic [31:0] ROB_START      = 32'hDD12_34DD;
  localparam logic [31:0] ROS_START      = 32'hCC12_34CC;
  localparam int          ROD_VERSION    = 2;
  localparam int          ROD_SOURCE     = 3;
  localparam int          ROD_RUN        = 4;
  localparam int          ROD_BCID       = 6;
  localparam int          ROD_TRIGGER    = 7;
  localparam int          ROD_EVENT_TYPE = 8;

  // ==========================================================================
  // Results
  // ==========================================================================
  `include "spec_harness.svh"

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  abort = 1'b0;
  logic                  idle;
  job_word_t             job_word;
  logic                  job_valid = 1'b0;
  logic                  job_ready;
  job_token_t            token;
  logic                  token_valid;
  logic                  token_ready = 1'b0;
  sram_read_t [2:0]      rd_cmd;
  logic [2:0]            rd_cmd_valid;
  logic [2:0]            rd_cmd_ready = '0;
  logic [2:0][31:0]      rd_data = '0;
  logic [2:0]            rd_parity_error = '0;
  logic [2:0]            rd_data_valid = '0;
  msg_word_t             tx_word;
  logic                  tx_valid;
  logic                  tx_ready = 1'b0;
  logic                  datagram_sent;

  always #4 clk = ~clk;

  reply_assembler #(.PORT(0)) dut (
    .clk, .rst, .abort, .idle, .card_id(CARD_ID),
    .job_word, .job_valid, .job_ready,
    .token, .token_valid, .token_ready,
    .rd_cmd, .rd_cmd_valid, .rd_cmd_ready,
    .rd_data, .rd_parity_error, .rd_data_valid,
    .tx_word, .tx_valid, .tx_ready, .datagram_sent
  );

  // ==========================================================================
  // Stored pages
  // ==========================================================================
  // Every SRAM word holds a value made from its own address, so a read from
  // a wrong SRAM, link, page or offset shows up in the reply.
  function automatic logic [31:0] stored(input int sram, input bit select, input int page,
                                         input int offset);
    logic [31:0] value;
    value = {sram[1:0], select, page[9:0], offset[8:0], 10'h0};
    return value ^ (value >> 13) ^ 32'h9E37_79B9 ^ (32'(offset) * 32'h0101_0101);
  endfunction

  typedef struct {
    int sram;
    bit select;
    int page;
    int offset;
  } location_t;

  location_t bad_parity [$];

  function automatic bit has_bad_parity(input int sram, input bit select, input int page,
                                        input int offset);
    foreach (bad_parity[k])
      if (bad_parity[k].sram == sram && bad_parity[k].select == select &&
          bad_parity[k].page == page && bad_parity[k].offset == offset) return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // SRAM read ports
  // ==========================================================================
  typedef struct {
    int sram;
    bit select;
    int page;
    int offset;
    int due;
  } pending_t;

  pending_t  pending [$];
  int        page_words [logic [21:0]];
  int        read_ready_percent = 70;
  int        extra_latency = 0;
  int        burst_errors = 0;
  int        overlap_errors = 0;
  int        bursts = 0;

  always @(posedge clk) begin
    cycle++;

    // Commands
    for (int s = 0; s < 3; s++)
      if (rd_cmd_valid[s] && rd_cmd_ready[s]) begin
        int due;
        bursts++;
        if (pending.size() != 0) overlap_errors++;
        if (rd_cmd[s].words == 0 || rd_cmd[s].words > 512 ||
            int'(rd_cmd[s].offset) + int'(rd_cmd[s].words) > 512) begin
          burst_errors++;
          $display("bad burst at SRAM %0d: offset %0d words %0d", s, rd_cmd[s].offset, rd_cmd[s].words);
        end
        begin
          logic [21:0] key;
          key = {2'(s), rd_cmd[s].link_select, rd_cmd[s].page, 9'h0};
          if (!page_words.exists(key) ||
              int'(rd_cmd[s].offset) + int'(rd_cmd[s].words) > page_words[key]) begin
            burst_errors++;
            $display("burst past the fragment: SRAM %0d link select %0d page %0d offset %0d words %0d",
                     s, rd_cmd[s].link_select, rd_cmd[s].page, rd_cmd[s].offset, rd_cmd[s].words);
          end
        end
        due = cycle + 8 + extra_latency;
        for (int w = 0; w < rd_cmd[s].words && w < 512; w++) begin
          pending.push_back('{sram: s, select: rd_cmd[s].link_select, page: int'(rd_cmd[s].page),
                              offset: (int'(rd_cmd[s].offset) + w) % 512, due: due});
          due = due + 1 + (extra_latency != 0 && $urandom_range(9) == 0 ? $urandom_range(3) : 0);
        end
      end
    for (int s = 0; s < 3; s++)
      rd_cmd_ready[s] <= !rst && $urandom_range(99) < read_ready_percent;

    // Words, no back-pressure
    rd_data_valid   <= '0;
    rd_parity_error <= '0;
    if (pending.size() != 0 && pending[0].due <= cycle) begin
      pending_t word;
      word = pending.pop_front();
      rd_data_valid[word.sram]   <= 1'b1;
      rd_data[word.sram]         <= stored(word.sram, word.select, word.page, word.offset);
      rd_parity_error[word.sram] <= has_bad_parity(word.sram, word.select, word.page, word.offset);
    end
  end

  // ==========================================================================
  // Jobs and reference replies
  // ==========================================================================
  typedef struct {
    bit          found;
    logic [6:0]  flags;
    int          link;
    int          length;
    int          pages [4];
    int          free_pages;
  } record_t;

  typedef struct {
    job_kind_e   kind;
    logic [7:0]  status;
    logic [31:0] request;
    logic [31:0] address;
    logic [31:0] extended;
    logic [47:0] mac;
    logic [15:0] udp_port;
    logic [31:0] ip;
    logic [31:0] l1id;
    bit          late_parity;
    record_t     records [$];
    logic [31:0] clear_ids [$];
    logic [5:0]  clear_masks [$];
    bit          parity_links [6];
  } job_t;

  typedef logic [35:0] datagram_t [$];

  job_word_t  job_stream [$];
  datagram_t  expected_datagrams [$];
  job_token_t expected_tokens [$];
  int         datagram_totals [$];

  function automatic logic [31:0] rod_word(input record_t record, input int index);
    if (!record.found || index >= record.length) return 32'h0;
    return stored(record.link / 2, record.link[0], record.pages[0], index);
  endfunction

  // Words of the fragment on each of its pages, the most a burst may reach
  function automatic void allow_reads(input record_t record);
    for (int p = 0; p * 512 < record.length; p++) begin
      logic [21:0] key;
      int          words;
      key   = {2'(record.link / 2), record.link[0], 10'(record.pages[p]), 9'h0};
      words = record.length - p * 512 > 512 ? 512 : record.length - p * 512;
      if (!page_words.exists(key) || page_words[key] < words) page_words[key] = words;
    end
  endfunction

  function automatic void add_rob(ref logic [31:0] payload [$], input record_t record,
                                  input logic [31:0] l1id, input bit parity);
    logic [31:0] status;
    if (record.found) allow_reads(record);
    status = record.found ? {1'b0, record.flags[5:0], parity, record.flags[6], 23'h0}
                          : 32'h8000_0000;
    payload.push_back(ROB_START);
    payload.push_back(32'(ROB_HEADER + (record.found ? record.length : 0)));
    payload.push_back(32'(ROB_HEADER));
    payload.push_back(rod_word(record, ROD_VERSION));
    payload.push_back(rod_word(record, ROD_SOURCE));
    payload.push_back(32'd2);
    payload.push_back(status);
    payload.push_back({16'(record.free_pages), 8'(record.link), 8'h0});
    payload.push_back(32'd15);
    payload.push_back(32'd5);
    payload.push_back(l1id);
    payload.push_back(rod_word(record, ROD_BCID));
    payload.push_back(rod_word(record, ROD_TRIGGER));
    payload.push_back(rod_word(record, ROD_EVENT_TYPE));
    payload.push_back(rod_word(record, ROD_RUN));
    if (record.found)
      for (int i = 0; i < record.length; i++)
        payload.push_back(stored(record.link / 2, record.link[0], record.pages[i / 512], i % 512));
  endfunction

  task automatic submit(input job_t job);
    logic [31:0] payload [$];
    logic [5:0]  mask;
    int          count;
    int          total;
    job_word_t   word;

    // Job words
    mask = 6'h0;
    if (job.kind == JOB_FRAGMENT) mask = 6'(1 << job.records[0].link);
    if (job.kind == JOB_EVENT)    mask = 6'h3F;
    word.spare = 3'h0;
    word.last  = 1'b0;
    word.data = {3'(job.kind), 5'h0, job.status, 10'h0, mask};           job_stream.push_back(word);
    word.data = job.request;                                             job_stream.push_back(word);
    word.data = job.address;                                             job_stream.push_back(word);
    word.data = job.extended;                                            job_stream.push_back(word);
    word.data = {job.mac[47:32], job.udp_port};                          job_stream.push_back(word);
    word.data = job.mac[31:0];                                           job_stream.push_back(word);
    word.data = job.ip;                                                  job_stream.push_back(word);
    word.data = job.kind == JOB_CLEAR ? 32'(job.clear_ids.size()) :
                job.kind == JOB_STATUS ? 32'h0 : job.l1id;
    job_stream.push_back(word);
    foreach (job.records[r]) begin
      record_t rec;
      rec = job.records[r];
      word.data = {rec.found, rec.flags, 4'(rec.link), 12'(rec.length), 8'h0};
      job_stream.push_back(word);
      word.data = {2'b00, 10'(rec.pages[2]), 10'(rec.pages[1]), 10'(rec.pages[0])};
      job_stream.push_back(word);
      word.data = {11'h0, 11'(rec.free_pages), 10'(rec.pages[3])};
      job_stream.push_back(word);
    end
    foreach (job.clear_ids[k]) begin
      word.data = job.clear_ids[k];
      job_stream.push_back(word);
      word.data = {26'h0, job.clear_masks[k]};
      job_stream.push_back(word);
    end
    job_stream[$].last = 1'b1;

    // Reply payload
    case (job.kind)
      JOB_FRAGMENT: add_rob(payload, job.records[0], job.l1id, job.parity_links[job.records[0].link]);
      JOB_EVENT: begin
        logic [5:0] absent;
        int         size;
        absent = '0;
        size   = ROS_HEADER;
        foreach (job.records[r]) begin
          if (!job.records[r].found) absent[r] = 1'b1;
          size += ROB_HEADER + (job.records[r].found ? job.records[r].length : 0);
        end
        payload.push_back(ROS_START);
        payload.push_back(32'(size));
        payload.push_back(32'(ROS_HEADER));
        payload.push_back(32'h0301_0000);
        payload.push_back(CARD_ID);
        payload.push_back(32'd1);
        payload.push_back({26'h0, absent});
        payload.push_back(32'd6);
        payload.push_back(job.l1id);
        foreach (job.records[r]) add_rob(payload, job.records[r], job.l1id, job.parity_links[r]);
      end
      JOB_CLEAR: begin
        payload.push_back(32'(job.clear_ids.size()));
        foreach (job.clear_ids[k]) begin
          payload.push_back(job.clear_ids[k]);
          payload.push_back({26'h0, job.clear_masks[k]});
        end
      end
      default: ;
    endcase

    // Datagrams
    total = payload.size();
    count = total == 0 ? 1 : (total + DATAGRAM_DATA - 1) / DATAGRAM_DATA;
    for (int d = 0; d < count; d++) begin
      datagram_t datagram;
      int        first;
      int        words;
      first = d * DATAGRAM_DATA;
      words = total - first < DATAGRAM_DATA ? total - first : DATAGRAM_DATA;
      datagram.push_back({4'h0, job.mac[47:32], job.udp_port});
      datagram.push_back({4'h0, job.mac[31:0]});
      datagram.push_back({4'h0, job.ip});
      datagram.push_back({4'h0, 9'h0, job.request[22:16], 16'(4 * (HEADER_WORDS + words))});
      datagram.push_back({4'h0, job.request[31:24],
                          (job.late_parity && d == count - 1) ? REPLY_PARITY : job.status,
                          job.request[15:8], job.request[7:0] | SRV_REPLY_BIT});
      datagram.push_back({4'h0, job.address});
      datagram.push_back({4'h0, job.extended});
      datagram.push_back({4'h0, 16'(d), 16'(count)});
      datagram.push_back({4'h0, 32'(total)});
      for (int w = 0; w < words; w++) datagram.push_back({4'h0, payload[first + w]});
      expected_datagrams.push_back(datagram);
    end
    datagram_totals.push_back(count);
    expected_tokens.push_back(mask);
  endtask

  // ==========================================================================
  // Job generation
  // ==========================================================================
  int next_page = 1;

  function automatic record_t make_record(input int link, input bit found, input int length,
                                          input logic [6:0] flags = 7'h0);
    record_t rec;
    rec.found      = found;
    rec.flags      = found ? flags : 7'h0;
    rec.link       = link;
    rec.length     = found ? length : 0;
    rec.free_pages = $urandom_range(1024);
    for (int p = 0; p < 4; p++) begin
      rec.pages[p] = (found && p * 512 < (length == 0 ? 1 : length)) ? next_page % 1024 : 0;
      if (found && p * 512 < (length == 0 ? 1 : length)) next_page += 7;
    end
    return rec;
  endfunction

  // Place of stored word i of a link record
  function automatic location_t word_location(input record_t record, input int index);
    return '{sram: record.link / 2, select: record.link[0], page: record.pages[index / 512],
             offset: index % 512};
  endfunction

  function automatic job_t make_job(input job_kind_e kind, input logic [7:0] status = REPLY_OK);
    job_t job;
    job.kind     = kind;
    job.status   = status;
    job.request  = {8'h00, 1'b0, 7'($urandom), 8'($urandom), kind == JOB_CLEAR ? SRV_CLEAR : SRV_GET_FRAGMENT};
    job.address  = $urandom;
    job.extended = $urandom;
    job.mac      = {16'h0200, 32'($urandom)};
    job.udp_port = 16'(1024 + $urandom_range(60000));
    job.ip       = {8'd10, 8'd0, 8'd0, 8'($urandom_range(20, 200))};
    job.l1id     = $urandom;
    job.late_parity = 1'b0;
    foreach (job.parity_links[l]) job.parity_links[l] = 1'b0;
    return job;
  endfunction

  function automatic job_t fragment_job(input int link, input bit found, input int length,
                                        input logic [6:0] flags = 7'h0);
    job_t job;
    job = make_job(JOB_FRAGMENT);
    job.request[31:24] = 8'(link);
    job.records.push_back(make_record(link, found, length, flags));
    return job;
  endfunction

  function automatic job_t event_job(input int lengths [6], input bit found [6]);
    job_t job;
    job = make_job(JOB_EVENT);
    job.request[31:24] = ROL_ALL_LINKS;
    for (int l = 0; l < 6; l++) job.records.push_back(make_record(l, found[l], lengths[l]));
    return job;
  endfunction

  function automatic job_t clear_job(input int count);
    job_t job;
    job = make_job(JOB_CLEAR);
    for (int k = 0; k < count; k++) begin
      job.clear_ids.push_back($urandom);
      job.clear_masks.push_back(6'($urandom_range(1, 63)));
    end
    return job;
  endfunction

  function automatic job_t random_job();
    int choice;
    choice = $urandom_range(9);
    if (choice < 5)
      return fragment_job($urandom_range(5), $urandom_range(4) != 0,
                          $urandom_range(3) == 0 ? $urandom_range(2048) : $urandom_range(12, 300),
                          7'($urandom_range(3) == 0 ? $urandom : 0));
    if (choice < 7) begin
      int lengths [6];
      bit found [6];
      for (int l = 0; l < 6; l++) begin
        lengths[l] = $urandom_range(12, 400);
        found[l]   = $urandom_range(5) != 0;
      end
      return event_job(lengths, found);
    end
    if (choice < 9) return clear_job($urandom_range(40));
    return make_job(JOB_STATUS, 8'($urandom_range(1, 3)));
  endfunction

  // ==========================================================================
  // Job, datagram and token handshakes
  // ==========================================================================
  int         job_gap_percent = 20;
  int         tx_ready_percent = 80;
  int         token_ready_percent = 80;
  bit         hold_jobs = 1'b0;

  datagram_t  current;
  bit         in_datagram = 1'b0;
  int         datagrams_seen = 0;
  int         datagram_errors = 0;
  int         valid_drops = 0;
  int         unstable_words = 0;
  int         sent_pulses = 0;
  int         tokens_seen = 0;
  int         token_errors = 0;
  int         early_tokens = 0;
  int         jobs_done_datagrams = 0;
  int         reset_transfers = 0;
  msg_word_t  held_word;
  bit         held_valid = 1'b0;

  always @(posedge clk) begin
    // Job stream
    if (job_valid && job_ready) void'(job_stream.pop_front());
    if (hold_jobs || rst || job_stream.size() == 0) job_valid <= 1'b0;
    else if (!(job_valid && !job_ready)) begin
      job_valid <= $urandom_range(99) >= job_gap_percent;
      job_word  <= job_stream[0];
    end else job_word <= job_stream[0];

    // Datagram stream
    if (held_valid && !tx_valid && !rst) valid_drops++;
    if (held_valid && tx_valid && held_word != tx_word) unstable_words++;
    held_valid <= tx_valid && !tx_ready;
    held_word  <= tx_word;
    if (rst && (tx_valid || job_ready)) reset_transfers++;
    if (tx_valid && tx_ready && !rst) begin
      if (tx_word.first) begin
        if (in_datagram) datagram_errors++;
        current.delete();
        in_datagram = 1'b1;
      end
      current.push_back({tx_word.first, tx_word.last, 2'b00, tx_word.data});
      if (tx_word.last) begin
        compare_datagram();
        in_datagram = 1'b0;
      end
    end
    tx_ready <= $urandom_range(99) < tx_ready_percent;
    if (datagram_sent) sent_pulses++;

    // Tokens
    if (token_valid && token_ready) begin
      tokens_seen++;
      if (expected_tokens.size() == 0) token_errors++;
      else begin
        job_token_t want;
        int         needed;
        want   = expected_tokens.pop_front();
        needed = datagram_totals.pop_front();
        jobs_done_datagrams += needed;
        if (token !== want) begin
          token_errors++;
          $display("token %h, expected %h", token, want);
        end
        if (datagrams_seen < jobs_done_datagrams) early_tokens++;
      end
    end
    token_ready <= $urandom_range(99) < token_ready_percent;
  end

  function automatic void compare_datagram();
    datagram_t want;
    bit        same;
    datagrams_seen++;
    if (expected_datagrams.size() == 0) begin
      datagram_errors++;
      $display("unexpected datagram of %0d words", current.size());
      return;
    end
    want = expected_datagrams.pop_front();
    want[0][35] = 1'b1;
    want[want.size() - 1][34] = 1'b1;
    same = want.size() == current.size();
    for (int w = 0; same && w < want.size(); w++)
      if (want[w] !== current[w]) begin
        same = 1'b0;
        if (datagram_errors < 4)
          $display("datagram %0d word %0d is %h, expected %h", datagrams_seen, w, current[w], want[w]);
      end
    if (!same) begin
      datagram_errors++;
      if (want.size() != current.size() && datagram_errors < 4)
        $display("datagram %0d has %0d words, expected %0d", datagrams_seen, current.size(), want.size());
    end
  endfunction

  // ==========================================================================
  // Waits and summary checks
  // ==========================================================================
  task automatic wait_replies(input int limit, input string what);
    int cycles;
    cycles = 0;
    while ((job_stream.size() != 0 || expected_datagrams.size() != 0 ||
            expected_tokens.size() != 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
    check(cycles < limit, $sformatf("%s: every reply and token delivered (%0d datagrams, %0d tokens left)",
                                    what, expected_datagrams.size(), expected_tokens.size()));
    check(datagram_errors == 0, $sformatf("%s: datagrams equal the reference (%0d errors)", what, datagram_errors));
    check(token_errors == 0 && early_tokens == 0,
          $sformatf("%s: tokens in job order after their last datagram (%0d wrong, %0d early)",
                    what, token_errors, early_tokens));
    check(valid_drops == 0 && unstable_words == 0,
          $sformatf("%s: valid held and word stable until taken (%0d drops, %0d changes)",
                    what, valid_drops, unstable_words));
    check(sent_pulses == datagrams_seen,
          $sformatf("%s: one datagram_sent per datagram (%0d pulses, %0d datagrams)",
                    what, sent_pulses, datagrams_seen));
    check(burst_errors == 0 && overlap_errors == 0,
          $sformatf("%s: bursts within one page, one at a time (%0d bad, %0d overlapping)",
                    what, burst_errors, overlap_errors));
    check(idle === 1'b1, $sformatf("%s: idle after the last token", what));
  endtask

  // ==========================================================================
  // Transfers offered on the first edge after the reset release
  // ==========================================================================
  bit         reset_before_edge;
  logic [3:0] first_offered;

  always @(posedge clk) begin
    if (reset_before_edge && !rst) first_offered = {job_valid, token_ready, tx_ready, rd_data_valid[1]};
    reset_before_edge = rst;
  end

  // ==========================================================================
  // Cases
  // ==========================================================================
  initial begin
    job_t job;
    int   lengths [6];
    bit   found [6];
    $timeformat(-9, 1, " ns", 12);
    job_word = '0;
    repeat (8) @(posedge clk);
    #1 rst = 1'b0;
    repeat (8) @(posedge clk);
    check(idle === 1'b1, "idle after reset");

    // Single fragments, absent, short and empty
    submit(fragment_job(2, 1'b1, 256));
    begin
      int cycles;
      bit seen_busy;
      seen_busy = 1'b0;
      for (cycles = 0; cycles < 200; cycles++) begin
        @(posedge clk);
        if (!idle) seen_busy = 1'b1;
      end
      check(seen_busy, "idle falls while a job is in progress");
    end
    submit(fragment_job(3, 1'b0, 0));
    submit(fragment_job(0, 1'b1, 5, 7'b1010101));
    submit(fragment_job(5, 1'b1, 0));
    submit(fragment_job(1, 1'b1, 12, 7'b0101010));
    submit(fragment_job(4, 1'b1, 9, 7'b1000000));
    wait_replies(20000, "single fragments");

    // Datagram split at 363 words
    submit(fragment_job(1, 1'b1, 348));
    submit(fragment_job(2, 1'b1, 349));
    submit(fragment_job(3, 1'b1, 711));
    submit(fragment_job(4, 1'b1, 2048));
    submit(fragment_job(5, 1'b1, 1536));
    wait_replies(60000, "datagram split");

    // Event replies
    lengths = '{256, 256, 256, 256, 256, 256};
    found   = '{1, 1, 1, 1, 1, 1};
    submit(event_job(lengths, found));
    lengths = '{12, 2048, 40, 0, 513, 9};
    found   = '{1, 1, 0, 1, 1, 0};
    submit(event_job(lengths, found));
    found   = '{0, 0, 0, 0, 0, 0};
    submit(event_job(lengths, found));
    wait_replies(60000, "event replies");

    // Clear and status replies
    submit(clear_job(0));
    submit(clear_job(3));
    submit(clear_job(181));
    submit(clear_job(182));
    submit(clear_job(256));
    submit(make_job(JOB_STATUS, REPLY_BUSY));
    submit(make_job(JOB_STATUS, REPLY_BAD_MESSAGE));
    submit(make_job(JOB_STATUS, REPLY_NOT_READY));
    wait_replies(60000, "clear and status replies");

    // Parity errors in the header burst and in a data word
    job = fragment_job(2, 1'b1, 200);
    bad_parity.push_back('{sram: 1, select: 1'b0, page: job.records[0].pages[0], offset: 3});
    job.parity_links[2] = 1'b1;
    submit(job);
    job = fragment_job(3, 1'b1, 300);
    bad_parity.push_back('{sram: 1, select: 1'b1, page: job.records[0].pages[0], offset: 250});
    job.parity_links[3] = 1'b1;
    submit(job);
    lengths = '{100, 100, 100, 100, 100, 100};
    found   = '{1, 1, 1, 1, 1, 1};
    job = event_job(lengths, found);
    bad_parity.push_back('{sram: 0, select: 1'b0, page: job.records[0].pages[0], offset: 60});
    job.parity_links[0] = 1'b1;
    submit(job);
    submit(fragment_job(2, 1'b1, 200));
    wait_replies(30000, "parity errors");
    bad_parity.delete();

    // Late parity errors, two datagrams or more past the ROB status word
    job = fragment_job(1, 1'b1, 2048);
    bad_parity.push_back(word_location(job.records[0], 1000));
    job.late_parity = 1'b1;
    submit(job);
    job = fragment_job(4, 1'b1, 1500);
    bad_parity.push_back(word_location(job.records[0], 3));
    bad_parity.push_back(word_location(job.records[0], 1200));
    job.parity_links[4] = 1'b1;
    job.late_parity     = 1'b1;
    submit(job);
    lengths = '{2048, 100, 100, 100, 100, 100};
    found   = '{1, 1, 1, 1, 1, 1};
    job = event_job(lengths, found);
    bad_parity.push_back(word_location(job.records[0], 1100));
    job.late_parity = 1'b1;
    submit(job);
    submit(fragment_job(1, 1'b1, 800));
    wait_replies(60000, "late parity errors");
    bad_parity.delete();

    // Random jobs under random stalls and slow reads
    extra_latency       = 30;
    read_ready_percent  = 30;
    tx_ready_percent    = 60;
    token_ready_percent = 40;
    for (int j = 0; j < 60; j++) submit(random_job());
    wait_replies(600000, "random jobs");
    extra_latency       = 0;
    read_ready_percent  = 70;
    tx_ready_percent    = 80;
    token_ready_percent = 80;

    // Abort while a datagram is leaving
    begin
      int datagrams_before;
      int tokens_before;
      int started;
      int cycles;
      lengths = '{1000, 1000, 1000, 1000, 1000, 1000};
      found   = '{1, 1, 1, 1, 1, 1};
      submit(event_job(lengths, found));
      datagrams_before = datagrams_seen;
      tokens_before    = tokens_seen;
      cycles = 0;
      while (!(in_datagram && current.size() > 20) && cycles < 20000) begin
        @(posedge clk);
        cycles++;
      end
      started = datagrams_seen - datagrams_before + 1;
      check(cycles < 20000, "abort case: second datagram under way");
      @(posedge clk);
      #1 abort = 1'b1;
      hold_jobs  = 1'b1;
      job_stream.delete();
      repeat (30) @(posedge clk);
      #1 abort = 1'b0;
      cycles = 0;
      while (!idle && cycles < 20000) begin
        @(posedge clk);
        cycles++;
      end
      repeat (200) @(posedge clk);
      check(cycles < 20000, "abort case: idle rises after the abort");
      check(!in_datagram, "abort case: the datagram under way is finished whole");
      check(datagrams_seen - datagrams_before == started,
            $sformatf("abort case: no datagram starts after the abort (%0d of %0d sent)",
                      datagrams_seen - datagrams_before, started));
      check(tokens_seen == tokens_before, "abort case: no token for the aborted job");
      expected_datagrams.delete();
      expected_tokens.delete();
      datagram_totals.delete();
      jobs_done_datagrams = datagrams_seen;
      hold_jobs = 1'b0;
      submit(fragment_job(4, 1'b1, 500));
      submit(clear_job(2));
      wait_replies(30000, "after abort");
    end

    // SRAM-domain reset in mid-job
    begin
      int datagrams_before;
      lengths = '{700, 700, 700, 700, 700, 700};
      found   = '{1, 1, 1, 1, 1, 1};
      submit(event_job(lengths, found));
      datagrams_before = datagrams_seen;
      while (datagrams_seen - datagrams_before < 2) @(posedge clk);
      repeat (5) @(posedge clk);
      #1;
      rst       = 1'b1;
      hold_jobs = 1'b1;
      job_stream.delete();
      pending.delete();
      repeat (3) @(posedge clk);
      reset_transfers = 0;
      repeat (20) @(posedge clk);
      check(reset_transfers == 0, "reset case: job_ready and tx_valid low during reset");
      check(idle === 1'b1, "reset case: idle high during reset");
      expected_datagrams.delete();
      expected_tokens.delete();
      datagram_totals.delete();
      in_datagram = 1'b0;
      jobs_done_datagrams = datagrams_seen;
      sent_pulses = datagrams_seen;
      submit(fragment_job(0, 1'b1, 30));
      submit(make_job(JOB_STATUS, REPLY_BUSY));

      // The first job word is offered in the first cycle out of reset, with
      // both readies and a read word that no burst asked for. The word must
      // be ignored, so the replies that follow still equal the reference.
      @(negedge clk);
      rst              = 1'b0;
      hold_jobs        = 1'b0;
      job_word         = job_stream[0];
      job_valid        = 1'b1;
      token_ready      = 1'b1;
      tx_ready         = 1'b1;
      rd_data_valid    = 3'b010;
      rd_data[1]       = $urandom;
      rd_parity_error  = 3'b000;
      repeat (2) @(posedge clk);
      check(first_offered[3] === 1'b1, "reset case: job word offered on the first edge after reset");
      check(first_offered[2:1] === 2'b11, "reset case: token and datagram readies on the first edge after reset");
      check(first_offered[0] === 1'b1, "reset case: stray read word on the first edge after reset");
      wait_replies(30000, "after reset");
    end

    $display("datagrams %0d, tokens %0d, read bursts %0d", datagrams_seen, tokens_seen, bursts);
    finish_run();
  end

  initial time_out(30ms);

endmodule
