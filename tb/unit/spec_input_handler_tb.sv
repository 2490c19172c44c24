// ============================================================================
// spec_input_handler_tb.sv : input handler checks, pages and write stream
// ============================================================================
`timescale 1ns/1ps

module spec_input_handler_tb;
  import rob_pkg::*;

  // ==========================================================================
  // Clock, reset and device under test
  // ==========================================================================
  `define SPEC_HARNESS_CLOCK
  `include "spec_harness.svh"

  rx_word_t          rx_word;
  logic              rx_valid = 1'b0;
  logic              rx_ready;
  wr_word_t          wr_word;
  logic              wr_valid;
  logic              wr_ready = 1'b0;
  logic [15:0]       written_count = '0;
  logic              write_path_reset = 1'b0;
  dir_insert_t       insert;
  logic [3:0][9:0]   insert_pages;
  logic              insert_valid;
  logic              insert_ready = 1'b0;
  logic [9:0]        free_page = '0;
  logic              free_valid = 1'b0;
  logic              buffer_full;
  logic [10:0]       free_level;
  logic [10:0]       open_pages;
  logic              init_done;
  link_events_t      events;

  input_handler #(.LINK(0)) dut (.*);

  // ==========================================================================
  // Test bookkeeping
  // ==========================================================================
  localparam int RUN_LIMIT  = 30_000_000;
  localparam int WAIT_LIMIT = 2_000_000;
  localparam int INIT_MAX   = 8192;



  // ==========================================================================
  // Fragment records
  // ==========================================================================
  typedef enum int { END_EOF, END_EOF_CRC, END_ABORT, END_BOF } ending_e;

  localparam int LOST_NEVER = 0;
  localparam int LOST_MUST  = 1;
  localparam int LOST_MAY   = 2;

  class fragment;
    bit [31:0]   words[$];        // data words as sent
    ending_e     ending;
    int          stored;
    bit          id_valid;
    bit [31:0]   l1id;
    frag_flags_t flags;
    frag_flags_t care;            // flags whose value the rules fix
    int          npages;
    int          pages[4];
    int          seen_words;
    bit          last_seen;
    int          bof_cycle;       // -1 until the BOF is taken
    int          confirm_cycle;   // -1 until written_count covers it
    int          lost;
    bit          inserted;
    int          eof_offset;      // RX_EOF count minus the words sent
  endclass

  fragment sent[$];                // every fragment of the current run, in order
  int      rx_fragment;            // index of the fragment being sent
  int      wr_fragment;            // index of the fragment being written
  int      insert_fragment;        // index of the next fragment to insert

  // Expected flags follow the fragment checks. Checks on the header length
  // apply only to a readable header.
  function automatic void predict(fragment f);
    int        count = f.words.size();
    int        length;
    bit        readable;
    f.stored   = (count > MAX_WORDS) ? MAX_WORDS : count;
    f.npages   = (f.stored == 0) ? 1 : (f.stored + PAGE_WORDS - 1) / PAGE_WORDS;
    f.id_valid = count >= 6;
    f.l1id     = (count >= 6) ? f.words[5] : 32'h0;
    f.flags    = '0;
    f.care     = '1;

    length   = (count >= 2) ? int'(f.words[1][31:16]) : 0;
    readable = count >= 2 && f.words[0] == ROD_MARKER && f.words[1][15:0] == 16'd9 &&
               length >= 12 && length <= MAX_WORDS;

    f.flags.header_error = !readable;
    f.flags.link_error   = (f.ending == END_EOF_CRC || f.ending == END_ABORT);
    f.flags.overrun      = count > MAX_WORDS || (readable && count > length);
    if (readable) begin
      f.flags.missing_trailer = count < length || f.ending == END_BOF;
      if (count == length)
        f.flags.length_mismatch = (f.words[length - 3] + f.words[length - 2] + 32'd12) != 32'(length);
    end else if (f.ending == END_BOF) begin
      f.care.missing_trailer = 1'b0;
    end
  endfunction

  function automatic fragment new_fragment(bit [31:0] data[$], ending_e ending);
    fragment f = new;
    f.words         = data;
    f.ending        = ending;
    f.seen_words    = 0;
    f.last_seen     = 1'b0;
    f.bof_cycle     = -1;
    f.confirm_cycle = -1;
    f.lost          = LOST_NEVER;
    f.inserted      = 1'b0;
    f.eof_offset    = 0;
    foreach (f.pages[i]) f.pages[i] = -1;
    predict(f);
    return f;
  endfunction

  // A well-formed ROD fragment of the given length.
  function automatic void rod_words(int length, bit [31:0] l1id, output bit [31:0] data[$]);
    int status_count = (length > 12) ? int'($urandom_range(length - 12 > 3 ? 3 : length - 12, 0)) : 0;
    data = {};
    data.push_back(ROD_MARKER);
    data.push_back({16'(length), 16'd9});
    data.push_back(32'h0301_0000);
    data.push_back(32'h0051_0000 | 32'($urandom_range(255, 0)));
    data.push_back(32'd4711);
    data.push_back(l1id);
    data.push_back($urandom());
    data.push_back($urandom());
    data.push_back($urandom());
    for (int i = 9; i < length - 3; i++) data.push_back($urandom());
    data.push_back(32'(status_count));
    data.push_back(32'(length - 12 - status_count));
    data.push_back(32'(9));
  endfunction

  // ==========================================================================
  // Receive words
  // ==========================================================================
  typedef struct {
    rx_word_t word;
    int       fragment_index;
    bit       opens;
  } rx_item_t;

  rx_item_t rx_queue[$];
  int       rx_gap_percent;

  task automatic send(fragment f);
    rx_item_t item;
    int       index = sent.size();
    sent.push_back(f);
    item.fragment_index = index;
    item.word.tag  = RX_BOF;
    item.word.data = 32'h0;
    item.opens     = 1'b1;
    rx_queue.push_back(item);
    item.opens     = 1'b0;
    foreach (f.words[i]) begin
      item.word.tag  = RX_DATA;
      item.word.data = f.words[i];
      rx_queue.push_back(item);
    end
    item.word.data = 32'(f.words.size() + f.eof_offset);
    case (f.ending)
      END_EOF:     begin item.word.tag = RX_EOF;     rx_queue.push_back(item); end
      END_EOF_CRC: begin item.word.tag = RX_EOF_CRC; rx_queue.push_back(item); end
      END_ABORT:   begin item.word.tag = RX_ABORT; item.word.data = 32'h0; rx_queue.push_back(item); end
      default:     ;
    endcase
  endtask

  task automatic send_stray(rx_tag_e tag);
    rx_item_t item;
    item.fragment_index = -1;
    item.opens          = 1'b0;
    item.word.tag       = tag;
    item.word.data      = $urandom();
    rx_queue.push_back(item);
  endtask

  task automatic send_rod(int length, bit [31:0] l1id, ending_e ending = END_EOF);
    bit [31:0] data[$];
    rod_words(length, l1id, data);
    send(new_fragment(data, ending));
  endtask

  // ==========================================================================
  // Write path, SRAM and directory stand-ins
  // ==========================================================================
  typedef enum int { PAGE_FREE, PAGE_OPEN, PAGE_HELD } page_state_e;

  page_state_e page_state[PAGES];
  int          held_list[$];
  int          write_fifo[$];         // per word: fragment index of a last word, else -1
  int          confirm_due[$];        // cycles at which the next counts reach the core
  int          confirm_fragment[$];
  bit [15:0]   count_drive;
  bit          sram_frozen;
  int          wr_ready_percent;
  int          insert_ready_percent;
  int          return_percent;
  int          write_reset_phase;
  int          held_count;
  int          insert_wait;
  int          event_count[8];      // fragment, word, overrun, missing trailer, header, mismatch, orphan, stall
  int          stall_cycles;

  function automatic int pages_in(page_state_e state);
    int n = 0;
    foreach (page_state[p]) if (page_state[p] == state) n++;
    return n;
  endfunction

  function automatic void flush_model();
    sent.delete();
    rx_queue.delete();
    rx_fragment      = -1;
    wr_fragment      = 0;
    insert_fragment  = 0;
    foreach (page_state[p]) page_state[p] = PAGE_FREE;
    held_list.delete();
    write_fifo.delete();
    confirm_due.delete();
    confirm_fragment.delete();
    count_drive      = '0;
    write_reset_phase = 0;
    held_count       = 0;
    insert_wait      = 0;
    stall_cycles     = 0;
    foreach (event_count[i]) event_count[i] = 0;
  endfunction

  // ==========================================================================
  // Drive on the falling edge
  // ==========================================================================
  bit rx_presenting;
  bit write_path_reset_previous;

  // In the pulse cycle every fragment that has begun and is not confirmed by
  // the held count must come back write-lost, and every confirmed one must not.
  function automatic void mark_lost();
    foreach (sent[i])
      if (!sent[i].inserted && sent[i].bof_cycle >= 0)
        sent[i].lost = (sent[i].confirm_cycle >= 0) ? LOST_NEVER : LOST_MUST;
  endfunction

  // ==========================================================================
  // Transfers offered on the first edge after the reset release
  // ==========================================================================
  bit         reset_before_edge;
  logic [2:0] first_offered;
  bit         first_edge_ready;

  always @(posedge clk) begin
    if (reset_before_edge && !rst) first_offered = {rx_valid, insert_ready, wr_ready};
    reset_before_edge = rst;
  end

  always @(negedge clk) begin
    // receive stream
    if (!rx_presenting && rx_queue.size() != 0 && !rst && $urandom_range(99, 0) >= rx_gap_percent)
      rx_presenting = 1'b1;
    rx_valid = rx_presenting;
    if (rx_presenting) rx_word = rx_queue[0].word;
    else rx_word = '{tag: RX_DATA, data: $urandom()};

    // write path reset: held, then one pulse with the old count, then zero
    write_path_reset = 1'b0;
    if (write_reset_phase == 1) begin
      mark_lost();
      write_path_reset = 1'b1;
    end else if (write_reset_phase == 0 && write_path_reset_previous) begin
      count_drive = '0;
    end
    write_path_reset_previous = write_path_reset;
    if (write_reset_phase > 0) write_reset_phase--;

    // write FIFO of 512 words, SRAM writing when not frozen
    wr_ready = !rst && write_fifo.size() < WR_FIFO_WORDS && $urandom_range(99, 0) < wr_ready_percent &&
               write_reset_phase == 0 && !write_path_reset || first_edge_ready;
    if (!sram_frozen && write_reset_phase == 0 && !write_path_reset && write_fifo.size() != 0 &&
        $urandom_range(3, 0) != 0) begin
      if (write_fifo[0] >= 0) begin
        confirm_due.push_back(cycle + int'($urandom_range(6, 3)));
        confirm_fragment.push_back(write_fifo[0]);
      end
      void'(write_fifo.pop_front());
    end
    while (write_reset_phase == 0 && !write_path_reset && confirm_due.size() != 0 && confirm_due[0] <= cycle) begin
      void'(confirm_due.pop_front());
      count_drive = count_drive + 16'd1;
      sent[confirm_fragment.pop_front()].confirm_cycle = cycle;
    end
    written_count = count_drive;

    insert_ready = !rst && $urandom_range(99, 0) < insert_ready_percent || first_edge_ready;
    first_edge_ready = 1'b0;

    // directory returns held pages
    free_valid = 1'b0;
    if (!rst && init_done && held_list.size() != 0 && $urandom_range(99, 0) < return_percent) begin
      int pick;
      pick       = $urandom_range(held_list.size() - 1, 0);
      free_page  = 10'(held_list[pick]);
      free_valid = 1'b1;
      page_state[held_list[pick]] = PAGE_FREE;
      held_list.delete(pick);
    end
  end

  // ==========================================================================
  // Monitor on the rising edge
  // ==========================================================================
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (rst) begin
      if (rx_ready) error("rx_ready high during reset");
      if (insert_valid) error("insert_valid high during reset");
      if (wr_valid) error("wr_valid high during reset");
    end else begin
      if (init_done && int'(free_level) + int'(open_pages) + held_count != PAGES)
        error($sformatf("free_level %0d + open_pages %0d + held %0d is not 1024", free_level, open_pages, held_count));
      if (insert_valid && !insert_ready) insert_wait++;
      else insert_wait = 0;
      if (insert_wait > 10 && !buffer_full) error("buffer_full low while an insert waits on the directory");
      if (free_valid) held_count--;

      // event pulses
      event_count[0] += int'(events.fragment);
      event_count[1] += int'(events.word);
      event_count[2] += int'(events.overrun);
      event_count[3] += int'(events.missing_trailer);
      event_count[4] += int'(events.header_error);
      event_count[5] += int'(events.length_mismatch);
      event_count[6] += int'(events.orphan);
      event_count[7] += int'(events.insert_stall);
      stall_cycles   += int'(insert_valid && !insert_ready);
      if (events.crc_error || events.decode_error || events.lock_loss || events.retrain ||
          events.clock_loss || events.xoff_cycle || events.held_slot)
        error($sformatf("link event bits %015b that the input handler never drives", events));

      // receive handshake
      if (rx_valid && rx_ready) begin
        if (rx_queue[0].opens) begin
          rx_fragment = rx_queue[0].fragment_index;
          sent[rx_fragment].bof_cycle = cycle;
        end
        void'(rx_queue.pop_front());
        rx_presenting = 1'b0;
        if (rx_fragment >= 0 && sent[rx_fragment].bof_cycle == cycle && write_path_reset)
          sent[rx_fragment].lost = LOST_MAY;
      end

      if (wr_valid && wr_ready) check_write_word(wr_word);
      if (insert_valid && insert_ready) check_insert();
    end

    check_run_limit(RUN_LIMIT);
  end

  function automatic void check_write_word(wr_word_t w);
    fragment f;
    int      index;
    int      position;
    if (wr_fragment >= sent.size()) begin
      error($sformatf("write word %08h with no fragment sent", w.data));
      return;
    end
    f        = sent[wr_fragment];
    index    = f.seen_words;
    position = index / PAGE_WORDS;

    if (f.stored == 0) begin
      if (w.offset != 0 || w.data != 0 || !w.last)
        error($sformatf("fragment %0d without words: offset %0d data %08h last %0d", wr_fragment, w.offset, w.data, w.last));
    end else if (index >= f.stored) begin
      error($sformatf("fragment %0d: word %0d written past %0d stored words", wr_fragment, index, f.stored));
    end else begin
      if (int'(w.offset) != index % PAGE_WORDS)
        error($sformatf("fragment %0d word %0d: offset %0d", wr_fragment, index, w.offset));
      if (w.data != f.words[index])
        error($sformatf("fragment %0d word %0d: data %08h, expected %08h", wr_fragment, index, w.data, f.words[index]));
      if (w.last != (index == f.stored - 1))
        error($sformatf("fragment %0d word %0d of %0d: last %0d", wr_fragment, index, f.stored, w.last));
    end

    if (position < 4) begin
      if (f.pages[position] < 0) begin
        if (page_state[w.page] != PAGE_FREE)
          error($sformatf("fragment %0d given page %0d which is not free", wr_fragment, w.page));
        page_state[w.page] = f.inserted ? PAGE_HELD : PAGE_OPEN;
        f.pages[position]  = int'(w.page);
      end else if (f.pages[position] != int'(w.page)) begin
        error($sformatf("fragment %0d word %0d: page %0d, chain page %0d is %0d",
                        wr_fragment, index, w.page, position, f.pages[position]));
      end
    end

    f.seen_words++;
    write_fifo.push_back(w.last ? wr_fragment : -1);
    if (w.last) begin
      f.last_seen = 1'b1;
      if (f.seen_words != ((f.stored == 0) ? 1 : f.stored))
        error($sformatf("fragment %0d: last after %0d of %0d words", wr_fragment, f.seen_words, f.stored));
      wr_fragment++;
    end
  endfunction

  function automatic void check_insert();
    fragment     f;
    frag_flags_t expect_flags;
    frag_flags_t care;
    if (insert_fragment >= sent.size()) begin
      error("insert with no fragment sent");
      return;
    end
    f = sent[insert_fragment];
    if (!f.last_seen && !insert.flags.write_lost)
      error($sformatf("fragment %0d inserted before its last word was written", insert_fragment));

    expect_flags = f.flags;
    care         = f.care;
    if (f.lost == LOST_MUST) expect_flags.write_lost = 1'b1;
    if (f.lost == LOST_MAY) care.write_lost = 1'b0;
    if (!insert.flags.write_lost && (f.confirm_cycle < 0 || f.confirm_cycle >= cycle))
      error($sformatf("fragment %0d inserted before written_count reached it", insert_fragment));

    if (insert.id_valid != f.id_valid)
      error($sformatf("fragment %0d (%0d words): id_valid %0d", insert_fragment, f.words.size(), insert.id_valid));
    if (f.id_valid && insert.l1id != f.l1id)
      error($sformatf("fragment %0d: l1id %08h, expected %08h", insert_fragment, insert.l1id, f.l1id));
    if (int'(insert.length) != f.stored)
      error($sformatf("fragment %0d: length %0d, expected %0d", insert_fragment, insert.length, f.stored));
    if (((insert.flags ^ expect_flags) & care) != '0)
      error($sformatf("fragment %0d (%0d words, ending %0d): flags %07b, expected %07b under mask %07b",
                      insert_fragment, f.words.size(), f.ending, insert.flags, expect_flags, care));
    if (f.pages[0] >= 0 && int'(insert.head_page) != f.pages[0])
      error($sformatf("fragment %0d: head_page %0d, written to %0d", insert_fragment, insert.head_page, f.pages[0]));
    for (int i = 0; i < f.npages; i++)
      if (f.pages[i] >= 0 && int'(insert_pages[i]) != f.pages[i])
        error($sformatf("fragment %0d: insert_pages[%0d] %0d, written to %0d", insert_fragment, i, insert_pages[i], f.pages[i]));

    for (int i = 0; i < f.npages; i++) begin
      if (f.pages[i] >= 0) begin
        page_state[f.pages[i]] = PAGE_HELD;
        held_list.push_back(f.pages[i]);
      end
    end
    held_count += f.npages;
    f.inserted = 1'b1;
    insert_fragment++;
  endfunction

  // ==========================================================================
  // Test helpers
  // ==========================================================================
  task automatic set_traffic(int rx_gap, int wr_ready_p, int insert_ready_p, int return_p);
    rx_gap_percent       = rx_gap;
    wr_ready_percent     = wr_ready_p;
    insert_ready_percent = insert_ready_p;
    return_percent       = return_p;
  endtask

  task automatic reset_and_init();
    int start;
    @(negedge clk);
    rst = 1'b1;
    flush_model();
    rx_presenting = 1'b0;
    repeat (4) @(negedge clk);
    rst   = 1'b0;
    start = cycle;
    while (!init_done) begin
      @(posedge clk);
      if (!init_done && !buffer_full && cycle - start > 2) error("buffer_full low during the refill");
      if (cycle - start > INIT_MAX) begin
        error($sformatf("init_done not raised within %0d cycles", INIT_MAX));
        break;
      end
    end
    repeat (4) @(posedge clk);
    if (int'(free_level) + int'(open_pages) != PAGES || free_level < 11'd1020)
      error($sformatf("free_level %0d and open_pages %0d after refill", free_level, open_pages));
  endtask

  function automatic bit all_done();
    return rx_queue.size() == 0 && insert_fragment == sent.size();
  endfunction

  task automatic wait_done(int limit = WAIT_LIMIT);
    int start = cycle;
    while (!all_done()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("time-out: %0d receive words left, %0d of %0d fragments inserted",
                        rx_queue.size(), insert_fragment, sent.size()));
        return;
      end
    end
  endtask

  // Every fragment ends once, so the event counts follow from the fragments
  // sent; a flag whose value the rules leave open widens the range.
  task automatic check_events();
    int low[8];
    int high[8];
    foreach (low[i]) begin
      low[i]  = 0;
      high[i] = 0;
    end
    foreach (sent[i]) begin
      low[0]++;
      high[0]++;
      low[1]  += sent[i].stored;
      high[1] += (sent[i].stored == 0) ? 1 : sent[i].stored;
      count_flag(2, sent[i].flags.overrun,         sent[i].care.overrun,         low, high);
      count_flag(3, sent[i].flags.missing_trailer, sent[i].care.missing_trailer, low, high);
      count_flag(4, sent[i].flags.header_error,    sent[i].care.header_error,    low, high);
      count_flag(5, sent[i].flags.length_mismatch, sent[i].care.length_mismatch, low, high);
      count_flag(6, !sent[i].id_valid, 1'b1, low, high);
    end
    low[7]  = stall_cycles;
    high[7] = stall_cycles;
    for (int i = 0; i < 8; i++)
      if (event_count[i] < low[i] || event_count[i] > high[i])
        error($sformatf("event %0d counted %0d, expected %0d to %0d", i, event_count[i], low[i], high[i]));
  endtask

  function automatic void count_flag(int index, bit value, bit care, ref int low[8], ref int high[8]);
    if (care && value) low[index]++;
    if (!care || value) high[index]++;
  endfunction

  task automatic check_pages();
    repeat (40) @(posedge clk);
    check_events();
    if (int'(free_level) > pages_in(PAGE_FREE) || int'(free_level) + 4 < pages_in(PAGE_FREE))
      error($sformatf("free_level %0d, testbench counts %0d free", free_level, pages_in(PAGE_FREE)));
    if (int'(free_level) + int'(open_pages) + pages_in(PAGE_HELD) != PAGES)
      error($sformatf("free %0d + open %0d + held %0d is not 1024", free_level, open_pages, pages_in(PAGE_HELD)));
    if (open_pages != 0) error($sformatf("open_pages %0d with every fragment inserted", open_pages));
    if (buffer_full && free_level != 0) error("buffer_full high with free pages and no insert waiting");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_good_fragments();
    begin_test("good fragments, write stream and inserts");
    set_traffic(20, 80, 80, 30);
    reset_and_init();
    for (int n = 0; n < 200; n++) send_rod($urandom_range(600, 12), 32'h0100_0000 + 32'(n));
    wait_done();
    check_pages();
    end_test();
  endtask

  task automatic test_flags();
    bit [31:0] data[$];
    begin_test("every flag of the fragment checks and the orphan case");
    set_traffic(10, 90, 90, 40);
    reset_and_init();

    // overrun past the header length
    rod_words(40, 32'h0200_0001, data);
    repeat (5) data.push_back($urandom());
    send(new_fragment(data, END_EOF));

    // missing trailer
    rod_words(60, 32'h0200_0002, data);
    data = data[0:29];
    send(new_fragment(data, END_EOF));

    // link error by CRC and by abort
    send_rod(50, 32'h0200_0003, END_EOF_CRC);
    rod_words(50, 32'h0200_0004, data);
    send(new_fragment(data, END_ABORT));
    rod_words(50, 32'h0200_0005, data);
    data = data[0:19];
    send(new_fragment(data, END_ABORT));

    // header errors
    rod_words(30, 32'h0200_0006, data);
    data[0] = 32'hEE12_34EF;
    send(new_fragment(data, END_EOF));
    rod_words(30, 32'h0200_0007, data);
    data[1][15:0] = 16'd8;
    send(new_fragment(data, END_EOF));
    rod_words(30, 32'h0200_0008, data);
    data[1][31:16] = 16'd11;
    send(new_fragment(data, END_EOF));
    rod_words(30, 32'h0200_0009, data);
    data[1][31:16] = 16'd2049;
    send(new_fragment(data, END_EOF));
    rod_words(30, 32'h0200_000A, data);
    data[1][31:16] = 16'd0;
    send(new_fragment(data, END_EOF));

    // length mismatch
    rod_words(80, 32'h0200_000B, data);
    data[77] = data[77] + 32'd1;
    send(new_fragment(data, END_EOF));
    rod_words(12, 32'h0200_000C, data);
    data[10] = 32'd5;
    send(new_fragment(data, END_EOF));

    // a BOF inside a fragment closes it
    rod_words(100, 32'h0200_000D, data);
    data = data[0:49];
    send(new_fragment(data, END_BOF));
    send_rod(20, 32'h0200_000E);

    // orphans: ended before word 5
    for (int count = 0; count < 6; count++) begin
      rod_words(40, 32'h0200_0010 + 32'(count), data);
      if (count == 0) data.delete();
      else data = data[0:count - 1];
      send(new_fragment(data, END_EOF));
    end
    rod_words(40, 32'h0200_0020, data);
    data = data[0:3];
    send(new_fragment(data, END_ABORT));
    rod_words(40, 32'h0200_0021, data);
    data = data[0:5];
    send(new_fragment(data, END_EOF));

    // the count in RX_EOF is not used
    rod_words(30, 32'h0200_0022, data);
    begin
      fragment f = new_fragment(data, END_EOF);
      f.eof_offset = 7;
      send(f);
    end

    // data and end words outside a fragment are dropped
    send_stray(RX_DATA);
    send_stray(RX_DATA);
    send_stray(RX_EOF);
    send_stray(RX_EOF_CRC);

    // smallest and good neighbours
    send_rod(12, 32'h0200_0030);
    send_rod(13, 32'h0200_0031);
    wait_done();
    check_pages();
    end_test();
  endtask

  task automatic test_chaining();
    bit [31:0] data[$];
    int        lengths[$] = '{511, 512, 513, 1023, 1024, 1025, 1536, 1537, 2047, 2048};
    begin_test("chaining over four pages and discard past 2048 words");
    set_traffic(5, 90, 90, 50);
    reset_and_init();
    foreach (lengths[i]) send_rod(lengths[i], 32'h0300_0000 + 32'(i));
    foreach (lengths[i]) if (i % 3 == 0) send_rod(lengths[i], 32'h0300_0100 + 32'(i), END_EOF_CRC);
    for (int extra = 1; extra <= 600; extra += 299) begin
      rod_words(2048, 32'h0300_0200 + 32'(extra), data);
      repeat (extra) data.push_back($urandom());
      send(new_fragment(data, END_EOF));
    end
    rod_words(1000, 32'h0300_0300, data);
    repeat (1100) data.push_back($urandom());
    send(new_fragment(data, END_EOF));
    rod_words(2048, 32'h0300_0301, data);
    repeat (50) data.push_back($urandom());
    send(new_fragment(data, END_ABORT));
    wait_done();
    check_pages();
    end_test();
  endtask

  task automatic test_insert_gating();
    int inserted_before;
    begin_test("insert held until written_count reaches the fragment");
    set_traffic(10, 90, 100, 30);
    reset_and_init();
    sram_frozen = 1'b1;
    for (int n = 0; n < 12; n++) send_rod($urandom_range(300, 12), 32'h0400_0000 + 32'(n));
    repeat (3000) @(posedge clk);
    if (insert_fragment != 0) error($sformatf("%0d fragments inserted with no word written", insert_fragment));
    inserted_before = insert_fragment;
    sram_frozen = 1'b0;
    wait_done();

    // slow count: each insert must still follow its own count
    for (int round = 0; round < 6; round++) begin
      sram_frozen = 1'b1;
      for (int n = 0; n < 5; n++) send_rod($urandom_range(200, 12), 32'h0400_1000 + 32'(round * 8 + n));
      repeat (400) @(posedge clk);
      sram_frozen = 1'b0;
      repeat ($urandom_range(30, 1)) @(posedge clk);
    end
    wait_done();
    check_pages();
    end_test();
  endtask

  task automatic write_path_reset_now();
    @(negedge clk);
    write_fifo.delete();
    confirm_due.delete();
    confirm_fragment.delete();
    write_reset_phase = 5;
    while (write_reset_phase != 0 || write_path_reset) @(negedge clk);
  endtask

  task automatic test_write_path_reset();
    int lost_seen;
    begin_test("write_path_reset flags unconfirmed fragments write_lost");
    set_traffic(5, 90, 100, 30);
    reset_and_init();
    for (int round = 0; round < 8; round++) begin
      sram_frozen = 1'b1;
      for (int n = 0; n < 6; n++) send_rod($urandom_range(900, 12), 32'h0500_0000 + 32'(round * 16 + n));
      repeat ($urandom_range(1500, 300)) @(posedge clk);
      write_path_reset_now();

      // lost fragments go in without any count
      repeat (2000) @(posedge clk);
      foreach (sent[i]) begin
        if (sent[i].lost == LOST_MUST && sent[i].last_seen && !sent[i].inserted &&
            insert_fragment == i)
          error($sformatf("write-lost fragment %0d still waits for a count", i));
      end
      sram_frozen = 1'b0;
      wait_done();
    end
    lost_seen = 0;
    foreach (sent[i]) if (sent[i].lost == LOST_MUST) lost_seen++;
    if (lost_seen == 0) error("no fragment was caught by the write path reset");
    check_pages();
    end_test();
  endtask

  task automatic test_buffer_full();
    int start;
    int taken;
    begin_test("free-page FIFO refill, exhaustion and buffer_full");
    set_traffic(0, 100, 100, 0);
    reset_and_init();
    if (buffer_full) error("buffer_full high with 1024 free pages");
    for (int n = 0; n < 256; n++) send_rod(2048, 32'h0600_0000 + 32'(n));
    for (int n = 0; n < 6; n++) send_rod(700, 32'h0600_1000 + 32'(n));
    start = cycle;
    while (insert_fragment < 256 && cycle - start < WAIT_LIMIT) @(posedge clk);
    repeat (500) @(posedge clk);
    taken = insert_fragment;
    if (taken != 256) error($sformatf("%0d fragments inserted with 1024 pages, expected 256", taken));
    if (!buffer_full) error("buffer_full low with the free-page FIFO empty");
    if (rx_ready && rx_valid) error("words still taken with no free page");
    if (free_level != 0) error($sformatf("free_level %0d with every page held", free_level));
    if (pages_in(PAGE_HELD) != PAGES) error($sformatf("%0d pages held, expected 1024", pages_in(PAGE_HELD)));

    return_percent = 20;
    wait_done();
    repeat (200) @(posedge clk);
    check_pages();
    if (buffer_full && free_level > 11'd512) error($sformatf("buffer_full high with %0d free pages", free_level));
    end_test();
  endtask

  task automatic test_insert_stall();
    begin_test("insert_ready held low, nothing lost");
    set_traffic(5, 90, 0, 30);
    reset_and_init();
    for (int n = 0; n < 40; n++) send_rod($urandom_range(700, 12), 32'h0700_0000 + 32'(n));
    repeat (20000) @(posedge clk);
    if (insert_fragment != 0) error("insert taken with insert_ready low");
    insert_ready_percent = 70;
    wait_done();
    check_pages();
    end_test();
  endtask

  function automatic ending_e random_ending();
    case ($urandom_range(19, 0))
      0:       return END_EOF_CRC;
      1:       return END_ABORT;
      2:       return END_BOF;
      default: return END_EOF;
    endcase
  endfunction

  task automatic send_random(int n);
    bit [31:0] data[$];
    int        shape  = $urandom_range(19, 0);
    int        length = (shape < 2) ? int'($urandom_range(2048, 1024)) : int'($urandom_range(400, 12));
    int        pick   = $urandom_range(length - 1, 0);
    rod_words(length, 32'h0800_0000 + 32'(n), data);
    case (shape)
      3:  data = data[0:pick];
      4:  repeat ($urandom_range(40, 1)) data.push_back($urandom());
      5:  data[pick % 9] ^= 32'h0000_0100;
      6:  data = data[0:pick % 5];
      7:  data[length - 2] ^= 32'h1;
      default: ;
    endcase
    send(new_fragment(data, random_ending()));
  endtask

  // A frozen SRAM is let go when the sender has to wait, as the real
  // controller never stops for long.
  task automatic wait_receive_room();
    int start = cycle;
    while (rx_queue.size() > 3000) begin
      @(posedge clk);
      if (cycle - start > 2000) sram_frozen = 1'b0;
      if (cycle - start > WAIT_LIMIT) begin
        error($sformatf("time-out: receive words no longer taken, %0d of %0d fragments inserted",
                        insert_fragment, sent.size()));
        return;
      end
    end
  endtask

  task automatic test_random();
    begin_test("random fragments, flags, stalls and count lag");
    set_traffic(30, 70, 60, 25);
    reset_and_init();
    for (int n = 0; n < 1500; n++) begin
      send_random(n);
      wait_receive_room();
      if (n % 200 == 199) sram_frozen = 1'b1;
      if (n % 200 == 0) sram_frozen = 1'b0;
      if (n == 700) write_path_reset_now();
    end
    send_rod(40, 32'h0800_FFFF);
    sram_frozen = 1'b0;
    wait_done();
    check_pages();
    end_test();
  endtask

  task automatic test_count_wrap();
    begin_test("fragment numbers and written_count wrap past 2^16");
    set_traffic(0, 100, 100, 100);
    reset_and_init();
    for (int n = 0; n < 66_000; n++) begin
      send_rod(12, 32'h0A00_0000 + 32'(n));
      if (n % 4096 == 4000) sram_frozen = 1'b1;
      if (n % 4096 == 4040) sram_frozen = 1'b0;
      if (rx_queue.size() > 4000) wait_receive_room();
    end
    sram_frozen = 1'b0;
    wait_done(4_000_000);
    $display("      %0d fragments inserted, written_count %0d at cycle %0d", insert_fragment, written_count, cycle);
    if (insert_fragment != 66_000) error($sformatf("%0d of 66000 fragments inserted", insert_fragment));
    check_pages();
    end_test();
  endtask

  task automatic test_reset_mid_traffic();
    begin_test("core reset in mid-traffic, access in the first cycle after");
    set_traffic(10, 80, 80, 30);
    reset_and_init();
    for (int n = 0; n < 30; n++) send_rod($urandom_range(1500, 12), 32'h0900_0000 + 32'(n));
    repeat (8000) @(posedge clk);

    @(negedge clk);
    rst = 1'b1;
    flush_model();
    rx_presenting = 1'b0;
    repeat (3) @(negedge clk);
    for (int n = 0; n < 20; n++) send_rod($urandom_range(700, 12), 32'h0900_1000 + 32'(n));
    set_traffic(0, 80, 80, 30);

    // Release half a cycle before the driver's edge, so the first word is
    // offered on the first edge out of reset.
    @(posedge clk);
    #1;
    rst              = 1'b0;
    first_edge_ready = 1'b1;
    repeat (2) @(posedge clk);
    if (first_offered[2] !== 1'b1) error("receive word not offered on the first edge after reset");
    if (first_offered[1] !== 1'b1) error("insert_ready not high on the first edge after reset");
    if (first_offered[0] !== 1'b1) error("wr_ready not high on the first edge after reset");
    wait_done();
    check_pages();
    end_test();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    take_seed();
    sram_frozen       = 1'b0;
    write_reset_phase = 0;
    write_path_reset_previous = 1'b0;
    rx_presenting     = 1'b0;
    set_traffic(10, 90, 90, 30);
    flush_model();

    test_good_fragments();
    test_flags();
    test_chaining();
    test_insert_gating();
    test_write_path_reset();
    test_buffer_full();
    test_insert_stall();
    test_random();
    test_count_wrap();
    test_reset_mid_traffic();
    finish_run();
  end

endmodule
