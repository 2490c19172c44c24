// ============================================================================
// reply_assembler.sv : ROB, ROS and clear replies split into datagrams
// ============================================================================
module reply_assembler
  import rob_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                  clk,
  input  logic                  rst,
  /* verilator lint_off SYMRSVDWORD */
  input  logic                  abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic                  idle,
  input  logic [31:0]           card_id,
  input  job_word_t             job_word,
  input  logic                  job_valid,
  output logic                  job_ready,
  output job_token_t            token,
  output logic                  token_valid,
  input  logic                  token_ready,
  output sram_read_t [2:0]      rd_cmd,
  output logic [2:0]            rd_cmd_valid,
  input  logic [2:0]            rd_cmd_ready,
  input  logic [2:0][31:0]      rd_data,
  input  logic [2:0]            rd_parity_error,
  input  logic [2:0]            rd_data_valid,
  output msg_word_t             tx_word,
  output logic                  tx_valid,
  input  logic                  tx_ready,
  output logic                  datagram_sent,
  output logic                  late_parity,
  output logic [2:0]            late_parity_link,
  output logic [31:0]           late_parity_id,
  output logic [10:0]           late_parity_offset
);

  localparam int SLOT_HEADER_WORDS = 9;      // MAC descriptor and reply header
  localparam logic [31:0] ROS_FORMAT_VERSION = 32'h0301_0000;

  // ==========================================================================
  // Job registers
  // ==========================================================================
  // The sequencer state is one-hot, and each state is a bit index into it.
  typedef enum int {
    FILL_IDLE,
    FILL_LOAD,
    FILL_LOAD_END,
    FILL_COUNT_START,
    FILL_COUNT,
    FILL_SLOT_WAIT,
    FILL_SLOT_HEAD,
    FILL_ROS,
    FILL_LINK,
    FILL_FETCH_ISSUE,
    FILL_FETCH_WAIT,
    FILL_ROB,
    FILL_DATA_CALC,
    FILL_DATA_SIZE,
    FILL_DATA_ISSUE,
    FILL_DATA_WAIT,
    FILL_NEXT_LINK,
    FILL_CLEAR_COUNT,
    FILL_CLEAR_PAIRS,
    FILL_DRAIN,
    FILL_ABORT_END,
    FILL_STATES
  } fill_state_e;

  typedef logic [FILL_STATES-1:0] fill_hot_t;

  function automatic fill_hot_t hot(fill_state_e state);
    return fill_hot_t'(1) << state;
  endfunction

  fill_hot_t fill_state;
  fill_hot_t resume_state;

  job_kind_e   job_kind;
  logic [7:0]  job_status;
  logic [5:0]  job_mask;
  logic [31:0] request_word;
  logic [31:0] address_field;
  logic [31:0] extended_field;
  logic [31:0] destination_port;
  logic [31:0] destination_mac;
  logic [31:0] destination_ip;
  logic [31:0] job_argument;          // level-1 ID, or the not-found count
  logic        job_toggle;            // flips with every job

  logic [4:0]  load_index;
  logic        load_last;
  logic        argument_zero;
  logic [2:0]  record_step;
  logic [2:0]  record_link;

  logic [5:0]                          record_found;
  frag_flags_t                         record_flags  [LINKS];
  logic [LEN_BITS-1:0]                 record_length [LINKS];
  logic [MAX_PAGES*PAGE_BITS-1:0]      record_pages  [LINKS];
  logic [PAGE_BITS:0]                  record_free   [LINKS];
  logic [5:0]                          record_fetch;
  logic [3:0]                          record_head   [LINKS];

  logic [15:0] total_words;
  logic [15:0] count_residue;
  logic        count_more;
  logic [15:0] datagram_count;
  logic [15:0] datagram_index;
  logic [15:0] remaining;
  logic [8:0]  room;
  logic        room_is_one;
  logic        remaining_is_one;
  logic        remaining_zero;
  logic        remaining_above;
  logic [8:0]  slot_words;
  logic [15:0] slot_bytes;
  logic        need_slot;

  // current link
  logic [2:0]                          link_index;
  logic                                link_found;
  logic                                link_fetch;
  frag_flags_t                         link_flags;
  logic [LEN_BITS-1:0]                 link_length;
  logic [MAX_PAGES*PAGE_BITS-1:0]      link_pages;
  logic [PAGE_BITS:0]                  link_free;
  logic [31:0]                         rod_version;
  logic [31:0]                         rod_source;
  logic [31:0]                         rod_run;
  logic [31:0]                         rod_bcid;
  logic [31:0]                         rod_trigger_type;
  logic [31:0]                         rod_event_type;
  logic [5:0]                          parity_seen;

  logic [14:0] word_step;
  logic [8:0]  header_step;
  logic [LEN_BITS-1:0] data_offset;
  logic [9:0]  burst_words;
  logic [LEN_BITS-1:0] burst_end;
  logic        last_burst;
  logic [9:0]  burst_left;
  logic        burst_left_one;
  logic        burst_open;
  logic [PAGE_BITS-1:0] burst_page;
  logic [1:0]  burst_sram;
  logic [9:0]  pairs_left;
  logic        pairs_last;
  logic        pairs_waiting;

  logic        load_ready;
  logic        pairs_ready;
  logic        abort_latched;
  logic        abort_active;

  // ==========================================================================
  // Frame buffer and slots
  // ==========================================================================
  logic [1:0]  buffer_write;
  logic [8:0]  buffer_write_address;
  logic [35:0] buffer_write_data;

  logic        fill_slot;
  logic [1:0]  slot_full;
  logic [1:0][8:0] slot_length;
  logic [1:0]  slot_last;
  logic [1:0][5:0] slot_token;
  logic [1:0]  slot_toggle;
  logic [5:0]  slot_parity [2];
  logic [1:0]  slot_late;
  logic        job_late;
  logic [5:0]  status_datagram [LINKS];

  logic        send_active;
  logic        send_slot;
  logic        token_pending;

  // The abort input is only seen through its latch, one cycle late, to keep
  // it out of the sequencer's decision paths.
  assign abort_active = abort_latched;

  // ==========================================================================
  // SRAM read return
  // ==========================================================================
  // A stage per controller, then the pick of the SRAM asked. A burst is only
  // issued with room for all its words, so the return never waits.
  (* keep *) logic [2:0]       return_valid;
  (* keep *) logic [2:0][31:0] return_data;
  (* keep *) logic [2:0]       return_parity;
  logic                        read_valid;
  logic [31:0]                 read_data;
  logic                        read_parity;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      return_valid <= '0;
    else
      return_valid <= rd_data_valid;

  always_ff @(posedge clk) begin
    return_data   <= rd_data;
    return_parity <= rd_parity_error;
  end

  // A word is taken only from the cycle in which the command is raised to the
  // last word of the burst, so a word that no burst asked for is dropped with
  // its parity flag. The word of the issue cycle itself and one in the cycle
  // after the last word would otherwise be taken.
  logic issuing;
  logic issued;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      issued     <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      issued     <= issuing;
      read_valid <= return_valid[burst_sram] && burst_open && !issued
                    && !(read_valid && burst_left_one);
    end

  always_ff @(posedge clk) begin
    read_data   <= return_data[burst_sram];
    read_parity <= return_parity[burst_sram];
  end

  // ==========================================================================
  // Payload words
  // ==========================================================================
  logic        put_word;
  logic        finish_slot;
  logic        finish_job;
  logic        finished_slot;
  logic        finished_job;

  logic [31:0] fragment_status;
  logic [LEN_BITS:0] rob_size;

  // Registered every cycle. The header burst has ended at least six cycles
  // before status word 6 of the ROB header is written.
  always_ff @(posedge clk)
    fragment_status <= {!link_found,
                            link_found && link_flags.overrun,
                            link_found && link_flags.missing_trailer,
                            link_found && link_flags.link_error,
                            link_found && link_flags.held_slot,
                            link_found && link_flags.header_error,
                            link_found && link_flags.length_mismatch,
                            parity_seen[link_index],
                            link_found && link_flags.write_lost,
                            23'b0};

  assign put_word = ((fill_state[FILL_ROS] || fill_state[FILL_ROB] || fill_state[FILL_CLEAR_COUNT])
                     && !need_slot)
                    || (fill_state[FILL_DATA_WAIT] && read_valid)
                    || (fill_state[FILL_CLEAR_PAIRS] && job_valid && pairs_ready);

  assign finish_job  = put_word && remaining_is_one;
  assign finish_slot = (put_word && room_is_one)
                       || (fill_state[FILL_SLOT_HEAD] && header_step[8] && remaining_zero);

  // ==========================================================================
  // Read burst sizing
  // ==========================================================================
  // The burst is the smallest of the room left in the datagram, the rest of
  // the page and the rest of the fragment, taken over two cycles.
  logic [9:0]          to_page_end;
  logic [LEN_BITS-1:0] to_fragment_end;
  logic [9:0]          burst_limit;

  assign to_page_end = 10'd512 - {1'b0, data_offset[OFFSET_BITS-1:0]};

  // Each SRAM has its own command register, kept apart in synthesis so it can
  // sit near its controller. The sequencer hands a burst over in one cycle,
  // because only one burst is outstanding and its register is then empty.
  assign issuing = fill_state[FILL_FETCH_ISSUE] || fill_state[FILL_DATA_ISSUE];

  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_command
    (* keep *) sram_read_t command;
    (* keep *) logic       command_valid;

    always_ff @(posedge clk or posedge rst)
      if (rst)
        command_valid <= 1'b0;
      else if (issuing && burst_sram == 2'(sram))
        command_valid <= 1'b1;
      else if (rd_cmd_ready[sram])
        command_valid <= 1'b0;

    always_ff @(posedge clk)
      if (issuing && burst_sram == 2'(sram))
        command <= {link_index[0], burst_page, data_offset[OFFSET_BITS-1:0], burst_words};

    assign rd_cmd[sram]       = command;
    assign rd_cmd_valid[sram] = command_valid;
  end

  // ==========================================================================
  // Job sequencer
  // ==========================================================================
  wire load_word = job_valid && job_ready && fill_state[FILL_LOAD];
  wire load_end  = load_word && load_last;

  logic        loaded_valid;
  logic [7:1]  loaded_field;
  logic        loaded_record;
  logic [31:0] loaded_data;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      loaded_valid <= 1'b0;
    else
      loaded_valid <= load_word && !abort_active;

  always_ff @(posedge clk) begin
    for (int field = 1; field < 8; field++)
      loaded_field[field] <= (load_index == 5'(field));
    loaded_record <= (load_index > 5'd7);
    loaded_data  <= job_word.data;
  end

  // Ready is registered. It rises one cycle after the sequencer enters the
  // idle or pair states, and it falls with the word that ends each of them.
  assign job_ready = load_ready || pairs_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      load_ready  <= 1'b0;
      pairs_ready <= 1'b0;
    end else begin
      load_ready  <= !abort_active && (fill_state[FILL_IDLE] || (fill_state[FILL_LOAD] && !load_end));
      pairs_ready <= !abort_active && fill_state[FILL_CLEAR_PAIRS] && !need_slot
                     && pairs_waiting
                     && !(put_word && (room_is_one || pairs_last));
    end

  // Terminal counts and compares of the sequencer are kept as flags that are
  // updated with their counters, so each decision starts from a flip-flop.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill_state       <= hot(FILL_IDLE);
      resume_state     <= hot(FILL_IDLE);
      job_kind         <= JOB_STATUS;
      job_toggle       <= 1'b0;
      load_index       <= '0;
      load_last        <= 1'b0;
      record_step      <= 3'b001;
      record_link      <= '0;
      total_words      <= '0;
      datagram_count   <= '0;
      datagram_index   <= '0;
      remaining        <= '0;
      room             <= '0;
      room_is_one      <= 1'b0;
      remaining_is_one <= 1'b0;
      remaining_zero   <= 1'b1;
      remaining_above  <= 1'b0;
      need_slot        <= 1'b0;
      link_index       <= '0;
      word_step        <= '0;
      header_step      <= '0;
      data_offset      <= '0;
      burst_words      <= '0;
      burst_left       <= '0;
      burst_left_one   <= 1'b0;
      burst_open       <= 1'b0;
      burst_sram       <= '0;
      pairs_left       <= '0;
      pairs_last       <= 1'b0;
      pairs_waiting    <= 1'b0;
      parity_seen      <= '0;
      abort_latched    <= 1'b0;
    end else begin
      if (abort)
        abort_latched <= 1'b1;

      // burst words arriving, whatever the state
      if (read_valid && burst_open) begin
        burst_left     <= burst_left - 1'b1;
        burst_left_one <= (burst_left == 10'd2);
        burst_open     <= !burst_left_one;
      end
      if (read_valid && read_parity)
        parity_seen[link_index] <= 1'b1;

      // job words, one cycle after they are taken
      if (loaded_valid) begin
        if (loaded_field[7] && job_kind == JOB_CLEAR)
          total_words <= {loaded_data[14:0], 1'b1};
        if (loaded_record) begin
          record_step <= {record_step[1:0], record_step[2]};
          if (record_step[0]) begin
            record_link <= loaded_data[22:20];
            total_words <= total_words + 16'(ROB_HEADER_WORDS)
                           + (loaded_data[31] ? 16'(loaded_data[19:8]) : 16'd0);
          end
        end
      end

      // payload position
      if (put_word) begin
        remaining        <= remaining - 1'b1;
        room             <= room - 1'b1;
        remaining_is_one <= (remaining == 16'd2);
        remaining_zero   <= remaining_is_one;
        remaining_above  <= (remaining > 16'(REPLY_DATA_WORDS + 1));
        room_is_one      <= (room == 9'd2);
        if (room_is_one && !remaining_is_one)
          need_slot <= 1'b1;
      end

      unique case (1'b1)
        fill_state[FILL_IDLE]:
          if (abort_active) begin
            // held until the datagram on its way out has gone, so it sends no token
            if (!abort && !send_active)
              abort_latched <= 1'b0;
          end else if (job_valid && job_ready) begin
            job_kind    <= job_kind_e'(job_word.data[31:29]);
            job_toggle  <= !job_toggle;
            total_words <= (job_kind_e'(job_word.data[31:29]) == JOB_EVENT)
                           ? 16'(ROS_HEADER_WORDS) : 16'd0;
            parity_seen <= '0;
            load_index  <= 5'd1;
            load_last   <= 1'b0;
            record_step <= 3'b001;
            fill_state  <= hot(FILL_LOAD);
          end

        fill_state[FILL_LOAD]:
          if (abort_active) begin
            fill_state <= hot(FILL_ABORT_END);
          end else if (load_word) begin
            load_index <= load_index + 1'b1;
            load_last  <= ((job_kind == JOB_STATUS || job_kind == JOB_CLEAR) && load_index == 5'd6)
                          || (job_kind == JOB_FRAGMENT && load_index == 5'd9)
                          || (job_kind == JOB_EVENT && load_index == 5'd24);
            if (load_last)
              fill_state <= hot(FILL_LOAD_END);
          end

        fill_state[FILL_LOAD_END]:
          fill_state <= hot(FILL_COUNT_START);

        // datagram count by repeated subtraction, at most 35 steps
        fill_state[FILL_COUNT_START]: begin
          datagram_count <= 16'd1;
          fill_state     <= hot(FILL_COUNT);
        end

        fill_state[FILL_COUNT]:
          if (count_more) begin
            datagram_count <= datagram_count + 1'b1;
          end else begin
            remaining        <= total_words;
            remaining_is_one <= (total_words == 16'd1);
            remaining_zero   <= (total_words == '0);
            remaining_above  <= (total_words > 16'(REPLY_DATA_WORDS));
            datagram_index   <= '0;
            need_slot        <= 1'b1;
            word_step        <= 15'd1;
            link_index       <= record_link;
            case (job_kind)
              JOB_FRAGMENT: fill_state <= hot(FILL_LINK);
              JOB_EVENT: begin
                link_index <= '0;
                fill_state <= hot(FILL_ROS);
              end
              JOB_CLEAR:    fill_state <= hot(FILL_CLEAR_COUNT);
              default: begin
                resume_state <= hot(FILL_IDLE);
                fill_state   <= hot(FILL_SLOT_WAIT);
              end
            endcase
          end

        // The slot header has its own step register, so a ROB or ROS header
        // that it interrupts resumes where it stopped.
        fill_state[FILL_SLOT_WAIT]:
          if (abort_active) begin
            fill_state <= hot(FILL_ABORT_END);
          end else if (!slot_full[fill_slot] && !(send_active && send_slot == fill_slot)) begin
            room        <= remaining_above ? 9'(REPLY_DATA_WORDS) : remaining[8:0];
            room_is_one <= remaining_is_one;
            header_step <= 9'd1;
            fill_state  <= hot(FILL_SLOT_HEAD);
          end

        fill_state[FILL_SLOT_HEAD]: begin
          header_step <= header_step << 1;
          if (header_step[8]) begin
            need_slot  <= 1'b0;
            fill_state <= resume_state;
          end
        end

        fill_state[FILL_ROS]:
          if (abort_active) begin
            fill_state <= hot(FILL_ABORT_END);
          end else if (need_slot) begin
            resume_state <= hot(FILL_ROS);
            fill_state   <= hot(FILL_SLOT_WAIT);
          end else begin
            word_step <= word_step << 1;
            if (word_step[8])
              fill_state <= hot(FILL_LINK);
          end

        fill_state[FILL_LINK]: begin
          data_offset <= '0;
          word_step   <= 15'd1;
          burst_sram  <= 2'(link_index >> 1);
          burst_words <= 10'(record_head[link_index]);
          if (abort_active)
            fill_state <= hot(FILL_ABORT_END);
          else if (record_fetch[link_index])
            fill_state <= hot(FILL_FETCH_ISSUE);
          else
            fill_state <= hot(FILL_ROB);
        end

        fill_state[FILL_FETCH_ISSUE]: begin
          burst_left     <= burst_words;
          burst_left_one <= (burst_words == 10'd1);
          burst_open     <= (burst_words != '0);
          word_step      <= 15'd1;
          fill_state     <= hot(abort_active ? FILL_DRAIN : FILL_FETCH_WAIT);
        end

        fill_state[FILL_FETCH_WAIT]:
          if (abort_active) begin
            fill_state <= hot(FILL_DRAIN);
          end else if (read_valid) begin
            word_step <= word_step << 1;
            if (burst_left_one) begin
              word_step  <= 15'd1;
              fill_state <= hot(FILL_ROB);
            end
          end

        fill_state[FILL_ROB]:
          if (abort_active) begin
            fill_state <= hot(FILL_ABORT_END);
          end else if (need_slot) begin
            resume_state <= hot(FILL_ROB);
            fill_state   <= hot(FILL_SLOT_WAIT);
          end else begin
            word_step <= word_step << 1;
            if (word_step[14])
              fill_state <= hot(link_fetch ? FILL_DATA_CALC : FILL_NEXT_LINK);
          end

        fill_state[FILL_DATA_CALC]:
          if (abort_active) begin
            fill_state <= hot(FILL_ABORT_END);
          end else if (need_slot) begin
            resume_state <= hot(FILL_DATA_CALC);
            fill_state   <= hot(FILL_SLOT_WAIT);
          end else begin
            fill_state <= hot(FILL_DATA_SIZE);
          end

        fill_state[FILL_DATA_SIZE]: begin
          burst_words <= ({2'b0, burst_limit} < to_fragment_end)
                         ? burst_limit : 10'(to_fragment_end);
          fill_state  <= hot(FILL_DATA_ISSUE);
        end

        fill_state[FILL_DATA_ISSUE]: begin
          burst_left     <= burst_words;
          burst_left_one <= (burst_words == 10'd1);
          burst_open     <= (burst_words != '0);
          fill_state     <= hot(abort_active ? FILL_DRAIN : FILL_DATA_WAIT);
        end

        fill_state[FILL_DATA_WAIT]:
          if (abort_active) begin
            fill_state <= hot(FILL_DRAIN);
          end else if (read_valid && burst_left_one) begin
            data_offset <= burst_end;
            fill_state  <= hot(last_burst ? FILL_NEXT_LINK : FILL_DATA_CALC);
          end

        fill_state[FILL_NEXT_LINK]:
          if (job_kind == JOB_EVENT && link_index != 3'd5) begin
            link_index <= link_index + 1'b1;
            fill_state <= hot(FILL_LINK);
          end else begin
            fill_state <= hot(FILL_IDLE);
          end

        fill_state[FILL_CLEAR_COUNT]:
          if (abort_active) begin
            fill_state <= hot(FILL_ABORT_END);
          end else if (need_slot) begin
            resume_state <= hot(FILL_CLEAR_COUNT);
            fill_state   <= hot(FILL_SLOT_WAIT);
          end else begin
            pairs_left    <= {job_argument[8:0], 1'b0};
            pairs_last    <= 1'b0;
            pairs_waiting <= !argument_zero;
            fill_state    <= hot(argument_zero ? FILL_IDLE : FILL_CLEAR_PAIRS);
          end

        fill_state[FILL_CLEAR_PAIRS]:
          if (abort_active) begin
            fill_state <= hot(FILL_ABORT_END);
          end else if (need_slot) begin
            resume_state <= hot(FILL_CLEAR_PAIRS);
            fill_state   <= hot(FILL_SLOT_WAIT);
          end else if (put_word) begin
            pairs_left <= pairs_left - 1'b1;
            pairs_last <= (pairs_left == 10'd2);
            if (pairs_last) begin
              pairs_waiting <= 1'b0;
              fill_state    <= hot(FILL_IDLE);
            end
          end

        // words of a read already issued still arrive and are dropped
        fill_state[FILL_DRAIN]:
          if (!burst_open || (burst_left_one && read_valid))
            fill_state <= hot(FILL_ABORT_END);

        fill_state[FILL_ABORT_END]:
          fill_state <= hot(FILL_IDLE);

        default: ;
      endcase

      if (finished_slot)
        datagram_index <= datagram_index + 1'b1;
    end

  // data of the job and of the current link, no reset
  always_ff @(posedge clk) begin
    if (fill_state[FILL_IDLE] && job_valid && job_ready) begin
      job_status   <= job_word.data[23:16];
      job_mask     <= job_word.data[5:0];
      record_found <= '0;
      record_fetch <= '0;
    end

    if (loaded_valid) begin
      if (loaded_field[1]) request_word     <= loaded_data;
      if (loaded_field[2]) address_field    <= loaded_data;
      if (loaded_field[3]) extended_field   <= loaded_data;
      if (loaded_field[4]) destination_port <= loaded_data;
      if (loaded_field[5]) destination_mac  <= loaded_data;
      if (loaded_field[6]) destination_ip   <= loaded_data;
      if (loaded_field[7]) begin
        job_argument  <= loaded_data;
        argument_zero <= (loaded_data[8:0] == '0);
      end
    end

    // link records, three words each
    if (loaded_valid && loaded_record) begin
      if (record_step[0]) begin
        record_found[loaded_data[22:20]]  <= loaded_data[31];
        record_flags[loaded_data[22:20]]  <= loaded_data[30:24];
        record_length[loaded_data[22:20]] <= loaded_data[19:8];
        record_fetch[loaded_data[22:20]]  <= loaded_data[31] && (loaded_data[19:8] != '0);
        record_head[loaded_data[22:20]]   <= (loaded_data[19:8] > 12'd9) ? 4'd9 : loaded_data[11:8];
      end
      if (record_step[1])
        record_pages[record_link][29:0] <= loaded_data[29:0];
      if (record_step[2]) begin
        record_pages[record_link][39:30] <= loaded_data[9:0];
        record_free[record_link]         <= loaded_data[20:10];
      end
    end

    unique case (1'b1)
      fill_state[FILL_COUNT_START]: begin
        count_residue <= total_words;
        count_more    <= (total_words > 16'(REPLY_DATA_WORDS));
      end

      fill_state[FILL_COUNT]: begin
        count_residue <= count_residue - 16'(REPLY_DATA_WORDS);
        count_more    <= (count_residue > 16'(2 * REPLY_DATA_WORDS));
      end

      fill_state[FILL_SLOT_WAIT]: begin
        slot_words <= remaining_above ? 9'(REPLY_DATA_WORDS) : remaining[8:0];
        slot_bytes <= remaining_above ? 16'(4 * DATAGRAM_WORDS)
                                      : 16'(4 * REPLY_HEADER_WORDS) + {5'b0, remaining[8:0], 2'b00};
      end

      fill_state[FILL_LINK]: begin
        link_found       <= record_found[link_index];
        link_fetch       <= record_fetch[link_index];
        rob_size         <= (record_found[link_index] ? {1'b0, record_length[link_index]} : '0)
                            + 13'(ROB_HEADER_WORDS);
        link_flags       <= record_flags[link_index];
        link_length      <= record_length[link_index];
        link_pages       <= record_pages[link_index];
        link_free        <= record_free[link_index];
        rod_version      <= '0;
        rod_source       <= '0;
        rod_run          <= '0;
        rod_bcid         <= '0;
        rod_trigger_type <= '0;
        rod_event_type   <= '0;
        burst_page       <= record_pages[link_index][PAGE_BITS-1:0];
      end

      fill_state[FILL_FETCH_WAIT]:
        if (read_valid) begin
          if (word_step[2]) rod_version      <= read_data;
          if (word_step[3]) rod_source       <= read_data;
          if (word_step[4]) rod_run          <= read_data;
          if (word_step[6]) rod_bcid         <= read_data;
          if (word_step[7]) rod_trigger_type <= read_data;
          if (word_step[8]) rod_event_type   <= read_data;
        end

      fill_state[FILL_DATA_CALC]: begin
        burst_limit     <= ({1'b0, room} < to_page_end) ? {1'b0, room} : to_page_end;
        to_fragment_end <= link_length - data_offset;
        burst_page      <= link_pages[PAGE_BITS * data_offset[LEN_BITS-2:OFFSET_BITS] +: PAGE_BITS];
      end

      fill_state[FILL_DATA_ISSUE]: begin
        burst_end  <= data_offset + LEN_BITS'(burst_words);
        last_burst <= ({2'b0, burst_words} == to_fragment_end);
      end

      default: ;
    endcase
  end

  // ==========================================================================
  // Frame buffer writes and slot bookkeeping
  // ==========================================================================
  // Writes take two stages. The first registers a one-hot pick of the word
  // and the address, and the second forms the word as an AND-OR of every
  // candidate, so the header words start from flip-flops.
  localparam int PICK_HEADER   = 0;     // slot header words 0 to 8
  localparam int PICK_ROB      = 9;     // ROB header words 0 to 14
  localparam int PICK_ROS      = 24;    // ROS header words 0 to 8
  localparam int PICK_ARGUMENT = 33;
  localparam int PICK_RAW      = 34;
  localparam int PICKS         = 35;

  // Bit 35 marks a ROB status word with its link in 34:32. This code marks
  // the reply header word that carries the reply status.
  localparam logic [3:0] MARK_STATUS = 4'b0001;

  logic [8:0]        fill_position;
  logic              write_valid;
  logic [9:0]        write_address;
  logic [31:0]       write_raw;
  logic [3:0]        write_marker;
  logic [31:0]       candidate [PICKS];
  logic [31:0]       write_word;

  // The slot header is counted from zero in the same position register, so
  // the first payload word lands at word 9.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_valid   <= 1'b0;
      buffer_write  <= '0;
      fill_position <= '0;
    end else begin
      write_valid  <= put_word || fill_state[FILL_SLOT_HEAD];
      buffer_write <= {write_valid && write_address[9], write_valid && !write_address[9]};
      if (fill_state[FILL_SLOT_WAIT])
        fill_position <= '0;
      else if (put_word || fill_state[FILL_SLOT_HEAD])
        fill_position <= fill_position + 1'b1;
    end

  wire header_word = fill_state[FILL_SLOT_HEAD];
  wire rob_word    = fill_state[FILL_ROB];
  wire ros_word    = fill_state[FILL_ROS];
  wire count_word  = fill_state[FILL_CLEAR_COUNT];

  always_ff @(posedge clk) begin
    write_raw     <= fill_state[FILL_DATA_WAIT] ? read_data : job_word.data;
    write_marker  <= (rob_word && word_step[6])       ? {1'b1, link_index}
                   : (header_word && header_step[4]) ? MARK_STATUS
                   :                                   4'b0;
    write_address <= {fill_slot, fill_position};
  end

  // One pick register per byte lane, each placed among its own 8 bits of
  // the word mux. A single copy fans out 32 ways and was routed across the
  // assembler on the card.
  logic [3:0][PICKS-1:0] write_pick_lane;

  for (genvar lane = 0; lane < 4; lane++) begin : g_pick_lane
    (* keep *)
    always_ff @(posedge clk)
      write_pick_lane[lane] <= {!(header_word || rob_word || ros_word || count_word),
                                count_word,
                                {9{ros_word}} & word_step[8:0],
                                {15{rob_word}} & word_step,
                                {9{header_word}} & header_step};
  end

  // candidate words
  always_comb begin
    candidate[PICK_HEADER + 0]  = destination_port;
    candidate[PICK_HEADER + 1]  = destination_mac;
    candidate[PICK_HEADER + 2]  = destination_ip;
    candidate[PICK_HEADER + 3]  = {9'b0, request_word[22:16], slot_bytes};
    candidate[PICK_HEADER + 4]  = {request_word[31:24], job_status, request_word[15:8],
                                   request_word[7:0] | SRV_REPLY_BIT};
    candidate[PICK_HEADER + 5]  = address_field;
    candidate[PICK_HEADER + 6]  = extended_field;
    candidate[PICK_HEADER + 7]  = {datagram_index, datagram_count};
    candidate[PICK_HEADER + 8]  = {16'b0, total_words};

    candidate[PICK_ROB + 0]     = ROB_MARKER;
    candidate[PICK_ROB + 1]     = 32'(rob_size);
    candidate[PICK_ROB + 2]     = 32'(ROB_HEADER_WORDS);
    candidate[PICK_ROB + 3]     = rod_version;
    candidate[PICK_ROB + 4]     = rod_source;
    candidate[PICK_ROB + 5]     = 32'd2;
    candidate[PICK_ROB + 6]     = fragment_status;
    candidate[PICK_ROB + 7]     = {5'b0, link_free, 5'b0, link_index, 8'h00};
    candidate[PICK_ROB + 8]     = 32'(ROB_HEADER_WORDS);
    candidate[PICK_ROB + 9]     = 32'd5;
    candidate[PICK_ROB + 10]    = job_argument;
    candidate[PICK_ROB + 11]    = rod_bcid;
    candidate[PICK_ROB + 12]    = rod_trigger_type;
    candidate[PICK_ROB + 13]    = rod_event_type;
    candidate[PICK_ROB + 14]    = rod_run;

    candidate[PICK_ROS + 0]     = ROS_MARKER;
    candidate[PICK_ROS + 1]     = {16'b0, total_words};
    candidate[PICK_ROS + 2]     = 32'(ROS_HEADER_WORDS);
    candidate[PICK_ROS + 3]     = ROS_FORMAT_VERSION;
    candidate[PICK_ROS + 4]     = card_id;
    candidate[PICK_ROS + 5]     = 32'd1;
    candidate[PICK_ROS + 6]     = {26'b0, ~record_found};
    candidate[PICK_ROS + 7]     = 32'd6;
    candidate[PICK_ROS + 8]     = job_argument;

    candidate[PICK_ARGUMENT]    = job_argument;
    candidate[PICK_RAW]         = write_raw;
  end

  always_comb begin
    write_word = '0;
    for (int lane = 0; lane < 4; lane++)
      for (int pick = 0; pick < PICKS; pick++)
        write_word[lane*8 +: 8] = write_word[lane*8 +: 8]
                                | ({8{write_pick_lane[lane][pick]}} & candidate[pick][lane*8 +: 8]);
  end

  always_ff @(posedge clk) begin
    buffer_write_address <= write_address[8:0];
    buffer_write_data    <= {write_marker, write_word};
  end

  // One block RAM per slot, each read straight into its own register, so no
  // slot pick sits between a block RAM output and a flip-flop. A slot is
  // never written while it is read out, so synthesis is told to leave out
  // its read-during-write bypass, which would put a mux on the RAM output.
  logic [1:0][35:0] buffer_read_data;
  logic [8:0]       send_index;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_buffer
    (* no_rw_check *) logic [35:0] words [512];

    always_ff @(posedge clk)
      if (buffer_write[slot])
        words[buffer_write_address] <= buffer_write_data;

    always_ff @(posedge clk)
      buffer_read_data[slot] <= words[send_index];
  end

  // Simulation check only. The four-state flow elaborates the RTL in yosys
  // without the SYNTHESIS define, and yosys has no $error task.
`ifdef VERILATOR
  always_ff @(posedge clk)
    if (send_active && buffer_write[send_slot])
      $error("frame buffer slot %0d written while it is read out", send_slot);
`endif

  logic send_done;
  logic send_last_slot;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      finished_slot <= 1'b0;
      finished_job  <= 1'b0;
    end else begin
      finished_slot <= finish_slot;
      finished_job  <= finish_job || fill_state[FILL_SLOT_HEAD];
    end
  wire  other_slot = !fill_slot;

  // datagram of each ROB status word of the job
  always_ff @(posedge clk)
    if (put_word && fill_state[FILL_ROB] && word_step[6])
      status_datagram[link_index] <= datagram_index[5:0];

  // Where the status word of the current link waits, looked up and compared
  // in two registered steps. A data word of a link comes more than 20 cycles
  // after its status word is written and at least nine cycles after a slot
  // change, and a slot
  // that starts to leave in the cycle of a bad word still takes its patch,
  // because its status word is read out 15 cycles later at the earliest.
  logic status_in_fill;
  logic status_waiting;

  logic [5:0] link_status_datagram;
  logic [5:0] link_status_next;

  always_ff @(posedge clk) begin
    link_status_datagram <= status_datagram[link_index];
    link_status_next     <= status_datagram[link_index] + 1'b1;
    status_in_fill <= (link_status_datagram == datagram_index[5:0]);
    status_waiting <= (link_status_next == datagram_index[5:0])
                      && slot_full[other_slot] && (slot_toggle[other_slot] == job_toggle)
                      && !(send_active && send_slot == other_slot);
  end

  wire data_parity = read_valid && read_parity && fill_state[FILL_DATA_WAIT];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill_slot     <= 1'b0;
      slot_full     <= '0;
      slot_length   <= '0;
      slot_last     <= '0;
      slot_token    <= '0;
      slot_toggle    <= '0;
      slot_parity[0] <= '0;
      slot_parity[1] <= '0;
      slot_late      <= '0;
      job_late       <= 1'b0;
      token_pending <= 1'b0;
      token         <= '0;
    end else begin
      if (fill_state[FILL_COUNT_START])
        job_late <= 1'b0;

      if (fill_state[FILL_SLOT_HEAD] && header_step[0]) begin
        slot_parity[fill_slot] <= '0;
        slot_toggle[fill_slot] <= job_toggle;
        slot_late[fill_slot]   <= job_late;
      end

      // A parity error in a data word patches the status word of its link
      // while that word waits in an unsent slot. Once the datagram holding
      // it has started to leave, the reply ends with status 5 instead.
      if (data_parity) begin
        if (status_in_fill)
          slot_parity[fill_slot][link_index] <= 1'b1;
        else if (status_waiting)
          slot_parity[other_slot][link_index] <= 1'b1;
        else begin
          job_late             <= 1'b1;
          slot_late[fill_slot] <= 1'b1;
        end
      end

      // a slot is closed one cycle after its last word, which is never
      // followed at once by a word of the next slot
      if (finished_slot) begin
        slot_full[fill_slot]   <= 1'b1;
        slot_length[fill_slot] <= 9'(SLOT_HEADER_WORDS) + slot_words;
        slot_last[fill_slot]   <= finished_job;
        slot_token[fill_slot]  <= (job_kind == JOB_FRAGMENT || job_kind == JOB_EVENT)
                                  ? job_mask : 6'b0;
        fill_slot              <= !fill_slot;
      end

      if (send_done) begin
        slot_full[send_slot] <= 1'b0;
        if (send_last_slot && !abort_active) begin
          token_pending <= 1'b1;
          token         <= slot_token[send_slot];
        end
      end

      if (token_valid && token_ready)
        token_pending <= 1'b0;

      // abort drops every slot not yet on its way to the MAC
      if (fill_state[FILL_ABORT_END] || (fill_state[FILL_IDLE] && abort_active)) begin
        for (int slot = 0; slot < 2; slot++)
          if (!(send_active && send_slot == 1'(slot)))
            slot_full[slot] <= 1'b0;
        fill_slot     <= send_active ? !send_slot : send_slot;
        token_pending <= 1'b0;
      end
    end

  assign token_valid = token_pending;

  // ==========================================================================
  // Late parity reports
  // ==========================================================================
  // The first late bad word of each link in a job is reported to the error
  // log with the job's level-1 ID and the word's index in its ROD fragment.
  logic [5:0]          late_reported;
  logic [LEN_BITS-1:0] data_index;
  logic                late_word;
  logic                late_report;

  // index of the next data word of the burst
  always_ff @(posedge clk)
    if (fill_state[FILL_DATA_ISSUE])   data_index <= data_offset;
    else if (read_valid && burst_open) data_index <= data_index + 1'b1;

  assign late_word   = data_parity && !status_in_fill && !status_waiting;
  assign late_report = late_word && !late_reported[link_index];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      late_reported <= '0;
      late_parity   <= 1'b0;
    end else begin
      late_parity <= late_report;
      if (fill_state[FILL_COUNT_START]) late_reported <= '0;
      else if (late_word)               late_reported[link_index] <= 1'b1;
    end

  always_ff @(posedge clk)
    if (late_report) begin
      late_parity_link   <= link_index;
      late_parity_id     <= job_argument;
      late_parity_offset <= 11'(data_index);
    end

  // ==========================================================================
  // Datagram output
  // ==========================================================================
  // A frame buffer read passes three registers (block RAM output, a stage per
  // slot and the patched word) before the output queue. A read is issued while
  // fewer than five words are in the stages and the queue, which keeps a
  // datagram gapless without looking at this cycle's pop, so tx_ready stays
  // off the read address.
  logic [8:0]  send_left;
  logic        send_at_end;
  logic [2:0]  pipe_count;
  logic        read_stage_valid;
  logic        read_stage_first;
  logic        read_stage_last;
  logic        stage_valid;
  logic        stage_first;
  logic        stage_last;
  logic        pick_valid;
  logic        pick_first;
  logic        pick_last;
  logic [31:0] pick_data;
  logic [1:0][35:0] stage_read_data;
  logic [35:0] stage_word;
  logic [31:0] stage_data;
  logic        issue_read;
  msg_word_t   out_queue [8];
  logic [2:0]  out_count;
  logic [2:0]  out_head;
  logic [2:0]  out_tail;
  logic        out_pop;
  logic        send_issued_all;

  assign out_pop        = tx_valid && tx_ready;
  assign send_done      = out_pop && tx_word.last;
  assign send_last_slot = slot_last[send_slot];
  assign issue_read     = send_active && !send_issued_all && (pipe_count < 3'd5);

  // Both slots are staged, and the slot is picked after the stage. The slot
  // does not change while its words are in the stages.
  always_ff @(posedge clk)
    stage_read_data <= buffer_read_data;

  assign stage_word = stage_read_data[send_slot];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      send_active      <= 1'b0;
      send_slot        <= 1'b0;
      send_index       <= '0;
      send_left        <= '0;
      send_at_end      <= 1'b0;
      send_issued_all  <= 1'b0;
      pipe_count       <= '0;
      read_stage_valid <= 1'b0;
      read_stage_first <= 1'b0;
      read_stage_last  <= 1'b0;
      stage_valid      <= 1'b0;
      stage_first      <= 1'b0;
      stage_last       <= 1'b0;
      pick_valid       <= 1'b0;
      datagram_sent    <= 1'b0;
    end else begin
      datagram_sent    <= send_done;
      read_stage_valid <= issue_read;
      stage_valid      <= read_stage_valid;
      stage_first      <= read_stage_first;
      stage_last       <= read_stage_last;
      pick_valid       <= stage_valid;
      pipe_count       <= pipe_count + 3'(issue_read) - 3'(out_pop);
      if (issue_read) begin
        read_stage_first <= (send_index == '0);
        read_stage_last  <= send_at_end;
        send_index       <= send_index + 1'b1;
        send_left        <= send_left - 1'b1;
        send_at_end      <= (send_left == 9'd1);
        if (send_at_end)
          send_issued_all <= 1'b1;
      end
      if (send_done) begin
        send_active <= 1'b0;
        send_slot   <= !send_slot;
      end else if (!send_active && slot_full[send_slot]
                   && !(slot_last[send_slot] && token_pending)) begin
        send_active     <= 1'b1;
        send_index      <= '0;
        send_left       <= slot_length[send_slot] - 1'b1;
        send_at_end     <= (slot_length[send_slot] == 9'd1);
        send_issued_all <= 1'b0;
      end
    end

  // patch the status words
  always_comb begin
    stage_data = stage_word[31:0];
    if (stage_word[35] && slot_parity[send_slot][stage_word[34:32]])
      stage_data[24] = 1'b1;
    if (stage_word[35:32] == MARK_STATUS && slot_last[send_slot] && slot_late[send_slot])
      stage_data[23:16] = REPLY_PARITY;
  end

  always_ff @(posedge clk) begin
    pick_first <= stage_first;
    pick_last  <= stage_last;
    pick_data  <= stage_data;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_count <= '0;
      out_head  <= '0;
      out_tail  <= '0;
    end else begin
      if (pick_valid) out_tail <= out_tail + 1'b1;
      if (out_pop)    out_head <= out_head + 1'b1;
      case ({pick_valid, out_pop})
        2'b10: out_count <= out_count + 1'b1;
        2'b01: out_count <= out_count - 1'b1;
        default: ;
      endcase
    end

  always_ff @(posedge clk)
    if (pick_valid)
      out_queue[out_tail] <= {pick_first, pick_last, 2'b0, pick_data};

  assign tx_valid = (out_count != '0);
  assign tx_word  = out_queue[out_head];

  // ==========================================================================
  // Idle report
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst)
      idle <= 1'b1;
    else
      idle <= fill_state[FILL_IDLE] && (slot_full == '0) && !send_active && !token_pending;

endmodule
