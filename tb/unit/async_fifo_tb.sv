// ============================================================================
// async_fifo_tb.sv : async_fifo under drifting clocks and one-sided resets
// ============================================================================
`timescale 1ps/1ps

module async_fifo_tb;

  localparam int WIDTH = 36;

  int errors;
  int checks;

  // ==========================================================================
  // Clocks with drift
  // ==========================================================================
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  int   wr_half = 3333;
  int   rd_half = 5555;
  bit   wr_clock_run = 1'b1;

  initial forever begin
    #(wr_half);
    if (wr_clock_run) wr_clk = ~wr_clk;
  end

  initial forever begin
    #(rd_half);
    rd_clk = ~rd_clk;
  end

  // Sweep the ratio through both orders so each side is the fast one for a while.
  initial forever begin
    #(1_000_000);
    wr_half = wr_half + $urandom_range(0, 400) - 200;
    rd_half = rd_half + $urandom_range(0, 400) - 200;
    if (wr_half < 2500) wr_half = 2600;
    if (wr_half > 9000) wr_half = 8900;
    if (rd_half < 2500) rd_half = 2600;
    if (rd_half > 9000) rd_half = 8900;
  end

  // ==========================================================================
  // Resets: asynchronous assertion, release on a clock edge
  // ==========================================================================
  logic wr_rst = 1'b0;
  logic rd_rst = 1'b0;

  task automatic reset_write(input int cycles);
    #($urandom_range(0, 3000));
    wr_rst = 1'b1;
    repeat (cycles) @(posedge wr_clk);
    wr_rst <= 1'b0;
  endtask

  task automatic reset_read(input int cycles);
    #($urandom_range(0, 3000));
    rd_rst = 1'b1;
    repeat (cycles) @(posedge rd_clk);
    rd_rst <= 1'b0;
  endtask

  // ==========================================================================
  // Devices under test
  // ==========================================================================
  logic               wr_valid, rd_ready;
  logic [1:0]         wr_ready, rd_valid, wr_in_reset, rd_in_reset;
  logic [WIDTH-1:0]   wr_data [2];
  logic [WIDTH-1:0]   rd_data [2];
  logic [4:0]         small_wr_level, small_rd_level;
  logic [9:0]         large_wr_level, large_rd_level;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(4)) small_fifo (
    .wr_clk, .wr_rst, .wr_valid, .wr_data(wr_data[0]), .wr_ready(wr_ready[0]),
    .wr_level(small_wr_level), .wr_in_reset(wr_in_reset[0]),
    .rd_clk, .rd_rst, .rd_valid(rd_valid[0]), .rd_data(rd_data[0]), .rd_ready,
    .rd_level(small_rd_level), .rd_in_reset(rd_in_reset[0]));

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(9)) large_fifo (
    .wr_clk, .wr_rst, .wr_valid, .wr_data(wr_data[1]), .wr_ready(wr_ready[1]),
    .wr_level(large_wr_level), .wr_in_reset(wr_in_reset[1]),
    .rd_clk, .rd_rst, .rd_valid(rd_valid[1]), .rd_data(rd_data[1]), .rd_ready,
    .rd_level(large_rd_level), .rd_in_reset(rd_in_reset[1]));

  // Both instances share the stimulus, and each keeps its own scoreboard.
  // A reset round starts for the writer when wr_in_reset rises. A word may be
  // dropped only if a round started after its write, and a word read after
  // the reader's last round must have been written after that round began.

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  int unsigned next_sequence [2];
  int unsigned last_read [2];
  int          write_round [2][int unsigned];
  int          writer_round [2];
  int          read_floor_round [2];
  int          words_read [2];
  int          words_dropped [2];
  int          first_cycle_writes [2];
  int          first_cycle_reads [2];
  bit          wr_was_reset [2];
  bit          rd_was_reset [2];
  int          wr_reset_cycles;
  int          rd_reset_cycles;
  int          wr_stall_limit = 4;
  int          rd_stall_limit = 4;
  int          write_chance = 80;
  int          read_chance = 80;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // A reset that lands on the same timestep as a clock edge is checked from
  // the next edge on.
  logic wr_rst_before, rd_rst_before;

  always @(posedge wr_clk) wr_rst_before <= wr_rst;
  always @(posedge rd_clk) rd_rst_before <= rd_rst;

  always @(posedge wr_clk) begin
    wr_valid <= ($urandom_range(0, 99) < write_chance);
    wr_reset_cycles = rd_rst ? wr_reset_cycles + 1 : 0;
  end

  always @(posedge wr_clk)
    if (small_wr_level > 5'd16 || large_wr_level > 10'd512) fail("write level beyond depth");

  always @(posedge rd_clk)
    if (small_rd_level > 5'd17 || large_rd_level > 10'd513) fail($sformatf("read level beyond depth %0d %0d", small_rd_level, large_rd_level));

  always @(posedge rd_clk) begin
    rd_ready <= ($urandom_range(0, 99) < read_chance);
    rd_reset_cycles = wr_rst ? rd_reset_cycles + 1 : 0;
  end

  for (genvar k = 0; k < 2; k++) begin : board
    always @(posedge wr_clk) begin
      if (wr_valid && wr_ready[k]) begin
        checks++;
        write_round[k][next_sequence[k]] = writer_round[k];
        if (wr_was_reset[k]) first_cycle_writes[k]++;
        next_sequence[k] <= next_sequence[k] + 1;
      end
      if (wr_rst && wr_rst_before && wr_ready[k]) fail($sformatf("fifo %0d: write ready during write reset", k));
      if (wr_reset_cycles > wr_stall_limit && wr_ready[k])
        fail($sformatf("fifo %0d: write ready while read side held in reset", k));
      if (wr_in_reset[k] && !wr_was_reset[k]) writer_round[k]++;
      wr_was_reset[k] = wr_in_reset[k];
    end

    always @(posedge rd_clk) begin
      if (rd_in_reset[k]) read_floor_round[k] = writer_round[k];
      if (rd_was_reset[k] && !rd_in_reset[k] && rd_ready) begin
        first_cycle_reads[k]++;
        if (rd_valid[k]) fail($sformatf("fifo %0d: word shown in the first cycle after reset", k));
      end
      if (rd_rst && rd_rst_before && rd_valid[k]) fail($sformatf("fifo %0d: read valid during read reset", k));
      if (rd_reset_cycles > rd_stall_limit && rd_valid[k])
        fail($sformatf("fifo %0d: read valid while write side held in reset", k));
      if (rd_valid[k] && rd_ready) begin
        int unsigned sequence_number;
        sequence_number = rd_data[k][31:0];
        checks++;
        words_read[k]++;
        if (rd_data[k][WIDTH-1:32] != (sequence_number[3:0] ^ 4'hA))
          fail($sformatf("fifo %0d: corrupt word %h", k, rd_data[k]));
        else if (!write_round[k].exists(sequence_number))
          fail($sformatf("fifo %0d: word %0d was never written", k, sequence_number));
        else begin
          if (words_read[k] > 1 && sequence_number <= last_read[k])
            fail($sformatf("fifo %0d: word %0d after %0d (duplicate or reorder)",
                           k, sequence_number, last_read[k]));
          if (write_round[k][sequence_number] < read_floor_round[k])
            fail($sformatf("fifo %0d: stale word %0d read after the reset", k, sequence_number));
          for (int unsigned s = (words_read[k] > 1 ? last_read[k] + 1 : 0); s < sequence_number; s++) begin
            if (write_round[k][s] == writer_round[k])
              fail($sformatf("fifo %0d: word %0d lost without a reset", k, s));
            words_dropped[k]++;
          end
          last_read[k] = sequence_number;
        end
      end
      rd_was_reset[k] = rd_in_reset[k];
    end
  end

  // ==========================================================================
  // Pointer crossings
  // ==========================================================================
  // A Gray pointer that jumps while the far side runs can be captured with
  // some bits old and some new. Besides one count, a pointer may therefore
  // change only while the far side holds its stop flag.
  logic [9:0] write_pointer [2];
  logic [9:0] read_pointer [2];
  logic [1:0] write_stopped, read_stopped;

  assign write_pointer[0] = {5'd0, small_fifo.wr_gray};
  assign write_pointer[1] = large_fifo.wr_gray;
  assign read_pointer[0]  = {5'd0, small_fifo.rd_gray};
  assign read_pointer[1]  = large_fifo.rd_gray;
  assign write_stopped    = {large_fifo.wr_stop, small_fifo.wr_stop};
  assign read_stopped     = {large_fifo.rd_stop, small_fifo.rd_stop};

  function automatic logic [9:0] gray_successor(input logic [9:0] gray, input int bits);
    logic [9:0] value;
    logic [9:0] mask;
    mask = 10'((11'd1 << bits) - 11'd1);
    for (int i = 0; i < 10; i++) value[i] = ^(gray >> i);
    value = (value + 10'd1) & mask;
    return value ^ (value >> 1);
  endfunction

  for (genvar k = 0; k < 2; k++) begin : crossing
    localparam int BITS = (k == 0) ? 5 : 10;
    logic [9:0] write_before, read_before;
    logic       read_stop_before, write_stop_before;
    bit         write_started, read_started;

    always @(posedge wr_clk) begin
      if (write_started && write_pointer[k] != write_before) checks++;
      if (write_started && write_pointer[k] != write_before && !read_stop_before
          && write_pointer[k] != gray_successor(write_before, BITS))
        fail($sformatf("fifo %0d: write pointer jumped from %h to %h while the read side ran",
                       k, write_before, write_pointer[k]));
      write_before      <= write_pointer[k];
      read_stop_before  <= read_stopped[k];
      write_started     <= 1'b1;
    end

    always @(posedge rd_clk) begin
      if (read_started && read_pointer[k] != read_before) checks++;
      if (read_started && read_pointer[k] != read_before && !write_stop_before
          && read_pointer[k] != gray_successor(read_before, BITS))
        fail($sformatf("fifo %0d: read pointer jumped from %h to %h while the write side ran",
                       k, read_before, read_pointer[k]));
      read_before       <= read_pointer[k];
      write_stop_before <= write_stopped[k];
      read_started      <= 1'b1;
    end
  end

  // Each word carries its sequence number and a check nibble, so a corrupted
  // word is told apart from a misordered one.
  for (genvar k = 0; k < 2; k++) begin : stimulus
    logic [31:0] sequence_number;
    assign sequence_number = next_sequence[k];
    assign wr_data[k] = {sequence_number[3:0] ^ 4'hA, sequence_number};
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int words_read_before [2];
  int passes;

  task automatic drain_and_check(input string phase);
    int unsigned expected [2];
    write_chance = 0;
    read_chance  = 100;
    repeat (2000) @(posedge rd_clk);
    for (int k = 0; k < 2; k++) begin
      expected[k] = next_sequence[k];
      if (wr_in_reset[k] || rd_in_reset[k])
        fail($sformatf("fifo %0d: %s left a side in reset", k, phase));
      if (words_read[k] == words_read_before[k])
        fail($sformatf("fifo %0d: no words passed during %s", k, phase));
      words_read_before[k] = words_read[k];
      if (words_read[k] != 0 && last_read[k] + 1 != expected[k]
          && write_round[k][expected[k] - 1] == writer_round[k])
        fail($sformatf("fifo %0d: %s drain ended at %0d of %0d", k, phase,
                       last_read[k] + 1, expected[k]));
    end
    write_chance = 80;
    read_chance  = 80;
  endtask

  // The write side sees nothing of a read reset until its clock returns.
  // The read side must stay closed during the stop, and it may open only
  // after the write side has closed, which must be seen by the third write
  // edge (fourth if the first synchronizer stage resolves late). Even rounds
  // stop writing as the clock returns and check that both sides open empty.
  task automatic read_reset_in_write_stop(input int round);
    bit   write_closed [2];
    bit   read_opened [2];
    int   write_edges;
    int   settle;

    wr_clock_run = 1'b0;
    #($urandom_range(100, 20000));
    rd_rst = 1'b1;
    repeat ($urandom_range(3, 12)) @(posedge rd_clk);
    rd_rst <= 1'b0;

    repeat ($urandom_range(200, 1500)) begin
      @(posedge rd_clk);
      for (int k = 0; k < 2; k++) begin
        checks++;
        if (!rd_in_reset[k] || rd_valid[k] || (k == 0 ? 10'(small_rd_level) : large_rd_level) != 0)
          fail($sformatf("fifo %0d: read side open while the write clock is stopped", k));
      end
    end

    if (round % 2 == 0) write_chance = 0;
    write_closed = '{default: 1'b0};
    read_opened  = '{default: 1'b0};
    write_edges  = 0;
    wr_clock_run = 1'b1;

    fork
      while (!(write_closed[0] && write_closed[1])) begin
        @(posedge wr_clk);
        write_edges++;
        for (int k = 0; k < 2; k++)
          if (wr_in_reset[k]) write_closed[k] = 1'b1;
        if (write_edges > 4 && !(write_closed[0] && write_closed[1]))
          fail($sformatf("write side missed the held read reset for %0d edges", write_edges));
        if (write_edges > 40) break;
      end
      for (int cycle = 0; cycle < 400 && !(read_opened[0] && read_opened[1]); cycle++) begin
        @(posedge rd_clk);
        for (int k = 0; k < 2; k++)
          if (!rd_in_reset[k] && !read_opened[k]) begin
            read_opened[k] = 1'b1;
            checks++;
            if (!write_closed[k])
              fail($sformatf("fifo %0d: read side opened before the write side took the reset", k));
          end
      end
    join

    for (int k = 0; k < 2; k++)
      if (!read_opened[k]) fail($sformatf("fifo %0d: read side still closed after the stop", k));

    if (round % 2 == 0) begin
      settle = 0;
      while ((wr_in_reset != 2'b00 || rd_in_reset != 2'b00) && settle < 400) begin
        @(posedge rd_clk);
        settle++;
      end
      repeat (12) @(posedge rd_clk);
      checks++;
      if (rd_valid != 2'b00 || small_rd_level != 0 || large_rd_level != 0
          || small_wr_level != 0 || large_wr_level != 0)
        fail("a side holds words after the reset in the write stop");
      if (small_fifo.wr_gray != small_fifo.rd_gray || large_fifo.wr_gray != large_fifo.rd_gray
          || small_fifo.wr_binary != small_fifo.rd_binary
          || large_fifo.wr_binary != large_fifo.rd_binary)
        fail("pointers disagree after the reset in the write stop");
      write_chance = 80;
    end
  endtask

  initial begin
    wr_valid = 1'b0;
    rd_ready = 1'b0;
    #(1);
    wr_rst = 1'b1;
    rd_rst = 1'b1;
    repeat (10) @(posedge wr_clk);
    wr_rst <= 1'b0;
    repeat (10) @(posedge rd_clk);
    rd_rst <= 1'b0;

    if (!$value$plusargs("passes=%d", passes)) passes = 4;
    for (int pass = 0; pass < passes; pass++) begin
      // plain traffic, both orders of clock speed
      repeat (3000) @(posedge rd_clk);
      drain_and_check("plain");

      // write side reset alone, mid-traffic
      for (int i = 0; i < 12; i++) begin
        repeat ($urandom_range(20, 400)) @(posedge wr_clk);
        reset_write($urandom_range(3, 12));
      end
      drain_and_check("write reset");

      // read side reset alone, mid-traffic
      for (int i = 0; i < 12; i++) begin
        repeat ($urandom_range(20, 400)) @(posedge rd_clk);
        reset_read($urandom_range(3, 12));
      end
      drain_and_check("read reset");

      // full and empty while resets land
      for (int i = 0; i < 8; i++) begin
        write_chance = (i % 2 == 1) ? 100 : 10;
        read_chance  = (i % 2 == 1) ? 10 : 100;
        repeat ($urandom_range(100, 600)) @(posedge rd_clk);
        if (i % 3 == 0) reset_write($urandom_range(3, 8));
        else if (i % 3 == 1) reset_read($urandom_range(3, 8));
        else fork reset_write(5); reset_read(7); join
      end
      drain_and_check("full and empty");

      // write clock stopped during its reset, as on a lost link clock
      for (int i = 0; i < 3; i++) begin
        repeat ($urandom_range(50, 300)) @(posedge wr_clk);
        wr_clock_run = 1'b0;
        #(17);
        wr_rst = 1'b1;
        #(2_000_000);
        wr_clock_run = 1'b1;
        repeat (4) @(posedge wr_clk);
        wr_rst <= 1'b0;
      end
      drain_and_check("stopped clock");

      // read side reset alone while the write clock is stopped
      for (int i = 0; i < 4; i++) begin
        repeat ($urandom_range(50, 300)) @(posedge wr_clk);
        read_reset_in_write_stop(i);
      end
      drain_and_check("read reset in write stop");

      // reset overlapping in both orders
      for (int i = 0; i < 6; i++) begin
        repeat ($urandom_range(30, 200)) @(posedge rd_clk);
        fork
          reset_write($urandom_range(3, 30));
          begin #($urandom_range(0, 40000)); reset_read($urandom_range(3, 30)); end
        join
      end
      drain_and_check("overlapping resets");
    end

    for (int k = 0; k < 2; k++) begin
      $display("fifo %0d: %0d written, %0d read, %0d dropped by resets, first-cycle writes %0d, first-cycle read attempts %0d",
               k, next_sequence[k], words_read[k], words_dropped[k],
               first_cycle_writes[k], first_cycle_reads[k]);
      if (first_cycle_writes[k] == 0 || first_cycle_reads[k] == 0)
        fail($sformatf("fifo %0d: no access in the first cycle after a reset", k));
      if (words_read[k] < 1000) fail($sformatf("fifo %0d: too little traffic", k));
    end

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) $fatal(1, "async_fifo_tb failed");
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("0 passed, 1 failed");
    $fatal(1, "async_fifo_tb timed out");
  end

endmodule
