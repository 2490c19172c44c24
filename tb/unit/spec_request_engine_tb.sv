// ============================================================================
// spec_request_engine_tb.sv : request engine messages, lookups, clears and jobs
// ============================================================================
`timescale 1ns/1ps

module spec_request_engine_tb;
  import rob_pkg::*;

  // ==========================================================================
  // Clock, reset and device under test
  // ==========================================================================
  `define SPEC_HARNESS_CLOCK
  `include "spec_harness.svh"

  logic                        core_ready = 1'b0;
  msg_word_t                   msg_word;
  logic                        msg_valid = 1'b0;
  logic                        msg_ready;
  dir_request_t [5:0]          request;
  logic [5:0]                  request_valid;
  logic [5:0]                  request_ready = '0;
  dir_result_t [5:0]           result;
  logic [5:0]                  result_valid = '0;
  logic [5:0][7:0]             done_count;
  job_word_t                   job_word;
  logic                        job_valid;
  logic                        job_ready = 1'b0;
  job_token_t                  token = '0;
  logic                        token_valid = 1'b0;
  logic                        token_ready;
  logic                        job_path_reset = 1'b0;
  logic                        job_path_down = 1'b0;
  logic [4:0]                  outstanding;
  port_events_t                events;

  request_engine #(.PORT(0)) dut (.*);

  // ==========================================================================
  // Test bookkeeping
  // ==========================================================================
  localparam int RUN_LIMIT  = 6_000_000;
  localparam int WAIT_LIMIT = 400_000;

  // ==========================================================================
  // Directory stand-ins, one per link
  // ==========================================================================
  typedef struct {
    bit [3:0][9:0] pages;
    bit [11:0]     length;
    frag_flags_t   flags;
  } stored_t;

  typedef struct {
    int        link;
    int        message;
    dir_op_e   op;
    bit [31:0] id;
    int        id_index;
  } dir_expect_t;

  typedef struct {
    int          link;
    int          message;
    dir_result_t value;
    int          due;
  } pending_result_t;

  // Flat queues tagged with the link: the simulator empties a whole queue when
  // one element of an array of queues is popped through a variable index.
  stored_t         held[bit [34:0]];
  dir_expect_t     dir_expected[$];
  pending_result_t dir_pending[$];

  function automatic bit [34:0] held_key(int link, bit [31:0] id);
    return {3'(link), id};
  endfunction

  function automatic bit is_held(int link, bit [31:0] id);
    return held.exists(held_key(link, id));
  endfunction

  function automatic void hold(int link, bit [31:0] id);
    held[held_key(link, id)] = random_stored();
  endfunction

  function automatic int first_of_link(int link, bit pending);
    if (pending) begin
      foreach (dir_pending[i]) if (dir_pending[i].link == link) return i;
    end else begin
      foreach (dir_expected[i]) if (dir_expected[i].link == link) return i;
    end
    return -1;
  endfunction

  function automatic int expected_on_link(int link);
    int n = 0;
    foreach (dir_expected[i]) if (dir_expected[i].link == link) n++;
    return n;
  endfunction
  int              request_ready_percent;

  function automatic stored_t random_stored();
    stored_t s;
    int      length = $urandom_range(2048, 0);
    int      npages = (length == 0) ? 1 : (length + 511) / 512;
    s.length = 12'(length);
    s.flags  = ($urandom_range(3, 0) == 0) ? frag_flags_t'(7'($urandom())) : '0;
    for (int i = 0; i < 4; i++) s.pages[i] = 10'($urandom());
    if (npages < 4) s.pages[3] = 10'h3FF;
    return s;
  endfunction

  function automatic int npages_of(bit [11:0] length);
    return (length == 0) ? 1 : (int'(length) + 511) / 512;
  endfunction

  // ==========================================================================
  // Messages and their expected jobs
  // ==========================================================================
  class message;
    job_kind_e     kind;
    reply_status_e status;
    bit [5:0]      mask;
    bit [31:0]     header[3];
    bit [47:0]     mac;
    bit [31:0]     ip;
    bit [15:0]     udp_port;
    bit [31:0]     l1id;
    bit [31:0]     ids[$];
    bit [5:0]      not_found[$];
    dir_result_t   results[6];
    bit [5:0]      have_result;
    bit [5:0]      lookups_in;
    int            clear_results;
    int            results_due;
    bit            token_returned;
    bit            dropped;
    bit            held_to_pulse;
  endclass

  message    messages[$];
  int        next_job;              // index of the message whose job is due
  msg_word_t msg_queue[$];
  int        msg_gap_percent;

  // Limits the messages whose tokens are still out, as the sender of a farm would.
  function automatic int open_messages();
    int n = 0;
    foreach (messages[i]) if (!messages[i].token_returned) n++;
    return n;
  endfunction

  task automatic wait_room(int limit);
    int start = cycle;
    while (open_messages() >= limit) begin
      @(posedge clk);
      if (cycle - start > 400) hold_tokens = 1'b0;
      if (cycle - start > WAIT_LIMIT) begin
        error($sformatf("time-out: %0d messages without a token", open_messages()));
        return;
      end
    end
  endtask

  // One message from its words; kind and status are what the rules predict.
  task automatic send_message(bit [31:0] payload[$], int payload_bytes, message m);
    msg_word_t w;
    m.mac      = {16'h0200, 32'($urandom())};
    m.ip       = 32'h0A00_0000 | 32'($urandom_range(255, 1));
    m.udp_port = 16'($urandom_range(65535, 1024));
    for (int i = 0; i < 3; i++) m.header[i] = (i < payload.size()) ? payload[i] : 32'h0;
    m.token_returned = 1'b0;
    m.have_result    = '0;
    m.lookups_in     = '0;
    m.clear_results  = 0;
    m.dropped        = 1'b0;
    messages.push_back(m);

    w = '0;
    w.first = 1'b1;
    w.data  = {16'h0, m.mac[47:32]};
    msg_queue.push_back(w);
    w.first = 1'b0;
    w.data  = m.mac[31:0];
    msg_queue.push_back(w);
    w.data  = m.ip;
    msg_queue.push_back(w);
    w.data  = {m.udp_port, 16'(payload_bytes)};
    msg_queue.push_back(w);
    foreach (payload[i]) begin
      w.data = payload[i];
      w.last = (i == payload.size() - 1);
      msg_queue.push_back(w);
    end
  endtask

  function automatic bit [31:0] request_word(bit [7:0] rol, bit [7:0] service);
    return {rol, 8'h00, 8'($urandom()), service};
  endfunction

  // Expected outcome of a get fragment or clear, given the engine state the
  // testbench predicts (core_ready and the number of open messages).
  task automatic send_get(bit [7:0] rol, bit [31:0] l1id, reply_status_e forced = REPLY_OK, bit forced_status = 1'b0);
    bit [31:0] payload[$];
    message    m = new;
    payload.push_back(request_word(rol, SRV_GET_FRAGMENT));
    payload.push_back($urandom());
    payload.push_back($urandom());
    payload.push_back(l1id);
    m.l1id = l1id;
    if (forced_status) begin
      m.kind   = JOB_STATUS;
      m.status = forced;
      m.mask   = '0;
    end else if (rol == ROL_ALL_LINKS) begin
      m.kind   = JOB_EVENT;
      m.status = REPLY_OK;
      m.mask   = 6'h3F;
    end else begin
      m.kind   = JOB_FRAGMENT;
      m.status = REPLY_OK;
      m.mask   = 6'(1 << rol);
    end
    if (!forced_status)
      for (int link = 0; link < 6; link++)
        if (m.mask[link]) begin
          dir_expected.push_back('{link, messages.size(), DIR_LOOKUP, l1id, 0});
          m.results_due++;
        end
    send_message(payload, 16, m);
  endtask

  task automatic send_clear(bit [31:0] ids[$], reply_status_e forced = REPLY_OK, bit forced_status = 1'b0);
    bit [31:0] payload[$];
    message    m = new;
    payload.push_back(request_word(8'($urandom()), SRV_CLEAR));
    payload.push_back($urandom());
    payload.push_back($urandom());
    payload.push_back(32'(ids.size()));
    foreach (ids[i]) payload.push_back(ids[i]);
    m.kind   = forced_status ? JOB_STATUS : JOB_CLEAR;
    m.status = forced_status ? forced : REPLY_OK;
    m.mask   = '0;
    m.ids    = ids;
    foreach (ids[i]) m.not_found.push_back('0);
    if (!forced_status)
      for (int link = 0; link < 6; link++)
        foreach (ids[i]) begin
          dir_expected.push_back('{link, messages.size(), DIR_CLEAR, ids[i], i});
          m.results_due++;
        end
    send_message(payload, 4 * payload.size(), m);
  endtask

  // A message cut by the first word of the next one gets no reply.
  task automatic send_cut();
    msg_word_t w;
    w       = '0;
    w.first = 1'b1;
    w.data  = 32'h0000_0200;
    msg_queue.push_back(w);
    w.first = 1'b0;
    w.data  = $urandom();
    msg_queue.push_back(w);
    msg_queue.push_back(w);
    w.data  = {16'd5000, 16'd16};
    msg_queue.push_back(w);
    w.data  = request_word(8'd1, SRV_GET_FRAGMENT);
    msg_queue.push_back(w);
    w.data  = 32'h1;
    msg_queue.push_back(w);
  endtask

  task automatic send_bad(bit [31:0] payload[$], int payload_bytes = -1);
    message m = new;
    m.kind   = JOB_STATUS;
    m.status = REPLY_BAD_MESSAGE;
    m.mask   = '0;
    m.l1id   = 32'h0;
    send_message(payload, (payload_bytes < 0) ? 4 * payload.size() : payload_bytes, m);
  endtask

  // ==========================================================================
  // Drive on the falling edge
  // ==========================================================================
  bit         msg_presenting;
  int         job_ready_percent;
  int         token_percent;
  bit         hold_tokens;
  job_token_t token_queue[$];
  bit         token_presenting;
  bit         pulse_job_reset;
  bit         job_reset_hold;
  bit         hold_results;
  bit         path_closed;

  // ==========================================================================
  // Transfers offered on the first edge after the reset release
  // ==========================================================================
  bit         reset_before_edge;
  logic [1:0] first_offered;
  bit         stray_access;
  bit         stray_on_bus;
  bit         pulse_before_edge;
  logic [5:0] results_after_pulse;
  bit         release_at_pulse;

  always @(posedge clk) begin
    if (reset_before_edge && !rst)
      first_offered = {token_valid && token_ready, msg_valid};
    reset_before_edge = rst;
    if (pulse_before_edge) results_after_pulse = result_valid;
    pulse_before_edge = job_path_reset;
  end

  always @(negedge clk) begin
    if (release_at_pulse && job_path_reset) begin
      hold_results     = 1'b0;
      release_at_pulse = 1'b0;
    end

    if (!msg_presenting && msg_queue.size() != 0 && !rst && $urandom_range(99, 0) >= msg_gap_percent)
      msg_presenting = 1'b1;
    msg_valid = msg_presenting;
    msg_word  = msg_presenting ? msg_queue[0] : msg_word_t'({4'h0, 32'($urandom())});

    for (int link = 0; link < 6; link++) begin
      request_ready[link] = !rst && $urandom_range(99, 0) < request_ready_percent;
      result_valid[link]  = 1'b0;
      result[link]        = '0;
      begin
        int index;
        index = first_of_link(link, 1'b1);
        if (index >= 0 && dir_pending[index].due <= cycle && !hold_results) begin
          result[link]       = dir_pending[index].value;
          result_valid[link] = 1'b1;
          result_delivered(dir_pending[index]);
          dir_pending.delete(index);
        end
      end
    end

    job_ready = !rst && !job_reset_hold && $urandom_range(99, 0) < job_ready_percent &&
                !(cut_jobs && job_words.size() >= 3);

    if (!token_presenting && !hold_tokens && !job_reset_hold && token_queue.size() != 0 &&
        $urandom_range(99, 0) < token_percent)
      token_presenting = 1'b1;
    token_valid = token_presenting && !job_reset_hold;
    token       = token_presenting ? token_queue[0] : job_token_t'($urandom());

    // Token of no job, placed on the first edge after a reset
    stray_on_bus = stray_access;
    if (stray_access) begin
      token_valid  = 1'b1;
      token        = job_token_t'($urandom_range(63, 1));
      stray_access = 1'b0;
    end

    job_path_reset  = pulse_job_reset;
    if (pulse_job_reset) path_closed = 1'b0;
    pulse_job_reset = 1'b0;
  end

  // A dropped job completes once all of its results are in, and each of its
  // lookups may then raise done_count of its link. A job held to the pulse
  // only gathers its results until job_path_reset.
  function automatic void result_delivered(pending_result_t p);
    message m = messages[p.message];
    m.results_due--;
    if (m.dropped && !m.held_to_pulse) begin
      if (p.value.op == DIR_LOOKUP) tokens_per_link[p.link]++;
      if (m.results_due == 0) m.token_returned = 1'b1;
    end else if (p.value.op == DIR_LOOKUP) begin
      m.lookups_in[p.link] = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Monitor on the rising edge
  // ==========================================================================
  bit [31:0] job_words[$];
  int        expected_not_found;
  bit        cut_jobs;
  int        tokens_per_link[6];
  int        token_owner[$];         // message index of each queued token
  int        event_counts[7];
  int        stray_tokens;

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (rst) begin
      if (msg_ready) error("msg_ready high during reset");
      if (request_valid != 0) error("request_valid high during reset");
      if (job_valid) error("job_valid high during reset");
    end else begin
      if (msg_valid && msg_ready) begin
        void'(msg_queue.pop_front());
        msg_presenting = 1'b0;
      end

      for (int link = 0; link < 6; link++)
        if (request_valid[link] && request_ready[link]) directory_accepts(link, request[link]);

      if (path_closed && job_valid) error("job word offered while the job path is down");

      if (job_valid && job_ready) begin
        job_words.push_back(job_word.data);
        if (job_word.last) begin
          check_job();
          job_words.delete();
        end
      end

      if (token_valid && token_ready && stray_on_bus) begin
        stray_tokens++;
      end else if (token_valid && token_ready) begin
        for (int link = 0; link < 6; link++) if (token[link]) tokens_per_link[link]++;
        messages[token_owner.pop_front()].token_returned = 1'b1;
        void'(token_queue.pop_front());
        token_presenting = 1'b0;
      end

      // done_count never runs ahead of the tokens returned
      for (int link = 0; link < 6; link++) begin
        bit [7:0] ahead;
        ahead = done_count[link] - 8'(tokens_per_link[link]);
        if (ahead != 0 && ahead < 8'd128)
          error($sformatf("done_count[%0d] %0d ahead of %0d tokens", link, done_count[link], tokens_per_link[link]));
      end

      event_counts[0] += int'(events.request);
      event_counts[1] += int'(events.event_request);
      event_counts[2] += int'(events.clear);
      event_counts[3] += int'(events.clear_id);
      event_counts[4] += int'(events.not_found);
      event_counts[5] += int'(events.busy);
      event_counts[6] += int'(events.bad_message);
    end

    check_run_limit(RUN_LIMIT);
  end

  function automatic void directory_accepts(int link, dir_request_t r);
    dir_expect_t     e;
    pending_result_t p;
    message          m;
    int              index = first_of_link(link, 1'b0);
    int              last_due;
    if (index < 0) begin
      error($sformatf("link %0d: unexpected %s of %08h", link, r.op == DIR_LOOKUP ? "lookup" : "clear", r.l1id));
      return;
    end
    e = dir_expected[index];
    dir_expected.delete(index);
    foreach (dir_expected[i])
      if (dir_expected[i].message < e.message) begin
        error($sformatf("link %0d: operation of message %0d issued before those of message %0d were taken",
                        link, e.message, dir_expected[i].message));
        break;
      end
    if (r.op != e.op || r.l1id != e.id)
      error($sformatf("link %0d: request op %0d id %08h, expected op %0d id %08h", link, r.op, r.l1id, e.op, e.id));

    p.value            = '0;
    p.value.op         = r.op;
    p.value.l1id       = r.l1id;
    p.value.free_pages = 11'($urandom_range(1024, 0));
    if (is_held(link, r.l1id)) begin
      p.value.found  = 1'b1;
      p.value.pages  = held[held_key(link, r.l1id)].pages;
      p.value.length = held[held_key(link, r.l1id)].length;
      p.value.flags  = held[held_key(link, r.l1id)].flags;
      if (r.op == DIR_CLEAR) held.delete(held_key(link, r.l1id));
    end else begin
      p.value.pages  = {4{10'($urandom())}};
      p.value.length = 12'($urandom());
      p.value.flags  = frag_flags_t'(7'($urandom()));
    end
    p.due = cycle + int'($urandom_range(9, 1));
    last_due = -1;
    foreach (dir_pending[i]) if (dir_pending[i].link == link) last_due = dir_pending[i].due;
    if (last_due >= p.due) p.due = last_due + 1;
    p.link    = link;
    p.message = e.message;
    dir_pending.push_back(p);

    m = messages[e.message];
    if (e.op == DIR_LOOKUP) begin
      m.results[link]     = p.value;
      m.have_result[link] = 1'b1;
    end else begin
      if (!p.value.found) m.not_found[e.id_index] = m.not_found[e.id_index] | 6'(1 << link);
      m.clear_results++;
    end
  endfunction

  function automatic void check_job();
    message    m;
    int        words;
    string     where;
    if (next_job >= messages.size()) begin
      error($sformatf("job of %0d words with no message outstanding", job_words.size()));
      return;
    end
    m     = messages[next_job];
    where = $sformatf("job %0d", next_job);
    next_job++;
    token_queue.push_back(m.mask);
    token_owner.push_back(next_job - 1);

    case (m.kind)
      JOB_FRAGMENT: words = 11;
      JOB_EVENT:    words = 26;
      JOB_CLEAR:    words = 8 + 2 * count_not_found(m);
      default:      words = 8;
    endcase
    if (job_words.size() != words) begin
      error($sformatf("%s: %0d words, expected %0d (kind %0d status %0d, J0 %08h)",
                      where, job_words.size(), words, m.kind, m.status, job_words[0]));
      if (job_words.size() < 8) return;
    end

    if (job_words[0][31:29] != 3'(m.kind)) error($sformatf("%s: kind %0d, expected %0d", where, job_words[0][31:29], m.kind));
    if (job_words[0][23:16] != 8'(m.status)) error($sformatf("%s: status %0d, expected %0d", where, job_words[0][23:16], m.status));
    if (job_words[0][5:0] != m.mask) error($sformatf("%s: link mask %02h, expected %02h", where, job_words[0][5:0], m.mask));
    for (int i = 0; i < 3; i++)
      if (job_words[1 + i] != m.header[i]) error($sformatf("%s: J%0d %08h, expected %08h", where, 1 + i, job_words[1 + i], m.header[i]));
    if (job_words[4] != {m.mac[47:32], m.udp_port}) error($sformatf("%s: J4 %08h", where, job_words[4]));
    if (job_words[5] != m.mac[31:0]) error($sformatf("%s: J5 %08h", where, job_words[5]));
    if (job_words[6] != m.ip) error($sformatf("%s: J6 %08h", where, job_words[6]));

    case (m.kind)
      JOB_FRAGMENT, JOB_EVENT: begin
        int record = 8;
        if (job_words[7] != m.l1id) error($sformatf("%s: J7 %08h, expected l1id %08h", where, job_words[7], m.l1id));
        for (int link = 0; link < 6; link++) begin
          if (!m.mask[link]) continue;
          if (!m.have_result[link]) error($sformatf("%s: link %0d record before its lookup result", where, link));
          else if (!m.results[link].found) expected_not_found++;
          else if (record + 2 < job_words.size()) check_record(where, link, m.results[link], job_words[record], job_words[record + 1], job_words[record + 2]);
          record += 3;
        end
      end
      JOB_CLEAR: begin
        int expected_count = count_not_found(m);
        if (m.clear_results != 6 * m.ids.size()) error($sformatf("%s: clear reply before all %0d clears returned", where, 6 * m.ids.size()));
        if (job_words[7] != 32'(expected_count)) error($sformatf("%s: not-found count %0d, expected %0d", where, job_words[7], expected_count));
        check_clear_pairs(where, m);
        foreach (m.not_found[i]) expected_not_found += $countones(m.not_found[i]);
      end
      default: begin
        if (job_words[7] != 32'h0) error($sformatf("%s: status J7 %08h", where, job_words[7]));
      end
    endcase
  endfunction

  function automatic int count_not_found(message m);
    int n = 0;
    foreach (m.not_found[i]) if (m.not_found[i] != 0) n++;
    return n;
  endfunction

  function automatic void check_record(string where, int link, dir_result_t r, bit [31:0] l0, bit [31:0] l1, bit [31:0] l2);
    if (l0[31] != r.found) error($sformatf("%s link %0d: found %0d, expected %0d", where, link, l0[31], r.found));
    if (l0[23:20] != 4'(link)) error($sformatf("%s link %0d: link field %0d", where, link, l0[23:20]));
    if (l0[7:0] != 8'h0) error($sformatf("%s link %0d: L0 low byte %02h", where, link, l0[7:0]));
    if (l1[31:30] != 2'b00) error($sformatf("%s link %0d: L1 top bits set", where, link));
    if (l2[31:21] != 11'h0) error($sformatf("%s link %0d: L2 top bits set", where, link));
    if (l2[20:10] != r.free_pages) error($sformatf("%s link %0d: free pages %0d, expected %0d", where, link, l2[20:10], r.free_pages));
    if (r.found) begin
      bit [9:0] pages[4] = '{l1[9:0], l1[19:10], l1[29:20], l2[9:0]};
      if (l0[30:24] != r.flags) error($sformatf("%s link %0d: flags %02h, expected %02h", where, link, l0[30:24], r.flags));
      if (l0[19:8] != r.length) error($sformatf("%s link %0d: length %0d, expected %0d", where, link, l0[19:8], r.length));
      for (int i = 0; i < npages_of(r.length); i++)
        if (pages[i] != r.pages[i]) error($sformatf("%s link %0d: page %0d is %0d, expected %0d", where, link, i, pages[i], r.pages[i]));
    end
  endfunction

  // Pairs are compared as a multiset, since their order is not fixed.
  function automatic void check_clear_pairs(string where, message m);
    bit [31:0] want_id[$];
    bit [5:0]  want_mask[$];
    foreach (m.ids[i]) if (m.not_found[i] != 0) begin
      want_id.push_back(m.ids[i]);
      want_mask.push_back(m.not_found[i]);
    end
    for (int w = 8; w + 1 < job_words.size(); w += 2) begin
      int hit = -1;
      if (job_words[w + 1][31:6] != 26'h0) error($sformatf("%s: mask word %08h has high bits", where, job_words[w + 1]));
      foreach (want_id[i]) if (hit < 0 && want_id[i] == job_words[w] && want_mask[i] == job_words[w + 1][5:0]) hit = i;
      if (hit < 0) begin
        error($sformatf("%s: pair %08h mask %02h not expected", where, job_words[w], job_words[w + 1][5:0]));
      end else begin
        want_id.delete(hit);
        want_mask.delete(hit);
      end
    end
    if (want_id.size() != 0) error($sformatf("%s: %0d not-found pairs missing, first %08h", where, want_id.size(), want_id[0]));
  endfunction

  // ==========================================================================
  // Test helpers
  // ==========================================================================
  task automatic set_traffic(int msg_gap, int request_ready_p, int job_ready_p, int token_p);
    msg_gap_percent       = msg_gap;
    request_ready_percent = request_ready_p;
    job_ready_percent     = job_ready_p;
    token_percent         = token_p;
  endtask

  function automatic void flush_model();
    messages.delete();
    msg_queue.delete();
    next_job = 0;
    for (int link = 0; link < 6; link++) begin
      tokens_per_link[link] = 0;
    end
    token_queue.delete();
    token_owner.delete();
    job_words.delete();
    dir_expected.delete();
    dir_pending.delete();
    msg_presenting   = 1'b0;
    token_presenting = 1'b0;
    hold_tokens      = 1'b0;
    hold_results     = 1'b0;
    release_at_pulse = 1'b0;
    path_closed      = 1'b0;
    foreach (event_counts[i]) event_counts[i] = 0;
    expected_not_found = 0;
    cut_jobs           = 1'b0;
  endfunction

  task automatic reset_engine();
    @(negedge clk);
    rst = 1'b1;
    flush_model();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  function automatic bit all_jobs_done();
    return msg_queue.size() == 0 && next_job == messages.size();
  endfunction

  task automatic wait_jobs(int limit = WAIT_LIMIT);
    int start = cycle;
    while (!all_jobs_done()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("time-out: %0d message words left, %0d of %0d jobs", msg_queue.size(), next_job, messages.size()));
        return;
      end
    end
  endtask

  task automatic wait_tokens(int limit = WAIT_LIMIT);
    int start = cycle;
    wait_jobs(limit);
    while (token_queue.size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("time-out: %0d tokens not taken", token_queue.size()));
        return;
      end
    end
    repeat (20) @(posedge clk);
    for (int link = 0; link < 6; link++) begin
      if (expected_on_link(link) != 0)
        error($sformatf("link %0d: %0d expected requests never issued", link, expected_on_link(link)));
      if (done_count[link] != 8'(tokens_per_link[link]))
        error($sformatf("done_count[%0d] %0d, expected %0d", link, done_count[link], 8'(tokens_per_link[link])));
    end
    if (outstanding != 0) error($sformatf("outstanding %0d with every token returned", outstanding));
  endtask

  function automatic void fill_directories(bit [31:0] ids[$], int percent);
    foreach (ids[i])
      for (int link = 0; link < 6; link++)
        if ($urandom_range(99, 0) < percent) hold(link, ids[i]);
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_parsing();
    bit [31:0] p[$];
    int        bad_before;
    begin_test("message parsing: good, bad service, ROL, count and length");
    set_traffic(10, 80, 80, 80);
    core_ready = 1'b1;
    reset_engine();
    hold(2, 32'h0000_1001);

    send_get(8'd2, 32'h0000_1001);
    send_get(8'd2, 32'h0000_1002);
    send_clear({32'h0000_1001});

    bad_before = event_counts[6];
    p = {request_word(8'd0, 8'h02), 32'h1, 32'h2, 32'h0000_1001};      send_bad(p);
    p = {request_word(8'd0, 8'h81), 32'h1, 32'h2, 32'h0000_1001};      send_bad(p);
    p = {request_word(8'd0, 8'h11), 32'h1, 32'h2, 32'd1, 32'h5};       send_bad(p);
    p = {request_word(8'd6, SRV_GET_FRAGMENT), 32'h1, 32'h2, 32'h7};    send_bad(p);
    p = {request_word(8'h7F, SRV_GET_FRAGMENT), 32'h1, 32'h2, 32'h7};   send_bad(p);
    p = {request_word(8'hFE, SRV_GET_FRAGMENT), 32'h1, 32'h2, 32'h7};   send_bad(p);
    p = {request_word(8'd1, SRV_GET_FRAGMENT), 32'h1, 32'h2};           send_bad(p);
    p = {request_word(8'd1, SRV_GET_FRAGMENT), 32'h1, 32'h2, 32'h7, 32'h8}; send_bad(p);
    p = {request_word(8'd1, SRV_GET_FRAGMENT), 32'h1, 32'h2, 32'h7, 32'h0}; send_bad(p, 18);
    p = {request_word(8'd0, SRV_CLEAR), 32'h1, 32'h2, 32'd0};           send_bad(p);
    p = {request_word(8'd0, SRV_CLEAR), 32'h1, 32'h2, 32'd3, 32'h5, 32'h6}; send_bad(p);
    p = {request_word(8'd0, SRV_CLEAR), 32'h1, 32'h2, 32'd2, 32'h5, 32'h6, 32'h7}; send_bad(p);
    p = {request_word(8'd0, SRV_CLEAR), 32'h1, 32'h2, 32'd257};
    for (int i = 0; i < 257; i++) p.push_back(32'h0100_0000 + 32'(i));
    send_bad(p);

    // too short for the reply header, and a message cut by the next one
    p = {request_word(8'd0, SRV_GET_FRAGMENT)};                         send_bad(p);
    p = {request_word(8'd0, SRV_GET_FRAGMENT), 32'h1};                  send_bad(p);
    send_cut();

    // good ones after the bad ones, and a clear whose ROL is ignored
    send_get(8'd5, 32'h0000_1001);
    hold(0, 32'hCAFE_0001);
    send_clear({32'hCAFE_0001, 32'hCAFE_0002});
    send_get(8'd0, 32'hCAFE_0001);
    wait_tokens();
    if (event_counts[6] - bad_before != 15) error($sformatf("%0d bad_message events, expected 15", event_counts[6] - bad_before));
    end_test();
  endtask

  task automatic test_lookups();
    bit [31:0] ids[$];
    int        counts_before[7];
    int        gets;
    int        events_sent;
    begin_test("one-link and six-link lookups, jobs in message order");
    set_traffic(5, 60, 70, 70);
    core_ready = 1'b1;
    reset_engine();
    for (int i = 0; i < 40; i++) ids.push_back($urandom());
    fill_directories(ids, 50);
    counts_before = event_counts;
    gets        = 0;
    events_sent = 0;
    for (int n = 0; n < 400; n++) begin
      wait_room(14);
      if ($urandom_range(3, 0) == 0) begin
        send_get(ROL_ALL_LINKS, ids[$urandom_range(ids.size() - 1, 0)]);
        events_sent++;
      end else begin
        send_get(8'($urandom_range(5, 0)), ($urandom_range(9, 0) == 0) ? $urandom() : ids[$urandom_range(ids.size() - 1, 0)]);
        gets++;
      end
    end
    wait_tokens();
    if (event_counts[0] - counts_before[0] != gets) error($sformatf("%0d request events, expected %0d", event_counts[0] - counts_before[0], gets));
    if (event_counts[1] - counts_before[1] != events_sent)
      error($sformatf("%0d event_request events, expected %0d", event_counts[1] - counts_before[1], events_sent));
    end_test();
  endtask

  task automatic test_clears();
    bit [31:0] ids[$];
    int        sizes[3] = '{1, 100, 256};
    int        counts_before[7];
    int        total_ids;
    begin_test("clears of 1, 100 and 256 IDs with not-found masks");
    set_traffic(5, 70, 80, 80);
    core_ready = 1'b1;
    reset_engine();
    counts_before = event_counts;
    total_ids     = 0;
    foreach (sizes[s]) begin
      ids.delete();
      for (int i = 0; i < sizes[s]; i++) ids.push_back(32'h0A00_0000 + 32'(s * 4096 + i));
      if (sizes[s] > 1) ids[sizes[s] - 1] = ids[0];
      fill_directories(ids, 70);
      send_clear(ids);
      total_ids += sizes[s];
      wait_tokens();
    end
    ids.delete();
    for (int i = 0; i < 50; i++) ids.push_back(32'h0B00_0000 + 32'(i));
    fill_directories(ids, 100);
    send_clear(ids);
    total_ids += 50;
    wait_tokens();
    if (event_counts[2] - counts_before[2] != 4) error($sformatf("%0d clear events, expected 4", event_counts[2] - counts_before[2]));
    if (event_counts[3] - counts_before[3] != total_ids)
      error($sformatf("%0d clear_id events, expected %0d", event_counts[3] - counts_before[3], total_ids));
    end_test();
  endtask

  task automatic test_busy();
    int busy_before;
    int requests_seen;
    begin_test("16 outstanding requests, then busy at once");
    set_traffic(0, 90, 100, 100);
    core_ready = 1'b1;
    reset_engine();
    hold(1, 32'h0000_B000);
    hold_tokens = 1'b1;
    for (int n = 0; n < 16; n++) send_get(8'(n % 6), 32'h0000_B000 + 32'(n % 3));
    wait_jobs();
    repeat (20) @(posedge clk);
    if (outstanding != 5'd16) error($sformatf("outstanding %0d with 16 tokens held", outstanding));

    busy_before = event_counts[5];
    send_get(8'd1, 32'h0000_B000, REPLY_BUSY, 1'b1);
    send_get(ROL_ALL_LINKS, 32'h0000_B000, REPLY_BUSY, 1'b1);
    send_clear({32'h0000_B000}, REPLY_BUSY, 1'b1);
    send_bad({request_word(8'd1, 8'h05), 32'h1, 32'h2, 32'h3});
    wait_jobs(2000);
    repeat (10) @(posedge clk);
    if (outstanding != 5'd16) error($sformatf("outstanding %0d after status jobs, expected 16", outstanding));
    if (event_counts[5] - busy_before != 3) error($sformatf("%0d busy events, expected 3", event_counts[5] - busy_before));
    if (is_held(1, 32'h0000_B000) == 0) error("busy clear removed a fragment");

    hold_tokens = 1'b0;
    wait_tokens();
    send_get(8'd1, 32'h0000_B000);
    wait_tokens();
    end_test();
  endtask

  task automatic test_not_ready();
    begin_test("not-ready replies while core_ready is low");
    set_traffic(5, 90, 90, 90);
    core_ready = 1'b0;
    reset_engine();
    hold(3, 32'h0000_D000);
    send_get(8'd3, 32'h0000_D000, REPLY_NOT_READY, 1'b1);
    send_get(ROL_ALL_LINKS, 32'h0000_D000, REPLY_NOT_READY, 1'b1);
    send_clear({32'h0000_D000, 32'h0000_D001}, REPLY_NOT_READY, 1'b1);
    wait_tokens();
    if (!is_held(3, 32'h0000_D000)) error("clear applied while not ready");
    core_ready = 1'b1;
    repeat (4) @(posedge clk);
    send_get(8'd3, 32'h0000_D000);
    send_clear({32'h0000_D000});
    wait_tokens();
    end_test();
  endtask

  // Jobs handed over and not completed are lost with the token FIFO, and
  // count as completed at the pulse.
  function automatic void lose_handed_over();
    for (int i = 0; i < next_job; i++)
      if (!messages[i].token_returned && !messages[i].dropped) begin
        for (int link = 0; link < 6; link++) if (messages[i].mask[link]) tokens_per_link[link]++;
        messages[i].token_returned = 1'b1;
      end
    token_queue.delete();
    token_owner.delete();
    job_words.delete();
    token_presenting = 1'b0;
  endfunction

  function automatic bit completions_match();
    foreach (tokens_per_link[link]) if (done_count[link] != 8'(tokens_per_link[link])) return 1'b0;
    return outstanding == 5'(expected_outstanding());
  endfunction

  task automatic check_completions(string when);
    foreach (tokens_per_link[link])
      if (done_count[link] != 8'(tokens_per_link[link]))
        error($sformatf("done_count[%0d] %0d %s, expected %0d", link, done_count[link], when, 8'(tokens_per_link[link])));
    if (outstanding != 5'(expected_outstanding()))
      error($sformatf("outstanding %0d %s, expected %0d", outstanding, when, expected_outstanding()));
  endtask

  function automatic int expected_outstanding();
    int n = 0;
    foreach (messages[i]) if (messages[i].kind != JOB_STATUS && !messages[i].token_returned) n++;
    return n;
  endfunction

  // A job cut in the middle is sent again from J0.
  task automatic job_reset_now();
    // The job FIFO and token FIFO take nothing while they are reset.
    @(negedge clk);
    job_reset_hold = 1'b1;
    repeat (3) @(negedge clk);

    pulse_job_reset = 1'b1;
    lose_handed_over();
    repeat (2) @(negedge clk);
    job_reset_hold = 1'b0;
    repeat (20) @(posedge clk);
    check_completions("after job_path_reset");
  endtask

  // Every job queued at the rise of job_path_down is dropped, including one
  // cut in its hand-over. A word may still be offered on the edge at which
  // the engine first sees the rise, and nothing after it until the pulse.
  // When the head job had started its hand-over, the drop waits for the idle
  // emitter, so that job and every one behind it complete at the pulse.
  task automatic job_path_goes_down(bit head_started = 1'b0);
    @(negedge clk);
    if ((job_valid || job_words.size() != 0) != head_started)
      error($sformatf("head job hand-over %0s at the rise of job_path_down, expected %0s",
                      (job_valid || job_words.size() != 0) ? "started" : "not started",
                      head_started ? "started" : "not started"));
    job_path_down  = 1'b1;
    job_reset_hold = 1'b1;
    for (int i = next_job; i < messages.size(); i++) begin
      messages[i].dropped       = 1'b1;
      messages[i].held_to_pulse = head_started;
      if (head_started) continue;
      for (int link = 0; link < 6; link++) if (messages[i].lookups_in[link]) tokens_per_link[link]++;
      if (messages[i].results_due == 0) messages[i].token_returned = 1'b1;
    end
    next_job = messages.size();
    job_words.delete();
    token_queue.delete();
    token_owner.delete();
    token_presenting = 1'b0;
    @(negedge clk);
    path_closed = 1'b1;
  endtask

  // Jobs held to the pulse complete with it once their results are in, and
  // the others when the last result arrives, as any dropped job does.
  function automatic void release_held_jobs();
    foreach (messages[i])
      if (messages[i].held_to_pulse) begin
        messages[i].held_to_pulse = 1'b0;
        for (int link = 0; link < 6; link++) if (messages[i].lookups_in[link]) tokens_per_link[link]++;
        if (messages[i].results_due == 0) messages[i].token_returned = 1'b1;
      end
  endfunction

  // The job FIFO reopens one cycle ahead of the pulse, as on the card. The
  // pulse is requested on the rising edge so that the driver raises it on
  // the next falling edge, whatever order the two processes run in.
  task automatic job_path_comes_back();
    @(negedge clk);
    job_path_down  = 1'b0;
    job_reset_hold = 1'b0;
    @(posedge clk);
    pulse_job_reset = 1'b1;
    @(negedge clk);
    @(posedge clk);
    check_completions("on the edge that takes job_path_reset");
    lose_handed_over();
    release_held_jobs();
    @(negedge clk);
  endtask

  task automatic test_job_path_reset();
    begin_test("job_path_reset counts lost jobs as completed");
    set_traffic(5, 90, 100, 100);
    core_ready = 1'b1;
    reset_engine();
    hold(4, 32'h0000_E000);
    send_get(8'd4, 32'h0000_E000);
    send_get(8'd0, 32'h0000_E001);
    wait_tokens();

    // every job handed over, tokens held
    hold_tokens = 1'b1;
    for (int n = 0; n < 10; n++) send_get((n % 3 == 0) ? ROL_ALL_LINKS : 8'(n % 6), 32'h0000_E000 + 32'(n));
    send_clear({32'h0000_E005});
    wait_jobs();
    repeat (20) @(posedge clk);
    if (outstanding != 5'd11) error($sformatf("outstanding %0d before the reset, expected 11", outstanding));
    job_reset_now();
    hold_tokens = 1'b0;
    if (outstanding != 0) error($sformatf("outstanding %0d after job_path_reset", outstanding));
    for (int n = 0; n < 6; n++) send_get(8'(n), 32'h0000_E000);
    send_get(ROL_ALL_LINKS, 32'h0000_E000);
    wait_tokens();

    // a job cut after three words
    hold_tokens = 1'b1;
    send_get(8'd4, 32'h0000_E000);
    wait_jobs();
    cut_jobs = 1'b1;
    send_get(ROL_ALL_LINKS, 32'h0000_E000);
    repeat (200) @(posedge clk);
    if (job_words.size() != 3) error($sformatf("%0d words of the cut job taken, expected 3", job_words.size()));
    job_reset_now();
    cut_jobs    = 1'b0;
    hold_tokens = 1'b0;
    wait_tokens();
    end_test();
  endtask

  task automatic test_job_path_down();
    bit [31:0] a = 32'h0000_F100;
    bit [31:0] b = 32'h0000_F200;
    bit [31:0] c = 32'h0000_F300;
    begin_test("job path down: queued jobs dropped and completed, nothing offered until job_path_reset");
    set_traffic(0, 90, 100, 100);
    core_ready = 1'b1;
    reset_engine();
    hold(2, a);
    hold(5, b);
    hold(0, c);
    hold(3, c);

    // handed over, tokens held
    hold_tokens = 1'b1;
    send_get(8'd2, a);
    send_get(ROL_ALL_LINKS, b);
    wait_jobs();

    // queued behind held results, so the emitter is idle at the rise
    hold_results = 1'b1;
    send_get(8'd5, b);
    send_clear({a, c});
    send_get(ROL_ALL_LINKS, c);
    send_bad({request_word(8'd9, SRV_GET_FRAGMENT), 32'h1, 32'h2, 32'h3});
    wait_messages_taken();
    repeat (100) @(posedge clk);
    check_completions("with jobs queued");

    // down with results outstanding: no completion before the results
    job_path_goes_down();
    repeat (40) @(posedge clk);
    check_completions("while down, results held");

    // a message decided while down is served once the path is back
    send_get(8'd2, a);
    wait_messages_taken();
    repeat (30) @(posedge clk);
    hold_results = 1'b0;
    repeat (80) @(posedge clk);
    check_completions("while down, results in");
    job_path_comes_back();
    repeat (30) @(posedge clk);
    check_completions("after job_path_reset");
    hold_tokens = 1'b0;
    wait_tokens();

    // a job cut in its hand-over and results held past the pulse
    hold_tokens = 1'b1;
    send_get(8'd0, c);
    wait_jobs();
    cut_jobs = 1'b1;
    send_get(ROL_ALL_LINKS, b);
    repeat (200) @(posedge clk);
    if (job_words.size() != 3) error($sformatf("%0d words of the cut job taken, expected 3", job_words.size()));
    hold_results = 1'b1;
    send_get(8'd3, c);
    send_clear({b});
    send_get(ROL_ALL_LINKS, a);
    wait_messages_taken();
    repeat (100) @(posedge clk);
    job_path_goes_down(1'b1);
    cut_jobs = 1'b0;
    repeat (20) @(posedge clk);

    // held results land on the first edge after the pulse
    release_at_pulse    = 1'b1;
    results_after_pulse = '0;
    job_path_comes_back();
    repeat (80) @(posedge clk);
    if (results_after_pulse == 0) error("no result on the first edge after job_path_reset");
    check_completions("after the results held past job_path_reset");
    hold_tokens = 1'b0;
    wait_tokens();

    // 15 requests at once are still served, so nothing leaked
    hold_tokens = 1'b1;
    for (int n = 0; n < 15; n++) send_get((n % 4 == 0) ? ROL_ALL_LINKS : 8'(n % 6), (n % 2 == 0) ? a : c);
    wait_jobs();
    repeat (20) @(posedge clk);
    if (outstanding != 5'd15) error($sformatf("outstanding %0d with 15 requests open, expected 15", outstanding));
    hold_tokens = 1'b0;
    send_clear({a, b, c});
    wait_tokens();
    end_test();
  endtask

  task automatic test_job_path_down_offered();
    int held_jobs;
    bit [31:0] a = 32'h0000_F400;
    bit [31:0] b = 32'h0000_F500;
    begin_test("job path down with the head job offered and its results in");
    set_traffic(0, 90, 100, 100);
    core_ready = 1'b1;
    reset_engine();
    hold(1, a);
    hold(5, b);
    hold_tokens    = 1'b1;
    job_reset_hold = 1'b1;
    send_get(ROL_ALL_LINKS, a);
    send_get(8'd5, b);
    wait_messages_taken();
    repeat (60) @(posedge clk);
    job_path_goes_down(1'b1);
    repeat (40) @(posedge clk);
    check_completions("while down, head job offered at the rise");
    held_jobs = 0;
    foreach (messages[i]) if (messages[i].held_to_pulse) held_jobs++;
    job_path_comes_back();
    @(posedge clk);

    // Held jobs complete one after another, three cycles apart
    begin
      int late = 0;
      while (!completions_match() && late < 40) begin
        @(posedge clk);
        late++;
      end
      if (late > 3 * held_jobs)
        error($sformatf("counts complete %0d cycles after that edge, %0d held jobs allow %0d",
                        late, held_jobs, 3 * held_jobs));
    end
    repeat (40) @(posedge clk);
    check_completions("after job_path_reset, head job offered at the rise");
    hold_tokens = 1'b0;
    wait_tokens();
    end_test();
  endtask

  task automatic wait_messages_taken();
    int start = cycle;
    while (msg_queue.size() != 0) begin
      @(posedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        error("time-out: message words not taken");
        return;
      end
    end
  endtask

  task automatic test_random();
    bit [31:0] ids[$];
    begin_test("random messages against the model, done_count wrap");
    set_traffic(20, 50, 60, 50);
    core_ready = 1'b1;
    reset_engine();
    for (int i = 0; i < 64; i++) ids.push_back($urandom());
    fill_directories(ids, 40);
    for (int n = 0; n < 1500; n++) begin
      int choice = $urandom_range(99, 0);
      wait_room(14);
      if (choice < 55) begin
        send_get(8'($urandom_range(5, 0)), ids[$urandom_range(ids.size() - 1, 0)]);
      end else if (choice < 75) begin
        send_get(ROL_ALL_LINKS, ids[$urandom_range(ids.size() - 1, 0)]);
      end else if (choice < 90) begin
        bit [31:0] list[$];
        repeat ($urandom_range(12, 1)) list.push_back(ids[$urandom_range(ids.size() - 1, 0)]);
        send_clear(list);
      end else begin
        bit [31:0] p[$] = {request_word(8'd9, SRV_GET_FRAGMENT), 32'h1, 32'h2, 32'h3};
        send_bad(p);
      end
      if (n % 100 == 99) fill_directories(ids, 40);
      if (n % 300 == 150) hold_tokens = 1'b1;
      if (n % 300 == 165) hold_tokens = 1'b0;
    end
    hold_tokens = 1'b0;
    wait_tokens();
    begin
      int start = cycle;
      while (event_counts[4] != expected_not_found && cycle - start < 20000) @(posedge clk);
      if (event_counts[4] != expected_not_found)
        error($sformatf("%0d not_found events, expected %0d", event_counts[4], expected_not_found));
    end
    end_test();
  endtask

  task automatic test_reset_mid_traffic();
    bit [31:0] ids[$];
    begin_test("reset in mid-traffic, message in the first cycle after");
    set_traffic(5, 60, 70, 70);
    core_ready = 1'b1;
    reset_engine();
    for (int i = 0; i < 16; i++) ids.push_back($urandom());
    fill_directories(ids, 50);
    for (int n = 0; n < 10; n++) send_get((n % 2 == 0) ? ROL_ALL_LINKS : 8'(n % 6), ids[n]);
    repeat (60) @(posedge clk);

    @(negedge clk);
    rst = 1'b1;
    flush_model();
    repeat (3) @(negedge clk);
    send_get(8'd2, ids[3]);
    send_get(ROL_ALL_LINKS, ids[4]);
    send_clear({ids[5], ids[6]});
    msg_gap_percent = 0;
    stray_tokens    = 0;

    // Release half a cycle before the driver's edge, so the first message
    // word and a token are offered on the first edge out of reset. The token
    // finds no job and must be taken and ignored. No result is placed,
    // because none can be due across a core reset.
    @(posedge clk);
    #1;
    rst          = 1'b0;
    stray_access = 1'b1;
    @(posedge clk);
    #1;
    if (first_offered[0] !== 1'b1) error("message word not offered on the first edge after reset");
    if (first_offered[1] !== 1'b1) error("token not taken on the first edge after reset");
    repeat (4) @(posedge clk);
    if (stray_tokens != 1) error($sformatf("%0d tokens of no job taken, expected 1", stray_tokens));
    if (outstanding > 5'd3) error($sformatf("outstanding %0d after reset with three messages", outstanding));
    foreach (done_count[link]) if (done_count[link] != 0) error($sformatf("done_count[%0d] %0d after reset", link, done_count[link]));
    wait_tokens();
    end_test();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    take_seed();
    pulse_job_reset = 1'b0;
    job_reset_hold  = 1'b0;
    stray_access    = 1'b0;
    set_traffic(10, 80, 80, 80);
    flush_model();

    test_parsing();
    test_lookups();
    test_clears();
    test_busy();
    test_not_ready();
    test_job_path_reset();
    test_job_path_down();
    test_job_path_down_offered();
    test_random();
    test_reset_mid_traffic();
    finish_run();
  end

endmodule
