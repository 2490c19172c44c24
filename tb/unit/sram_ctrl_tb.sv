// ============================================================================
// sram_ctrl_tb.sv : SRAM controller testbench with timed ZBT model
// ============================================================================
`timescale 1ns/1ps

module sram_ctrl_tb;
  import rob_pkg::*;

  // ==========================================================================
  // Board and SRAM figures (ns), overridable by plusargs
  // ==========================================================================
  realtime t_output    = 3.5;    // FPGA clock to pad
  realtime t_enable    = 1.0;    // extra delay of the fabric output enable
  realtime t_trace     = 1.0;
  realtime t_kq        = 3.2;
  realtime t_kqx       = 1.5;
  realtime t_kqlz      = 1.3;
  realtime t_kqhz      = 3.0;
  realtime t_setup     = 1.4;
  realtime t_hold      = 0.4;
  int      traffic_cycles = 60000;

  initial begin
    void'($value$plusargs("t_output=%f", t_output));
    void'($value$plusargs("t_enable=%f", t_enable));
    void'($value$plusargs("cycles=%d", traffic_cycles));
  end

  // ==========================================================================
  // Clock, reset, DUT
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;

  wr_word_t [1:0]    wr_word;
  logic [1:0]        wr_valid;
  logic [1:0]        wr_ready;
  logic [1:0]        last_written;
  sram_read_t [1:0]  rd_cmd;
  logic [1:0]        rd_cmd_valid;
  logic [1:0]        rd_cmd_ready;
  logic [31:0]       rd_data;
  logic              rd_parity_error;
  logic [1:0]        rd_data_valid;
  logic              sram_clk_pad;
  logic [19:0]       sram_addr_pad;
  wire  [35:0]       sram_dq_pad;
  logic              sram_ce_n_pad;
  logic              sram_we_n_pad;
  logic              window_read = 1'b0;
  logic [19:0]       window_address = '0;
  logic              window_done;
  logic [35:0]       window_word;
  logic              window_parity_error;

  sram_ctrl dut (.*);

  int passed = 0;
  int failed = 0;
  int timing_errors = 0;
  int contention_errors = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  function automatic logic [35:0] with_parity(input logic [31:0] data);
    logic [35:0] word;
    word[31:0] = data;
    for (int lane = 0; lane < 4; lane++) word[32 + lane] = ^data[8*lane +: 8];
    return word;
  endfunction

  // ==========================================================================
  // Board delays
  // ==========================================================================
  logic        clock_pin;
  logic [19:0] address_pin;
  logic        ce_n_pin;
  logic        we_n_pin;
  logic [35:0] fpga_data_pin;
  logic        fpga_enable_pin;
  logic        fpga_enable_pad;
  realtime     t_out_trace;
  realtime     t_out_enable;
  realtime     t_out_enable_trace;

  assign t_out_trace        = t_output + t_trace;
  assign t_out_enable       = t_output + t_enable;
  assign t_out_enable_trace = t_output + t_enable + t_trace;

  delay_line #(1)  clock_line   (.d(sram_clk_pad),     .delay(t_out_trace),        .q(clock_pin));
  delay_line #(20) address_line (.d(sram_addr_pad),    .delay(t_out_trace),        .q(address_pin));
  delay_line #(1)  ce_line      (.d(sram_ce_n_pad),    .delay(t_out_trace),        .q(ce_n_pin));
  delay_line #(1)  we_line      (.d(sram_we_n_pad),    .delay(t_out_trace),        .q(we_n_pin));
  delay_line #(36) data_line    (.d(dut.dq_out),       .delay(t_out_trace),        .q(fpga_data_pin));
  delay_line #(1)  enable_pad   (.d(dut.dq_enable[0]),  .delay(t_out_enable),       .q(fpga_enable_pad));
  delay_line #(1)  enable_pin   (.d(dut.dq_enable[0]),  .delay(t_out_enable_trace), .q(fpga_enable_pin));

  // ==========================================================================
  // ZBT SRAM model
  // ==========================================================================
  logic [35:0] memory [logic [19:0]];
  logic        sram_enable = 1'b0;
  logic [35:0] sram_out = 'x;
  logic        sram_enable_fpga;
  logic [35:0] sram_out_fpga;

  typedef enum logic [1:0] {OP_NONE, OP_READ, OP_WRITE} op_e;
  op_e         op [3];
  logic [19:0] op_address [3];
  realtime     control_change = -100;
  realtime     data_change = -100;
  realtime     last_edge = -100;
  realtime     write_edge = -100;
  int          sram_writes = 0;
  op_e         last_op = OP_NONE;
  int          gap = 0;
  int          gap_write_read = 99;
  int          gap_read_write = 99;
  int          tight_write_read = 0;
  int          tight_read_write = 0;
  bit          sram_enable_next = 0;

  initial for (int i = 0; i < 3; i++) op[i] = OP_NONE;

  // output events of one edge, applied in time order
  typedef struct {
    realtime     due;
    bit          is_enable;
    logic        enable;
    logic [35:0] value;
  } output_event_t;

  output_event_t output_events [$];
  event          output_kick;

  function automatic void output_event(input realtime after, input bit is_enable,
                                       input logic enable, input logic [35:0] value);
    output_event_t e;
    int            position;
    e.due       = $realtime + after;
    e.is_enable = is_enable;
    e.enable    = enable;
    e.value     = value;
    position = output_events.size();
    while (position > 0 && output_events[position-1].due > e.due) position--;
    output_events.insert(position, e);
    ->output_kick;
  endfunction

  always @(address_pin or ce_n_pin or we_n_pin) begin
    control_change = $realtime;
    if ($realtime - last_edge < t_hold && $realtime > 100) begin
      timing_errors++;
      if (timing_errors < 5) $display("FAIL %0t: control hold violated at the SRAM", $time);
    end
  end

  // A reset cuts writes in flight, so the SRAM may take a floating bus for
  // a few cycles after it. Such writes are not timed and change nothing.
  realtime reset_time = -1000;

  always @(posedge rst) reset_time = $realtime;

  function automatic bit near_reset();
    return rst || ($realtime - reset_time < 60);
  endfunction

  always @(fpga_data_pin or fpga_enable_pin) begin
    data_change = $realtime;
    if ($realtime - write_edge < t_hold && !near_reset()) begin
      timing_errors++;
      if (timing_errors < 5) $display("FAIL %0t: write data hold violated at the SRAM", $time);
    end
  end

  always @(posedge clock_pin) begin
    last_edge = $realtime;
    if ($realtime - control_change < t_setup && $realtime > 100) begin
      timing_errors++;
      if (timing_errors < 5) $display("FAIL %0t: control setup violated at the SRAM (changed %0t)", $time, control_change);
    end

    // gaps at direction switches
    if (!ce_n_pin) begin
      if (last_op == OP_WRITE && we_n_pin) begin
        if (gap < gap_write_read) gap_write_read = gap;
        if (gap == 1) tight_write_read++;
      end
      if (last_op == OP_READ && !we_n_pin) begin
        if (gap < gap_read_write) gap_read_write = gap;
        if (gap == 1) tight_read_write++;
      end
      last_op = we_n_pin ? OP_READ : OP_WRITE;
      gap = 0;
    end else gap++;

    op[2] = op[1];  op_address[2] = op_address[1];
    op[1] = op[0];  op_address[1] = op_address[0];
    op[0] = ce_n_pin ? OP_NONE : (we_n_pin ? OP_READ : OP_WRITE);
    op_address[0] = address_pin;

    // write data is taken two edges after its address
    if (op[2] == OP_WRITE) begin
      write_edge = $realtime;
      if (near_reset() && !fpga_enable_pin) ;
      else begin
        if (!fpga_enable_pin || $realtime - data_change < t_setup || $isunknown(fpga_data_pin)) begin
          timing_errors++;
          if (timing_errors < 5) $display("FAIL %0t: write data not set up at the SRAM", $time);
        end
        memory[op_address[2]] = fpga_data_pin;
        sram_writes++;
      end
    end

    // read data leaves on the edge after its address
    if (op[1] == OP_READ) begin
      output_event(t_kqlz, 1, 1'b1, '0);
      output_event(t_kqx,  0, 1'b0, 'x);
      output_event(t_kq,   0, 1'b0, memory.exists(op_address[1]) ? memory[op_address[1]]
                                                                 : with_parity(32'h5A5A5A5A));
    end else if (sram_enable_next) begin
      output_event(t_kqx,  0, 1'b0, 'x);
      output_event(t_kqhz, 1, 1'b0, '0);
    end
    sram_enable_next = (op[1] == OP_READ);
  end

  initial forever begin
    if (output_events.size() == 0) @(output_kick);
    else if (output_events[0].due - $realtime > 0.0005) begin
      fork
        #(output_events[0].due - $realtime);
        @(output_kick);
      join_any
      disable fork;
    end else begin
      output_event_t e;
      e = output_events.pop_front();
      if (e.is_enable) sram_enable = e.enable;
      else             sram_out = e.value;
    end
  end

  delay_line #(1)  sram_enable_line (.d(sram_enable), .delay(t_trace), .q(sram_enable_fpga));
  delay_line #(36) sram_out_line    (.d(sram_out),    .delay(t_trace), .q(sram_out_fpga));

  assign sram_dq_pad = sram_enable_fpga ? sram_out_fpga : 36'bz;

  // bus contention at either end
  always @(sram_enable or fpga_enable_pin)
    if (sram_enable && fpga_enable_pin) begin
      contention_errors++;
      if (contention_errors < 5) $display("FAIL %0t: contention at the SRAM pins", $time);
    end

  always @(sram_enable_fpga or fpga_enable_pad)
    if (sram_enable_fpga && fpga_enable_pad) begin
      contention_errors++;
      if (contention_errors < 5) $display("FAIL %0t: contention at the FPGA pins", $time);
    end

  // ==========================================================================
  // Write streams
  // ==========================================================================
  // Each stream offers words at a set rate into its own queue, standing in for
  // the write FIFO. Stream s writes the pages of link select s.
  wr_word_t    stream_queue [2][$];
  logic [35:0] expected [logic [19:0]];
  int          write_permille [2] = '{0, 0};
  int          stream_peak [2] = '{0, 0};
  int          stream_next [2] = '{0, 0};
  int          stream_page_base [2] = '{0, 0};
  int          lasts_accepted [2] = '{0, 0};
  int          lasts_pulsed [2] = '{0, 0};
  logic [19:0] pending_last [2][$];
  int          write_pages = 64;
  logic [19:0] recent_writes [$];
  bit          unknown [logic [19:0]];

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (wr_valid[s] && wr_ready[s]) begin
        wr_word_t w;
        w = stream_queue[s].pop_front();
        expected[{1'(s), w.page, w.offset}] = with_parity(w.data);
        if (unknown.exists({1'(s), w.page, w.offset})) unknown.delete({1'(s), w.page, w.offset});
        recent_writes.push_back({1'(s), w.page, w.offset});
        if (recent_writes.size() > 16) void'(recent_writes.pop_front());
        if (w.last) begin
          lasts_accepted[s]++;
          pending_last[s].push_back({1'(s), w.page, w.offset});
        end
      end
      if ($urandom_range(0, 999) < write_permille[s]) begin
        wr_word_t w;
        w.page   = 10'(stream_page_base[s] + (stream_next[s] / 512) % write_pages);
        w.offset = 9'(stream_next[s] % 512);
        w.data   = $urandom;
        w.last   = ($urandom_range(0, 40) == 0);
        stream_queue[s].push_back(w);
        stream_next[s]++;
      end
      if (stream_queue[s].size() > stream_peak[s]) stream_peak[s] = stream_queue[s].size();
    end
    #0.1;
    for (int s = 0; s < 2; s++) begin
      wr_valid[s] <= (stream_queue[s].size() != 0);
      if (stream_queue[s].size() != 0) wr_word[s] <= stream_queue[s][0];
    end
  end

  // a pulse must not rise before the SRAM has taken its word
  always @(posedge clk) begin
    #0.05;
    for (int s = 0; s < 2; s++)
      if (last_written[s]) begin
        logic [19:0] address;
        lasts_pulsed[s]++;
        if (pending_last[s].size() == 0) check(0, "last_written without a last word");
        else begin
          address = pending_last[s].pop_front();
          check(memory.exists(address) && memory[address] === expected[address],
                $sformatf("last_written %0d before its word reached the SRAM", s));
        end
      end
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================
  typedef struct {
    logic [19:0] address;
    bit          corrupt;
  } read_expect_t;

  read_expect_t read_expect [2][$];
  sram_read_t   command_queue [2][$];
  int           words_read [2] = '{0, 0};
  int           read_errors = 0;
  int           parity_flags = 0;
  int           parity_expected = 0;
  longint       cycle = 0;
  longint       command_cycle [2];
  int           first_latency [2] = '{-1, -1};
  bit           measure_latency [2] = '{0, 0};

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rd_cmd_valid[p] && rd_cmd_ready[p]) begin
        sram_read_t c;
        c = command_queue[p].pop_front();
        for (int i = 0; i < int'(c.words); i++) begin
          read_expect_t e;
          e.address = {c.link_select, c.page, 9'(int'(c.offset) + i)};
          e.corrupt = 0;
          read_expect[p].push_back(e);
        end
        command_cycle[p] = cycle;
        measure_latency[p] = 1;
      end
      if (rd_data_valid[p]) begin
        if (measure_latency[p]) begin
          first_latency[p] = int'(cycle - command_cycle[p]);
          measure_latency[p] = 0;
        end
        words_read[p]++;
        if (read_expect[p].size() == 0) check(0, "read word without a command");
        else begin
          read_expect_t e;
          logic [35:0] want;
          bit          want_error;
          e = read_expect[p].pop_front();
          want = expected.exists(e.address) ? expected[e.address] : with_parity(32'h5A5A5A5A);
          want_error = memory.exists(e.address)
                       && (with_parity(memory[e.address][31:0]) != memory[e.address]);
          if (unknown.exists(e.address)) want_error = rd_parity_error;
          if (want_error) parity_expected++;
          if (rd_parity_error) parity_flags++;
          if (want_error != rd_parity_error
              || (!want_error && !unknown.exists(e.address) && rd_data !== want[31:0])) begin
            read_errors++;
            if (read_errors < 5)
              $display("FAIL %0t: port %0d address %h read %h parity %b, expected %h parity %b",
                       $time, p, e.address, rd_data, rd_parity_error, want[31:0], want_error);
          end
        end
      end
      if (rd_data_valid[p] && rd_data_valid[1-p]) check(0, "both ports flagged in one cycle");
    end
    #0.1;
    for (int p = 0; p < 2; p++) begin
      rd_cmd_valid[p] <= (command_queue[p].size() != 0);
      if (command_queue[p].size() != 0) rd_cmd[p] <= command_queue[p][0];
    end
  end

  // ==========================================================================
  // Window reads
  // ==========================================================================
  // While window_enable is set, one word of the filled pages is read through
  // the window every 500 cycles and compared with the SRAM model.
  bit          window_enable = 0;
  int          window_reads = 0;
  int          window_errors = 0;
  int          window_parity_flags = 0;
  int          window_latency_max = 0;
  longint      window_start;
  bit          window_busy = 0;
  logic [19:0] window_expected_address;

  always @(posedge clk) begin
    if (window_done) begin
      logic [35:0] want;
      bit          want_error;
      if (!window_busy) check(0, "window_done without a window read");
      want       = memory.exists(window_expected_address) ? memory[window_expected_address] : 'x;
      want_error = with_parity(want[31:0]) != want;
      if (window_word !== want || window_parity_error !== want_error) begin
        window_errors++;
        if (window_errors < 5)
          $display("FAIL %0t: window %h read %h parity error %b, expected %h %b", $time,
                   window_expected_address, window_word, window_parity_error, want, want_error);
      end
      if (window_parity_error) window_parity_flags++;
      if (int'(cycle - window_start) > window_latency_max)
        window_latency_max = int'(cycle - window_start);
      window_reads++;
      window_busy = 0;
    end
    #0.1;
    window_read <= 1'b0;
    if (window_enable && !window_busy && cycle - window_start > 500) begin
      window_expected_address = {1'($urandom_range(0, 1)), 10'($urandom_range(0, 7)),
                                 9'($urandom_range(0, 511))};
      if (window_reads % 7 == 3) window_expected_address = {1'b0, 10'd3, 9'd17};
      window_address <= window_expected_address;
      window_read    <= 1'b1;
      window_start    = cycle + 1;
      window_busy     = 1;
    end
  end

  task automatic queue_read(input int port, input bit link, input int page, input int offset, input int words);
    sram_read_t c;
    c.link_select = link;
    c.page        = 10'(page);
    c.offset      = 9'(offset);
    c.words       = 10'(words);
    command_queue[port].push_back(c);
  endtask

  task automatic wait_idle(input int limit);
    int waited = 0;
    while (waited < limit && (stream_queue[0].size() || stream_queue[1].size()
           || command_queue[0].size() || command_queue[1].size()
           || read_expect[0].size() || read_expect[1].size())) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    check(waited < limit, "traffic drained");
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  initial begin
    int reads_before;
    wr_valid     = '0;
    rd_cmd_valid = '0;
    wr_word      = '0;
    rd_cmd       = '0;
    repeat (4) @(posedge clk);
    #0.2 rst = 1'b0;
    repeat (10) @(posedge clk);

    // latency of a lone read
    queue_read(0, 0, 900, 0, 1);
    wait_idle(1000);
    $display("read latency, rd_cmd accepted to rd_data_valid: %0d cycles", first_latency[0]);
    check(first_latency[0] == 9, "idle read latency is 9 cycles");

    // fill pages, then read them back while writing elsewhere
    write_permille = '{1000, 1000};
    repeat (9000) @(posedge clk);
    write_permille = '{0, 0};
    wait_idle(20000);
    stream_page_base = '{100, 100};
    stream_next = '{0, 0};
    write_permille = '{300, 300};
    for (int i = 0; i < 20; i++) begin
      queue_read(0, 0, $urandom_range(0, 7), $urandom_range(0, 100), $urandom_range(1, 300));
      queue_read(1, 1, $urandom_range(0, 7), $urandom_range(0, 100), $urandom_range(1, 300));
    end
    repeat (20000) @(posedge clk);
    write_permille = '{0, 0};
    wait_idle(40000);

    // parity errors are reported on the word that carries them
    memory[{1'b0, 10'd3, 9'd17}][5] = !memory[{1'b0, 10'd3, 9'd17}][5];
    memory[{1'b1, 10'd4, 9'd200}][34] = !memory[{1'b1, 10'd4, 9'd200}][34];
    queue_read(0, 0, 3, 0, 64);
    queue_read(1, 1, 4, 150, 100);
    wait_idle(5000);
    check(parity_flags == 2 && parity_expected == 2,
          $sformatf("parity errors flagged %0d of 2", parity_flags));

    // full-rate writes against reads, so write bursts end at their limit
    write_permille = '{1000, 1000};
    for (int i = 0; i < 8; i++) begin
      queue_read(0, 0, $urandom_range(0, 7), 0, 512);
      queue_read(1, 1, $urandom_range(0, 7), 0, 512);
    end
    repeat (6000) @(posedge clk);
    write_permille = '{0, 0};
    wait_idle(40000);

    // line-rate writes against two saturated read ports, window reads between
    write_permille = '{283, 283};
    stream_peak = '{0, 0};
    window_enable = 1;
    reads_before = words_read[0] + words_read[1];
    for (int i = 0; i < traffic_cycles / 300; i++) begin
      queue_read(0, $urandom_range(0, 1), $urandom_range(0, 7), 0, 512);
      queue_read(1, $urandom_range(0, 1), $urandom_range(0, 7), 0, 512);
    end
    repeat (traffic_cycles) @(posedge clk);
    $display("line-rate writes: peak write queue %0d and %0d words, reads %0d words in %0d cycles",
             stream_peak[0], stream_peak[1], words_read[0] + words_read[1] - reads_before, traffic_cycles);
    check(stream_peak[0] < 512 && stream_peak[1] < 512, "write FIFO never fills at line rate");
    window_enable = 0;
    repeat (600) @(posedge clk);
    $display("window reads %0d, longest %0d cycles, %0d with a parity error",
             window_reads, window_latency_max, window_parity_flags);
    check(window_reads >= traffic_cycles / 1000 && window_errors == 0 && !window_busy,
          $sformatf("window reads %0d, %0d wrong", window_reads, window_errors));
    check(window_latency_max <= 400, $sformatf("window read took %0d cycles", window_latency_max));
    check(window_parity_flags > 0, "window reports a stored parity error");
    write_permille = '{0, 0};
    command_queue[0].delete();
    command_queue[1].delete();
    wait_idle(100000);

    // reset in mid-traffic, then a read command in the first ready cycle
    write_permille = '{283, 283};
    for (int i = 0; i < 6; i++) begin
      queue_read(0, 0, $urandom_range(0, 7), 0, 512);
      queue_read(1, 1, $urandom_range(0, 7), 0, 512);
    end
    repeat ($urandom_range(1500, 2500)) @(posedge clk);
    #1.7 rst = 1'b1;
    foreach (recent_writes[i]) unknown[recent_writes[i]] = 1;
    repeat (3) @(negedge clk)
      check(wr_ready == 0 && rd_cmd_ready == 0 && rd_data_valid == 0, "no transfer during reset");
    for (int p = 0; p < 2; p++) begin
      read_expect[p].delete();
      lasts_accepted[p] -= pending_last[p].size();
      pending_last[p].delete();
    end
    write_permille = '{0, 0};
    @(posedge clk);
    #0.2 rst = 1'b0;
    queue_read(0, 0, 2, 5, 20);
    begin
      int waited;
      waited = 0;
      while (!rd_cmd_ready[0] && waited < 10) begin
        @(negedge clk);
        waited++;
      end
      check(rd_cmd_ready[0] && rd_cmd_valid[0], "read command taken in the first cycle after reset");
    end
    write_permille = '{283, 283};
    repeat (3000) @(posedge clk);
    write_permille = '{0, 0};
    command_queue[0].delete();
    command_queue[1].delete();
    wait_idle(100000);

    check(read_errors == 0, $sformatf("%0d read words wrong", read_errors));
    check(lasts_accepted[0] == lasts_pulsed[0] && lasts_accepted[1] == lasts_pulsed[1],
          "one last_written pulse per last word");
    $display("switches: write to read %0d (%0d with one deselect), read to write %0d (%0d with one deselect)",
             gap_write_read, tight_write_read, gap_read_write, tight_read_write);
    check(gap_write_read == 1 && gap_read_write == 1 && tight_write_read > 0 && tight_read_write > 0,
          "one deselect cycle at every direction switch, and the tight case occurs");
    check(timing_errors == 0, $sformatf("%0d setup or hold violations at the SRAM", timing_errors));
    check(contention_errors == 0, $sformatf("%0d bus contentions", contention_errors));
    $display("SRAM writes %0d, words read %0d and %0d", sram_writes, words_read[0], words_read[1]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "sram_ctrl_tb failed");
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "sram_ctrl_tb timeout");
  end

endmodule

// ============================================================================
// Transport delay of a board net
// ============================================================================
module delay_line #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  input  realtime          delay,
  output logic [WIDTH-1:0] q
);

  realtime          due [$];
  logic [WIDTH-1:0] value [$];
  event             changed;

  initial q = d;

  always @(d) begin
    due.push_back($realtime + delay);
    value.push_back(d);
    ->changed;
  end

  initial forever begin
    if (due.size() == 0) @(changed);
    else begin
      #(due[0] - $realtime);
      q = value.pop_front();
      void'(due.pop_front());
    end
  end

endmodule
