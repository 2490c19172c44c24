// ============================================================================
// input_handler.sv : fragment checks, page allocation, insert gating
// ============================================================================
module input_handler
  import rob_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LINK = 0   // kept for the common port list of the link units
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                 clk,
  input  logic                 rst,
  input  rx_word_t             rx_word,
  input  logic                 rx_valid,
  output logic                 rx_ready,
  output wr_word_t             wr_word,
  output logic                 wr_valid,
  input  logic                 wr_ready,
  input  logic [15:0]          written_count,
  input  logic                 write_path_reset,
  output dir_insert_t          insert,
  output logic [3:0][9:0]      insert_pages,
  output logic                 insert_valid,
  input  logic                 insert_ready,
  input  logic [9:0]           free_page,
  input  logic                 free_valid,
  output logic                 buffer_full,
  output logic [10:0]          free_level,
  output logic [10:0]          open_pages,
  output logic                 init_done,
  output link_events_t         events
);

  localparam int QUEUE_LOG2 = 4;
  localparam int QUEUE_SIZE = 1 << QUEUE_LOG2;

  // An insert that waits this long is taken as a directory stall, not as
  // arbitration against lookups, which costs at most two cycles.
  localparam int STALL_CYCLES = 8;

  typedef struct packed {
    logic                               id_valid;
    logic [31:0]                        l1id;
    logic [LEN_BITS-1:0]                length;
    frag_flags_t                        flags;
    logic [1:0]                         last_page;
    logic [MAX_PAGES-1:0][PAGE_BITS-1:0] pages;
  } queue_entry_t;

  // ==========================================================================
  // Free-page FIFO
  // ==========================================================================
  // The block RAM output feeds one register and nothing else, because its
  // clock-to-out without the output register takes most of a cycle.
  (* no_rw_check *) logic [PAGE_BITS-1:0] free_memory [PAGES];
  logic [PAGE_BITS:0]   free_write_pointer;
  logic [PAGE_BITS:0]   free_read_pointer;
  logic [PAGE_BITS:0]   free_count;
  logic [PAGE_BITS:0]   refill_page;
  logic                 refilling;
  logic [PAGE_BITS-1:0] memory_page;
  logic                 memory_page_valid;
  logic [PAGE_BITS-1:0] next_page;
  logic                 next_page_valid;
  logic                 next_page_load;
  logic                 page_take;
  logic                 free_write;
  logic [PAGE_BITS-1:0] free_write_page;
  logic                 free_fetch;

  // the refill writes every page, so a page returned meanwhile is dropped
  assign free_write      = free_valid || refilling;
  assign free_write_page = refilling ? refill_page[PAGE_BITS-1:0] : free_page;
  assign next_page_load  = memory_page_valid && (!next_page_valid || page_take);
  assign free_fetch      = (free_write_pointer != free_read_pointer)
                           && (!memory_page_valid || next_page_load);

  always_ff @(posedge clk)
    if (free_write) free_memory[free_write_pointer[PAGE_BITS-1:0]] <= free_write_page;

  always_ff @(posedge clk)
    if (free_fetch) memory_page <= free_memory[free_read_pointer[PAGE_BITS-1:0]];

  always_ff @(posedge clk)
    if (next_page_load) next_page <= memory_page;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      free_write_pointer <= '0;
      free_read_pointer  <= '0;
      free_count         <= '0;
      refill_page        <= '0;
      refilling          <= 1'b1;
      memory_page_valid  <= 1'b0;
      next_page_valid    <= 1'b0;
      init_done          <= 1'b0;
    end else begin
      if (free_write) free_write_pointer <= free_write_pointer + 1'b1;
      if (free_fetch) free_read_pointer  <= free_read_pointer + 1'b1;

      if (free_fetch)          memory_page_valid <= 1'b1;
      else if (next_page_load) memory_page_valid <= 1'b0;

      if (next_page_load) next_page_valid <= 1'b1;
      else if (page_take) next_page_valid <= 1'b0;

      case ({free_write, page_take})
        2'b10:   free_count <= free_count + 1'b1;
        2'b01:   free_count <= free_count - 1'b1;
        default: free_count <= free_count;
      endcase

      if (refilling) begin
        refill_page <= refill_page + 1'b1;
        if (refill_page == (PAGE_BITS+1)'(PAGES - 1)) refilling <= 1'b0;
      end

      if (!refilling) init_done <= 1'b1;
    end

  assign free_level = free_count;

  // ==========================================================================
  // Write buffer, two words
  // ==========================================================================
  // Slots are loaded in turn and never shifted, so a slot's clock enable
  // depends on the push alone.
  wr_word_t   write_buffer [2];
  logic [1:0] write_count, write_next;
  logic       write_in_slot;
  logic       write_out_slot;
  logic       write_push;
  wr_word_t   write_push_word;
  logic       write_pop;
  logic       write_room;

  wr_word_t   second_word;

  assign write_next  = write_count + {1'b0, write_push} - {1'b0, write_pop};
  assign wr_word     = write_buffer[write_out_slot];
  assign second_word = write_buffer[!write_out_slot];
  assign write_pop   = wr_valid && wr_ready;

  always_ff @(posedge clk) begin
    if (write_push && !write_in_slot) write_buffer[0] <= write_push_word;
    if (write_push &&  write_in_slot) write_buffer[1] <= write_push_word;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_count    <= '0;
      wr_valid       <= 1'b0;
      write_room     <= 1'b1;
      write_in_slot  <= 1'b0;
      write_out_slot <= 1'b0;
    end else begin
      write_count <= write_next;
      wr_valid    <= write_next != 2'd0;
      write_room  <= write_next != 2'd2;
      if (write_push) write_in_slot  <= !write_in_slot;
      if (write_pop)  write_out_slot <= !write_out_slot;
    end

  // ==========================================================================
  // Fragment state
  // ==========================================================================
  logic                 open;
  logic [LEN_BITS-1:0]  received;
  logic                 need_page;
  logic                 beyond;
  logic [PAGE_BITS-1:0] current_page;
  logic [MAX_PAGES-1:0][PAGE_BITS-1:0] pages;
  logic [1:0]           last_page;

  logic                 held_valid;
  logic [PAGE_BITS-1:0] held_page;
  logic [OFFSET_BITS-1:0] held_offset;
  logic [31:0]          held_data;

  logic                 marker_bad;
  logic                 size_valid;
  logic [LEN_BITS-1:0]  header_length;
  logic [LEN_BITS-1:0]  status_index;
  logic [LEN_BITS-1:0]  data_index;
  logic                 past_length;
  logic                 id_seen;
  logic [31:0]          l1id;
  logic [31:0]          status_elements;
  logic [31:0]          data_elements;
  logic                 trailer_captured;
  logic                 trailer_bad;
  logic [LEN_BITS:0]    trailer_expected;
  logic                 open_lost;
  logic                 walking;
  logic                 walk_done;

  // ==========================================================================
  // Insert queue state
  // ==========================================================================
  localparam int ENTRY_BITS   = $bits(queue_entry_t);
  localparam int QUEUE_GROUPS = 3;
  localparam int GROUP_BITS   = 32;

  logic [QUEUE_LOG2:0]     queue_write_pointer;
  logic [QUEUE_LOG2:0]     queue_read_pointer;
  logic [QUEUE_LOG2:0]     queue_level;
  logic [QUEUE_LOG2:0]     queue_stored;
  logic                    queue_full;
  logic [QUEUE_SIZE-1:0]   queue_lost;
  logic [QUEUE_LOG2:0]     release_count;
  logic [15:0]             head_sequence;
  logic                    queue_push;
  queue_entry_t            queue_push_entry;

  assign queue_full  = queue_level[QUEUE_LOG2];

  // ==========================================================================
  // Acceptance
  // ==========================================================================
  logic is_data, is_bof, is_end;
  logic store_word, close_fragment, open_fragment, accept;

  assign is_data = (rx_word.tag == RX_DATA);
  assign is_bof  = (rx_word.tag == RX_BOF);
  assign is_end  = (rx_word.tag == RX_EOF) || (rx_word.tag == RX_EOF_CRC)
                   || (rx_word.tag == RX_ABORT);

  always_comb begin
    rx_ready = 1'b0;
    if (init_done && !write_path_reset && !walking) begin
      if (is_bof)
        rx_ready = next_page_valid && (!open || (write_room && !queue_full));
      else if (is_data)
        rx_ready = !open || received[LEN_BITS-1]
                   || (write_room && (!need_page || next_page_valid));
      else if (is_end)
        rx_ready = !open || (write_room && !queue_full);
      else
        rx_ready = 1'b1;
    end
  end

  // The kept terms are decided beside rx_ready, so each enable is one gate
  // behind the handshake.
  (* keep *) logic close_if_accepted;
  (* keep *) logic push_if_accepted;

  assign close_if_accepted = open && (is_end || is_bof);
  assign push_if_accepted  = open && (is_end || is_bof
                                      || (is_data && !received[LEN_BITS-1] && held_valid));

  assign accept         = rx_valid && rx_ready;
  assign store_word     = accept && is_data && open && !received[LEN_BITS-1];
  assign close_fragment = accept && close_if_accepted;
  assign open_fragment  = accept && is_bof;
  assign page_take      = open_fragment || (store_word && need_page);

  // ==========================================================================
  // Closing flags
  // ==========================================================================
  frag_flags_t close_flags;
  logic        length_known;

  assign length_known = !marker_bad && size_valid;

  always_comb begin
    close_flags                 = '0;
    close_flags.write_lost      = open_lost;
    close_flags.header_error    = !length_known;
    close_flags.overrun         = beyond || (length_known && past_length);
    close_flags.missing_trailer = is_bof || (length_known && (received < header_length));
    close_flags.length_mismatch = length_known && (received == header_length)
                                  && !past_length && !beyond && trailer_bad;
    close_flags.link_error      = (rx_word.tag == RX_EOF_CRC) || (rx_word.tag == RX_ABORT);
  end

  always_comb begin
    queue_push_entry           = '0;
    queue_push_entry.id_valid  = id_seen;
    queue_push_entry.l1id      = id_seen ? l1id : 32'd0;
    queue_push_entry.length    = received;
    queue_push_entry.flags     = close_flags;
    queue_push_entry.last_page = last_page;
    queue_push_entry.pages     = pages;
  end

  // ==========================================================================
  // Write stream words
  // ==========================================================================
  logic [PAGE_BITS-1:0] store_page;

  assign store_page = need_page ? next_page : current_page;
  assign queue_push = close_fragment;
  assign write_push = accept && push_if_accepted;

  // A push without a held word is an empty fragment closing, so the held
  // flag selects the fields and the close only sets last.
  always_comb begin
    write_push_word      = '0;
    write_push_word.last = close_fragment;
    if (held_valid) begin
      write_push_word.page   = held_page;
      write_push_word.offset = held_offset;
      write_push_word.data   = held_data;
    end else
      write_push_word.page   = pages[0];
  end

  // ==========================================================================
  // Fragment tracking
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      open             <= 1'b0;
      received         <= '0;
      need_page        <= 1'b0;
      beyond           <= 1'b0;
      held_valid       <= 1'b0;
      marker_bad       <= 1'b0;
      size_valid       <= 1'b0;
      past_length      <= 1'b0;
      id_seen          <= 1'b0;
      trailer_captured <= 1'b0;
      trailer_bad      <= 1'b0;
      open_lost        <= 1'b0;
      last_page        <= '0;
    end else begin
      trailer_captured <= 1'b0;

      // data word
      if (accept && is_data && open) begin
        if (received[LEN_BITS-1])
          beyond <= 1'b1;
        else begin
          received   <= received + 1'b1;
          need_page  <= (received[OFFSET_BITS-1:0] == '1)
                        && (received[LEN_BITS-1:OFFSET_BITS] != 3'(MAX_PAGES - 1));
          held_valid <= 1'b1;
          if (need_page) last_page <= received[OFFSET_BITS+1:OFFSET_BITS];
        end

        if (received == 0) marker_bad <= (rx_word.data != ROD_MARKER);
        if (received == 1)
          size_valid <= (rx_word.data[15:0] == 16'(ROD_HEADER_WORDS))
                        && (rx_word.data[31:16] >= 16'(ROD_MIN_WORDS))
                        && (rx_word.data[31:16] <= 16'(MAX_WORDS));
        if (received == 5) id_seen <= 1'b1;
        if (size_valid && received == data_index) trailer_captured <= 1'b1;
        if (size_valid && received == header_length) past_length <= 1'b1;
      end

      if (trailer_captured)
        trailer_bad <= (status_elements[31:LEN_BITS] != 0) || (data_elements[31:LEN_BITS] != 0)
                       || (trailer_expected != (LEN_BITS+1)'(data_elements[LEN_BITS-1:0]));

      // close, then open again on a BOF
      if (close_fragment) begin
        open       <= 1'b0;
        held_valid <= 1'b0;
      end

      if (open_fragment) begin
        open        <= 1'b1;
        received    <= '0;
        need_page   <= 1'b0;
        beyond      <= 1'b0;
        held_valid  <= 1'b0;
        marker_bad  <= 1'b0;
        size_valid  <= 1'b0;
        past_length <= 1'b0;
        id_seen     <= 1'b0;
        trailer_bad <= 1'b0;
        open_lost   <= 1'b0;
        last_page   <= '0;
      end

      if (write_path_reset && open) open_lost <= 1'b1;
    end

  // The data count that the trailer must hold is taken from the status count
  // one cycle later, which is always before the trailer is checked, so the
  // check is a compare without an adder. The sum wraps at 2^13 as before.
  always_ff @(posedge clk)
    trailer_expected <= (LEN_BITS+1)'(header_length) - (LEN_BITS+1)'(ROD_MIN_WORDS)
                        - (LEN_BITS+1)'(status_elements[LEN_BITS-1:0]);

  // payload registers, no reset needed
  always_ff @(posedge clk) begin
    if (store_word) begin
      held_page   <= store_page;
      held_offset <= received[OFFSET_BITS-1:0];
      held_data   <= rx_word.data;
      if (need_page) begin
        current_page <= next_page;
        pages[received[OFFSET_BITS+1:OFFSET_BITS]] <= next_page;
      end
    end

    // Header and trailer fields follow the receive word for as long as the
    // count stands at their index, so their enables leave out the
    // handshake. The count moves only when a data word at that index is
    // taken, which makes that word the last one captured.
    if (received == 1) begin
      header_length <= rx_word.data[16 +: LEN_BITS];
      status_index  <= rx_word.data[16 +: LEN_BITS] - LEN_BITS'(3);
      data_index    <= rx_word.data[16 +: LEN_BITS] - LEN_BITS'(2);
    end
    if (received == 5) l1id <= rx_word.data;
    if (received == status_index) status_elements <= rx_word.data;
    if (received == data_index)   data_elements   <= rx_word.data;

    if (open_fragment) begin
      current_page <= next_page;
      pages        <= '0;
      pages[0]     <= next_page;
    end
  end

  // ==========================================================================
  // Insert queue
  // ==========================================================================
  // queue_level counts fragments closed and not released, and gives the
  // full flag and the walk. queue_stored counts those written to the queue
  // RAM, one cycle after the close, and not released.
  logic                  head_written;
  logic                  head_release;
  logic                  head_loaded;
  logic [15:0]           head_distance;
  logic [ENTRY_BITS-1:0] head_bits;
  queue_entry_t          head_entry;
  logic                  queue_push_stage;

  // Fragment k is written once written_count - k, modulo 2^16, is below 2^15.
  // The compare is registered, so it is ignored for one cycle after
  // head_sequence moves. A fragment that was open at a write-path reset is
  // already flagged lost and goes without waiting, but it keeps its number
  // for the new count.
  logic sequence_moved;

  assign head_distance = written_count - head_sequence;
  assign head_entry    = queue_entry_t'(head_bits);
  assign head_loaded   = queue_group[0].loaded;
  assign queue_push_stage = queue_group[0].push;

  // A loaded head implies a free insert port, since loading waits for it.
  assign head_release  = head_loaded && !write_path_reset && !walking
                         && (release_count != 0 || head_entry.flags.write_lost
                             || (head_written && !sequence_moved));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_written   <= 1'b0;
      sequence_moved <= 1'b1;
    end else begin
      head_written   <= !head_distance[15];
      sequence_moved <= walk_done || (head_release && release_count == 0);
    end

  // Queue RAM groups
  // The queue RAM is split into three column groups. Each has its own
  // registered write enable, write slot and write data, and its own copy of
  // the head-loaded flag for the load enable of its head register, to keep
  // the close and load nets short. The keep attribute sits on the processes,
  // because read_slang does not carry it from the declarations.
  for (genvar g = 0; g < QUEUE_GROUPS; g++) begin : queue_group
    localparam int LOW   = g * GROUP_BITS;
    localparam int WIDTH = (ENTRY_BITS - LOW < GROUP_BITS) ? ENTRY_BITS - LOW : GROUP_BITS;

    logic [WIDTH-1:0]      memory [QUEUE_SIZE];
    logic                  push;
    logic [QUEUE_LOG2-1:0] push_slot;
    logic [WIDTH-1:0]      push_data;
    logic                  loaded;
    logic                  load;
    logic [WIDTH-1:0]      head;

    assign load = !loaded && (queue_stored != 0) && (!insert_valid || insert_ready);

    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        push   <= 1'b0;
        loaded <= 1'b0;
      end else begin
        push <= queue_push;
        if (load)              loaded <= 1'b1;
        else if (head_release) loaded <= 1'b0;
      end

    (* keep *)
    always_ff @(posedge clk)
      push_slot <= queue_write_pointer[QUEUE_LOG2-1:0];

    always_ff @(posedge clk)
      push_data <= queue_push_entry[LOW +: WIDTH];

    always_ff @(posedge clk)
      if (push) memory[push_slot] <= push_data;

    always_ff @(posedge clk)
      if (load) head <= memory[queue_read_pointer[QUEUE_LOG2-1:0]];

    assign head_bits[LOW +: WIDTH] = head;
  end

  // Every fragment queued at a write-path reset is released without waiting.
  // Those still unconfirmed by the frozen count, and those whose last word has
  // not yet left the write buffer, are marked lost. The numbering restarts
  // behind the last words still in the buffer, which the new count will see.
  // The figures are taken in the pulse cycle, and the queue is then walked
  // one slot per cycle while it stands still, which costs 17 cycles per reset
  // and saves sixteen sets of comparators.
  logic [1:0]            buffered_last;
  logic [1:0]            buffered_now;
  logic [QUEUE_LOG2:0]   confirmed;
  logic [QUEUE_LOG2+1:0] confirmed_end;
  logic [QUEUE_LOG2:0]   buffered_from;

  assign buffered_now = ((write_count != 0) && wr_word.last ? 2'd1 : 2'd0)
                      + ((write_count == 2) && second_word.last ? 2'd1 : 2'd0);

  always_ff @(posedge clk)
    if (write_path_reset) begin
      buffered_last <= buffered_now;
      buffered_from <= queue_level - (QUEUE_LOG2+1)'(buffered_now);
      confirmed     <= head_distance[15] ? '0
                     : (head_distance >= 16'(QUEUE_SIZE)) ? (QUEUE_LOG2+1)'(QUEUE_SIZE)
                     : head_distance[QUEUE_LOG2:0] + 1'b1;
    end

  // Walk thresholds
  // confirmed_end is valid from the second walk step, because release_count
  // and confirmed stand still from the pulse. The first step can decide only
  // with release_count at zero, where the threshold is confirmed alone.
  always_ff @(posedge clk)
    confirmed_end <= (QUEUE_LOG2+2)'(release_count) + (QUEUE_LOG2+2)'(confirmed);

  logic [QUEUE_LOG2:0]   walk_position;
  logic [QUEUE_LOG2-1:0] walk_slot;
  logic                  walk_decide;
  logic                  walk_lost;

  assign walk_done   = walking && (walk_position == (QUEUE_LOG2+1)'(QUEUE_SIZE - 1));
  assign walk_slot   = queue_read_pointer[QUEUE_LOG2-1:0] + walk_position[QUEUE_LOG2-1:0];
  assign walk_decide = (walk_position < queue_level) && (walk_position >= release_count);
  assign walk_lost   = ((walk_position == 0) ? (confirmed == 0)
                                               : ((QUEUE_LOG2+2)'(walk_position) >= confirmed_end))
                       || (walk_position >= buffered_from);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_level         <= '0;
      queue_stored        <= '0;
      queue_lost          <= '0;
      release_count       <= '0;
      head_sequence       <= 16'd1;
      walking             <= 1'b0;
      walk_position       <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 1'b1;
        queue_lost[queue_write_pointer[QUEUE_LOG2-1:0]] <= 1'b0;
      end

      queue_level  <= queue_level + {{QUEUE_LOG2{1'b0}}, queue_push}
                                  - {{QUEUE_LOG2{1'b0}}, head_release};
      queue_stored <= queue_stored + {{QUEUE_LOG2{1'b0}}, queue_push_stage}
                                   - {{QUEUE_LOG2{1'b0}}, head_release};

      if (head_release) begin
        queue_read_pointer <= queue_read_pointer + 1'b1;
        if (release_count != 0) release_count <= release_count - 1'b1;
        else                    head_sequence <= head_sequence + 1'b1;
      end

      if (walking) begin
        if (walk_decide) queue_lost[walk_slot] <= walk_lost;
        walk_position <= walk_position + 1'b1;
        if (walk_done) begin
          walking       <= 1'b0;
          release_count <= queue_level;
          head_sequence <= 16'd1 + 16'(buffered_last);
        end
      end
      if (write_path_reset) begin
        walking       <= 1'b1;
        walk_position <= '0;
      end
    end

  // ==========================================================================
  // Insert output
  // ==========================================================================
  // The head registers drive the insert port. They change only while no
  // insert is offered, and the lost flag is taken at release, because a walk
  // can mark a head that is already loaded.
  logic insert_lost;

  always_ff @(posedge clk or posedge rst)
    if (rst) insert_valid <= 1'b0;
    else if (head_release) insert_valid <= 1'b1;
    else if (insert_ready) insert_valid <= 1'b0;

  always_ff @(posedge clk)
    if (head_release)
      insert_lost <= head_entry.flags.write_lost
                     || queue_lost[queue_read_pointer[QUEUE_LOG2-1:0]];

  always_comb begin
    insert.id_valid         = head_entry.id_valid;
    insert.l1id             = head_entry.l1id;
    insert.head_page        = head_entry.pages[0];
    insert.length           = head_entry.length;
    insert.flags            = head_entry.flags;
    insert.flags.write_lost = insert_lost;
  end

  assign insert_pages = head_entry.pages;

  // ==========================================================================
  // Page accounting
  // ==========================================================================
  logic [1:0] insert_last_page;

  assign insert_last_page = head_entry.last_page;

  always_ff @(posedge clk or posedge rst)
    if (rst) open_pages <= '0;
    else open_pages <= open_pages + {10'd0, page_take}
                       - ((insert_valid && insert_ready) ? 11'(insert_last_page) + 11'd1 : 11'd0);

  // ==========================================================================
  // Buffer state and events
  // ==========================================================================
  logic [3:0] stall_cycles;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stall_cycles <= '0;
      buffer_full  <= 1'b1;
      events       <= '0;
    end else begin
      if (insert_valid && !insert_ready)
        stall_cycles <= (stall_cycles == 4'(STALL_CYCLES)) ? stall_cycles : stall_cycles + 1'b1;
      else
        stall_cycles <= '0;

      buffer_full <= !init_done || !next_page_valid || queue_full
                     || (stall_cycles == 4'(STALL_CYCLES));

      events                 <= '0;
      events.fragment        <= close_fragment;
      events.word            <= store_word;
      events.overrun         <= close_fragment && close_flags.overrun;
      events.missing_trailer <= close_fragment && close_flags.missing_trailer;
      events.header_error    <= close_fragment && close_flags.header_error;
      events.length_mismatch <= close_fragment && close_flags.length_mismatch;
      events.orphan          <= close_fragment && !id_seen;
      events.insert_stall    <= insert_valid && !insert_ready;
    end

endmodule
