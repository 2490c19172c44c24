// ============================================================================
// spec_sram_ctrl_tb.sv : SRAM controller against a timed ZBT model
// ============================================================================
`timescale 1ns/1ps

module spec_sram_ctrl_tb;
  import rob_pkg::*;

  // ==========================================================================
  // Board and SRAM figures
  // ==========================================================================
  localparam real PERIOD   = 8.0;
  localparam real T_SETUP  = 1.4;
  localparam real T_HOLD   = 0.4;
  localparam real T_KQ     = 3.2;
  localparam real T_KQX    = 1.5;
  localparam real T_KQLZ   = 1.3;
  localparam real T_KQHZ   = 3.0;
  localparam real T_TRACE  = 1.0;
  localparam real T_IN_SU  = 0.6;
  localparam real T_IN_H   = 0.4;

  real t_output = 3.5;

  // ==========================================================================
  // Results
  // ==========================================================================
  `include "spec_harness.svh"

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                clk = 1'b0;
  logic                rst = 1'b1;
  wr_word_t [1:0]      wr_word;
  logic [1:0]          wr_valid;
  logic [1:0]          wr_ready;
  logic [1:0]          last_written;
  sram_read_t [1:0]    rd_cmd;
  logic [1:0]          rd_cmd_valid;
  logic [1:0]          rd_cmd_ready;
  logic [31:0]         rd_data;
  logic                rd_parity_error;
  logic [1:0]          rd_data_valid;
  logic                sram_clk_pad;
  logic [19:0]         sram_addr_pad;
  wire  [35:0]         sram_dq_pad;
  logic                sram_ce_n_pad;
  logic                sram_we_n_pad;

  always #(PERIOD / 2) clk = ~clk;

  sram_ctrl dut (
    .clk, .rst,
    .wr_word, .wr_valid, .wr_ready, .last_written,
    .rd_cmd, .rd_cmd_valid, .rd_cmd_ready,
    .rd_data, .rd_parity_error, .rd_data_valid,
    .sram_clk_pad, .sram_addr_pad, .sram_dq_pad, .sram_ce_n_pad, .sram_we_n_pad
  );

  // ==========================================================================
  // Board traces
  // ==========================================================================
  logic        clk_at_sram  = 1'b0;
  logic [19:0] addr_at_sram = '0;
  logic        ce_n_at_sram = 1'b1;
  logic        we_n_at_sram = 1'b1;
  logic [35:0] dq_at_sram   = '0;
  realtime     control_change = 0;
  realtime     data_change = 0;

  logic        drive_at_pad = 1'b0;
  logic [35:0] value_at_pad = '0;

  assign sram_dq_pad = drive_at_pad ? value_at_pad : 36'bz;

  // The pad models switch only at clock edges, so the pads are sampled just
  // after each edge and replayed at the SRAM with the output delay. A plain
  // intra-assignment delay drops edges in Verilator once it exceeds half a
  // period.
  task automatic replay_pads();
    logic        clock;
    logic [19:0] addr;
    logic        ce_n;
    logic        we_n;
    logic [35:0] data;
    #0.001;
    clock = sram_clk_pad;
    addr  = sram_addr_pad;
    ce_n  = sram_ce_n_pad;
    we_n  = sram_we_n_pad;
    data  = sram_dq_pad;
    #(t_output - 0.001);
    if (addr !== addr_at_sram || ce_n !== ce_n_at_sram || we_n !== we_n_at_sram)
      control_change = $realtime;
    if (data !== dq_at_sram) data_change = $realtime;
    addr_at_sram = addr;
    ce_n_at_sram = ce_n;
    we_n_at_sram = we_n;
    dq_at_sram   = data;
    clk_at_sram  = clock;
  endtask

  always @(posedge clk or negedge clk) fork replay_pads(); join_none

  // ==========================================================================
  // ZBT model
  // ==========================================================================
  typedef struct {
    bit          active;
    bit          write;
    logic [19:0] addr;
  } access_t;

  logic [35:0] memory [logic [19:0]];
  access_t     one_edge_ago;
  access_t     two_edges_ago;
  int          drivers = 0;
  int          timing_violations = 0;
  int          contentions = 0;
  int          bad_parity_writes = 0;
  int          edge_count = 0;
  int          last_access_edge = -10;
  bit          last_access_write = 1'b0;
  int          switch_gap_min [2] = '{1000, 1000};
  int          switch_count [2] = '{0, 0};
  int          run_length = 0;
  int          longest_run [2] = '{0, 0};

  int          order_errors = 0;
  int          lasts_captured [2] = '{0, 0};
  bit          last_flags [2][$];
  logic [19:0] accepted_order [2][$];

  // Match each word landing in the SRAM against its stream's accepted order
  function automatic void note_written(input logic [19:0] addr);
    int i;
    i = addr[19];
    if (accepted_order[i].size() == 0 || accepted_order[i][0] != addr) begin
      order_errors++;
      if (order_errors <= 5) $display("stream %0d wrote %h out of order", i, addr);
    end else begin
      void'(accepted_order[i].pop_front());
      if (last_flags[i].size() != 0 && last_flags[i].pop_front()) lasts_captured[i]++;
    end
  endfunction

  // The data phase of a write whose address left before an asynchronous
  // reset is cut by it. Such a word is lost with the write FIFO anyway, so
  // its data timing is counted apart.
  realtime reset_time = -1.0e9;
  int      cut_writes = 0;

  function automatic void report_violation(input string what);
    if (what.substr(0, 4) == "write" && $realtime - reset_time < 4 * PERIOD) begin
      cut_writes++;
      return;
    end
    timing_violations++;
    if (timing_violations <= 5) $display("%t: %s violated at the SRAM", $realtime, what);
  endfunction

  function automatic logic [3:0] byte_parity(input logic [31:0] data);
    for (int b = 0; b < 4; b++) byte_parity[b] = ^data[8*b +: 8];
  endfunction

  function automatic logic [35:0] bad_word(input logic [35:0] word);
    return {~word[35:32], word[31:0] ^ 32'h8421_1248};
  endfunction

  // The word is shown at the FPGA pads only inside its data eye less the
  // setup and hold of the IDDRX1F, and a corrupted word is driven around it,
  // so a capture on the wrong edge or too close to an edge reads bad data.
  task automatic drive_read(input logic [19:0] addr);
    logic [35:0] word;
    word = memory.exists(addr) ? memory[addr] : 36'h0;
    #(T_KQLZ + T_TRACE);
    drivers++;
    drive_at_pad = 1'b1;
    value_at_pad = bad_word(word);
    #(T_KQ - T_KQLZ + T_IN_SU);
    value_at_pad = word;
  endtask

  task automatic end_read(input logic [35:0] word);
    #(T_KQX + T_TRACE - T_IN_H);
    value_at_pad = bad_word(word);
    #(T_KQHZ - T_KQX + T_IN_H);
    drivers--;
    if (drivers == 0) drive_at_pad = 1'b0;
  endtask

  always @(posedge clk_at_sram) begin
    realtime edge_time;
    access_t now;
    edge_time = $realtime;
    edge_count++;

    // Control setup and hold
    if (edge_time - control_change < T_SETUP) report_violation("control setup");
    fork
      begin
        #(T_HOLD);
        if (control_change > edge_time) report_violation("control hold");
      end
    join_none

    // Write data two edges after its address
    if (two_edges_ago.active && two_edges_ago.write) begin
      logic [35:0] word;
      word = dq_at_sram;
      if (edge_time - data_change < T_SETUP) report_violation("write data setup");
      fork
        begin
          #(T_HOLD);
          if (data_change > edge_time) report_violation("write data hold");
        end
      join_none
      if (word[35:32] != byte_parity(word[31:0])) bad_parity_writes++;
      memory[two_edges_ago.addr] = word;
      note_written(two_edges_ago.addr);
    end

    // Read data driven after the next edge
    if (one_edge_ago.active && !one_edge_ago.write)
      fork
        automatic logic [19:0] read_addr = one_edge_ago.addr;
        drive_read(read_addr);
      join_none
    if (two_edges_ago.active && !two_edges_ago.write) begin
      logic [35:0] word;
      word = memory.exists(two_edges_ago.addr) ? memory[two_edges_ago.addr] : 36'h0;
      fork
        automatic logic [35:0] read_word = word;
        end_read(read_word);
      join_none
    end

    // Access and turnaround
    now.active = !ce_n_at_sram;
    now.write  = !we_n_at_sram;
    now.addr   = addr_at_sram;
    if (now.active && one_edge_ago.active && now.write == one_edge_ago.write) run_length++;
    else run_length = now.active ? 1 : 0;
    if (now.active && now.write && run_length > longest_run[1]) longest_run[1] = run_length;
    if (now.active && !now.write && run_length > longest_run[0]) longest_run[0] = run_length;
    if (now.active) begin
      if (edge_count - last_access_edge == 1 && last_access_write != now.write) contentions++;
      if (last_access_write != now.write && last_access_edge >= 0) begin
        int gap;
        gap = edge_count - last_access_edge - 1;
        switch_count[now.write ? 1 : 0]++;
        if (gap < switch_gap_min[now.write ? 1 : 0]) switch_gap_min[now.write ? 1 : 0] = gap;
      end
      last_access_edge  = edge_count;
      last_access_write = now.write;
    end
    two_edges_ago = one_edge_ago;
    one_edge_ago  = now;
  end

  // ==========================================================================
  // Reference and stimulus
  // ==========================================================================
  logic [31:0] reference [logic [19:0]];
  wr_word_t    write_queue [2][$];
  int          lasts_accepted [2] = '{0, 0};
  int          lasts_pulsed [2] = '{0, 0};
  int          lasts_early [2] = '{0, 0};
  int          write_gap_percent = 0;
  bit          hold = 1'b1;

  typedef struct {
    logic [31:0] data;
    bit          parity_error;
  } expected_t;

  expected_t   expected [2][$];
  sram_read_t  read_queue [2][$];
  int          read_words [2] = '{0, 0};
  int          first_words [2][$];
  realtime     accept_times [2][$];
  int          first_word_wait = 0;
  int          data_errors = 0;
  int          parity_flag_errors = 0;
  int          unexpected_words = 0;
  int          both_ports_valid = 0;
  int          reset_handshakes = 0;
  logic [19:0] corrupted [$];

  function automatic logic [19:0] address_of(input bit select, input logic [9:0] page,
                                             input logic [8:0] offset);
    return {select, page, offset};
  endfunction

  // Write streams
  always @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (wr_valid[i] && wr_ready[i]) begin
        wr_word_t word;
        word = write_queue[i].pop_front();
        reference[address_of(i[0], word.page, word.offset)] = word.data;
        accepted_order[i].push_back(address_of(i[0], word.page, word.offset));
        if (word.last) lasts_accepted[i]++;
      end
      if (hold) begin
        wr_valid[i] <= 1'b0;
      end else if (write_queue[i].size() != 0 && $urandom_range(99) >= write_gap_percent) begin
        wr_valid[i] <= 1'b1;
        wr_word[i]  <= write_queue[i][0];
      end else if (!(wr_valid[i] && !wr_ready[i])) begin
        wr_valid[i] <= 1'b0;
      end
    end
  end

  // Read commands
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rd_cmd_valid[p] && rd_cmd_ready[p]) begin
        sram_read_t command;
        command = read_queue[p].pop_front();
        first_words[p].push_back(read_words[p] + expected[p].size());
        accept_times[p].push_back($realtime);
        for (int w = 0; w < command.words; w++) begin
          expected_t word;
          logic [19:0] addr;
          addr = address_of(command.link_select, command.page, command.offset + w[8:0]);
          word.data = reference.exists(addr) ? reference[addr] : 32'h0;
          word.parity_error = 1'b0;
          foreach (corrupted[k]) if (corrupted[k] == addr) word.parity_error = 1'b1;
          expected[p].push_back(word);
        end
      end
      if (hold) rd_cmd_valid[p] <= 1'b0;
      else if (read_queue[p].size() != 0) begin
        rd_cmd_valid[p] <= 1'b1;
        rd_cmd[p]       <= read_queue[p][0];
      end else rd_cmd_valid[p] <= 1'b0;
    end
  end

  // Read data
  always @(posedge clk) begin
    if (rd_data_valid == 2'b11) both_ports_valid++;
    for (int p = 0; p < 2; p++)
      if (rd_data_valid[p]) begin
        if (first_words[p].size() != 0 && first_words[p][0] == read_words[p]) begin
          int wait_cycles;
          void'(first_words[p].pop_front());
          wait_cycles = int'(($realtime - accept_times[p].pop_front()) / PERIOD + 0.5);
          if (wait_cycles > first_word_wait) first_word_wait = wait_cycles;
        end
        read_words[p]++;
        if (expected[p].size() == 0) unexpected_words++;
        else begin
          expected_t word;
          word = expected[p].pop_front();
          if (rd_data !== word.data) begin
            data_errors++;
            if (data_errors <= 5)
              $display("port %0d read %h, expected %h", p, rd_data, word.data);
          end
          if (rd_parity_error !== word.parity_error) parity_flag_errors++;
        end
      end
  end

  // last_written after the word is in the SRAM
  always @(posedge clk) begin
    for (int i = 0; i < 2; i++)
      if (last_written[i] && !rst) begin
        lasts_pulsed[i]++;
        if (lasts_pulsed[i] > lasts_captured[i]) lasts_early[i]++;
      end
  end

  // Reset handshakes
  always @(posedge clk)
    if (rst && ((wr_valid & wr_ready) != 0 || (rd_cmd_valid & rd_cmd_ready) != 0 ||
                wr_ready != 0 || rd_cmd_ready != 0))
      reset_handshakes++;

  // ==========================================================================
  // Stimulus, waits and summary checks
  // ==========================================================================
  task automatic queue_fragment(input int stream, input logic [9:0] page, input int words,
                                input int offset = 0);
    for (int w = 0; w < words; w++) begin
      wr_word_t word;
      word.last   = (w == words - 1);
      word.page   = page + 10'((offset + w) / PAGE_WORDS);
      word.offset = 9'((offset + w) % PAGE_WORDS);
      word.data   = $urandom;
      write_queue[stream].push_back(word);
      last_flags[stream].push_back(word.last);
    end
  endtask

  task automatic queue_read(input int port, input bit select, input logic [9:0] page,
                            input int offset, input int words);
    sram_read_t command;
    command.link_select = select;
    command.page        = page;
    command.offset      = 9'(offset);
    command.words       = 10'(words);
    read_queue[port].push_back(command);
  endtask

  task automatic wait_writes_done(input int limit);
    int cycles;
    cycles = 0;
    while ((write_queue[0].size() != 0 || write_queue[1].size() != 0 ||
            lasts_pulsed[0] < lasts_accepted[0] || lasts_pulsed[1] < lasts_accepted[1]) &&
           cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(cycles < limit, "write streams drained and every last word confirmed");
  endtask

  task automatic wait_reads_done(input int limit);
    int cycles;
    cycles = 0;
    while ((read_queue[0].size() != 0 || read_queue[1].size() != 0 ||
            expected[0].size() != 0 || expected[1].size() != 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(cycles < limit, "every read command returned all its words");
  endtask

  task automatic check_totals(input string phase);
    check(data_errors == 0, $sformatf("%s: read data equals written data (%0d errors)", phase, data_errors));
    check(parity_flag_errors == 0, $sformatf("%s: parity flag only on corrupted words (%0d errors)", phase, parity_flag_errors));
    check(unexpected_words == 0, $sformatf("%s: no read word without a command (%0d)", phase, unexpected_words));
    check(order_errors == 0, $sformatf("%s: write streams keep order (%0d errors)", phase, order_errors));
    check(bad_parity_writes == 0, $sformatf("%s: every word written with even byte parity (%0d bad)", phase, bad_parity_writes));
    check(timing_violations == 0, $sformatf("%s: no setup or hold violation at the SRAM (%0d)", phase, timing_violations));
    check(contentions == 0, $sformatf("%s: no read and write on adjacent edges (%0d)", phase, contentions));
    check(both_ports_valid == 0, $sformatf("%s: one read port valid at a time (%0d)", phase, both_ports_valid));
    check(lasts_early[0] == 0 && lasts_early[1] == 0,
          $sformatf("%s: last_written only after the last word is in the SRAM (%0d, %0d)", phase, lasts_early[0], lasts_early[1]));
    check(lasts_pulsed[0] == lasts_accepted[0] && lasts_pulsed[1] == lasts_accepted[1],
          $sformatf("%s: one last_written pulse per last word (%0d/%0d, %0d/%0d)", phase,
                    lasts_pulsed[0], lasts_accepted[0], lasts_pulsed[1], lasts_accepted[1]));
  endtask

  // ==========================================================================
  // Transfers offered on the first edge after the reset release
  // ==========================================================================
  bit         reset_before_edge;
  logic [3:0] first_offered;

  always @(posedge clk) begin
    if (reset_before_edge && !rst) first_offered = {wr_valid, rd_cmd_valid};
    reset_before_edge = rst;
  end

  // ==========================================================================
  // Cases
  // ==========================================================================
  initial begin
    int latency;
    $timeformat(-9, 1, " ns", 12);
    wr_valid     = '0;
    rd_cmd_valid = '0;
    wr_word      = '0;
    rd_cmd       = '0;
    one_edge_ago  = '{default: 0};
    two_edges_ago = '{default: 0};
    if ($value$plusargs("t_co=%f", t_output)) $display("t_CO %0.2f ns", t_output);
    t_output = t_output + T_TRACE;
    repeat (10) @(posedge clk);
    #1 rst = 1'b0;
    hold = 1'b0;
    repeat (20) @(posedge clk);

    // Lone write then read latency
    queue_fragment(0, 10'd3, 16);
    wait_writes_done(2000);
    repeat (20) @(posedge clk);
    @(negedge clk);
    rd_cmd[1]       = '{link_select: 1'b0, page: 10'd3, offset: 9'd0, words: 10'd16};
    rd_cmd_valid[1] = 1'b1;
    read_queue[1].push_back(rd_cmd[1]);
    latency = 0;
    do begin
      @(posedge clk);
      latency++;
    end while (!(rd_cmd_valid[1] && rd_cmd_ready[1]) && latency < 100);
    latency = 0;
    do begin
      @(posedge clk);
      latency++;
    end while (!rd_data_valid[1] && latency < 100);
    check(latency == 9, $sformatf("read latency of an idle controller is 9 edges (saw %0d)", latency));
    begin
      int run;
      run = 1;
      while (run < 16) begin
        @(posedge clk);
        if (!rd_data_valid[1]) break;
        run++;
      end
      check(run == 16, $sformatf("burst words on consecutive edges (%0d of 16)", run));
    end
    wait_reads_done(1000);
    check_totals("lone read");

    // Fragments on both streams, read back on both ports
    for (int f = 0; f < 24; f++) begin
      queue_fragment(f % 2, 10'(16 + f), 1 + $urandom_range(700));
    end
    wait_writes_done(50000);
    for (int f = 0; f < 24; f++)
      for (int q = 0; q < 2; q++)
        queue_read(q, f % 2, 10'(16 + f + q), $urandom_range(200), 1 + $urandom_range(311));
    write_gap_percent = 30;
    for (int f = 0; f < 16; f++) queue_fragment(f % 2, 10'(600 + 4 * f), 100 + $urandom_range(1500));
    wait_reads_done(100000);
    wait_writes_done(100000);
    check_totals("mixed traffic");

    // Planted parity errors
    for (int k = 0; k < 3; k++) corrupted.push_back(address_of(k[0], 10'(16 + k), 9'd0));
    memory[corrupted[0]] = memory[corrupted[0]] ^ 36'h0_0000_0100;
    memory[corrupted[1]] = memory[corrupted[1]] ^ 36'h4_0000_0000;
    memory[corrupted[2]] = memory[corrupted[2]] ^ 36'h0_8000_0000;
    reference[corrupted[0]] = reference[corrupted[0]] ^ 32'h0000_0100;
    reference[corrupted[2]] = reference[corrupted[2]] ^ 32'h8000_0000;
    queue_read(0, 1'b0, 10'd16, 0, 64);
    queue_read(1, 1'b1, 10'd17, 0, 64);
    queue_read(0, 1'b0, 10'd18, 0, 64);
    wait_reads_done(5000);
    check_totals("parity errors");

    // Writes at full rate against reads that always request
    write_gap_percent = 0;
    switch_gap_min  = '{1000, 1000};
    switch_count    = '{0, 0};
    longest_run     = '{0, 0};
    first_word_wait = 0;
    for (int f = 0; f < 8; f++) begin
      queue_fragment(0, 10'(700 + 4 * f), 2048);
      queue_fragment(1, 10'(700 + 4 * f), 2048);
    end
    for (int k = 0; k < 40; k++) begin
      queue_read(0, k[0], 10'(16 + k % 24), 0, 512);
      queue_read(1, !k[0], 10'(16 + (k + 5) % 24), 0, 512);
    end
    wait_reads_done(200000);
    wait_writes_done(200000);
    check_totals("full load");
    check(switch_count[0] > 10 && switch_gap_min[0] == 1,
          $sformatf("write to read switch has exactly one deselect at its tightest (%0d switches, min gap %0d)",
                    switch_count[0], switch_gap_min[0]));
    // Three bursts of the other requesters, four deselect cycles and the
    // read latency of nine edges
    check(first_word_wait <= 128 + 128 + 64 + 4 + 9,
          $sformatf("first word of a command within 333 cycles under full load (%0d)", first_word_wait));
    $display("longest wait for a first word %0d cycles", first_word_wait);
    check(longest_run[1] <= 128 && longest_run[0] <= 64,
          $sformatf("bursts of at most 128 writes and 64 reads (longest %0d and %0d)",
                    longest_run[1], longest_run[0]));
    check(switch_count[1] > 10 && switch_gap_min[1] >= 1,
          $sformatf("read to write switch has a deselect (%0d switches, min gap %0d)",
                    switch_count[1], switch_gap_min[1]));

    // Reset in mid-traffic, then both reads and both writes in the first
    // cycle after it
    write_gap_percent = 10;
    for (int f = 0; f < 4; f++) queue_fragment(f % 2, 10'(900 + 4 * f), 1500);
    queue_read(0, 1'b0, 10'd20, 0, 512);
    queue_read(1, 1'b1, 10'd21, 0, 512);
    repeat (700) @(posedge clk);
    #1;
    rst  = 1'b1;
    hold = 1'b1;
    reset_time = $realtime;
    reset_handshakes = 0;
    repeat (12) @(posedge clk);
    write_queue[0].delete();
    write_queue[1].delete();
    read_queue[0].delete();
    read_queue[1].delete();
    expected[0].delete();
    expected[1].delete();
    for (int i = 0; i < 2; i++) begin
      first_words[i].delete();
      accept_times[i].delete();
      accepted_order[i].delete();
      last_flags[i].delete();
      lasts_accepted[i] = 0;
      lasts_pulsed[i]   = 0;
      lasts_captured[i] = 0;
    end
    repeat (8) @(posedge clk);
    check(reset_handshakes == 0, $sformatf("no ready or handshake during reset (%0d cycles)", reset_handshakes));
    queue_fragment(0, 10'd950, 300);
    queue_fragment(1, 10'd950, 300);
    #1;
    rst             = 1'b0;
    hold            = 1'b0;
    rd_cmd[0]       = '{link_select: 1'b1, page: 10'd23, offset: 9'd0, words: 10'd100};
    rd_cmd[1]       = '{link_select: 1'b0, page: 10'd24, offset: 9'd0, words: 10'd100};
    rd_cmd_valid    = 2'b11;
    read_queue[0].push_back(rd_cmd[0]);
    read_queue[1].push_back(rd_cmd[1]);
    wr_word[0]      = write_queue[0][0];
    wr_word[1]      = write_queue[1][0];
    wr_valid        = 2'b11;
    begin
      int       wait_cycles;
      int       taken_on[4];
      bit [3:0] taken;
      wait_cycles = 0;
      taken       = '0;
      do begin
        @(posedge clk);
        wait_cycles++;
        for (int k = 0; k < 2; k++) begin
          if (!taken[k] && rd_cmd_ready[k]) begin taken[k] = 1'b1; taken_on[k] = wait_cycles; end
          if (!taken[k + 2] && wr_ready[k]) begin taken[k + 2] = 1'b1; taken_on[k + 2] = wait_cycles; end
        end
      end while (taken != 4'b1111 && wait_cycles < 400);
      check(taken[0] && taken[1], "read commands of both ports presented in the first cycle after reset are accepted");
      check(taken[2] && taken[3], "write words of both streams presented in the first cycle after reset are taken");
      check(first_offered[1:0] === 2'b11, "read commands of both ports offered on the first edge after reset");
      check(first_offered[3:2] === 2'b11, "write words of both streams offered on the first edge after reset");
      $display("after reset, read commands accepted on edges %0d and %0d, first write words on edges %0d and %0d",
               taken_on[0], taken_on[1], taken_on[2], taken_on[3]);
    end
    wait_reads_done(20000);
    wait_writes_done(20000);
    queue_read(1, 1'b0, 10'd950, 0, 300);
    queue_read(0, 1'b1, 10'd950, 0, 300);
    wait_reads_done(20000);
    check_totals("after reset");
    $display("read words %0d and %0d, SRAM edges %0d, writes cut by reset %0d, longest bursts %0d and %0d",
             read_words[0], read_words[1], edge_count, cut_writes, longest_run[1], longest_run[0]);
    finish_run();
  end

  initial time_out(20ms);

endmodule
