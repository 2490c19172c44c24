// ============================================================================
// write_path_tb.sv : write FIFO and written count across resets
// ============================================================================
`timescale 1ns/1ps

module write_path_tb;
  import rob_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic core_rst = 1'b1;
  logic sram_rst = 1'b1;

  always #5.5557 core_clk = ~core_clk;
  always #3.9993 sram_clk = ~sram_clk;

  wr_word_t    core_word;
  logic        core_valid;
  logic        core_ready;
  logic [15:0] written_count;
  logic        write_path_reset;
  wr_word_t    sram_word;
  logic        sram_valid;
  logic        sram_ready;
  logic        sram_last_written;

  write_path dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // ==========================================================================
  // Core side producer
  // ==========================================================================
  // data carries {epoch, word_number}; the epoch advances at every pulse
  int          epoch = 0;
  int          word_number = 0;
  int          pushed = 0;
  int          pulses = 0;
  int          ready_in_reset = 0;
  int          count_ahead = 0;
  int          lasts_this_epoch = 0;
  bit          first_push_after_pulse = 0;
  int          first_cycle_words = 0;
  logic [31:0] pushed_words [$];
  bit          produce = 1;

  always @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      core_valid <= 1'b0;
    end else begin
      if (core_valid && core_ready) begin
        pushed_words.push_back(core_word.data);
        pushed++;
        if (first_push_after_pulse) first_cycle_words++;
      end
      first_push_after_pulse = 0;

      if (write_path_reset) begin
        pulses++;
        epoch++;
        path_closed = 0;
        word_number = 0;
        lasts_this_epoch = 0;
        // push in the first cycle the path is open again
        first_push_after_pulse = 1;
      end

      if (!core_valid || core_ready) begin
        core_valid <= produce && ($urandom_range(0, 3) != 0);
        core_word.data   <= {16'(epoch), 16'(word_number)};
        core_word.last   <= ($urandom_range(0, 7) == 0);
        core_word.page   <= 10'(word_number);
        core_word.offset <= '0;
        if (produce) word_number++;
      end
      if (first_push_after_pulse) begin
        core_valid <= 1'b1;
        if (core_valid && !core_ready) core_word.data[31:16] <= 16'(epoch);
      end
    end
  end

  always @(negedge core_clk) if ((core_rst || write_path_reset) && core_ready) ready_in_reset++;
  always @(negedge sram_clk) if (sram_rst && sram_valid) valid_in_reset++;

  // ==========================================================================
  // SRAM side consumer with controller latency
  // ==========================================================================
  logic [31:0] received_words [$];
  int          ref_count [int];
  logic [3:0]  pulse_pipe;
  logic [3:0][15:0] pulse_epoch;
  int          valid_in_reset = 0;
  bit          stall_sram = 0;
  bit          take_now = 0;

  always @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      sram_ready        <= 1'b0;
      pulse_pipe        <= '0;
      sram_last_written <= 1'b0;
    end else begin
      if (sram_valid && sram_ready) begin
        received_words.push_back(sram_word.data);
      end
      pulse_pipe  <= {pulse_pipe[2:0], sram_valid && sram_ready && sram_word.last};
      pulse_epoch <= {pulse_epoch[2:0], sram_word.data[31:16]};
      sram_last_written <= pulse_pipe[3];
      if (pulse_pipe[3]) begin
        int e;
        e = int'(pulse_epoch[3]);
        ref_count[e] = ref_count.exists(e) ? ref_count[e] + 1 : 1;
      end
      sram_ready <= take_now || (!stall_sram && ($urandom_range(0, 4) != 0));
    end
  end

  // The count holds until the pulse and returns to zero only after it, so a
  // reset never shows a count that could confirm an unwritten fragment.
  logic [15:0] count_previous = '0;
  bit          pulse_previous = 0;
  int          count_drops = 0;

  always @(negedge core_clk) begin
    if (!core_rst && written_count < count_previous && !pulse_previous) begin
      count_drops++;
      if (count_drops < 5)
        $display("FAIL %0t: written_count fell from %0d to %0d before the pulse",
                 $time, count_previous, written_count);
    end
    count_previous = core_rst ? '0 : written_count;
    pulse_previous = write_path_reset;
  end

  // the count never runs ahead of the last words of the present epoch
  always @(negedge core_clk)
    if (!core_rst && !write_path_reset) begin
      int reached;
      reached = ref_count.exists(epoch) ? ref_count[epoch] : 0;
      if (int'(written_count) > reached) begin
        count_ahead++;
        if (count_ahead < 5)
          $display("FAIL %0t: written_count %0d ahead of %0d written in epoch %0d",
                   $time, written_count, reached, epoch);
      end
    end

  // ==========================================================================
  // Stale words
  // ==========================================================================
  // A word taken before a reset may still reach the controller in the first
  // SRAM cycles, while the reset crosses to the SRAM side. From the fifth SRAM
  // edge on, sram_valid stays low until the pulse and no word of an earlier
  // epoch may ever arrive again. The margin of two edges covers a core reset
  // that rises in the same step as an SRAM edge.
  localparam int RESET_GRACE = 5;

  bit path_closed   = 0;
  int reset_age     = RESET_GRACE;
  int pending_floor = 0;
  int epoch_floor   = 0;
  int valid_in_hold = 0;
  int stale_words   = 0;

  always @(posedge core_rst or posedge sram_rst) begin
    path_closed   = 1;
    reset_age     = 0;
    pending_floor = epoch + 1;
  end

  always @(posedge sram_clk) begin
    if (reset_age < RESET_GRACE) begin
      reset_age++;
      if (reset_age == RESET_GRACE) epoch_floor = pending_floor;
    end

    if (path_closed && reset_age == RESET_GRACE && sram_valid && !sram_rst) begin
      valid_in_hold++;
      if (valid_in_hold < 5)
        $display("FAIL %0t: sram_valid high between a reset and its pulse", $time);
    end

    if (sram_valid && sram_ready && !sram_rst && int'(sram_word.data[31:16]) < epoch_floor) begin
      stale_words++;
      if (stale_words < 5)
        $display("FAIL %0t: word %08h of epoch %0d reached the controller after a reset into epoch %0d",
                 $time, sram_word.data, sram_word.data[31:16], epoch_floor);
    end
  end

  // ==========================================================================
  // Cases
  // ==========================================================================
  task automatic wait_pulse(input int limit, input string what);
    int pulses_before = pulses;
    int waited = 0;
    while (pulses == pulses_before && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    check(pulses == pulses_before + 1, what);
  endtask

  task automatic reset_core(input int cycles);
    @(posedge core_clk);
    #1 core_rst = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #1 core_rst = 1'b0;
  endtask

  task automatic reset_sram(input int cycles);
    @(posedge sram_clk);
    #1 sram_rst = 1'b1;
    repeat (cycles) @(posedge sram_clk);
    #1 sram_rst = 1'b0;
  endtask

  // The controller stalls on a last word, the core is reset for one cycle,
  // and the word is taken a set number of SRAM cycles after the reset rises.
  // Its last-word pulse then arrives at the end of a short hold.
  task automatic reset_core_at_last(input int delay);
    stall_sram = 1;
    forever begin
      @(posedge sram_clk);
      #1;
      if (sram_valid && sram_word.last && !sram_ready) break;
      take_now = !(sram_valid && sram_word.last);
    end
    take_now = 1'b0;

    @(posedge core_clk);
    #1 core_rst = 1'b1;
    fork
      begin @(posedge core_clk); #1 core_rst = 1'b0; end
      begin
        repeat (delay) @(posedge sram_clk);
        #1 take_now = 1'b1;
        @(posedge sram_clk);
        #1 take_now = 1'b0;
      end
    join
  endtask

  task automatic drain_and_compare(input string what);
    int expected_count;
    produce = 0;
    repeat (400) @(posedge core_clk);
    expected_count = ref_count.exists(epoch) ? ref_count[epoch] : 0;
    check(int'(written_count) == expected_count,
          $sformatf("%s: written_count %0d settles at %0d", what, written_count, expected_count));
    produce = 1;
  endtask

  initial begin
    core_valid = 1'b0;
    core_word  = '0;
    repeat (4) @(posedge core_clk);
    #1 core_rst = 1'b0;
    #3 sram_rst = 1'b0;
    wait_pulse(100, "pulse after power-up reset");

    repeat (2000) @(posedge core_clk);
    drain_and_compare("steady traffic");

    for (int round = 0; round < 24; round++) begin
      int kind;
      kind = round % 4;
      repeat ($urandom_range(50, 1500)) @(posedge core_clk);

      // In every other group of four rounds the controller stalls across the
      // reset, so that words wait in the SRAM stage through the hold.
      if ((round / 4) % 2 == 1) begin
        stall_sram = 1;
        repeat ($urandom_range(2, 30)) @(posedge core_clk);
      end

      case (kind)
        0: reset_sram($urandom_range(1, 10));
        1: reset_core($urandom_range(1, 10));
        2: fork
             reset_sram($urandom_range(1, 20));
             begin #($urandom_range(0, 60)); reset_core($urandom_range(1, 20)); end
           join
        default: begin
          reset_sram($urandom_range(1, 5));
          repeat ($urandom_range(0, 8)) @(posedge core_clk);
          reset_sram($urandom_range(1, 5));
        end
      endcase
      wait_pulse(200, $sformatf("one pulse after reset round %0d", round));
      repeat ($urandom_range(0, 40)) @(posedge core_clk);
      stall_sram = 0;
      repeat ($urandom_range(100, 800)) @(posedge core_clk);
      drain_and_compare($sformatf("reset round %0d", round));
    end

    for (int round = 0; round < 8; round++) begin
      repeat ($urandom_range(50, 500)) @(posedge core_clk);
      reset_core_at_last(round % 4);
      wait_pulse(200, $sformatf("one pulse after last-word reset %0d", round));
      stall_sram = 0;
      repeat ($urandom_range(100, 400)) @(posedge core_clk);
      drain_and_compare($sformatf("last-word reset %0d", round));
    end

    // words arrive in order, each at most once
    begin
      int position = 0;
      int out_of_order = 0;
      foreach (received_words[i]) begin
        while (position < pushed_words.size() && pushed_words[position] != received_words[i])
          position++;
        if (position == pushed_words.size()) out_of_order++;
        else position++;
      end
      check(out_of_order == 0, $sformatf("%0d words duplicated or out of order", out_of_order));
      $display("pushed %0d words, received %0d, pulses %0d", pushed_words.size(),
               received_words.size(), pulses);
    end
    check(first_cycle_words >= 20, $sformatf("word pushed in the first open cycle after %0d resets",
                                             first_cycle_words));
    check(count_drops == 0, $sformatf("written_count fell before the pulse %0d times", count_drops));
    check(count_ahead == 0, $sformatf("written_count ran ahead %0d times", count_ahead));
    check(ready_in_reset == 0, "core_ready low in reset and during the pulse");
    check(valid_in_reset == 0, "sram_valid low in reset");
    check(valid_in_hold == 0, $sformatf("sram_valid high %0d times between a reset and its pulse",
                                        valid_in_hold));
    check(stale_words == 0, $sformatf("%0d words from before a reset reached the controller",
                                      stale_words));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "write_path_tb failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "write_path_tb timeout");
  end

endmodule
