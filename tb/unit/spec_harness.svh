// ============================================================================
// spec_harness.svh : results and run end of the spec testbenches
// ============================================================================

  // ==========================================================================
  // Clock and reset of the single-clock units
  // ==========================================================================
`ifdef SPEC_HARNESS_CLOCK
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;
`endif

  // ==========================================================================
  // Results
  // ==========================================================================
  int    passed      = 0;
  int    failed      = 0;
  int    cycle       = 0;
  string test_name   = "power-up";
  int    test_errors = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 40) $display("FAIL %t: %s", $realtime, what);
    end
  endtask

  function automatic void error(string message);
    test_errors++;
    if (test_errors <= 12) $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  task automatic begin_test(string name);
    test_name   = name;
    test_errors = 0;
  endtask

  task automatic end_test();
    if (test_errors == 0) begin
      passed++;
      $display("PASS  %s", test_name);
    end else begin
      failed++;
      $display("FAIL  %s (%0d errors)", test_name, test_errors);
    end
  endtask

  // ==========================================================================
  // Run end
  // ==========================================================================
  // The run leaves through exit() to keep the summary as the last line,
  // because the simulator prints its own lines after $finish.
  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
`ifdef VERILATOR
    if (failed != 0) $c("std::fflush(stdout); std::exit(1);");
    $c("std::fflush(stdout); std::exit(0);");
`else
    if (failed != 0) $fatal(1);
    $finish;
`endif
  endtask

  task automatic check_run_limit(int limit);
    if (cycle > limit) begin
      error("run limit reached");
      failed++;
      $display("FAIL  %s (run limit)", test_name);
      finish_run();
    end
  endtask

  task automatic time_out(realtime limit);
    #(limit);
    check(1'b0, "time-out");
    finish_run();
  endtask

  function automatic void take_seed();
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
  endfunction
