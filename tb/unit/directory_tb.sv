// ============================================================================
// directory_tb.sv : directory cases replayed against a sequential reference
// ============================================================================
`timescale 1ns/1ps

module directory_tb;
  import rob_pkg::*;

  // ==========================================================================
  // Clock, reset and device under test
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.5 clk = ~clk;

  dir_insert_t         insert;
  logic [3:0][9:0]     insert_pages;
  logic                insert_valid;
  logic                insert_ready;
  dir_request_t [1:0]  request;
  logic [1:0]          request_valid;
  logic [1:0]          request_ready;
  dir_result_t [1:0]   result;
  logic [1:0]          result_valid;
  logic [1:0][7:0]     done_count;
  logic [10:0]         free_level;
  logic [9:0]          free_page;
  logic                free_valid;
  logic                orphan_release;
  logic [10:0]         held_pages;
  logic [9:0]          collisions_used;
  logic                sweep_done;
  logic                store_full;
  logic                held_slot;

  directory #(.LINK(0)) dut (.*);

  // ==========================================================================
  // Case lines
  // ==========================================================================
  typedef struct {
    int          cycle;
    string       op;
    int          port;
    logic        has_id;
    logic [31:0] id;
    int          page;
    int          pages;
    int          flags;
  } step_t;

  step_t steps [$];
  logic [31:0] ids [6];
  int    errors = 0;
  int    passed = 0;
  int    failed = 0;
  int    cycle  = 0;
  logic  trace;
  int    held_back = 0;
  bit    held_slot_due = 1'b0;
  string case_name;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %s cycle %0d: %s", case_name, cycle, text);
  endfunction

  function automatic int field_int(string text, int base);
    int value;
    if (text == "-") return -1;
    if (base == 16) void'($sscanf(text, "%h", value));
    else            void'($sscanf(text, "%d", value));
    return value;
  endfunction

  task automatic load_case(string path);
    int    fd;
    string text, c, o, p, i, g, n, f;
    step_t s;
    steps.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(text, fd)) begin
      if (text.len() < 2 || text[0] == "#") continue;
      if ($sscanf(text, "%s %s %s %s %s %s %s", c, o, p, i, g, n, f) != 7) begin
        fail($sformatf("bad line: %s", text));
        continue;
      end
      s.cycle  = field_int(c, 10);
      s.op     = o;
      s.port   = field_int(p, 10);
      s.has_id = i != "-";
      s.id     = s.has_id ? 32'(field_int(i, 16)) : '0;
      s.page   = field_int(g, 10);
      s.pages  = field_int(n, 10);
      s.flags  = field_int(f, 16);
      steps.push_back(s);
    end
    $fclose(fd);
  endtask

  // ==========================================================================
  // Sequential reference
  // ==========================================================================
  typedef struct {
    logic        valid;
    logic        orphan;
    logic [31:0] id;
    int          head;
    int          npages;
    int          length;
    frag_flags_t flags;
  } fragment_t;

  typedef struct {
    dir_op_e     op;
    logic        found;
    logic [31:0] id;
    fragment_t   copies [$];
  } expect_t;

  typedef struct {
    int       pages [$];
    int       stamp [2];
  } deferred_t;

  fragment_t   primary [4096];
  int          count [4096];
  fragment_t   store [$];
  deferred_t   deferred [$];
  expect_t     expected [2][$];
  int          ref_accepted [2];
  int          outstanding [2][$];
  int          received [2];
  int          done [2];
  int          held;

  function automatic void reference_reset();
    for (int k = 0; k < 4096; k++) begin
      primary[k] = '{default: '0};
      count[k] = 0;
    end
    store.delete();
    deferred.delete();
    for (int p = 0; p < 2; p++) begin
      expected[p].delete();
      outstanding[p].delete();
      received[p] = 0;
      ref_accepted[p] = 0;
      done[p] = 0;
    end
    held = 0;
  endfunction

  function automatic void defer_fragment(fragment_t f);
    deferred_t d;
    for (int n = 0; n < f.npages; n++) d.pages.push_back((f.head + n) % 1024);
    d.stamp[0] = int'(dut.accepted[0]);
    d.stamp[1] = int'(dut.accepted[1]);
    deferred.push_back(d);
  endfunction

  function automatic int key_count(int key);
    int n = 0;
    foreach (store[i]) if (store[i].valid && !store[i].orphan && store[i].id[11:0] == key[11:0]) n++;
    return n;
  endfunction

  // The reference runs each operation when the pipeline executes it, in
  // issue order, on the true entry. The forwarded entry must match it.
  function automatic void reference_execute(logic [2:0] op, logic port, logic [31:0] id,
                                            int head, int length, frag_flags_t flags,
                                            logic bounced);
    int        key = int'(id[11:0]);
    fragment_t f;
    expect_t   e;
    if (trace) $display("%0d execute op %0d port %0d id %h head %0d length %0d bounced %0d", cycle, op, port, id, head, length, bounced);
    f.valid  = 1'b1;
    f.orphan = op == 3'd2;
    f.id     = id;
    f.head   = head;
    f.length = length;
    f.npages = length == 0 ? 1 : (length + 511) / 512;
    f.flags  = flags;
    e.op = DIR_CLEAR;
    e.found = 1'b0;
    e.copies.delete();
    e.id = id;
    case (op)
      3'd1, 3'd2: begin
        logic fits;
        if (op == 3'd1 && !primary[key].valid) fits = 1'b1;
        else fits = store.size() < 512 && (op == 3'd2 || count[key] < 15);
        // a refused insert is offered again, so only a wrong accept is an error
        if (bounced) begin
        end else if (!fits) begin
          fail($sformatf("insert %h accepted with no room", id));
        end else begin
          held += f.npages;
          if (op == 3'd1 && !primary[key].valid) primary[key] = f;
          else begin
            f.flags.held_slot = op == 3'd1;
            store.push_back(f);
            if (op == 3'd1) begin
              count[key]++;
              held_slot_due = 1'b1;
            end
          end
        end
      end
      3'd3: begin
        e.op = DIR_LOOKUP;
        // copies of one full ID in the store may be returned in slot order,
        // which the reference does not know, so any copy is accepted
        if (primary[key].valid && primary[key].id == id) e.copies.push_back(primary[key]);
        else foreach (store[i]) if (!store[i].orphan && store[i].id == id) e.copies.push_back(store[i]);
        e.found = e.copies.size() != 0;
        expected[port].push_back(e);
        foreach (e.copies[i]) outstanding[port].push_back(e.copies[i].head);
        outstanding[port].push_back(-1);
      end
      3'd4: begin
        e.op = DIR_CLEAR;
        if (primary[key].valid && primary[key].id == id) begin
          e.found = 1'b1;
          defer_fragment(primary[key]);
          primary[key].valid = 1'b0;
        end
        for (int i = store.size() - 1; i >= 0; i--)
          if (!store[i].orphan && store[i].id == id) begin
            e.found = 1'b1;
            count[key]--;
            defer_fragment(store[i]);
            store.delete(i);
          end
        expected[port].push_back(e);
      end
      3'd5:
        for (int i = store.size() - 1; i >= 0; i--)
          if (store[i].orphan) begin
            defer_fragment(store[i]);
            store.delete(i);
          end
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================
  always @(posedge clk) if (!rst && sweep_done) begin
    cycle++;

    // held-slot event one cycle after the modify stage
    if (held_slot != held_slot_due)
      fail($sformatf("held_slot %0d, expected %0d", held_slot, held_slot_due));
    held_slot_due = 1'b0;

    // forwarded entry against the reference
    if (dut.s2_kind inside {3'd1, 3'd3, 3'd4}) begin
      int   k;
      logic ok;
      k  = int'(dut.s2_op.l1id[11:0]);
      ok = dut.base.valid == primary[k].valid && 4'(count[k]) == dut.base.count;
      if (primary[k].valid)
        ok = ok && dut.base.tag == primary[k].id[31:12] && int'(dut.base.head) == primary[k].head &&
             int'(dut.base.length) == primary[k].length;
      if (!ok) fail($sformatf("entry %03h seen as valid %0d tag %05h count %0d, reference valid %0d id %h count %0d",
                              k, dut.base.valid, dut.base.tag, dut.base.count, primary[k].valid, primary[k].id, count[k]));
    end
    if (dut.s2_kind != 3'd0)
      reference_execute(dut.s2_kind, dut.s2_op.port, dut.s2_op.l1id, int'(insert.head_page),
                        int'(insert.length), insert.flags, dut.bounce);

    // an insert must not wait while the reference has room for it
    if (insert_valid && dut.insert_blocked && !dut.scan_busy) begin
      int   k;
      logic room;
      k    = int'(insert.l1id[11:0]);
      room = insert.id_valid && !primary[k].valid ||
             store.size() < 512 && (!insert.id_valid || count[k] < 15);
      held_back = room ? held_back + 1 : 0;
      if (held_back == 100) fail($sformatf("insert of %h held back with room for it", insert.l1id));
    end else begin
      held_back = 0;
    end

    // results in order per port
    for (int p = 0; p < 2; p++) if (result_valid[p]) begin
      expect_t e;
      if (expected[p].size() == 0) begin
        fail($sformatf("unexpected result on port %0d", p));
        continue;
      end
      e = expected[p].pop_front();
      if (trace) $display("%0d result port %0d op %0d found %0d id %h head %0d length %0d", cycle, p,
                          result[p].op, result[p].found, result[p].l1id, result[p].pages[0], result[p].length,
                          " pages %0d %0d %0d flags %h", result[p].pages[1], result[p].pages[2], result[p].pages[3], result[p].flags);
      if (result[p].op != e.op || result[p].found != e.found || result[p].l1id != e.id)
        fail($sformatf("port %0d result op %0d found %0d id %h, expected op %0d found %0d id %h",
                       p, result[p].op, result[p].found, result[p].l1id, e.op, e.found, e.id));
      else if (e.found && e.op == DIR_LOOKUP) begin
        logic match;
        match = 1'b0;
        foreach (e.copies[i]) begin
          logic same;
          same = int'(result[p].length) == e.copies[i].length && result[p].flags == e.copies[i].flags;
          for (int n = 0; n < e.copies[i].npages; n++)
            same = same && int'(result[p].pages[n]) == (e.copies[i].head + n) % 1024;
          match = match || same;
        end
        if (!match) fail($sformatf("port %0d lookup of %h returned head %0d length %0d, not a held copy",
                                   p, e.id, result[p].pages[0], result[p].length));
      end
      if (e.op == DIR_LOOKUP) received[p]++;
    end

    // freed pages come only from deferred entries whose lookups completed
    if (free_valid && trace) $display("%0d free page %0d", cycle, free_page);
    if (free_valid) begin
      int which;
      which = -1;
      foreach (deferred[d]) foreach (deferred[d].pages[n])
        if (which < 0 && deferred[d].pages[n] == int'(free_page)) begin
          which = d;
          deferred[d].pages.delete(n);
        end
      if (which < 0) fail($sformatf("page %0d freed but not cleared", free_page));
      else begin
        for (int p = 0; p < 2; p++)
          if (8'(done[p] - deferred[which].stamp[p]) >= 8'd128)
            fail($sformatf("page %0d freed before port %0d completed its lookups", free_page, p));
        foreach (outstanding[0][i]) if (outstanding[0][i] == int'(free_page)) fail("page of a pending port 0 reply freed");
        foreach (outstanding[1][i]) if (outstanding[1][i] == int'(free_page)) fail("page of a pending port 1 reply freed");
        if (deferred[which].pages.size() == 0) deferred.delete(which);
        held--;
      end
    end

    if (int'(collisions_used) != store.size() && !dut.slot_take && !dut.w_slot_take && !dut.scan_start && !dut.scan_busy && !dut.scan_finish)
      fail($sformatf("collisions_used %0d, reference %0d", collisions_used, store.size()));
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================
  assign free_level = 11'd512;

  // one lookup of the port completes; its outstanding marks end at the -1
  function automatic logic complete_one(int p);
    if (received[p] == 0) return 1'b0;
    while (outstanding[p].size() != 0 && outstanding[p][0] != -1) void'(outstanding[p].pop_front());
    if (outstanding[p].size() != 0) void'(outstanding[p].pop_front());
    received[p]--;
    done[p]++;
    done_count[p] = 8'(done[p]);
    return 1'b1;
  endfunction

  logic       insert_taken;
  logic [1:0] request_taken;

  always @(posedge clk) begin
    insert_taken  <= insert_valid && insert_ready;
    request_taken <= request_valid & request_ready;
  end

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic restart();
    insert_valid   = 1'b0;
    insert         = '0;
    insert_pages   = '0;
    request_valid  = '0;
    request        = '0;
    done_count     = '0;
    orphan_release = 1'b0;
    rst = 1'b1;
    wait_cycles(4);
    @(negedge clk);
    rst = 1'b0;
    reference_reset();
    wait (sweep_done);
    @(negedge clk);
    cycle = 0;
  endtask

  task automatic run_steps();
    int  next_insert = 0, next_port [2], next_other = 0, next_complete [2];
    step_t s;
    int  limit;
    int  idle;
    int  stuck = 0;
    next_port = '{0, 0};
    next_complete = '{0, 0};
    limit = 200000;

    // per interface, the steps in file order
    while (limit-- > 0) begin
      logic busy = 1'b0;
      @(negedge clk);
      if (insert_taken) insert_valid = 1'b0;
      request_valid &= ~request_taken;
      orphan_release = 1'b0;

      // inserts
      while (next_insert < steps.size() && steps[next_insert].op != "insert") next_insert++;
      if (!insert_valid && next_insert < steps.size() && steps[next_insert].cycle <= cycle) begin
        s = steps[next_insert++];
        insert.id_valid  = s.has_id;
        insert.l1id      = s.id;
        insert.head_page = 10'(s.page);
        insert.length    = LEN_BITS'(s.pages * 512 - 100);
        insert.flags     = frag_flags_t'(s.flags);
        for (int n = 0; n < 4; n++) insert_pages[n] = 10'((s.page + n) % 1024);
        insert_valid = 1'b1;
      end

      // requests
      for (int p = 0; p < 2; p++) begin
        while (next_port[p] < steps.size() &&
               !((steps[next_port[p]].op == "lookup" || steps[next_port[p]].op == "clear") &&
                 steps[next_port[p]].port == p)) next_port[p]++;
        if (!request_valid[p] && next_port[p] < steps.size() && steps[next_port[p]].cycle <= cycle) begin
          s = steps[next_port[p]++];
          request[p].op   = s.op == "lookup" ? DIR_LOOKUP : DIR_CLEAR;
          request[p].l1id = s.id;
          request_valid[p] = 1'b1;
        end
      end

      // completions per port, releases and resets in file order
      for (int p = 0; p < 2; p++) begin
        while (next_complete[p] < steps.size() &&
               !(steps[next_complete[p]].op == "complete" && steps[next_complete[p]].port == p)) next_complete[p]++;
        if (next_complete[p] < steps.size() && steps[next_complete[p]].cycle <= cycle) begin
          if (complete_one(p) || cycle > steps[next_complete[p]].cycle + 200) next_complete[p]++;
        end
        // The engine completes every lookup it is given. Lookups received after
        // the last completion step are completed here, because a deferred head
        // held by them would stall a pending orphan release and every insert.
        if (next_complete[p] >= steps.size()) void'(complete_one(p));
      end
      while (next_other < steps.size() &&
             !(steps[next_other].op inside {"orphan_release", "core_reset"})) next_other++;
      if (next_other < steps.size() && steps[next_other].cycle <= cycle) begin
        s = steps[next_other++];
        if (s.op == "orphan_release") orphan_release = 1'b1;
        else restart();
      end

      // an insert can wait for good on a full key once the clears have run
      // out, so every random ID is cleared then
      if (store_full && insert_valid && next_port[1] >= steps.size()) stuck++;
      else stuck = 0;
      if (stuck == 300)
        foreach (ids[i]) steps.push_back('{cycle: cycle, op: "clear", port: 1, has_id: 1'b1, id: ids[i],
                                           page: -1, pages: -1, flags: 0});

      busy = insert_valid || request_valid != 0 || next_insert < steps.size() ||
             next_port[0] < steps.size() || next_port[1] < steps.size() || next_other < steps.size() ||
             next_complete[0] < steps.size() || next_complete[1] < steps.size();
      if (!busy) break;
    end
    if (limit <= 0)
      fail($sformatf("case did not finish: insert %0d/%0d valid %0d, ports %0d %0d, completions %0d %0d, lookup room %b, blocked %0d, deferred %0d",
                     next_insert, steps.size(), insert_valid, next_port[0], next_port[1],
                     next_complete[0], next_complete[1], dut.lookup_room, dut.insert_blocked, dut.defer_level));

    // drain, complete every lookup and check that every page comes back
    idle = 0;
    while (idle < 2000) begin
      @(negedge clk);
      if (insert_taken) insert_valid = 1'b0;
      request_valid &= ~request_taken;
      for (int p = 0; p < 2; p++) void'(complete_one(p));
      idle++;
    end
    if (deferred.size() != 0) fail($sformatf("%0d deferred fragments never freed", deferred.size()));
    if (int'(held_pages) != held) fail($sformatf("held_pages %0d, reference %0d", held_pages, held));
    if (expected[0].size() + expected[1].size() != 0) fail("results missing");
  endtask

  // ==========================================================================
  // Random operations on a few colliding IDs
  // ==========================================================================
  task automatic random_case(int operations, int seed);
    int r;
    int page = 0;
    int c = 0;
    void'($urandom(seed));
    ids = '{32'h0000_1123, 32'h0000_2123, 32'h0000_3123, 32'h0000_1124, 32'h0000_5124, 32'h0001_1123};
    steps.delete();
    for (int n = 0; n < operations; n++) begin
      step_t s;
      s = '{cycle: c, op: "", port: -1, has_id: 1'b1, id: ids[$urandom_range(5)], page: -1, pages: -1, flags: 0};
      r = $urandom_range(99);
      if (r < 30) begin
        s.op = "insert";
        s.pages = $urandom_range(4, 1);
        s.page = page;
        page = (page + 4) % 1000;
        s.has_id = $urandom_range(19) != 0;
      end else if (r < 60) begin
        s.op = "lookup"; s.port = $urandom_range(1);
      end else if (r < 85) begin
        s.op = "clear"; s.port = $urandom_range(1);
      end else if (r < 97) begin
        s.op = "complete"; s.port = $urandom_range(1);
      end else begin
        s.op = "orphan_release";
      end
      steps.push_back(s);
      c += $urandom_range(3);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    string dir, list, name, line;
    int    fd;
    int    start_errors;
    int    first_seed, last_seed;
    if (!$value$plusargs("cases=%s", dir)) dir = "tests/cases/directory";
    trace = $test$plusargs("trace");
    list = {dir, "/index"};
    reference_reset();

    // directed cases
    fd = $fopen(list, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s", list);
      failed++;
    end else begin
      while ($fgets(line, fd)) begin
        if (line.len() < 2 || line[0] == "#" || $sscanf(line, "%s", name) != 1) continue;
        case_name = name;
        start_errors = errors;
        restart();
        load_case({dir, "/", name});
        run_steps();
        if (errors == start_errors) begin passed++; $display("PASS %s", name); end
        else begin failed++; $display("FAIL %s", name); end
      end
      $fclose(fd);
    end

    // random cases
    if (!$value$plusargs("first=%d", first_seed)) first_seed = 1;
    if (!$value$plusargs("last=%d", last_seed)) last_seed = 8;
    for (int seed = first_seed; seed <= last_seed; seed++) begin
      case_name = $sformatf("random seed %0d", seed);
      start_errors = errors;
      restart();
      random_case(600, seed);
      run_steps();
      if (errors == start_errors) begin passed++; $display("PASS %s", case_name); end
      else begin failed++; $display("FAIL %s", case_name); end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "directory testbench failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "directory testbench timed out");
  end

endmodule
