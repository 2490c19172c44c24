// ============================================================================
// page_age_tb.sv : age-out scan against a reference model
// ============================================================================
`timescale 1ns/1ps

module page_age_tb;
  import rob_pkg::*;

  // ==========================================================================
  // Limits of the check
  // ==========================================================================
  localparam int     TIME_WRAP    = 32768;
  localparam int     LIMIT_MAX    = 32511;
  localparam int     SWEEP_CYCLES = 1024;
  localparam longint REPORT_BOUND = 2300;   // usable ready cycles from crossing to report
  localparam int     SLOT_TURN    = 18;     // cycles between visits of the age slot
  localparam longint WINDOW_IDLE  = 1100;   // usable cycles before another report
  localparam longint FREE_HOLD    = 16;     // cycles from insert to first free
  localparam int     AGE_SLACK    = 2;      // microseconds between age and report

  // ==========================================================================
  // Unit
  // ==========================================================================
  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              tick_us = 1'b0;
  logic [31:0]       age_limit_us = '0;
  logic              insert_fire = 1'b0;
  dir_insert_t       insert = '0;
  logic [3:0][9:0]   insert_pages = '0;
  logic [9:0]        free_page = '0;
  logic              free_valid = 1'b0;
  logic              aged_ready = 1'b1;
  logic              aged_valid;
  logic [9:0]        aged_page;
  logic [31:0]       aged_id;
  logic [14:0]       aged_age;
  logic [10:0]       aged_held;

  page_age dut (.*);

  always #5.555 clk = ~clk;

  // ==========================================================================
  // Reference model
  // ==========================================================================
  bit     held         [PAGES];
  bit     is_head      [PAGES];
  bit     reported     [PAGES];
  bit     missed       [PAGES];
  longint arrival      [PAGES];
  longint insert_cycle [PAGES];
  longint over_since   [PAGES];
  int     report_count [PAGES];
  int     pages_of     [PAGES][4];
  int     count_of     [PAGES];
  bit [31:0] id_of     [PAGES];
  bit [31:0] next_id;
  int     id_reports;

  int     pool[$];
  int     held_heads[$];
  int     free_stream[$];

  longint cycle;
  longint now_us;
  int     since_release;
  int     tick_period = 90;
  int     tick_phase;
  int     model_held;
  int     release_due[4];
  int     previous_free = -1;
  int     last_limit;
  longint limit_change_cycle;
  longint last_insert_cycle = -100;
  int     errors;
  int     reports;
  int     passed;
  int     failed;

  // register block model: one stage, then the age slot of the error log
  bit     slot_model;
  bit     drain_stopped;
  bit     ready_forced_low;
  bit     stage_valid;
  bit     slot_full;
  bit     previous_aged;
  int     slot_turn;
  int     lost;
  longint usable;
  longint usable_at_over [PAGES];
  int     reports_at_over [PAGES];

  // sampled at the last rising edge
  bit          sampled_rst;
  bit          sampled_tick;
  bit          sampled_insert;
  int          sampled_free;
  dir_insert_t sampled_record;
  logic [3:0][9:0] sampled_pages;

  function automatic int clamp(int limit);
    return (limit > LIMIT_MAX || limit < 0) ? LIMIT_MAX : limit;
  endfunction

  function automatic int modular_age(int page);
    return int'((now_us - arrival[page]) % TIME_WRAP);
  endfunction

  function automatic int page_count(int length);
    return length == 0 ? 1 : (length - 1) / PAGE_WORDS + 1;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic clear_model();
    pool.delete();
    held_heads.delete();
    free_stream.delete();
    for (int p = 0; p < PAGES; p++) begin
      pool.push_back(p);
      held[p]         = 0;
      is_head[p]      = 0;
      reported[p]     = 0;
      missed[p]       = 0;
      over_since[p]   = -1;
      report_count[p] = 0;
    end
    pool.shuffle();
    model_held    = 0;
    release_due   = '{default: 0};
    previous_free = -1;
    now_us        = 0;
    since_release = 0;
    stage_valid   = 0;
    slot_full     = 0;
    previous_aged = 0;
  endtask

  // ==========================================================================
  // Model step after each rising edge
  // ==========================================================================
  task automatic model_insert();
    int head = sampled_pages[0];
    int count = page_count(int'(sampled_record.length));

    if (since_release <= SWEEP_CYCLES) begin
      for (int i = 0; i < count; i++) pool.push_back(sampled_pages[i]);
      return;
    end
    for (int i = 0; i < count; i++) begin
      int p = sampled_pages[i];
      if (held[p]) fail($sformatf("stimulus inserts held page %0d", p));
      held[p]         = 1;
      is_head[p]      = i == 0;
      reported[p]     = 0;
      missed[p]       = 0;
      over_since[p]   = -1;
      arrival[p]      = now_us;
      insert_cycle[p] = cycle;
      pages_of[head][i] = p;
    end
    count_of[head] = count;
    id_of[head]    = sampled_record.id_valid ? sampled_record.l1id : 32'd0;
    report_count[head] = 0;
    held_heads.push_back(head);
  endtask

  task automatic model_free(int page);
    if (!held[page]) return;
    if (is_head[page] && reported[page]) release_due[(cycle + 2) % 4]++;
    held[page]     = 0;
    is_head[page]  = 0;
    reported[page] = 0;
    pool.push_back(page);
  endtask

  task automatic check_report();
    int p = aged_page;
    int limit = clamp(age_limit_us);
    int slip;

    reports++;
    if (!held[p])       begin fail($sformatf("report of page %0d, not held", p)); return; end
    if (!is_head[p])    begin fail($sformatf("report of page %0d, not a head", p)); return; end
    if (reported[p])    begin fail($sformatf("second report of page %0d", p)); return; end
    if (cycle - limit_change_cycle > 4) begin
      if (age_limit_us == 0)   fail($sformatf("report of page %0d while disabled", p));
      else if (int'(aged_age) <= limit)
        fail($sformatf("page %0d reported at %0d us, limit %0d", p, aged_age, limit));
    end
    if (aged_id != id_of[p])
      fail($sformatf("page %0d reported with ID %h, held by ID %h", p, aged_id, id_of[p]));
    else
      id_reports++;
    slip = (modular_age(p) - int'(aged_age) + TIME_WRAP) % TIME_WRAP;
    if (slip > AGE_SLACK)
      fail($sformatf("page %0d reported at %0d us, model age %0d", p, aged_age, modular_age(p)));
    reported[p] = 1;
    report_count[p]++;
    model_held++;
  endtask

  // Every held head past the limit must be reported within the bound, and
  // before its age wraps below the limit again. The bound counts only the
  // cycles in which the unit could report and did not. Behind the slot,
  // ready is high in short windows, and each window can end with the
  // report of another page after up to one pass, so the bound grows by one
  // pass with every other report.
  task automatic check_missed();
    int limit = clamp(age_limit_us);

    if (age_limit_us == 0 || since_release <= SWEEP_CYCLES || cycle - limit_change_cycle < 8) begin
      for (int p = 0; p < PAGES; p++) over_since[p] = -1;
      return;
    end
    for (int p = 0; p < PAGES; p++) begin
      if (!held[p] || !is_head[p] || reported[p] || missed[p]) continue;
      if (modular_age(p) > limit) begin
        if (over_since[p] < 0) begin
          over_since[p]      = cycle;
          usable_at_over[p]  = usable;
          reports_at_over[p] = reports;
        end else if (usable - usable_at_over[p]
                     > REPORT_BOUND + (slot_model ? WINDOW_IDLE * (reports - reports_at_over[p]) : 0)) begin
          fail($sformatf("page %0d past the limit for %0d usable cycles, not reported", p,
                         usable - usable_at_over[p]));
          missed[p] = 1;
        end
      end else if (over_since[p] >= 0) begin
        fail($sformatf("page %0d wrapped below the limit unreported", p));
        missed[p] = 1;
      end
    end
  endtask

  // The age slot is emptied once per turn, and a report that reaches it
  // while it is full is lost. Ready is low while the slot or the stage
  // holds a report, as in the register block.
  task automatic model_slot();
    if (slot_model) begin
      if (stage_valid && slot_full) begin
        lost++;
        fail("age report reached a full slot and was lost");
      end
      if (slot_full && slot_turn == 0 && !drain_stopped) slot_full = 0;
      if (stage_valid) slot_full = 1;
    end else begin
      slot_full = 0;
    end
    slot_turn     = (slot_turn + 1) % SLOT_TURN;
    stage_valid   = previous_aged;
    previous_aged = aged_valid;
    if (ready_forced_low)  aged_ready = 1'b0;
    else if (!slot_model)  aged_ready = 1'b1;
    else                   aged_ready = !slot_full && !stage_valid;
  endtask

  task automatic observe();
    if (aged_ready && !previous_aged && !aged_valid && !sampled_rst) usable++;
    model_slot();
    if (sampled_rst) begin
      if (aged_valid || aged_held != 0) fail("outputs active in reset");
      return;
    end
    since_release++;

    if (sampled_insert) model_insert();
    if (sampled_tick) now_us++;

    model_held -= release_due[cycle % 4];
    release_due[cycle % 4] = 0;
    if (previous_free >= 0 && since_release > SWEEP_CYCLES + 1) model_free(previous_free);
    previous_free = sampled_free;

    if (aged_valid) check_report();
    if (int'(aged_held) != model_held)
      fail($sformatf("aged_held %0d, model %0d", aged_held, model_held));
    if (cycle % 64 == 0) check_missed();
  endtask

  // ==========================================================================
  // Cycle and stimulus
  // ==========================================================================
  task automatic step();
    @(posedge clk);
    cycle++;
    sampled_rst    = rst;
    sampled_tick   = tick_us;
    sampled_insert = insert_fire;
    sampled_record = insert;
    sampled_pages  = insert_pages;
    sampled_free   = free_valid ? int'(free_page) : -1;
    @(negedge clk);
    observe();

    insert_fire = 1'b0;
    tick_phase = (tick_phase + 1) % tick_period;
    tick_us = tick_phase == 0;
    free_valid = 1'b0;
    if (free_stream.size() != 0 && !rst) begin
      free_page  = 10'(free_stream.pop_front());
      free_valid = 1'b1;
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  task automatic set_limit(int limit);
    age_limit_us = limit;
    limit_change_cycle = cycle;
  endtask

  // Drives one insert for the next edge, then steps once.
  task automatic put_insert(int length);
    int count = page_count(length);
    if (pool.size() < count) begin
      step();
      return;
    end
    insert = '0;
    insert.id_valid  = $urandom_range(0, 7) != 0;
    insert.l1id      = $urandom;
    if (next_id != 0) begin
      insert.id_valid = 1'b1;
      insert.l1id     = next_id;
      next_id         = 0;
    end
    insert.length    = LEN_BITS'(length);
    insert_pages     = '0;
    for (int i = 0; i < count; i++) insert_pages[i] = 10'(pool.pop_front());
    insert.head_page = insert_pages[0];
    insert_fire      = 1'b1;
    last_insert_cycle = cycle + 1;
    step();
  endtask

  function automatic int random_length();
    case ($urandom_range(0, 9))
      0:       return 0;
      1:       return 512;
      2:       return 513;
      3:       return 2048;
      default: return $urandom_range(1, 2048);
    endcase
  endfunction

  // Frees every page of one held fragment, head first, one page per cycle.
  task automatic free_fragment(int index);
    int head = held_heads[index];
    held_heads.delete(index);
    for (int i = 0; i < count_of[head]; i++) free_stream.push_back(pages_of[head][i]);
  endtask

  // Moves a free page to the front of the pool, so the next insert takes it.
  task automatic take_first(int page);
    foreach (pool[i]) if (pool[i] == page) begin
      pool.delete(i);
      break;
    end
    pool.push_front(page);
  endtask

  task automatic free_oldest_ready();
    if (held_heads.size() != 0 && cycle - insert_cycle[held_heads[0]] >= FREE_HOLD) free_fragment(0);
  endtask

  task automatic free_random_ready();
    int index;
    if (held_heads.size() == 0) return;
    index = $urandom_range(0, held_heads.size() - 1);
    if (cycle - insert_cycle[held_heads[index]] >= FREE_HOLD) free_fragment(index);
  endtask

  task automatic drain_frees();
    while (free_stream.size() != 0) step();
    idle(8);
  endtask

  task automatic free_all();
    while (held_heads.size() != 0) begin
      idle(int'(FREE_HOLD));
      free_fragment(0);
    end
    drain_frees();
  endtask

  task automatic reset_unit(int cycles);
    #2;
    rst = 1'b1;
    clear_model();
    repeat (cycles) step();
    rst = 1'b0;
  endtask

  task automatic wait_sweep();
    while (since_release < SWEEP_CYCLES) step();
  endtask

  // ==========================================================================
  // Checks that see inside the unit
  // ==========================================================================
  always @(posedge clk) begin
    if (!rst && insert_fire && dut.queue_full && !dut.sweeping) fail("insert queue overflow");
    if (!rst && dut.a_write && dut.b_write && dut.a_address == dut.b_address)
      fail($sformatf("both ports write page %0d", dut.a_address));
  end

  // ==========================================================================
  // Cases
  // ==========================================================================
  task automatic finish_case(string name, bit expectation);
    if (errors == 0 && expectation) begin
      passed++;
      $display("case %s: pass", name);
    end else begin
      failed++;
      $display("case %s: FAIL (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  // An insert and a free in the first cycle after reset are ignored during
  // the sweep, and an insert in the first cycle after the sweep is kept.
  task automatic case_first_cycle();
    int ignored, kept;
    reset_unit(3);
    set_limit(20);
    ignored = pool[0];
    free_page  = 10'(pool[5]);
    free_valid = 1'b1;
    put_insert(100);
    wait_sweep();
    kept = pool[0];
    put_insert(100);
    idle(40 * 90);
    finish_case("first_cycle_after_reset",
                report_count[ignored] == 0 && report_count[kept] == 1 && held[kept]);
    free_all();
  endtask

  // Lengths at every page boundary, checked entry by entry in the table.
  task automatic case_page_counts();
    int lengths[9] = '{0, 1, 512, 513, 1024, 1025, 1536, 1537, 2048};
    int heads[9];
    bit good = 1;
    set_limit(30);
    foreach (lengths[i]) begin
      heads[i] = pool[0];
      put_insert(lengths[i]);
      idle(3);
    end
    idle(8);
`ifndef SYNTHESIS
    foreach (heads[i]) begin
      for (int k = 0; k < count_of[heads[i]]; k++) begin
        logic [17:0] entry = dut.table_ram[pages_of[heads[i]][k]];
        if (entry[17:16] != {1'b1, k == 0} || entry[15] || int'(entry[14:0]) != int'(arrival[heads[i]] % TIME_WRAP)) begin
          fail($sformatf("entry of page %0d of head %0d is %h", k, heads[i], entry));
          good = 0;
        end
      end
      if (count_of[heads[i]] != page_count(lengths[i])) good = 0;
    end
`endif
    idle(60 * 90);
    foreach (heads[i]) if (report_count[heads[i]] != 1) begin
      fail($sformatf("head %0d reported %0d times", heads[i], report_count[heads[i]]));
      good = 0;
    end
    free_all();
`ifndef SYNTHESIS
    for (int p = 0; p < PAGES; p++) if (dut.table_ram[p][17]) begin
      fail($sformatf("page %0d still valid after its free", p));
      good = 0;
    end
`endif
    finish_case("page_counts", good && model_held == 0);
  endtask

  // Mixed traffic at the card's microsecond, frees racing the scan.
  task automatic case_random_traffic();
    int start = reports;
    set_limit(150);
    for (int i = 0; i < 300000; i++) begin
      if (cycle - last_insert_cycle >= 4 && $urandom_range(0, 99) < 3) put_insert(random_length());
      else step();
      if (free_stream.size() == 0 && $urandom_range(0, 99) < (held_heads.size() > 300 ? 6 : 1))
        free_random_ready();
    end
    free_all();
    finish_case("random_traffic", reports - start > 100);
  endtask

  // Four-page inserts every fourth cycle while a long free run goes on.
  task automatic case_insert_burst();
    int start = reports;
    set_limit(40);
    for (int i = 0; i < 60; i++) begin
      put_insert(2048);
      idle(3);
    end
    idle(int'(FREE_HOLD));
    while (held_heads.size() != 0) free_fragment(0);
    for (int i = 0; i < 100; i++) begin
      put_insert(2048);
      idle(3);
    end
    drain_frees();
    idle(60 * 90);
    free_all();
    finish_case("insert_burst", reports - start == 100);
  endtask

  // A zero limit stops the reports, which resume once it is set again.
  task automatic case_disable();
    int start;
    set_limit(0);
    for (int i = 0; i < 20; i++) begin
      put_insert(random_length());
      idle(50);
    end
    start = reports;
    idle(300 * 90);
    if (reports != start) fail("reports while disabled");
    set_limit(100);
    idle(3000);
    finish_case("limit_zero_disables", reports - start == 20);
    free_all();
  endtask

  // Fast microseconds: a clamped limit just short of the wrap, fragments held
  // across two wraps, and a limit set long after arrival.
  task automatic case_clamp_and_wrap();
    int start = reports;
    int late;
    tick_period = 8;
    set_limit(100000);
    for (int i = 0; i < 10; i++) begin
      put_insert(random_length());
      idle(200);
    end
    idle(33000 * 8);
    if (reports - start != 10) fail($sformatf("%0d of 10 reported at the clamped limit", reports - start));
    free_all();

    start = reports;
    set_limit(1000);
    for (int i = 0; i < 10; i++) begin
      put_insert(random_length());
      idle(100);
    end
    idle(70000 * 8);
    if (reports - start != 10) fail($sformatf("%0d reports for 10 fragments over two wraps", reports - start));
    free_all();

    start = reports;
    set_limit(0);
    late = pool[0];
    put_insert(700);
    idle(33200 * 8);
    set_limit(1000);
    idle(900 * 8);
    finish_case("clamp_and_wrap", reports - start == 1 && report_count[late] == 1);
    free_all();
    tick_period = 90;
  endtask

  // A head page over the limit is freed at each offset from its scan read,
  // from the cycle before it to the cycle after its mark is written.
  task automatic case_free_meets_scan();
    bit good = 1;
    set_limit(20);
    for (int offset = -1; offset <= 5; offset++) begin
      int head;
      do begin
        head = pool[0];
        put_insert(64);
        idle(int'(FREE_HOLD));
        while (now_us - arrival[head] <= 20) step();
        while (!(dut.scan_issue && int'(dut.scan_address) == (head + PAGES - 2) % PAGES)) step();
      end while (reported[head]);
      foreach (held_heads[i]) if (held_heads[i] == head) begin
        held_heads.delete(i);
        break;
      end
      repeat (2 + offset) step();
      free_page  = 10'(head);
      free_valid = 1'b1;
      step();
      idle(16);
      if (report_count[head] != (offset >= 3 ? 1 : 0)) begin
        fail($sformatf("free at offset %0d: %0d reports", offset, report_count[head]));
        good = 0;
      end
      free_all();
    end
    finish_case("free_meets_scan", good && model_held == 0);
  endtask

  // A head page is freed near its scan read and taken again at once by a
  // fragment of another ID, while the pages of a third fragment are freed so
  // that the new head is written through either port. The report must carry
  // the ID of the new fragment.
  task automatic case_reused_page_id();
    bit good = 1;
    set_limit(20);
    for (int offset = -2; offset <= 6; offset++) begin
      int head, other;
      bit [31:0] first_id;
      idle(int'(FREE_HOLD));
      other = pool[0];
      put_insert(2048);
      head = pool[0];
      put_insert(64);
      first_id = id_of[head];
      idle(int'(FREE_HOLD));
      while (!(dut.scan_issue && int'(dut.scan_address) == (head + PAGES - 3) % PAGES)) step();
      foreach (held_heads[i]) if (held_heads[i] == head) begin
        held_heads.delete(i);
        break;
      end
      free_stream.push_back(head);
      repeat (3 + (offset > 0 ? offset : 0)) step();
      foreach (held_heads[i]) if (held_heads[i] == other) begin
        free_fragment(i);
        break;
      end
      repeat (offset < 0 ? 0 : 1) step();
      take_first(head);
      next_id = ~first_id;
      put_insert(64);
      while (free_stream.size() != 0) step();
      idle(40 * 90);
      if (report_count[head] != 1) begin
        fail($sformatf("reused head %0d at offset %0d reported %0d times", head, offset,
                       report_count[head]));
        good = 0;
      end
      free_all();
    end
    finish_case("reused_page_id", good && model_held == 0);
  endtask

  // Reset in the middle of a scan with reported fragments held.
  task automatic case_reset_mid_scan();
    int kept;
    set_limit(20);
    for (int i = 0; i < 30; i++) begin
      put_insert(random_length());
      idle(7);
    end
    idle(40 * 90 + 517);
    if (aged_held == 0) fail("nothing held before reset");
    reset_unit(2);
    wait_sweep();
    kept = pool[0];
    put_insert(10);
    idle(35 * 90);
    finish_case("reset_mid_scan", report_count[kept] == 1 && aged_held == 1);
    free_all();
  endtask

  // Every held head more than a pass and a margin past the limit must have
  // been reported exactly once.
  function automatic int unreported_over(int limit);
    int count = 0;
    for (int p = 0; p < PAGES; p++)
      if (held[p] && is_head[p] && modular_age(p) > limit + 15 && report_count[p] != 1) begin
        count++;
        if (count <= 5)
          $display("page %0d at %0d us reported %0d times", p, modular_age(p), report_count[p]);
      end
    return count;
  endfunction

  // A link full of one-page fragments passes the limit at once, and the
  // register block takes one report per slot turn.
  task automatic case_slot_burst();
    int start = reports;
    int start_lost = lost;
    int left;
    longint crossing;
    longint bound = longint'(PAGES) * SLOT_TURN + 2 * (SWEEP_CYCLES + 4);
    slot_model = 1;
    set_limit(0);
    while (pool.size() != 0) begin
      put_insert($urandom_range(0, PAGE_WORDS));
      idle(3);
    end
    idle(60 * 90);
    set_limit(5);
    crossing = cycle;
    while (reports - start < PAGES && cycle - crossing < 2 * bound) step();
    $display("slot_burst: %0d reports in %0d cycles, bound %0d", reports - start,
             cycle - crossing, bound);
    if (cycle - crossing > bound) fail($sformatf("burst took %0d cycles", cycle - crossing));
    idle(2 * SWEEP_CYCLES);
    left = unreported_over(5);
    finish_case("slot_burst", reports - start == PAGES && left == 0 && lost == start_lost
                && int'(aged_held) == PAGES);
    free_all();
    slot_model = 0;
  endtask

  // Random traffic while the slot is not emptied, or ready is held low, for
  // long stretches. Nothing may be lost and every fragment past the limit
  // must be reported exactly once when ready returns.
  task automatic case_ready_stretches();
    int start = reports;
    int start_lost = lost;
    int left;
    slot_model = 1;
    set_limit(30);
    for (int i = 0; i < 240000; i++) begin
      if (i % 20000 == 0) begin
        drain_stopped    = (i / 20000) % 3 == 1;
        ready_forced_low = (i / 20000) % 3 == 2;
      end
      if (cycle - last_insert_cycle >= 4 && $urandom_range(0, 99) < 4) put_insert(random_length());
      else step();
      if (free_stream.size() == 0 && $urandom_range(0, 99) < (held_heads.size() > 200 ? 5 : 1))
        free_random_ready();
    end
    drain_stopped    = 0;
    ready_forced_low = 0;
    idle(int'(held_heads.size()) * 2 * SLOT_TURN + 3 * SWEEP_CYCLES);
    left = unreported_over(30);
    if (left != 0) fail($sformatf("%0d fragments past the limit not reported once", left));
    finish_case("ready_stretches", left == 0 && lost == start_lost && reports - start > 200);
    free_all();
    slot_model = 0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    clear_model();
    reset_unit(4);
    wait_sweep();

    case_first_cycle();
    case_page_counts();
    case_free_meets_scan();
    case_reused_page_id();
    case_random_traffic();
    case_insert_burst();
    case_disable();
    case_clamp_and_wrap();
    case_reset_mid_scan();
    case_slot_burst();
    case_ready_stretches();

    $display("%0d reports checked, %0d with the ID of their fragment", reports, id_reports);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "page_age testbench failed");
    $finish;
  end

  initial begin
    #2s;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "page_age testbench timed out");
  end

endmodule
