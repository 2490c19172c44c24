// ============================================================================
// spec_directory_tb.sv : directory against a sequential reference model
// ============================================================================
`timescale 1ns/1ps

module spec_directory_tb;
  import rob_pkg::*;

  // ==========================================================================
  // Clock, reset and device under test
  // ==========================================================================
  `define SPEC_HARNESS_CLOCK
  `include "spec_harness.svh"

  dir_insert_t         insert;
  logic [3:0][9:0]     insert_pages;
  logic                insert_valid = 1'b0;
  logic                insert_ready;
  dir_request_t [1:0]  request;
  logic [1:0]          request_valid = '0;
  logic [1:0]          request_ready;
  dir_result_t [1:0]   result;
  logic [1:0]          result_valid;
  logic [1:0][7:0]     done_count = '0;
  logic [10:0]         free_level;
  logic [9:0]          free_page;
  logic                free_valid;
  logic                orphan_release = 1'b0;
  logic [10:0]         held_pages;
  logic [9:0]          collisions_used;
  logic                sweep_done;
  logic                store_full;
  logic                held_slot;

  directory #(.LINK(0)) dut (.*);

  // ==========================================================================
  // Test bookkeeping
  // ==========================================================================
  localparam int RUN_LIMIT     = 12_000_000;
  localparam int WAIT_LIMIT    = 1_000_000;
  localparam int SWEEP_MAX     = 4096 + 512;
  localparam int SWEEP_MIN     = 2040;

  int    overlap_lookups = 0;
  int    overlap_seen    = 0;
  int    racing_clears   = 0;
  int    racing_found    = 0;
  int    held_expected   = 0;
  int    held_seen       = 0;

  function automatic void report_overlaps();
    $display("lookups accepted while an insert of their ID was offered: %0d, %0d of them found it",
             overlap_lookups, overlap_seen);
    $display("clears accepted while an insert of their ID was offered: %0d, %0d of them cleared it",
             racing_clears, racing_found);
    $display("held-slot pulses: %0d expected, %0d seen", held_expected, held_seen);
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================
  typedef struct {
    bit            orphan;
    bit [31:0]     id;
    bit [3:0][9:0] pages;
    int            npages;
    bit [11:0]     length;
    frag_flags_t   flags;
  } fragment_t;

  typedef struct {
    int       page;
    bit [7:0] stamp_low [2];
    bit [7:0] stamp_high[2];
    bit       unstamped;
  } deferred_t;

  class expectation;
    dir_op_e   op;
    bit [31:0] id;
    bit        found;
    int        candidates[$];
    int        pending_insert = -1;   // insert of the same ID still offered at acceptance
    int        racing_insert  = -1;   // insert that a clear of an empty key may follow or lead
    bit        resolved;
    bit [7:0]  stamp_low [2];
    bit [7:0]  stamp_high[2];
  endclass

  fragment_t  fragments[int];
  int         next_serial;
  string      history[int];        // operations seen on each key, printed on a mismatch
  int         histories_shown;
  int         primary[int];        // key to fragment serial, absent when invalid
  int         key_count[int];      // collision entries under a key
  int         store[$];            // serials held in the collision store
  deferred_t  deferred[$];
  int         free_pool[$];
  int         pages_given;
  int         pages_freed;
  int         accepted_lookups[2];
  int         completed_lookups[2];
  bit [7:0]   done_drive[2];
  bit         hold_done[2];
  expectation expected_port0[$];
  expectation expected_port1[$];

  function automatic int pages_for(int length);
    return (length == 0) ? 1 : (length + 511) / 512;
  endfunction

  function automatic int held_model();
    int n = deferred.size();
    foreach (primary[k]) n += fragments[primary[k]].npages;
    foreach (store[i]) n += fragments[store[i]].npages;
    return n;
  endfunction

  function automatic int count_of(int key);
    return key_count.exists(key) ? key_count[key] : 0;
  endfunction

  function automatic bit insert_blocked(int serial);
    int key = int'(fragments[serial].id[11:0]);
    if (fragments[serial].orphan) return store.size() >= 512;
    if (!primary.exists(key)) return 1'b0;
    return store.size() >= 512 || count_of(key) >= COLL_COUNT_MAX;
  endfunction

  function automatic void defer_fragment(int serial, bit [7:0] low[2], bit [7:0] high[2], bit unstamped);
    deferred_t d;
    for (int i = 0; i < fragments[serial].npages; i++) begin
      d.page       = int'(fragments[serial].pages[i]);
      d.stamp_low  = low;
      d.stamp_high = high;
      d.unstamped  = unstamped;
      deferred.push_back(d);
    end
  endfunction

  function automatic void note(int key, string text);
    history[key] = {history.exists(key) ? history[key] : "", $sformatf("%0d:%s ", cycle, text)};
  endfunction

  function automatic void show_history(int key);
    if (histories_shown >= 6 || !history.exists(key)) return;
    histories_shown++;
    $display("  key %03h history: %s", key, history[key]);
  endfunction

  // Where the model holds a page, printed when the device frees it unexpectedly.
  function automatic void show_page(int page);
    string where = "";
    foreach (primary[k])
      for (int i = 0; i < fragments[primary[k]].npages; i++)
        if (int'(fragments[primary[k]].pages[i]) == page) begin
          where = {where, $sformatf(" entry %08h page %0d of %0d;", fragments[primary[k]].id, i, fragments[primary[k]].npages)};
          show_history(k);
        end
    foreach (store[c])
      for (int i = 0; i < fragments[store[c]].npages; i++)
        if (int'(fragments[store[c]].pages[i]) == page) begin
          where = {where, $sformatf(" store %08h page %0d of %0d;", fragments[store[c]].id, i, fragments[store[c]].npages)};
          show_history(int'(fragments[store[c]].id[11:0]));
        end
    foreach (free_pool[i]) if (free_pool[i] == page) where = {where, " testbench pool;"};
    if (histories_shown < 6) begin
      histories_shown++;
      $display("  page %0d held by:%s %0d pages wait for a free, first %0d", page, where, deferred.size(),
               deferred.size() != 0 ? deferred[0].page : -1);
    end
  endfunction

  function automatic bit model_insert(int serial);
    int key = int'(fragments[serial].id[11:0]);
    note(key, $sformatf("I%s%08h/%0d", fragments[serial].orphan ? "o" : "", fragments[serial].id, fragments[serial].length));
    if (insert_blocked(serial)) error($sformatf("insert of %08h accepted while the store is full", fragments[serial].id));
    pages_given += fragments[serial].npages;
    if (fragments[serial].orphan) begin
      store.push_back(serial);
    end else if (!primary.exists(key)) begin
      primary[key] = serial;
    end else begin
      fragments[serial].flags.held_slot = 1'b1;
      store.push_back(serial);
      key_count[key] = count_of(key) + 1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic expectation model_lookup(bit [31:0] id);
    expectation e = new;
    int key = int'(id[11:0]);
    e.op = DIR_LOOKUP;
    e.id = id;
    if (primary.exists(key) && fragments[primary[key]].id == id) begin
      e.candidates.push_back(primary[key]);
    end else begin
      foreach (store[i])
        if (!fragments[store[i]].orphan && fragments[store[i]].id == id) e.candidates.push_back(store[i]);
    end
    e.found = e.candidates.size() != 0;
    return e;
  endfunction

  function automatic expectation model_clear(bit [31:0] id, bit [7:0] low[2], bit [7:0] high[2]);
    expectation e = new;
    int key = int'(id[11:0]);
    e.op    = DIR_CLEAR;
    e.id    = id;
    e.found = 1'b0;
    if (primary.exists(key) && fragments[primary[key]].id == id) begin
      defer_fragment(primary[key], low, high, 1'b0);
      primary.delete(key);
      e.found = 1'b1;
    end
    for (int i = store.size() - 1; i >= 0; i--) begin
      if (!fragments[store[i]].orphan && fragments[store[i]].id == id) begin
        defer_fragment(store[i], low, high, 1'b0);
        store.delete(i);
        key_count[key] = count_of(key) - 1;
        e.found = 1'b1;
      end
    end
    return e;
  endfunction

  function automatic void model_orphan_release();
    bit [7:0] none[2] = '{8'd0, 8'd0};
    for (int i = store.size() - 1; i >= 0; i--) begin
      if (fragments[store[i]].orphan) begin
        defer_fragment(store[i], none, none, 1'b1);
        store.delete(i);
      end
    end
  endfunction

  function automatic bit passed_stamp(bit [7:0] done, bit [7:0] stamp);
    bit [7:0] age = done - stamp;
    return age < 8'd128;
  endfunction

  // ==========================================================================
  // Operation sources: 0 insert, 1 port 0, 2 port 1
  // ==========================================================================
  typedef struct {
    dir_op_e   op;
    bit [31:0] id;
    int        serial;
    int        not_before;
    bit        bypass;
  } operation_t;

  operation_t insert_queue[$];
  operation_t port0_queue[$];
  operation_t port1_queue[$];
  bit         presenting[3];
  operation_t presented[3];
  bit         release_orphans;
  bit         quiet_results;    // set by a reset until the next accepted operation
  bit         unresolved[int];  // keys whose racing clear has not returned

  // Arrays of queues are avoided, because the simulator empties a whole queue
  // when one element of such an array is popped through a variable index.
  function automatic int queued(int s);
    case (s)
      0:       return insert_queue.size();
      1:       return port0_queue.size();
      default: return port1_queue.size();
    endcase
  endfunction

  function automatic operation_t queue_head(int s);
    case (s)
      0:       return insert_queue[0];
      1:       return port0_queue[0];
      default: return port1_queue[0];
    endcase
  endfunction

  function automatic operation_t queue_pop(int s);
    case (s)
      0:       return insert_queue.pop_front();
      1:       return port0_queue.pop_front();
      default: return port1_queue.pop_front();
    endcase
  endfunction

  function automatic int results_due(int p);
    return (p == 0) ? expected_port0.size() : expected_port1.size();
  endfunction

  function automatic void clear_sources();
    insert_queue.delete();
    port0_queue.delete();
    port1_queue.delete();
    expected_port0.delete();
    expected_port1.delete();
    unresolved.delete();
    for (int s = 0; s < 3; s++) presenting[s] = 1'b0;
  endfunction

  function automatic bit [11:0] key_of_operation(int s, operation_t o);
    return (s == 0) ? fragments[o.serial].id[11:0] : o.id[11:0];
  endfunction

  // A clear waits while another source presents an operation on its key, and
  // nothing else is presented on the key of a waiting clear, so the order of
  // every state change on a key is known. Lookups may overlap an insert, since
  // the insert is taken only after its modify stage and its issue cannot be
  // seen at the ports. Such a lookup may see the insert or not. A clear may
  // overlap an insert of its own ID on an empty key, where its found bit tells
  // which ran first, and the key then waits for that result.
  function automatic bit racing_clear_allowed(operation_t o);
    int key = int'(o.id[11:0]);
    if (!presenting[0] || fragments[presented[0].serial].orphan || fragments[presented[0].serial].id != o.id) return 1'b0;
    if (primary.exists(key) || count_of(key) != 0 || store.size() >= 500) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit key_busy(int s, operation_t o);
    bit [11:0] key      = key_of_operation(s, o);
    bit        is_clear = (s != 0) && o.op == DIR_CLEAR;
    if (unresolved.exists(int'(key))) return 1'b1;
    for (int t = 0; t < 3; t++)
      if (t != s && presenting[t] && key_of_operation(t, presented[t]) == key &&
          (is_clear || (t != 0 && presented[t].op == DIR_CLEAR)) &&
          !(is_clear && t == 0 && racing_clear_allowed(o)))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit sources_idle();
    for (int s = 0; s < 3; s++)
      if (presenting[s] || queued(s) != 0) return 1'b0;
    return results_due(0) == 0 && results_due(1) == 0;
  endfunction

  function automatic void flush_model();
    fragments.delete();
    primary.delete();
    key_count.delete();
    store.delete();
    deferred.delete();
    free_pool.delete();
    for (int p = 0; p < PAGES; p++) free_pool.push_back(p);
    free_pool.shuffle();
    next_serial = 0;
    history.delete();
    unresolved.delete();
    histories_shown = 0;
    pages_given = 0;
    pages_freed = 0;
    clear_sources();
    for (int p = 0; p < 2; p++) begin
      accepted_lookups[p]  = 0;
      completed_lookups[p] = 0;
      done_drive[p]        = 8'd0;
      hold_done[p]         = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Transfers offered on the first edge after the reset release
  // ==========================================================================
  bit         reset_before_edge;
  logic [2:0] first_offered;

  always @(posedge clk) begin
    if (reset_before_edge && !rst) first_offered = {request_valid, insert_valid};
    reset_before_edge = rst;
  end

  // ==========================================================================
  // Drive on the falling edge
  // ==========================================================================
  always @(negedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (!presenting[s] && queued(s) != 0 && queue_head(s).not_before <= cycle &&
          (queue_head(s).bypass || !key_busy(s, queue_head(s)))) begin
        presented[s]  = queue_pop(s);
        presenting[s] = 1'b1;
      end
    end

    insert_valid = presenting[0];
    if (presenting[0]) begin
      insert.id_valid  = !fragments[presented[0].serial].orphan;
      insert.l1id      = fragments[presented[0].serial].id;
      insert.head_page = fragments[presented[0].serial].pages[0];
      insert.length    = fragments[presented[0].serial].length;
      insert.flags     = fragments[presented[0].serial].flags;
      insert_pages     = fragments[presented[0].serial].pages;
    end else begin
      insert       = '0;
      insert.l1id  = $urandom();
      insert_pages = '0;
    end

    for (int p = 0; p < 2; p++) begin
      request_valid[p] = presenting[p + 1];
      if (presenting[p + 1]) begin
        request[p].op   = presented[p + 1].op;
        request[p].l1id = presented[p + 1].id;
      end else begin
        request[p]      = '0;
        request[p].l1id = $urandom();
      end
      if (!hold_done[p] && done_drive[p] != completed_lookups[p][7:0] && $urandom_range(1, 0) == 1)
        done_drive[p] = done_drive[p] + 8'd1;
      done_count[p] = done_drive[p];
    end

    orphan_release  = release_orphans;
    release_orphans = 1'b0;
  end

  // ==========================================================================
  // Monitor on the rising edge
  // ==========================================================================
  always @(posedge clk) begin
    bit        accepted[3];
    bit        held_due;
    bit [7:0]  low[2];
    bit [7:0]  high[2];

    cycle = cycle + 1;

    accepted[0] = insert_valid && insert_ready;
    accepted[1] = request_valid[0] && request_ready[0];
    accepted[2] = request_valid[1] && request_ready[1];

    if (rst || !sweep_done) begin
      if (accepted[0] || accepted[1] || accepted[2])
        error("operation accepted during reset or before sweep_done");
    end

    // Stamps of clears accepted in this cycle
    for (int p = 0; p < 2; p++) begin
      low[p]  = accepted_lookups[p][7:0];
      high[p] = low[p] + ((accepted[p + 1] && presented[p + 1].op == DIR_LOOKUP) ? 8'd1 : 8'd0);
    end

    if (!rst) begin
      // Requests first, so a same-cycle clear can make room for the insert
      for (int p = 0; p < 2; p++) begin
        if (accepted[p + 1]) begin
          expectation e;
          if (presented[p + 1].op == DIR_LOOKUP) begin
            e = model_lookup(presented[p + 1].id);
            accepted_lookups[p]++;
            if (presenting[0] && !fragments[presented[0].serial].orphan &&
                fragments[presented[0].serial].id == presented[p + 1].id)
              e.pending_insert = presented[0].serial;
          end else if (racing_clear_allowed(presented[p + 1])) begin
            e               = new;
            e.op            = DIR_CLEAR;
            e.id            = presented[p + 1].id;
            e.racing_insert = presented[0].serial;
            e.stamp_low     = low;
            e.stamp_high    = high;
            unresolved[int'(presented[p + 1].id[11:0])] = 1'b1;
          end else begin
            e = model_clear(presented[p + 1].id, low, high);
          end
          note(int'(presented[p + 1].id[11:0]), $sformatf("%s%0d%08h=%0d/%0d", presented[p + 1].op == DIR_LOOKUP ? "L" : "C",
                                                          p, presented[p + 1].id, e.found, e.candidates.size()));
          if (p == 0) expected_port0.push_back(e);
          else expected_port1.push_back(e);
          presenting[p + 1] = 1'b0;
          quiet_results     = 1'b0;
        end
      end
      held_due = 1'b0;
      if (accepted[0]) begin
        held_due      = model_insert(presented[0].serial);
        presenting[0] = 1'b0;
        quiet_results = 1'b0;
      end
      if (orphan_release) model_orphan_release();

      // Held-slot event, registered beside insert_ready
      held_expected += int'(held_due);
      held_seen     += int'(held_slot);
      if (held_slot !== held_due)
        error($sformatf("held_slot %b, expected %b (insert_ready %b)", held_slot, held_due, insert_ready));
    end else if (held_slot !== 1'b0) begin
      error("held_slot high in reset");
    end

    // Results
    for (int p = 0; p < 2; p++) begin
      if (result_valid[p] && !rst) begin
        if (quiet_results) begin
          error($sformatf("port %0d result after reset for a discarded operation", p));
        end else if (results_due(p) == 0) begin
          error($sformatf("port %0d result with no operation outstanding", p));
        end else begin
          expectation e;
          e = (p == 0) ? expected_port0.pop_front() : expected_port1.pop_front();
          if (e.op == DIR_LOOKUP) completed_lookups[p]++;
          if (e.racing_insert >= 0) resolve_racing_clear(e, result[p].found);
          check_result(p, e, result[p]);
        end
      end
    end

    // Deferred frees
    if (free_valid && !rst) begin
      int index;
      index = -1;
      foreach (deferred[i])
        if (index < 0 && deferred[i].page == int'(free_page)) index = i;
      if (index < 0 && resolve_by_free(int'(free_page)))
        foreach (deferred[i])
          if (index < 0 && deferred[i].page == int'(free_page)) index = i;
      if (index < 0) begin
        error($sformatf("page %0d freed but not waiting for a free", free_page));
        show_page(int'(free_page));
      end else begin
        if (!deferred[index].unstamped)
          for (int p = 0; p < 2; p++)
            if (!passed_stamp(done_drive[p], deferred[index].stamp_low[p]))
              error($sformatf("page %0d freed before port %0d done_count %0d passed stamp %0d",
                              deferred[index].page, p, done_drive[p], deferred[index].stamp_low[p]));
        free_pool.push_back(deferred[index].page);
        deferred.delete(index);
        pages_freed++;
      end
    end

    check_run_limit(RUN_LIMIT);
  end

  // Found means the insert ran first and the clear took it, else the clear ran
  // on the empty key and the fragment stays held. An insert still offered when
  // the clear returns has not passed its modify stage, so it ran second.
  function automatic void resolve_racing_clear(expectation e, bit found);
    expectation applied;
    if (e.resolved) return;
    e.resolved = 1'b1;
    racing_clears++;
    unresolved.delete(int'(e.id[11:0]));
    if (presenting[0] && presented[0].serial == e.racing_insert) begin
      e.found = 1'b0;
    end else if (found) begin
      racing_found++;
      applied = model_clear(e.id, e.stamp_low, e.stamp_high);
      e.found = applied.found;
    end else begin
      e.found = 1'b0;
    end
    note(int'(e.id[11:0]), $sformatf("R%08h=%0d", e.id, found));
  endfunction

  // Results wait in a queue inside the directory, so the pages of a racing
  // insert can come back before the clear's result. Such a free settles the
  // race: the insert ran first.
  function automatic bit resolve_by_free(int page);
    for (int p = 0; p < 2; p++) begin
      int due = results_due(p);
      for (int i = 0; i < due; i++) begin
        expectation e = (p == 0) ? expected_port0[i] : expected_port1[i];
        if (e.racing_insert >= 0 && !e.resolved && !(presenting[0] && presented[0].serial == e.racing_insert))
          for (int n = 0; n < fragments[e.racing_insert].npages; n++)
            if (int'(fragments[e.racing_insert].pages[n]) == page) begin
              resolve_racing_clear(e, 1'b1);
              return 1'b1;
            end
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_result(int p, expectation e, dir_result_t r);
    string where = $sformatf("port %0d %s %08h", p, e.op == DIR_LOOKUP ? "lookup" : "clear", e.id);
    int    errors_before = test_errors;
    check_fields(p, e, r, where);
    if (test_errors != errors_before) show_history(int'(e.id[11:0]));
  endfunction

  function automatic void check_fields(int p, expectation e, dir_result_t r, string where);
    if (r.op != e.op) error($sformatf("%s: result op %0d", where, r.op));
    if (r.l1id != e.id) error($sformatf("%s: result l1id %08h", where, r.l1id));
    if (e.pending_insert >= 0) begin
      overlap_lookups++;
      if (r.found && !e.found) overlap_seen++;
    end
    if (e.pending_insert >= 0 && r.found && !e.found) begin
      e.found = 1'b1;
      e.candidates.push_back(e.pending_insert);
    end else if (e.pending_insert >= 0 && r.found) begin
      e.candidates.push_back(e.pending_insert);
    end
    if (r.found != e.found) begin
      error($sformatf("%s: found %0d, expected %0d", where, r.found, e.found));
      return;
    end
    if (e.op == DIR_LOOKUP && e.found) begin
      bit match = 1'b0;
      foreach (e.candidates[c]) begin
        fragment_t f = fragments[e.candidates[c]];
        bit same = (r.length == f.length) && (r.flags == f.flags);
        for (int i = 0; i < f.npages; i++) same &= (r.pages[i] == f.pages[i]);
        match |= same;
      end
      if (!match) begin
        fragment_t f = fragments[e.candidates[0]];
        error($sformatf("%s: got length %0d flags %02h pages %0d %0d %0d %0d, expected length %0d flags %02h pages %0d %0d %0d %0d",
                        where, r.length, r.flags, r.pages[0], r.pages[1], r.pages[2], r.pages[3],
                        f.length, f.flags, f.pages[0], f.pages[1], f.pages[2], f.pages[3]));
      end
      if (r.free_pages != free_level) error($sformatf("%s: free_pages %0d, free_level %0d", where, r.free_pages, free_level));
    end
  endfunction

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  function automatic int random_length();
    case ($urandom_range(7, 0))
      0:       return 0;
      1:       return 512;
      2:       return 2048;
      3:       return $urandom_range(2048, 1537);
      4:       return $urandom_range(1024, 513);
      default: return $urandom_range(511, 12);
    endcase
  endfunction

  function automatic frag_flags_t random_flags();
    frag_flags_t f = frag_flags_t'(7'($urandom()));
    f.held_slot = 1'b0;
    return ($urandom_range(3, 0) == 0) ? f : '0;
  endfunction

  function automatic int new_fragment(bit [31:0] id, bit orphan = 1'b0, int length = -1);
    fragment_t f;
    int serial;
    f.orphan = orphan;
    f.id     = id;
    f.length = 12'((length < 0) ? random_length() : length);
    f.npages = pages_for(int'(f.length));
    f.flags  = random_flags();
    if (free_pool.size() < f.npages) begin
      error("testbench page pool empty");
      f.npages = 1;
      f.length = 12'd1;
    end
    for (int i = 0; i < f.npages; i++) f.pages[i] = 10'(free_pool.pop_front());
    for (int i = f.npages; i < 4; i++) f.pages[i] = f.pages[f.npages - 1];
    serial = next_serial++;
    fragments[serial] = f;
    return serial;
  endfunction

  task automatic queue_insert(int serial, int at = 0);
    operation_t o;
    o.op         = DIR_LOOKUP;
    o.id         = fragments[serial].id;
    o.serial     = serial;
    o.not_before = at;
    o.bypass     = 1'b0;
    insert_queue.push_back(o);
  endtask

  task automatic queue_request(int port, dir_op_e op, bit [31:0] id, int at = 0, bit bypass = 1'b0);
    operation_t o;
    o.op         = op;
    o.id         = id;
    o.serial     = -1;
    o.not_before = at;
    o.bypass     = bypass;
    if (port == 0) port0_queue.push_back(o);
    else port1_queue.push_back(o);
  endtask

  task automatic insert_id(bit [31:0] id, int length = -1);
    queue_insert(new_fragment(id, 1'b0, length));
  endtask

  task automatic lookup(bit [31:0] id, int port = -1);
    queue_request((port < 0) ? int'($urandom_range(1, 0)) : port, DIR_LOOKUP, id);
  endtask

  task automatic clear(bit [31:0] id, int port = -1);
    queue_request((port < 0) ? int'($urandom_range(1, 0)) : port, DIR_CLEAR, id);
  endtask

  task automatic wait_idle(int limit = WAIT_LIMIT);
    int start = cycle;
    while (!sources_idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("time-out waiting for operations (%0d %0d %0d queued, %0d %0d results due)",
                        queued(0), queued(1), queued(2), results_due(0), results_due(1)));
        clear_sources();
        return;
      end
    end
  endtask

  // Drain operations, let every deferred page go, then compare the counters.
  task automatic settle();
    int start;
    hold_done[0] = 1'b0;
    hold_done[1] = 1'b0;
    wait_idle();
    start = cycle;
    while (deferred.size() != 0 ||
           done_drive[0] != completed_lookups[0][7:0] || done_drive[1] != completed_lookups[1][7:0]) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        error($sformatf("%0d deferred pages never freed", deferred.size()));
        break;
      end
    end
    repeat (16) @(posedge clk);
    check_counters();
  endtask

  task automatic check_counters();
    int held = held_model();
    if (pages_given != held + pages_freed)
      error($sformatf("model page count broken: given %0d held %0d freed %0d", pages_given, held, pages_freed));
    if (int'(held_pages) != held)
      error($sformatf("held_pages %0d, expected %0d (given %0d, freed %0d)", held_pages, held, pages_given, pages_freed));
    if (int'(collisions_used) != store.size())
      error($sformatf("collisions_used %0d, expected %0d", collisions_used, store.size()));
    if (store.size() < 512 && !presenting[0] && store_full)
      error("store_full high with room in the store and no insert waiting");
  endtask

  // Reset, check that nothing is taken during the sweep, and time the sweep.
  task automatic reset_and_sweep(bit present_during_sweep = 1'b0);
    int start;
    @(negedge clk);
    rst = 1'b1;
    flush_model();
    quiet_results = 1'b1;
    free_level    = 11'($urandom_range(1024, 0));
    repeat (4) @(negedge clk);
    if (present_during_sweep) begin
      insert_id(32'h0000_0ABC + ($urandom() & 32'hFFFF_F000));
      queue_request(0, DIR_LOOKUP, 32'h0000_0123);
      queue_request(1, DIR_CLEAR, 32'h0000_0456);
    end
    rst   = 1'b0;
    start = cycle;
    while (!sweep_done) begin
      @(posedge clk);
      if (cycle - start > SWEEP_MAX) begin
        error($sformatf("sweep_done not raised within %0d cycles", SWEEP_MAX));
        break;
      end
    end
    if (cycle - start < SWEEP_MIN) error($sformatf("sweep_done after only %0d cycles", cycle - start));
  endtask

  function automatic bit [31:0] id_with_key(bit [11:0] key);
    return {20'($urandom()), key};
  endfunction

  // ==========================================================================
  // Directed tests
  // ==========================================================================
  task automatic test_sweep();
    bit [31:0] old_ids[$];
    begin_test("sweep after reset, no access before sweep_done");
    reset_and_sweep();
    for (int i = 0; i < 40; i++) begin
      old_ids.push_back(id_with_key(12'($urandom())));
      insert_id(old_ids[i]);
    end
    wait_idle();

    // mid-traffic reset with operations presented through the sweep
    for (int i = 0; i < 40; i++) lookup(old_ids[i]);
    repeat (6) @(posedge clk);
    reset_and_sweep(1'b1);
    if (held_pages != 0 || collisions_used != 0)
      error($sformatf("after sweep held_pages %0d collisions_used %0d", held_pages, collisions_used));
    foreach (old_ids[i]) lookup(old_ids[i]);
    foreach (old_ids[i]) clear(old_ids[i]);
    settle();
    end_test();
  endtask

  task automatic test_basic();
    bit [31:0] ids[$];
    begin_test("insert, lookup and clear of distinct keys");
    reset_and_sweep();
    for (int i = 0; i < 64; i++) begin
      ids.push_back({20'($urandom()), 12'(i * 61)});
      insert_id(ids[i]);
    end
    wait_idle();
    foreach (ids[i]) lookup(ids[i]);
    foreach (ids[i]) if (i % 2 == 0) clear(ids[i]);
    wait_idle();
    foreach (ids[i]) lookup(ids[i]);
    foreach (ids[i]) clear(ids[i]);
    foreach (ids[i]) lookup(ids[i]);
    settle();
    end_test();
  endtask

  task automatic test_neighbours();
    begin_test("IDs sharing a 12-bit key, never the neighbour");
    reset_and_sweep();
    for (int k = 0; k < 48; k++) begin
      bit [11:0] key = 12'(k * 83 + 5);
      bit [31:0] a   = {20'(k + 1), key};
      bit [31:0] b   = {20'(k + 1) ^ 20'h80000, key};
      bit [31:0] c   = {20'(k + 1) ^ 20'h00401, key};
      insert_id(a);
      wait_idle();
      lookup(b);
      lookup(a);
      clear(b);
      lookup(a);
      wait_idle();
      insert_id(b);
      wait_idle();
      lookup(b);
      lookup(a);
      lookup(c);
      clear(a);
      wait_idle();
      lookup(b);
      lookup(a);
      insert_id(c);
      wait_idle();
      lookup(c);
      lookup(b);
      lookup(a);
      clear(c);
      lookup(b);
      clear(b);
      lookup(b);
    end
    settle();
    end_test();
  endtask

  // Every ordered pair and triple of insert, lookup and clear on one key, at
  // 1, 2 and 3 cycles apart, from a random starting state of that key.
  task automatic run_same_key(int first_pattern, int last_pattern, int ops);
    bit [31:0] first_id[int];
    bit [31:0] second_id[int];
    int        gaps_count = (ops == 2) ? 3 : 9;
    int        key_index  = 0;
    int        scenarios  = 0;
    int        base;

    for (int pattern = first_pattern; pattern <= last_pattern; pattern++) begin
      for (int g = 0; g < gaps_count; g++) begin
        bit [11:0] key = 12'(key_index * 13 + 7);
        first_id[key_index] = {20'(key_index + 1), key};
        second_id[key_index] = {20'(key_index + 1) ^ 20'hA5A5A, key};
        case ($urandom_range(3, 0))
          1: insert_id(first_id[key_index], 100);
          2: insert_id(second_id[key_index], 100);
          3: begin insert_id(second_id[key_index], 100); insert_id(first_id[key_index], 100); end
          default: ;
        endcase
        key_index++;
      end
    end
    wait_idle();

    key_index = 0;
    base      = cycle + 4;
    for (int pattern = first_pattern; pattern <= last_pattern; pattern++) begin
      for (int g = 0; g < gaps_count; g++) begin
        int at   = base;
        int kind = pattern;
        for (int n = 0; n < ops; n++) begin
          bit        which = ($urandom_range(2, 0) == 0);
          bit [31:0] id    = which ? second_id[key_index] : first_id[key_index];
          case (kind % 3)
            0: queue_insert(new_fragment(id, 1'b0, 64), at);
            1: queue_request(int'($urandom_range(1, 0)), DIR_LOOKUP, id, at);
            2: queue_request(int'($urandom_range(1, 0)), DIR_CLEAR, id, at);
          endcase
          kind = kind / 3;
          at  += (n == 0) ? (g % 3) + 1 : (g / 3) + 1;
        end
        base += 12;
        key_index++;
        scenarios++;
      end
    end
    wait_idle();

    // final state of every key
    foreach (first_id[k]) begin
      lookup(first_id[k]);
      lookup(second_id[k]);
    end
    wait_idle();
    foreach (first_id[k]) begin
      clear(first_id[k]);
      clear(second_id[k]);
    end
    settle();
  endtask

  task automatic test_same_key_pairs();
    begin_test("one key, pairs of operations 1 to 3 cycles apart");
    reset_and_sweep();
    run_same_key(0, 8, 2);
    end_test();
  endtask

  task automatic test_same_key_triples();
    begin_test("one key, triples of operations 1 to 3 cycles apart");
    reset_and_sweep();
    run_same_key(0, 8, 3);
    run_same_key(9, 17, 3);
    run_same_key(18, 26, 3);
    end_test();
  endtask

  task automatic test_duplicates();
    int held_before;
    begin_test("clear of an ID held two and three times frees all");
    reset_and_sweep();
    held_before = held_seen;
    for (int k = 0; k < 20; k++) begin
      bit [31:0] id = {20'(k * 7 + 3), 12'(k * 97)};
      insert_id(id);
      insert_id(id);
      if (k % 2 == 1) insert_id(id);
    end
    wait_idle();
    repeat (2) @(posedge clk);
    check_counters();
    if (held_seen - held_before != 30) error($sformatf("%0d held-slot pulses for 30 held inserts", held_seen - held_before));
    for (int k = 0; k < 20; k++) lookup({20'(k * 7 + 3), 12'(k * 97)});
    for (int k = 0; k < 20; k++) clear({20'(k * 7 + 3), 12'(k * 97)});
    for (int k = 0; k < 20; k++) lookup({20'(k * 7 + 3), 12'(k * 97)});
    for (int k = 0; k < 20; k++) clear({20'(k * 7 + 3), 12'(k * 97)});
    settle();
    if (held_pages != 0) error($sformatf("held_pages %0d after clearing every copy", held_pages));
    end_test();
  endtask

  task automatic test_orphans();
    bit [31:0] ids[$];
    begin_test("orphans never found, freed by orphan_release");
    reset_and_sweep();
    for (int k = 0; k < 16; k++) begin
      ids.push_back({20'(k + 11), 12'(k * 211)});
      if (k % 2 == 0) insert_id(ids[k]);
    end
    wait_idle();
    foreach (ids[k]) queue_insert(new_fragment(ids[k], 1'b1));
    wait_idle();
    repeat (8) @(posedge clk);
    check_counters();
    foreach (ids[k]) lookup(ids[k]);
    wait_idle();
    foreach (ids[k]) if (k % 4 == 0) clear(ids[k]);
    foreach (ids[k]) lookup(ids[k]);
    settle();
    if (collisions_used != 10'd16) error($sformatf("collisions_used %0d with 16 orphans held", collisions_used));
    @(negedge clk);
    release_orphans = 1'b1;
    @(negedge clk);
    settle();
    foreach (ids[k]) lookup(ids[k]);
    foreach (ids[k]) clear(ids[k]);
    settle();
    if (held_pages != 0 || collisions_used != 0)
      error($sformatf("after release held_pages %0d collisions_used %0d", held_pages, collisions_used));
    end_test();
  endtask

  task automatic test_deferred_free();
    int        frees_before;
    bit [31:0] a = 32'h1234_5111;
    bit [31:0] b = 32'h7777_0222;
    begin_test("deferred free waits for done_count of both ports");
    reset_and_sweep();
    insert_id(a, 2048);
    insert_id(b, 700);
    wait_idle();
    settle();

    // lookups left uncompleted on both ports, then clears
    hold_done[0] = 1'b1;
    hold_done[1] = 1'b1;
    lookup(a, 0);
    lookup(a, 0);
    lookup(b, 1);
    wait_idle();
    clear(a, 1);
    clear(b, 0);
    wait_idle();
    frees_before = pages_freed;
    repeat (300) @(posedge clk);
    if (pages_freed != frees_before) error("pages freed while both ports hold lookups before the clear");

    hold_done[0] = 1'b0;
    repeat (300) @(posedge clk);
    if (pages_freed != frees_before) error("pages freed while port 1 holds a lookup before the clear");

    hold_done[1] = 1'b0;
    settle();
    if (pages_freed != frees_before + 6) error($sformatf("%0d pages freed, expected 6", pages_freed - frees_before));

    // a port with no lookups holds nothing
    insert_id(a, 300);
    wait_idle();
    hold_done[0] = 1'b1;
    lookup(a, 0);
    wait_idle();
    clear(a, 0);
    wait_idle();
    frees_before = pages_freed;
    repeat (200) @(posedge clk);
    if (pages_freed != frees_before) error("page freed before port 0 completed its lookup");
    hold_done[0] = 1'b0;
    settle();
    if (pages_freed != frees_before + 1) error("idle port 1 held the page");
    end_test();
  endtask

  task automatic test_store_full();
    bit [31:0] primaries[$];
    bit [31:0] collided[$];
    int        serial;
    int        start;
    begin_test("collision store fills to 512, insert waits, nothing overwritten");
    reset_and_sweep();
    for (int k = 0; k < 40; k++) begin
      primaries.push_back({20'(k + 1), 12'(k * 100 + 1)});
      insert_id(primaries[k], 200);
    end
    wait_idle();
    for (int n = 0; n < 512; n++) begin
      int k = n / 15;
      collided.push_back({20'(n + 1000), 12'(k * 100 + 1)});
      insert_id(collided[n], 100);
    end
    wait_idle();
    repeat (8) @(posedge clk);
    check_counters();
    if (collisions_used != 10'd512) error($sformatf("collisions_used %0d, expected 512", collisions_used));

    // one more collision must wait
    serial = new_fragment({20'hFFFFF, 12'(39 * 100 + 1)}, 1'b0, 100);
    queue_insert(serial);
    start = cycle;
    repeat (400) begin
      @(posedge clk);
      if (cycle - start > 8 && !store_full) begin
        error("store_full low while an insert waits on a full store");
        break;
      end
    end
    if (!presenting[0]) error("insert accepted into a full store");
    foreach (primaries[k]) if (k != 39) lookup(primaries[k]);
    foreach (collided[n]) if (n / 15 != 39) lookup(collided[n]);
    wait_idle_sources_except_insert();
    if (!presenting[0]) error("insert accepted into a full store");
    clear(collided[7]);
    wait_idle();
    lookup({20'hFFFFF, 12'(39 * 100 + 1)});
    foreach (collided[n]) clear(collided[n]);
    foreach (primaries[k]) clear(primaries[k]);
    clear({20'hFFFFF, 12'(39 * 100 + 1)});
    settle();
    if (held_pages != 0) error($sformatf("held_pages %0d after clearing everything", held_pages));
    end_test();
  endtask

  task automatic wait_idle_sources_except_insert();
    int start = cycle;
    while (presenting[1] || presenting[2] || queued(1) != 0 || queued(2) != 0 ||
           results_due(0) != 0 || results_due(1) != 0) begin
      @(posedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        error("time-out: lookups stalled behind a waiting insert");
        return;
      end
    end
  endtask

  task automatic test_key_count();
    bit [31:0] ids[$];
    bit [11:0] key = 12'h5A5;
    int        start;
    begin_test("single key count reaches 15, insert waits");
    reset_and_sweep();
    for (int n = 0; n < 16; n++) begin
      ids.push_back({20'(n * 3 + 1), key});
      insert_id(ids[n], 40);
    end
    insert_id(32'hABCD_E000, 40);
    wait_idle();
    repeat (8) @(posedge clk);
    check_counters();

    queue_insert(new_fragment({20'hBEEF0, key}, 1'b0, 40));
    start = cycle;
    repeat (300) begin
      @(posedge clk);
      if (cycle - start > 8 && !store_full) begin
        error("store_full low while an insert waits on a key count of 15");
        break;
      end
    end
    if (!presenting[0]) error("sixteenth collision of one key accepted");
    lookup(32'hABCD_E000);
    lookup(32'hABCD_F000);
    clear(32'h1111_2000);
    wait_idle_sources_except_insert();
    if (!presenting[0]) error("sixteenth collision of one key accepted");
    queue_request(1, DIR_CLEAR, ids[9], 0, 1'b1);
    wait_idle();
    lookup({20'hBEEF0, key});

    // count at 15 again, and a clear of the primary entry alone must let the
    // waiting insert into that entry
    queue_insert(new_fragment({20'hBEEF1, key}, 1'b0, 40));
    repeat (200) @(posedge clk);
    if (!presenting[0]) error("sixteenth collision of one key accepted");
    queue_request(0, DIR_CLEAR, ids[0], 0, 1'b1);
    wait_idle();
    lookup({20'hBEEF1, key});
    lookup(ids[0]);
    wait_idle();

    foreach (ids[n]) lookup(ids[n]);
    foreach (ids[n]) clear(ids[n]);
    clear({20'hBEEF0, key});
    clear({20'hBEEF1, key});
    clear(32'hABCD_E000);
    settle();
    end_test();
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  bit [31:0] pool_ids[$];

  task automatic make_pool();
    pool_ids.delete();
    for (int k = 0; k < 16; k++) begin
      bit [11:0] key = 12'($urandom());
      for (int n = 0; n < 4; n++) pool_ids.push_back({20'($urandom()), key});
    end
  endtask

  function automatic int inserts_queued(int key);
    int n = 0;
    foreach (insert_queue[i]) n += (int'(fragments[insert_queue[i].serial].id[11:0]) == key) ? 1 : 0;
    return n + 1;
  endfunction

  task automatic random_operations(int count);
    int hold_until = 0;
    for (int n = 0; n < count; n++) begin
      int        choice = $urandom_range(99, 0);
      bit [31:0] id     = ($urandom_range(9, 0) == 0) ? $urandom() : pool_ids[$urandom_range(pool_ids.size() - 1, 0)];
      int        start  = cycle;
      while (queued(0) + queued(1) + queued(2) > 6) begin
        @(posedge clk);
        if (cycle - start > WAIT_LIMIT) begin
          error("time-out: operations no longer accepted");
          return;
        end
      end
      if (choice < 36) begin
        if (free_pool.size() >= 8 && store.size() < 400) begin
          int serial = new_fragment(id, choice < 2);
          int key    = int'(id[11:0]);
          if (!fragments[serial].orphan && primary.exists(key) && count_of(key) + inserts_queued(key) >= 15) begin
            for (int i = 0; i < fragments[serial].npages; i++) free_pool.push_back(int'(fragments[serial].pages[i]));
          end else begin
            queue_insert(serial, cycle + int'($urandom_range(3, 0)));
          end
        end
      end else if (choice < 72) begin
        queue_request(int'($urandom_range(1, 0)), DIR_LOOKUP, id, cycle + int'($urandom_range(3, 0)));
      end else begin
        queue_request(int'($urandom_range(1, 0)), DIR_CLEAR, id, cycle + int'($urandom_range(3, 0)));
      end
      if ($urandom_range(3, 0) == 0) @(posedge clk);
      if (n == hold_until) begin
        hold_done[0] = 1'b0;
        hold_done[1] = 1'b0;
      end
      if ($urandom_range(300, 0) == 0) begin
        hold_done[0] = 1'($urandom_range(1, 0));
        hold_done[1] = 1'($urandom_range(1, 0));
        hold_until   = n + 60;
      end
    end
  endtask

  task automatic test_random();
    begin_test("random inserts, lookups and clears against the model");
    reset_and_sweep();
    make_pool();
    for (int round = 0; round < 12; round++) begin
      random_operations(2000);
      settle();
      if (round % 4 == 3) begin
        @(negedge clk);
        release_orphans = 1'b1;
        @(negedge clk);
        settle();
      end
      free_level = 11'($urandom_range(1024, 0));
    end
    end_test();
  endtask

  task automatic test_reset_mid_traffic();
    begin_test("reset in mid-traffic, access in the first cycle after the sweep");
    reset_and_sweep();
    make_pool();
    random_operations(1500);
    reset_and_sweep(1'b1);
    if (first_offered != 3'b111)
      error($sformatf("insert and requests offered on the first edge after reset: %03b", first_offered));
    make_pool();
    random_operations(1500);
    settle();
    end_test();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    take_seed();
    release_orphans = 1'b0;
    free_level      = 11'd1024;
    flush_model();
    quiet_results = 1'b1;

    test_sweep();
    test_basic();
    test_neighbours();
    test_same_key_pairs();
    test_same_key_triples();
    test_duplicates();
    test_orphans();
    test_deferred_free();
    test_store_full();
    test_key_count();
    test_random();
    test_reset_mid_traffic();
    report_overlaps();
    finish_run();
  end

endmodule
