// ============================================================================
// request_engine.sv : request and clear engine of one Ethernet port
// ============================================================================
module request_engine
  import rob_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   core_ready,
  input  msg_word_t              msg_word,
  input  logic                   msg_valid,
  output logic                   msg_ready,
  output dir_request_t [5:0]     request,
  output logic [5:0]             request_valid,
  input  logic [5:0]             request_ready,
  input  dir_result_t [5:0]      result,
  input  logic [5:0]             result_valid,
  output logic [5:0][7:0]        done_count,
  output job_word_t              job_word,
  output logic                   job_valid,
  input  logic                   job_ready,
  input  job_token_t             token,
  input  logic                   token_valid,
  output logic                   token_ready,
  input  logic                   job_path_reset,
  input  logic                   job_path_down,
  output logic [4:0]             outstanding,
  output port_events_t           events
);

  localparam int SLOTS_LOG2  = 5;
  localparam int SLOTS       = 1 << SLOTS_LOG2;
  localparam int WINDOW      = 16;
  localparam int RECORD_BITS = 1 + 7 + LEN_BITS + MAX_PAGES * PAGE_BITS + PAGE_BITS + 1;

  typedef struct packed {
    logic                                found;
    frag_flags_t                         flags;
    logic [LEN_BITS-1:0]                 length;
    logic [MAX_PAGES-1:0][PAGE_BITS-1:0] pages;
    logic [PAGE_BITS:0]                  free_pages;
  } link_record_t;

  typedef struct packed {
    job_kind_e   kind;
    logic [1:0]  status;
    logic [5:0]  mask;
    logic [2:0]  link;
  } pending_t;

  // ==========================================================================
  // Message parser
  // ==========================================================================
  typedef enum logic [2:0] {
    PARSE_WAIT,
    PARSE_MESSAGE,
    PARSE_CHECK,
    PARSE_DECIDE,
    PARSE_DISPATCH,
    PARSE_LOOKUP,
    PARSE_CLEAR,
    PARSE_COMMIT
  } parse_state_e;

  parse_state_e parse_state;
  logic [8:0]   word_count;          // saturates, so an oversized message stays bad
  logic [15:0]  mac_high;
  logic [31:0]  mac_low;
  logic [31:0]  ip_address;
  logic [15:0]  udp_port;
  logic [15:0]  payload_bytes;
  logic [31:0]  request_word;
  logic [31:0]  address_field;
  logic [31:0]  extended_field;
  logic [31:0]  data_word;
  logic [5:0]   accepted;
  logic [2:0]   commit_index;
  pending_t     decision;
  parse_state_e dispatch_state;
  logic         core_ready_held;

  logic         clear_free;
  logic         busy;
  logic         clear_issue_done;
  logic         queue_room;
  logic [8:0]   outstanding_count;
  logic         message_word;
  logic         id_write;
  logic [7:0]   id_write_address;
  logic         clear_message;
  logic         past_header;
  logic         ids_open;

  wire [7:0]  rol_id  = request_word[31:24];
  wire [7:0]  service = request_word[7:0];

  // Clear IDs go straight into the ID buffer, so a clear waits here until
  // the job of the previous clear has been handed over.
  logic clear_stall;
  assign clear_stall = (parse_state == PARSE_MESSAGE) && past_header && clear_message
                       && !clear_free;

  assign msg_ready    = !rst && ((parse_state == PARSE_WAIT)
                                 || (parse_state == PARSE_MESSAGE && !clear_stall));
  assign message_word = msg_valid && msg_ready;

  assign id_write = message_word && !msg_word.first && (parse_state == PARSE_MESSAGE)
                    && clear_message && ids_open;

  // validity of the finished message, registered in PARSE_CHECK
  logic [8:0]  payload_words;
  logic [8:0]  clear_count;
  logic        get_valid;
  logic        clear_valid;
  logic        all_links;
  logic        saturated;
  logic        clear_service;
  logic        clear_count_fits;
  logic        clear_words_match;
  logic        clear_bytes_match;

  assign payload_words = word_count - 9'd4;
  assign clear_count   = (data_word[31:9] == '0) ? data_word[8:0] : 9'd0;
  assign saturated     = (word_count == 9'h1FF);

  // The clear is checked as four terms, and the word count is compared
  // with the raw count field, which only matters when the count fits.
  always_ff @(posedge clk)
    if (parse_state == PARSE_CHECK) begin
      get_valid         <= (service == SRV_GET_FRAGMENT)
                           && ((rol_id < 8'd6) || (rol_id == ROL_ALL_LINKS))
                           && (word_count == 9'd8) && (payload_bytes == 16'd16);
      clear_service     <= (service == SRV_CLEAR) && !saturated;
      clear_count_fits  <= (data_word[31:9] == '0) && (data_word[8:0] != 9'd0)
                           && (data_word[8:0] <= 9'(CLEAR_MAX_IDS));
      clear_words_match <= (word_count == data_word[8:0] + 9'd8);
      clear_bytes_match <= (payload_bytes == {5'b0, payload_words, 2'b00});
      all_links         <= (rol_id == ROL_ALL_LINKS);
    end

  assign clear_valid = clear_service && clear_count_fits && clear_words_match && clear_bytes_match;

  // A count one cycle old is safe here, because a request is issued at
  // least eight cycles before the next message can be decided.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      busy <= 1'b0;
    else
      busy <= (outstanding_count >= 9'(OUTSTANDING));

  always_ff @(posedge clk or posedge rst)
    if (rst)
      core_ready_held <= 1'b0;
    else
      core_ready_held <= core_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      parse_state <= PARSE_WAIT;
    end else begin
      case (parse_state)
        PARSE_WAIT:
          if (message_word && msg_word.first)
            parse_state <= parse_state_e'(msg_word.last ? PARSE_CHECK : PARSE_MESSAGE);

        PARSE_MESSAGE:
          if (message_word && msg_word.last)
            parse_state <= PARSE_CHECK;

        PARSE_CHECK:
          parse_state <= PARSE_DECIDE;

        PARSE_DECIDE:
          if (queue_room)
            parse_state <= PARSE_DISPATCH;

        PARSE_DISPATCH:
          parse_state <= dispatch_state;

        PARSE_LOOKUP:
          if (&(accepted | request_ready | ~decision.mask))
            parse_state <= PARSE_COMMIT;

        PARSE_CLEAR:
          if (clear_issue_done)
            parse_state <= PARSE_COMMIT;

        PARSE_COMMIT:
          if (commit_index == 3'd7)
            parse_state <= PARSE_WAIT;

        default: parse_state <= PARSE_WAIT;
      endcase
    end

  // Word position, loaded by the first word before any use. The flags
  // stand for the word count comparisons on the message handshake (service
  // is a clear, word 8 reached, words 8 to 263 for the ID buffer).
  always_ff @(posedge clk)
    if (message_word) begin
      // a new first word restarts parsing, dropping the cut message
      if (msg_word.first) begin
        word_count       <= 9'd1;
        clear_message    <= 1'b0;
        past_header      <= 1'b0;
        ids_open         <= 1'b0;
        id_write_address <= '0;
      end else begin
        if (!saturated)
          word_count <= word_count + 1'b1;
        if (word_count == 9'd4)
          clear_message <= (msg_word.data[7:0] == SRV_CLEAR);
        if (word_count == 9'd7) begin
          past_header <= 1'b1;
          ids_open    <= 1'b1;
        end
        if (word_count == 9'd263)
          ids_open <= 1'b0;
        if (id_write)
          id_write_address <= id_write_address + 1'b1;
      end
    end

  // outcome, decided from registered checks a cycle ahead of its dispatch
  always_ff @(posedge clk)
    if (parse_state == PARSE_DECIDE) begin
      decision <= '0;
      if (!core_ready_held) begin
        decision.kind   <= JOB_STATUS;
        decision.status <= 2'(REPLY_NOT_READY);
        dispatch_state  <= PARSE_COMMIT;
      end else if (!get_valid && !clear_valid) begin
        decision.kind   <= JOB_STATUS;
        decision.status <= 2'(REPLY_BAD_MESSAGE);
        dispatch_state  <= PARSE_COMMIT;
      end else if (busy) begin
        decision.kind   <= JOB_STATUS;
        decision.status <= 2'(REPLY_BUSY);
        dispatch_state  <= PARSE_COMMIT;
      end else if (clear_valid) begin
        decision.kind   <= JOB_CLEAR;
        dispatch_state  <= PARSE_CLEAR;
      end else if (all_links) begin
        decision.kind   <= JOB_EVENT;
        decision.mask   <= 6'h3F;
        dispatch_state  <= PARSE_LOOKUP;
      end else begin
        decision.kind   <= JOB_FRAGMENT;
        decision.mask   <= 6'b1 << rol_id[2:0];
        decision.link   <= rol_id[2:0];
        dispatch_state  <= PARSE_LOOKUP;
      end
    end

  always_ff @(posedge clk)
    if (parse_state == PARSE_DISPATCH)
      commit_index <= 3'd1;
    else if (parse_state == PARSE_COMMIT)
      commit_index <= commit_index + 1'b1;

  // message fields
  // The MAC's journal tag arrives in bits 22:16 of descriptor word 0 and is
  // kept in the same bits of request word 0, which the interface leaves
  // zero. It is taken at the first word, so a message without payload still
  // carries its tag into the reply.
  always_ff @(posedge clk)
    if (message_word) begin
      if (msg_word.first) begin
        mac_high       <= msg_word.data[15:0];
        request_word   <= {9'd0, msg_word.data[22:16], 16'd0};
        address_field  <= '0;
        extended_field <= '0;
        data_word      <= '0;
        payload_bytes  <= '0;
      end else begin
        case (word_count)
          9'd1:    mac_low    <= msg_word.data;
          9'd2:    ip_address <= msg_word.data;
          9'd3:    {udp_port, payload_bytes} <= msg_word.data;
          9'd4:    request_word   <= {msg_word.data[31:23], request_word[22:16], msg_word.data[15:0]};
          9'd5:    address_field  <= msg_word.data;
          9'd6:    extended_field <= msg_word.data;
          9'd7:    data_word      <= msg_word.data;
          default: ;
        endcase
      end
    end

  wire dispatch    = (parse_state == PARSE_DISPATCH);
  wire parse_start = dispatch && (decision.kind != JOB_STATUS);

  // ==========================================================================
  // Pending jobs: header slots and descriptors in message order
  // ==========================================================================
  logic [31:0]          header_memory [SLOTS * 8];
  pending_t             pending_memory [SLOTS];
  logic [SLOTS_LOG2:0]  queue_write;
  logic [SLOTS_LOG2:0]  queue_read;
  logic [SLOTS_LOG2:0]  queue_level;
  logic                 queue_push;
  logic                 queue_pop;
  logic [31:0]          commit_word;

  assign queue_push = (parse_state == PARSE_COMMIT) && (commit_index == 3'd7);

  always_comb
    case (commit_index)
      3'd1:    commit_word = request_word;
      3'd2:    commit_word = address_field;
      3'd3:    commit_word = extended_field;
      3'd4:    commit_word = {mac_high, udp_port};
      3'd5:    commit_word = mac_low;
      3'd6:    commit_word = ip_address;
      default: commit_word = (decision.kind == JOB_STATUS) ? 32'h0 : data_word;
    endcase

  always_ff @(posedge clk)
    if (parse_state == PARSE_COMMIT)
      header_memory[{queue_write[SLOTS_LOG2-1:0], commit_index}] <= commit_word;

  always_ff @(posedge clk)
    if (queue_push)
      pending_memory[queue_write[SLOTS_LOG2-1:0]] <= decision;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_level <= '0;
    end else begin
      if (queue_push) queue_write <= queue_write + 1'b1;
      if (queue_pop)  queue_read  <= queue_read + 1'b1;
      if (queue_push != queue_pop)
        queue_level <= queue_level + (queue_push ? 6'd1 : 6'h3F);
    end

  // The room is a cycle old, which is safe because a message is pushed at
  // least eight cycles before the next one is decided.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      queue_room <= 1'b0;
    else
      queue_room <= (queue_level != SLOTS[SLOTS_LOG2:0]);

  // ==========================================================================
  // Directory requests
  // ==========================================================================
  logic [31:0] clear_id;
  logic        clear_presenting;

  wire lookup_phase = (parse_state == PARSE_LOOKUP);

  for (genvar link = 0; link < LINKS; link++) begin : g_request
    assign request[link] = lookup_phase ? {DIR_LOOKUP, data_word} : {DIR_CLEAR, clear_id};
    assign request_valid[link] = !accepted[link]
                                 && (lookup_phase ? decision.mask[link] : clear_presenting);
  end

  // ==========================================================================
  // Results awaited per link
  // ==========================================================================
  // A result whose operation the link was never sent can only come from a
  // fault. It is ignored, so it cannot shift the records or found bits of
  // later jobs. At most 16 of each kind are open on a link.
  logic [5:0] lookup_result;
  logic [5:0] clear_result;

  for (genvar link = 0; link < LINKS; link++) begin : g_awaited
    logic [4:0] lookups_open;
    logic [4:0] clears_open;
    logic       lookup_awaited;
    logic       clear_awaited;
    logic       lookup_sent;
    logic       clear_sent;

    assign lookup_sent = lookup_phase && decision.mask[link] && !accepted[link]
                         && request_ready[link];
    assign clear_sent  = clear_presenting && !accepted[link] && request_ready[link];

    assign lookup_result[link] = result_valid[link] && (result[link].op == DIR_LOOKUP)
                                 && lookup_awaited;
    assign clear_result[link]  = result_valid[link] && (result[link].op == DIR_CLEAR)
                                 && clear_awaited;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        lookups_open   <= '0;
        lookup_awaited <= 1'b0;
        clears_open    <= '0;
        clear_awaited  <= 1'b0;
      end else begin
        // one adder of plus or minus one each
        if (lookup_sent != lookup_result[link]) begin
          lookups_open   <= lookups_open + (lookup_sent ? 5'd1 : 5'h1F);
          lookup_awaited <= lookup_sent || (lookups_open != 5'd1);
        end
        if (clear_sent != clear_result[link]) begin
          clears_open   <= clears_open + (clear_sent ? 5'd1 : 5'h1F);
          clear_awaited <= clear_sent || (clears_open != 5'd1);
        end
      end
  end

  // ==========================================================================
  // Clear issue and not-found list
  // ==========================================================================
  typedef enum logic [2:0] {
    CLEAR_FREE,
    CLEAR_READ,
    CLEAR_PRESENT,
    CLEAR_COMBINE,
    CLEAR_DONE
  } clear_state_e;

  clear_state_e clear_state;
  logic [31:0]  id_buffer [CLEAR_MAX_IDS];
  logic [8:0]   clear_total;
  logic [8:0]   issue_index;
  logic         issue_last;
  logic [8:0]   combine_index;
  logic [8:0]   not_found_count;
  logic [10:0]  not_found_links;
  logic         combine_phase;
  logic [5:0]   combine_mask;
  logic [31:0]  not_found_list [2 * CLEAR_MAX_IDS];
  logic [8:0]   list_write_address;
  logic [31:0]  list_write_data;
  logic         list_write;
  logic         clear_release;

  logic [5:0]   found_valid;
  logic [5:0]   found_bit;
  logic         found_pop;
  logic         window_valid;
  logic [31:0]  window_id;
  logic         window_push;
  logic         window_open;
  logic         clear_accepted_all;

  assign clear_free       = (clear_state == CLEAR_FREE);
  assign clear_issue_done = (clear_state == CLEAR_COMBINE) || (clear_state == CLEAR_DONE);
  assign clear_presenting = (clear_state == CLEAR_PRESENT) && window_open;

  // Registered one cycle late, so it opens at one ID less than the window.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      window_open <= 1'b0;
    else
      window_open <= (issue_index - combine_index) < 9'(WINDOW - 1);

  // No lookup is presented while a clear is, so a link that has not
  // accepted the ID is being offered it.
  assign clear_accepted_all = clear_presenting && ((accepted | request_ready) == 6'h3F);

  // The accepted ID stays in clear_id for one more cycle, and enters the
  // window FIFO then, off the accept path.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      window_push <= 1'b0;
    else
      window_push <= clear_accepted_all;

  always_ff @(posedge clk)
    if (id_write)
      id_buffer[id_write_address] <= msg_word.data;

  always_ff @(posedge clk)
    clear_id <= id_buffer[issue_index[7:0]];

  wire clear_start = parse_start && (decision.kind == JOB_CLEAR);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      clear_state <= CLEAR_FREE;
    end else begin
      case (clear_state)
        CLEAR_FREE:
          if (clear_start)
            clear_state <= CLEAR_READ;
        CLEAR_READ:
          clear_state <= CLEAR_PRESENT;
        CLEAR_PRESENT:
          if (clear_accepted_all)
            clear_state <= clear_state_e'(issue_last ? CLEAR_COMBINE : CLEAR_READ);
        CLEAR_COMBINE:
          if (combine_index == clear_total)
            clear_state <= CLEAR_DONE;
        CLEAR_DONE:
          if (clear_release)
            clear_state <= CLEAR_FREE;
        default: clear_state <= CLEAR_FREE;
      endcase
    end

  // Every ID passes CLEAR_READ before it is presented, so the last-ID flag
  // is compared there and off the accept path.
  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_total <= clear_count;
      issue_index <= '0;
    end else if (clear_accepted_all) begin
      issue_index <= issue_index + 1'b1;
    end
    if (clear_state == CLEAR_READ)
      issue_last <= (issue_index + 1'b1 == clear_total);
  end

  // per-link accept mask, shared by lookups and clears
  always_ff @(posedge clk or posedge rst)
    if (rst)
      accepted <= '0;
    else if (parse_state == PARSE_DECIDE)
      accepted <= '0;
    else if (parse_state == PARSE_LOOKUP)
      accepted <= accepted | (request_valid & request_ready);
    else if (clear_presenting)
      accepted <= clear_accepted_all ? 6'b0 : (accepted | (request_valid & request_ready));

  // found bits and issued IDs, at most WINDOW of each
  for (genvar link = 0; link < LINKS; link++) begin : g_found
    logic       found_room;
    logic [4:0] found_level;

    sync_fifo #(.WIDTH(1), .DEPTH_LOG2(4)) found_fifo (
      .clk      (clk),
      .rst      (rst),
      .wr_valid (clear_result[link]),
      .wr_data  (result[link].found),
      .wr_ready (found_room),
      .rd_valid (found_valid[link]),
      .rd_data  (found_bit[link]),
      .rd_ready (found_pop),
      .level    (found_level)
    );
  end

  logic       window_room;
  logic [4:0] window_level;

  sync_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) window_fifo (
    .clk      (clk),
    .rst      (rst),
    .wr_valid (window_push),
    .wr_data  (clear_id),
    .wr_ready (window_room),
    .rd_valid (window_valid),
    .rd_data  (window_id),
    .rd_ready (found_pop),
    .level    (window_level)
  );

  // combine one ID per cycle, two cycles when it goes on the list
  logic combine_ready;
  assign combine_ready = (&found_valid) && window_valid;
  assign combine_mask  = ~found_bit;
  assign found_pop     = combine_ready && ((combine_mask == '0) || combine_phase);
  assign list_write    = combine_ready && (combine_mask != '0);
  assign list_write_address = {not_found_count[7:0], combine_phase};
  assign list_write_data    = combine_phase ? {26'b0, combine_mask} : window_id;

  always_ff @(posedge clk)
    if (list_write)
      not_found_list[list_write_address] <= list_write_data;

  logic [2:0] mask_weight;
  always_comb begin
    mask_weight = '0;
    for (int link = 0; link < LINKS; link++)
      mask_weight = mask_weight + 3'(combine_mask[link]);
  end

  always_ff @(posedge clk)
    if (clear_state == CLEAR_FREE) begin
      combine_index   <= '0;
      combine_phase   <= 1'b0;
      not_found_count <= '0;
      not_found_links <= '0;
    end else if (combine_ready) begin
      if (combine_mask == '0) begin
        combine_index <= combine_index + 1'b1;
      end else if (!combine_phase) begin
        combine_phase <= 1'b1;
      end else begin
        combine_phase   <= 1'b0;
        combine_index   <= combine_index + 1'b1;
        not_found_count <= not_found_count + 1'b1;
        not_found_links <= not_found_links + 11'(mask_weight);
      end
    end

  // ==========================================================================
  // Lookup results, one FIFO per link
  // ==========================================================================
  link_record_t [5:0] head_record;
  logic [5:0]         record_valid;
  logic [5:0]         record_pop;

  for (genvar link = 0; link < LINKS; link++) begin : g_record
    link_record_t incoming;
    logic         record_room;
    logic [4:0]   record_level;
    assign incoming.found      = result[link].found;
    assign incoming.flags      = result[link].flags;
    assign incoming.length     = result[link].length;
    assign incoming.pages      = result[link].pages;
    assign incoming.free_pages = result[link].free_pages;

    sync_fifo #(.WIDTH(RECORD_BITS), .DEPTH_LOG2(4)) record_fifo (
      .clk      (clk),
      .rst      (rst),
      .wr_valid (lookup_result[link]),
      .wr_data  (incoming),
      .wr_ready (record_room),
      .rd_valid (record_valid[link]),
      .rd_data  (head_record[link]),
      .rd_ready (record_pop[link]),
      .level    (record_level)
    );
  end

  // ==========================================================================
  // Job emitter
  // ==========================================================================
  typedef enum logic [1:0] {
    EMIT_IDLE,
    EMIT_RUN,
    EMIT_WAIT_LAST
  } emit_state_e;

  typedef enum logic [1:0] {
    SOURCE_CONSTANT,
    SOURCE_HEADER,
    SOURCE_LIST
  } source_e;

  emit_state_e  emit_state;
  pending_t     head;
  logic [9:0]   emit_index;
  logic [9:0]   emit_words;
  logic [9:0]   emit_final;
  logic [2:0]   record_link;
  logic [1:0]   record_word;
  logic         head_ready;
  logic         kind_room;
  logic         backlog_high;
  logic         issue_word;
  logic         job_taken;
  logic         job_done;
  logic         job_dropped;
  logic         job_leaves;
  logic         head_lost;

  logic         stage_valid;
  source_e      stage_source;
  logic [31:0]  stage_constant;
  logic         stage_last;
  logic [31:0]  header_read_data;
  logic [31:0]  list_read_data;
  logic [31:0]  stage_word;

  logic         held_valid;
  logic         held_last;
  source_e      held_source;
  logic [31:0]  held_constant;
  logic [31:0]  header_held;
  logic [31:0]  list_held;

  job_word_t    out_buffer [4];
  logic [2:0]   out_count;
  logic         out_pop;

  // The head entry is read into a register, valid one cycle after the
  // queue pointer settles.
  logic head_valid;

  always_ff @(posedge clk)
    head <= pending_memory[queue_read[SLOTS_LOG2-1:0]];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      head_valid <= 1'b0;
    else
      head_valid <= (queue_level != '0) && !queue_pop;

  always_comb
    case (head.kind)
      JOB_FRAGMENT: head_ready = record_valid[head.link];
      JOB_EVENT:    head_ready = &record_valid;
      JOB_CLEAR:    head_ready = (clear_state == CLEAR_DONE);
      default:      head_ready = 1'b1;
    endcase

  always_comb
    case (head.kind)
      JOB_FRAGMENT: emit_words = 10'd11;
      JOB_EVENT:    emit_words = 10'd26;
      JOB_CLEAR:    emit_words = 10'd8 + {not_found_count, 1'b0};
      default:      emit_words = 10'd8;
    endcase

  // A word is issued only while the output buffer has room for it and the
  // words in both stages, without counting the word taken in the same
  // cycle. This keeps job_ready out of the emitter, and four entries still
  // carry one word per cycle.
  assign out_pop    = job_valid && job_ready;
  assign issue_word = (emit_state == EMIT_RUN)
                      && (out_count + {2'b0, stage_valid} + {2'b0, held_valid} <= 3'd3);
  assign job_taken  = out_pop && job_word.last;

  // The job counts as done a cycle after its last word was taken, so the
  // job handshake does not reach the queue, the result FIFOs or the counts.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      job_done <= 1'b0;
    else
      job_done <= job_taken;

  // record word of the link FIFO head
  link_record_t current_record;
  logic [31:0]  record_data;
  assign current_record = head_record[record_link];

  always_comb
    case (record_word)
      2'd0:    record_data = {current_record.found, current_record.flags, 1'b0, record_link,
                              current_record.length, 8'h00};
      2'd1:    record_data = {2'b00, current_record.pages[2], current_record.pages[1],
                              current_record.pages[0]};
      default: record_data = {11'b0, current_record.free_pages, current_record.pages[3]};
    endcase

  // stage 1 chooses the word and addresses the memories
  logic emit_start;

  always_comb begin
    emit_start = 1'b0;
    if (emit_state == EMIT_IDLE)
      if (head_valid && head_ready && kind_room && !backlog_high && !head_lost) begin
        emit_start = 1'b1;
      end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      emit_state  <= EMIT_IDLE;
      stage_valid <= 1'b0;
      held_valid  <= 1'b0;
    end else if (job_path_reset) begin
      // the job FIFO lost its words, so a job not yet finished starts again
      emit_state  <= emit_state_e'((emit_state == EMIT_IDLE || job_taken || job_done || head_lost)
                                   ? EMIT_IDLE : EMIT_RUN);
      stage_valid <= 1'b0;
      held_valid  <= 1'b0;
    end else begin
      stage_valid <= issue_word;
      held_valid  <= stage_valid;
      case (emit_state)
        EMIT_IDLE:
          if (emit_start)
            emit_state <= EMIT_RUN;
        EMIT_RUN:
          if (issue_word && emit_index == emit_final)
            emit_state <= EMIT_WAIT_LAST;
        EMIT_WAIT_LAST:
          if (job_done)
            emit_state <= EMIT_IDLE;
        default: emit_state <= EMIT_IDLE;
      endcase
    end

  // position in the job, loaded when it starts or starts again
  wire record_step = (emit_index >= 10'd8) && (head.kind != JOB_CLEAR);

  always_ff @(posedge clk)
    if (emit_start || job_path_reset) begin
      emit_index  <= '0;
      emit_final  <= emit_words - 1'b1;
      record_link <= (head.kind == JOB_FRAGMENT) ? head.link : 3'd0;
      record_word <= '0;
    end else if (issue_word) begin
      emit_index <= emit_index + 1'b1;
      if (record_step) begin
        if (record_word == 2'd2) begin
          record_word <= '0;
          record_link <= record_link + 1'b1;
        end else begin
          record_word <= record_word + 1'b1;
        end
      end
    end

  always_ff @(posedge clk)
    if (issue_word) begin
      stage_last <= (emit_index == emit_final);
      if (emit_index == 10'd0) begin
        stage_source   <= SOURCE_CONSTANT;
        stage_constant <= {head.kind, 5'b0, 6'b0, head.status, 10'b0, head.mask};
      end else if (emit_index == 10'd7 && head.kind == JOB_CLEAR) begin
        stage_source   <= SOURCE_CONSTANT;
        stage_constant <= {23'b0, not_found_count};
      end else if (emit_index < 10'd8) begin
        stage_source   <= SOURCE_HEADER;
      end else if (head.kind == JOB_CLEAR) begin
        stage_source   <= SOURCE_LIST;
      end else begin
        stage_source   <= SOURCE_CONSTANT;
        stage_constant <= record_data;
      end
    end

  always_ff @(posedge clk) begin
    header_read_data <= header_memory[{queue_read[SLOTS_LOG2-1:0], emit_index[2:0]}];
    list_read_data   <= not_found_list[9'(emit_index - 10'd8)];
  end

  // The block RAM outputs are slow, so stage 2 only holds them, and the
  // word is selected on its way into the buffer.
  always_ff @(posedge clk) begin
    header_held   <= header_read_data;
    list_held     <= list_read_data;
    held_source   <= stage_source;
    held_constant <= stage_constant;
    held_last     <= stage_last;
  end

  always_comb
    case (held_source)
      SOURCE_HEADER: stage_word = header_held;
      SOURCE_LIST:   stage_word = list_held;
      default:       stage_word = held_constant;
    endcase

  // four-word output buffer
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_count <= '0;
    end else if (job_path_reset) begin
      out_count <= '0;
    end else begin
      if (held_valid != out_pop)
        out_count <= out_count + (held_valid ? 3'd1 : 3'h7);
    end

  // the held word lands behind the words that stay
  logic [2:0] out_fill;
  assign out_fill = out_count - 3'(out_pop);

  always_ff @(posedge clk)
    for (int entry = 0; entry < 4; entry++)
      if (held_valid && out_fill == 3'(entry))
        out_buffer[entry] <= {held_last, 3'b0, stage_word};
      else if (out_pop && entry < 3)
        out_buffer[entry] <= out_buffer[(entry + 1) % 4];

  // Nothing is handed over from the job path going down until its reset
  // pulse, so no word can enter the job FIFO in the cycles after it reopens.
  logic path_closed;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      path_closed <= 1'b0;
    else
      path_closed <= job_path_down || (path_closed && !job_path_reset);

  assign job_valid = (out_count != 3'd0) && !path_closed;
  assign job_word  = out_buffer[0];

  // ==========================================================================
  // Jobs lost in an SRAM-domain reset
  // ==========================================================================
  // Every job queued when the job path goes down is dropped once its results
  // are in, and its requests count as completed. Jobs decided later are
  // served, because their requests reached the engine after the reset began.
  logic                down_seen;
  logic [SLOTS_LOG2:0] lost_count;

  // The jobs to drop are counted from the queue level at the rise. A job
  // that leaves in that cycle is not among them, or the drop would wait
  // for it forever. Every job that leaves while the head is lost is one
  // of them, whether it was dropped or had just been handed over.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      down_seen  <= 1'b0;
      head_lost  <= 1'b0;
      lost_count <= '0;
    end else begin
      down_seen <= job_path_down;
      if (job_path_down && !down_seen) begin
        lost_count <= queue_level - (SLOTS_LOG2 + 1)'(queue_pop);
        head_lost  <= (queue_level > (SLOTS_LOG2 + 1)'(queue_pop));
      end else if (queue_pop && head_lost) begin
        lost_count <= lost_count - 1'b1;
        head_lost  <= (lost_count != (SLOTS_LOG2 + 1)'(1));
      end
    end

  logic       dropped_pulse;
  logic       dropped_counted;
  logic [5:0] dropped_mask;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      dropped_pulse <= 1'b0;
    else
      dropped_pulse <= job_dropped;

  always_ff @(posedge clk) begin
    dropped_counted <= (head.kind != JOB_STATUS);
    dropped_mask    <= (head.kind == JOB_FRAGMENT || head.kind == JOB_EVENT) ? head.mask : 6'b0;
  end
  assign job_leaves = job_done || job_dropped;

  // The drop is decided a cycle ahead, to keep the result FIFOs' valid out
  // of their own pop.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      job_dropped <= 1'b0;
    else
      job_dropped <= (emit_state == EMIT_IDLE) && head_valid && head_ready && head_lost
                     && !job_dropped;

  // release what the finished or dropped job held
  assign queue_pop     = job_leaves;
  assign clear_release = job_leaves && (head.kind == JOB_CLEAR);
  always_comb
    case (head.kind)
      JOB_FRAGMENT: record_pop = job_leaves ? head.mask : 6'b0;
      JOB_EVENT:    record_pop = job_leaves ? 6'h3F : 6'b0;
      default:      record_pop = 6'b0;
    endcase

  // ==========================================================================
  // Completion tokens and outstanding count
  // ==========================================================================
  logic        counted_job;
  logic [5:0]  lookup_mask;
  logic        kind_valid;
  logic        kind_counted;
  logic        token_take;
  logic [7:0]  issued_requests;
  logic [7:0]  emitted_requests;
  logic [7:0]  completed_requests;
  logic [5:0][7:0] emitted_lookups;

  assign counted_job = (head.kind != JOB_STATUS);
  assign lookup_mask = (head.kind == JOB_FRAGMENT || head.kind == JOB_EVENT) ? head.mask : 6'b0;

  // Kind of every job handed over, in token order. It is flushed
  // synchronously by job_path_reset, since the tokens it waits for are lost.
  logic       kind_memory [32];
  logic [5:0] kind_write;
  logic [5:0] kind_read;
  logic [5:0] kind_write_next;
  logic [5:0] kind_read_next;

  assign kind_write_next = kind_write + 6'(job_done);
  assign kind_read_next  = kind_read + 6'(token_take);

  assign kind_counted = kind_memory[kind_read[4:0]];

  always_ff @(posedge clk)
    if (job_done)
      kind_memory[kind_write[4:0]] <= counted_job;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      kind_write <= '0;
      kind_read  <= '0;
      kind_valid <= 1'b0;
    end else if (job_path_reset) begin
      kind_write <= '0;
      kind_read  <= '0;
      kind_valid <= 1'b0;
    end else begin
      kind_write <= kind_write_next;
      kind_read  <= kind_read_next;
      kind_valid <= (kind_write_next != kind_read_next);
    end

  // The room is a cycle old, which is safe because the queue head is not
  // valid in the cycle after a job is done.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      kind_room <= 1'b1;
    else
      kind_room <= (kind_write - kind_read) != 6'd32;

  // The token FIFO head is registered before it meets the kind FIFO. A token
  // without a job entry can only follow a job path reset, so it is taken and
  // ignored rather than left to block the token FIFO.
  logic       token_held_valid;
  job_token_t token_held;

  assign token_ready = !rst;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      token_held_valid <= 1'b0;
    else
      token_held_valid <= token_valid && !job_path_reset;

  always_ff @(posedge clk)
    token_held <= token;

  assign token_take = token_held_valid && kind_valid && !job_path_reset;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      issued_requests    <= '0;
      emitted_requests   <= '0;
      completed_requests <= '0;
      emitted_lookups    <= '0;
      done_count         <= '0;
    end else begin
      if (parse_start)
        issued_requests <= issued_requests + 1'b1;

      // A dropped job counts as emitted and completed together, one cycle
      // after it left. Emitted counts include a job finishing in the reset
      // cycle.
      if (job_path_reset) begin
        completed_requests <= emitted_requests + 8'(job_done && counted_job)
                              + 8'(dropped_pulse && dropped_counted);
        for (int link = 0; link < LINKS; link++)
          done_count[link] <= emitted_lookups[link] + 8'(job_done && lookup_mask[link])
                              + 8'(dropped_pulse && dropped_mask[link]);
      end else begin
        completed_requests <= completed_requests + 8'(token_take && kind_counted)
                              + 8'(dropped_pulse && dropped_counted);
        for (int link = 0; link < LINKS; link++)
          done_count[link] <= done_count[link] + 8'(token_take && token_held[link])
                              + 8'(dropped_pulse && dropped_mask[link]);
      end

      emitted_requests <= emitted_requests + 8'(job_done && counted_job)
                          + 8'(dropped_pulse && dropped_counted);
      for (int link = 0; link < LINKS; link++)
        emitted_lookups[link] <= emitted_lookups[link] + 8'(job_done && lookup_mask[link])
                                 + 8'(dropped_pulse && dropped_mask[link]);
    end

  assign outstanding_count = {1'b0, issued_requests - completed_requests};
  assign outstanding       = 5'(outstanding_count);

  // ==========================================================================
  // Port events
  // ==========================================================================
  logic [12:0] absent_backlog;
  logic [10:0] absent_added;
  logic [10:0] absent_pending;
  logic [2:0]  absent_links;

  // A flood of clears that find nothing could outrun the one-per-cycle
  // count, so a new job waits while the backlog is high.
  assign backlog_high = (absent_backlog[12:11] != 2'b00);

  // The absent links are counted from the head records while the job is
  // sent and added one cycle after it, to keep the job handshake out of the
  // backlog adder.
  always_comb begin
    absent_links = '0;
    for (int link = 0; link < LINKS; link++)
      absent_links = absent_links + 3'(lookup_mask[link] && !head_record[link].found);
  end

  always_ff @(posedge clk) begin
    absent_added   <= (head.kind == JOB_CLEAR) ? not_found_links : 11'(absent_links);
    absent_pending <= job_done ? absent_added : 11'd0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      events         <= '0;
      absent_backlog <= '0;
    end else begin
      events.request       <= parse_start && (decision.kind == JOB_FRAGMENT);
      events.event_request <= parse_start && (decision.kind == JOB_EVENT);
      events.clear         <= clear_start;
      events.clear_id      <= window_push;
      events.busy          <= dispatch && (decision.kind == JOB_STATUS)
                              && (decision.status == 2'(REPLY_BUSY));
      events.bad_message   <= dispatch && (decision.kind == JOB_STATUS)
                              && (decision.status == 2'(REPLY_BAD_MESSAGE));
      events.not_found     <= (absent_backlog != '0);
      absent_backlog <= absent_backlog - 13'(absent_backlog != '0) + 13'(absent_pending);
    end

endmodule
