// ============================================================================
// directory.sv : per-link fragment directory with forwarding pipeline
// ============================================================================
/* verilator lint_off UNUSEDPARAM */
module directory #(
  parameter int LINK = 0
) (
/* verilator lint_on UNUSEDPARAM */
  input  logic                          clk,
  input  logic                          rst,
  input  rob_pkg::dir_insert_t          insert,
  input  logic [3:0][9:0]               insert_pages,
  input  logic                          insert_valid,
  output logic                          insert_ready,
  input  rob_pkg::dir_request_t [1:0]   request,
  input  logic [1:0]                    request_valid,
  output logic [1:0]                    request_ready,
  output rob_pkg::dir_result_t [1:0]    result,
  output logic [1:0]                    result_valid,
  input  logic [1:0][7:0]               done_count,
  input  logic [10:0]                   free_level,
  output logic [9:0]                    free_page,
  output logic                          free_valid,
  input  logic                          orphan_release,
  output logic [10:0]                   held_pages,
  output logic [9:0]                    collisions_used,
  output logic                          sweep_done,
  output logic                          store_full,
  output logic                          held_slot
);
  import rob_pkg::*;

  // ==========================================================================
  // Sizes and records
  // ==========================================================================
  localparam int STORE_ENTRIES   = 1 << COLL_BITS;
  localparam int DEFER_BITS      = 9;
  localparam int DEFER_ENTRIES   = 1 << DEFER_BITS;
  localparam int RESULT_BITS     = 4;
  localparam int STAMP_PAUSE     = 120;
  // room kept for the clears in flight, each freeing up to 16 fragments
  localparam int DEFER_CLEAR_MAX = DEFER_ENTRIES - 7 * 16;

  typedef enum logic [2:0] {
    OP_NONE    = 3'd0,
    OP_INSERT  = 3'd1,
    OP_ORPHAN  = 3'd2,
    OP_LOOKUP  = 3'd3,
    OP_CLEAR   = 3'd4,
    OP_RELEASE = 3'd5
  } op_e;

  typedef struct packed {
    logic                 valid;
    logic [TAG_BITS-1:0]  tag;
    logic [PAGE_BITS-1:0] head;
    logic [LEN_BITS-1:0]  length;
    frag_flags_t          flags;
    logic [3:0]           count;
  } entry_t;

  // An insert's page, length and flags are read from the insert port, which
  // holds them until the insert has been applied.
  typedef struct packed {
    op_e                  op;
    logic                 port;
    logic [31:0]          l1id;
  } op_t;

  typedef struct packed {
    logic                 valid;
    logic                 orphan;
    logic [31:0]          l1id;
    logic [PAGE_BITS-1:0] head;
    logic [LEN_BITS-1:0]  length;
    frag_flags_t          flags;
  } slot_t;

  typedef struct packed {
    logic [PAGE_BITS-1:0] head;
    logic [1:0]           last_page;
    logic [1:0][STAMP_BITS-1:0] stamp;
  } deferred_t;

  typedef struct packed {
    logic                 port;
    dir_op_e              op;
    logic                 found;
    logic [31:0]          l1id;
    logic [PAGE_BITS-1:0] head;
    logic [1:0]           last_page;
    logic [LEN_BITS-1:0]  length;
    frag_flags_t          flags;
  } queued_t;

  function automatic logic has_key(op_e op);
    return op == OP_INSERT || op == OP_LOOKUP || op == OP_CLEAR;
  endfunction

  function automatic logic [1:0] last_page_of(logic [LEN_BITS-1:0] length);
    logic [LEN_BITS-1:0] top;
    top = (length == '0) ? '0 : length - 1'b1;
    return 2'(top[LEN_BITS-1:OFFSET_BITS]);
  endfunction

  // ==========================================================================
  // Sweep after reset
  // ==========================================================================
  logic [KEY_BITS-2:0] sweep_index;
  logic                sweeping;
  logic                sweep_next;

  assign sweep_next = sweeping && !(&sweep_index);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep_index <= '0;
      sweeping    <= 1'b1;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 1'b1;
      if (&sweep_index) sweeping <= 1'b0;
    end

  assign sweep_done = !sweeping;

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================
  op_t          s0_op, s1_op, s2_op, w_op, scan_op;
  logic [3:1]   s0_forward, s1_forward, s2_forward;
  entry_t       w_entry, h1_entry, h2_entry;
  logic         w_insert_done;
  logic         scan_busy;
  logic         scan_start;
  logic         scan_finish;
  entry_t       scan_entry;

  op_t          shadow_op [3];
  logic [2:0]   replay_pending;
  logic         s0_live, s1_live, s2_live, w_live;
  op_e          s0_kind, s1_kind, s2_kind, w_kind;

  assign s0_kind = s0_live ? s0_op.op : OP_NONE;
  assign s1_kind = s1_live ? s1_op.op : OP_NONE;
  assign s2_kind = s2_live ? s2_op.op : OP_NONE;
  assign w_kind  = w_live  ? w_op.op  : OP_NONE;

  // ==========================================================================
  // Arbitration
  // ==========================================================================
  logic         insert_in_flight;
  logic         insert_blocked;
  logic         release_pending;
  logic [1:0]   round_robin;
  logic [1:0][STAMP_BITS-1:0] accepted;
  logic [1:0]   lookup_room;
  logic         clear_room;
  logic         release_room;
  logic         normal_turn;
  logic         insert_turn;
  logic         replay_turn;
  logic         release_turn;
  logic         want_insert;
  logic [1:0]   want_port;
  logic         pick_insert;
  logic [1:0]   pick_port;
  logic         grant_insert;
  logic [1:0]   grant_port;
  logic         grant_release;
  logic         grant_replay;
  logic         issue_valid;
  op_t          replay_op;
  op_t          issue_op;

  assign want_insert = insert_valid && !insert_in_flight && !insert_blocked;
  for (genvar p = 0; p < 2; p++) begin : g_want
    assign want_port[p] = request_valid[p] && !release_pending
                          && (request[p].op == DIR_LOOKUP ? lookup_room[p] : clear_room);
  end

  // The pick ignores the issue turn, so the key mux follows the requests
  // alone and only the grants wait on the turn registers.
  always_comb begin
    pick_insert = 1'b0;
    pick_port   = '0;
    case (round_robin)
      2'd0:    if (want_insert) pick_insert = 1'b1;
               else if (want_port[0]) pick_port[0] = 1'b1;
               else if (want_port[1]) pick_port[1] = 1'b1;
      2'd1:    if (want_port[0]) pick_port[0] = 1'b1;
               else if (want_port[1]) pick_port[1] = 1'b1;
               else if (want_insert) pick_insert = 1'b1;
      default: if (want_port[1]) pick_port[1] = 1'b1;
               else if (want_insert) pick_insert = 1'b1;
               else if (want_port[0]) pick_port[0] = 1'b1;
    endcase
  end

  // Lookups and clears wait on a release, so that the deferred-free queue
  // drains. Inserts go on until the queue is empty, because the orphans
  // that a later ORPHAN_RELEASE write must free are among them, and then
  // wait for the pipeline to drain.
  assign grant_replay  = replay_turn;
  assign grant_release = release_turn && release_room && !insert_turn
                         && !s0_live && !s1_live && !s2_live && !w_live;
  assign grant_insert  = insert_turn && pick_insert;
  assign grant_port    = normal_turn ? pick_port : 2'b00;
  assign issue_valid   = grant_replay || grant_release || grant_insert || grant_port != 0;

  assign request_ready = grant_port;

  always_comb begin
    if (replay_pending[0])      replay_op = shadow_op[0];
    else if (replay_pending[1]) replay_op = shadow_op[1];
    else                        replay_op = shadow_op[2];
  end

  always_comb begin
    issue_op = '0;
    if (replay_turn) begin
      issue_op = replay_op;
    end else begin
      if (pick_insert)       issue_op.l1id = insert.l1id;
      else if (pick_port[1]) issue_op.l1id = request[1].l1id;
      else                   issue_op.l1id = request[0].l1id;
      issue_op.port = pick_port[1];
      if (grant_release)     issue_op.op = OP_RELEASE;
      else if (grant_insert) issue_op.op = insert.id_valid ? OP_INSERT : OP_ORPHAN;
      else if (grant_port != 0)
        issue_op.op = request[grant_port[1]].op == DIR_LOOKUP ? OP_LOOKUP : OP_CLEAR;
    end
  end

  // ==========================================================================
  // Key compare at issue
  // ==========================================================================
  logic [3:1] issue_forward;
  logic [KEY_BITS-1:0] issue_key;

  // Every candidate is compared with the three operations ahead beside the
  // arbitration, and the grant only selects the match bits.
  logic [5:0][KEY_BITS-1:0] candidate_key;
  logic [5:0][3:1]          candidate_forward;

  assign issue_key = issue_op.l1id[KEY_BITS-1:0];

  assign candidate_key[0] = insert.l1id[KEY_BITS-1:0];
  assign candidate_key[1] = request[0].l1id[KEY_BITS-1:0];
  assign candidate_key[2] = request[1].l1id[KEY_BITS-1:0];
  assign candidate_key[3] = shadow_op[0].l1id[KEY_BITS-1:0];
  assign candidate_key[4] = shadow_op[1].l1id[KEY_BITS-1:0];
  assign candidate_key[5] = shadow_op[2].l1id[KEY_BITS-1:0];

  for (genvar c = 0; c < 6; c++) begin : g_candidate
    assign candidate_forward[c][1] = has_key(s0_kind) && s0_op.l1id[KEY_BITS-1:0] == candidate_key[c];
    assign candidate_forward[c][2] = has_key(s1_kind) && s1_op.l1id[KEY_BITS-1:0] == candidate_key[c];
    assign candidate_forward[c][3] = has_key(s2_kind) && s2_op.l1id[KEY_BITS-1:0] == candidate_key[c];
  end

  always_comb begin
    issue_forward = '0;
    if (replay_turn)
      if (replay_pending[0])      issue_forward = candidate_forward[3];
      else if (replay_pending[1]) issue_forward = candidate_forward[4];
      else                        issue_forward = candidate_forward[5];
    else if (grant_insert)  issue_forward = candidate_forward[0];
    else if (grant_port[0]) issue_forward = candidate_forward[1];
    else if (grant_port[1]) issue_forward = candidate_forward[2];
  end

  // ==========================================================================
  // Entry RAM, two banks of 2K x 54
  // ==========================================================================
  localparam int GROUP_BITS = $bits(entry_t) / 2;

  entry_t bank0_q, bank1_q;
  entry_t ram_write_data;
  logic   w_write_next;
  op_t    w_op_next;
  logic   [KEY_BITS-2:0] sweep_index_next;

  assign w_op_next        = scan_finish ? scan_op : s2_op;
  assign sweep_index_next = sweep_index + 1'b1;
  assign ram_write_data   = sweeping ? '0 : w_entry;

  // Each bank is split into two column groups of three blocks, and every
  // group has its own read address, write enable and write address
  // registers with nothing between them and the block RAM pins. The keep
  // attribute sits on the processes, because read_slang does not carry it
  // from the declarations to the flip-flops.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar g = 0; g < 2; g++) begin : g_group
      // A read that meets the write of the operation three ahead is
      // forwarded from the history registers, so the collision logic that
      // yosys would otherwise add around the block RAMs is left out.
      (* no_rw_check *) logic [GROUP_BITS-1:0] memory [2048];
      logic [GROUP_BITS-1:0] read_data;
      logic [KEY_BITS-2:0]   read_address;
      logic [KEY_BITS-2:0]   write_address;
      logic                  write;

      // reset to the first sweep write, which lands in the first cycle after reset
      (* keep *)
      always_ff @(posedge clk or posedge rst)
        if (rst) begin
          write         <= 1'b1;
          write_address <= '0;
        end else begin
          write         <= sweep_next || (w_write_next && w_op_next.l1id[KEY_BITS-1] == 1'(b));
          write_address <= sweep_next ? sweep_index_next : w_op_next.l1id[KEY_BITS-2:0];
        end

      (* keep *)
      always_ff @(posedge clk)
        read_address <= issue_key[KEY_BITS-2:0];

      always_ff @(posedge clk) begin
        if (write) memory[write_address] <= ram_write_data[g*GROUP_BITS +: GROUP_BITS];
        read_data <= memory[read_address];
      end
    end
  end

  always_ff @(posedge clk) begin
    bank0_q <= {g_bank[0].g_group[1].read_data, g_bank[0].g_group[0].read_data};
    bank1_q <= {g_bank[1].g_group[1].read_data, g_bank[1].g_group[0].read_data};
  end

  // ==========================================================================
  // Modify stage
  // ==========================================================================
  entry_t base;
  entry_t modified;
  logic   tag_hit;
  logic   need_scan;
  logic   insert_ok;
  logic   bounce;
  logic   slot_ready;
  logic [COLL_BITS-1:0] slot_index;
  logic   slot_take;
  slot_t  slot_data;
  logic   defer_primary;

  always_comb begin
    if (s2_forward[1])      base = w_entry;
    else if (s2_forward[2]) base = h1_entry;
    else if (s2_forward[3]) base = h2_entry;
    else                    base = s2_op.l1id[KEY_BITS-1] ? bank1_q : bank0_q;
  end

  // Each source is compared with the tag on its own, and only the match bits
  // pass the forwarding select. The compares of the write stage and the
  // history are made a cycle early, from the next write-stage entry.
  logic tag_equal_w, tag_equal_bank0, tag_equal_bank1;
  logic tag_equal_h1, tag_equal_h2;

  // The bank tags are compared in bit pairs straight from the block RAM
  // outputs, one LUT per pair, and the pair matches are registered. A whole
  // compare does not fit behind the 4.3 ns clock-to-output of the block RAM.
  localparam int TAG_PAIRS = TAG_BITS / 2;

  entry_t bank0_read, bank1_read;
  logic [TAG_PAIRS-1:0] tag_pairs_bank0, tag_pairs_bank1;

  assign bank0_read = {g_bank[0].g_group[1].read_data, g_bank[0].g_group[0].read_data};
  assign bank1_read = {g_bank[1].g_group[1].read_data, g_bank[1].g_group[0].read_data};

  always_ff @(posedge clk)
    for (int i = 0; i < TAG_PAIRS; i++) begin
      tag_pairs_bank0[i] <= bank0_read.tag[2*i +: 2] == s1_op.l1id[KEY_BITS + 2*i +: 2];
      tag_pairs_bank1[i] <= bank1_read.tag[2*i +: 2] == s1_op.l1id[KEY_BITS + 2*i +: 2];
    end

  assign tag_equal_bank0 = &tag_pairs_bank0;
  assign tag_equal_bank1 = &tag_pairs_bank1;

  always_ff @(posedge clk) begin
    tag_equal_w  <= (scan_finish ? scan_entry.tag : modified.tag) == s1_op.l1id[31:KEY_BITS];
    tag_equal_h1 <= w_entry.tag  == s1_op.l1id[31:KEY_BITS];
    tag_equal_h2 <= h1_entry.tag == s1_op.l1id[31:KEY_BITS];
  end

  always_comb begin
    if (s2_forward[1])      tag_hit = w_entry.valid && tag_equal_w;
    else if (s2_forward[2]) tag_hit = h1_entry.valid && tag_equal_h1;
    else if (s2_forward[3]) tag_hit = h2_entry.valid && tag_equal_h2;
    else if (s2_op.l1id[KEY_BITS-1]) tag_hit = bank1_q.valid && tag_equal_bank1;
    else                    tag_hit = bank0_q.valid && tag_equal_bank0;
  end

  always_comb begin
    modified      = base;
    need_scan     = 1'b0;
    insert_ok     = 1'b0;
    bounce        = 1'b0;
    slot_take     = 1'b0;
    defer_primary = 1'b0;
    slot_data     = '0;
    slot_data.valid  = 1'b1;
    slot_data.orphan = s2_kind == OP_ORPHAN;
    slot_data.l1id   = s2_op.l1id;
    slot_data.head   = insert.head_page;
    slot_data.length = insert.length;
    slot_data.flags  = insert.flags;
    slot_data.flags.held_slot = s2_kind == OP_INSERT;
    case (s2_kind)
      OP_INSERT:
        if (!base.valid) begin
          modified.valid  = 1'b1;
          modified.tag    = s2_op.l1id[31:KEY_BITS];
          modified.head   = insert.head_page;
          modified.length = insert.length;
          modified.flags  = insert.flags;
          insert_ok       = 1'b1;
        end else if (base.count != 4'(COLL_COUNT_MAX) && slot_ready) begin
          modified.count = base.count + 1'b1;
          slot_take      = 1'b1;
          insert_ok      = 1'b1;
        end else begin
          bounce = 1'b1;
        end
      OP_ORPHAN:
        if (slot_ready) begin
          slot_take = 1'b1;
          insert_ok = 1'b1;
        end else begin
          bounce = 1'b1;
        end
      OP_LOOKUP:
        need_scan = !tag_hit && base.count != 0;
      OP_CLEAR:
        if (base.count != 0) begin
          need_scan = 1'b1;
        end else if (tag_hit) begin
          modified.valid = 1'b0;
          defer_primary  = 1'b1;
        end
      OP_RELEASE:
        need_scan = 1'b1;
      default: ;
    endcase
  end

  assign scan_start = need_scan;

  // Every insert and clear writes its entry back, also when the modify leaves
  // it unchanged, so the bank write enables wait on the operation alone and
  // not on the modify decision.
  always_comb
    if (scan_finish) w_write_next = scan_op.op == OP_CLEAR;
    else             w_write_next = s2_kind == OP_INSERT || s2_kind == OP_CLEAR;

  // ==========================================================================
  // Stage advance, cancel and reissue
  // ==========================================================================
  // The three operations behind a search are issued again after it, in
  // their order. Shadow registers follow s1, s0 and the issue mux until
  // then, so the search decision only drives the live bits.
  always_ff @(posedge clk) begin
    s0_op      <= issue_op;
    s0_forward <= issue_forward;
    s1_op      <= s0_op;
    s1_forward <= s0_forward;
    s2_op      <= s1_op;
    s2_forward <= s1_forward;
    w_op       <= w_op_next;
    if (!scan_busy && replay_pending == 0) begin
      shadow_op[0] <= s1_op;
      shadow_op[1] <= s0_op;
      shadow_op[2] <= issue_op;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s0_live        <= 1'b0;
      s1_live        <= 1'b0;
      s2_live        <= 1'b0;
      w_live         <= 1'b0;
      w_insert_done  <= 1'b0;
      replay_pending <= '0;
    end else begin
      s0_live <= issue_valid && !scan_start;
      s1_live <= s0_live && !scan_start;
      s2_live <= s1_live && !scan_start;
      w_live  <= scan_finish || (s2_live && !scan_start);

      if (scan_start)
        replay_pending <= {issue_valid, s0_live, s1_live};
      else if (grant_replay)
        replay_pending <= replay_pending & (replay_pending - 1'b1);

      if (scan_finish) w_insert_done <= 1'b0;
      else             w_insert_done <= (s2_kind == OP_INSERT || s2_kind == OP_ORPHAN) && insert_ok;
    end

  always_ff @(posedge clk) begin
    if (scan_finish)    w_entry <= scan_entry;
    else                w_entry <= modified;
    h1_entry <= w_entry;
    h2_entry <= h1_entry;
  end

  // ==========================================================================
  // Insert handshake
  // ==========================================================================
  logic slot_freed;
  logic slot_ready_rise;
  logic defer_push;

  assign insert_ready = w_insert_done;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      insert_in_flight <= 1'b0;
      insert_blocked   <= 1'b0;
    end else begin
      if (grant_insert)
        insert_in_flight <= 1'b1;
      else if (w_insert_done || bounce)
        insert_in_flight <= 1'b0;
      if (bounce)
        insert_blocked <= 1'b1;
      else if (slot_freed || slot_ready_rise || defer_push)
        insert_blocked <= 1'b0;
    end

  // ==========================================================================
  // Collision store
  // ==========================================================================
  slot_t  store [STORE_ENTRIES];
  slot_t  store_read;
  logic   store_write;
  logic [COLL_BITS-1:0] store_write_index;
  slot_t  store_write_data;
  logic [COLL_BITS-1:0] store_read_index;
  logic [COLL_BITS:0] slots_in_use;
  logic   w_slot_take;
  logic [COLL_BITS-1:0] w_slot_index;
  slot_t  w_slot_data;

  logic                  scan_read;
  logic [COLL_BITS-1:0]  scan_index;
  logic [2:0]            scan_valid;
  logic [COLL_BITS-1:0]  scan_index_read, scan_index_held, scan_data_index;
  slot_t                 store_held, scan_data;
  logic                  scan_clear_slot;
  logic [3:0]            scan_seen;
  logic [3:0]            scan_total;
  logic                  scan_key_match, scan_id_match;
  logic                  scan_key_hit, scan_id_hit;
  logic                  scan_done_now;

  always_ff @(posedge clk) begin
    if (store_write) store[store_write_index] <= store_write_data;
    store_read <= store[store_read_index];
  end

  always_comb begin
    store_write       = 1'b0;
    store_write_index = w_slot_index;
    store_write_data  = w_slot_data;
    if (sweeping) begin
      store_write       = 1'b1;
      store_write_index = sweep_index[COLL_BITS-1:0];
      store_write_data  = '0;
    end else if (w_slot_take) begin
      store_write = 1'b1;
    end else if (scan_clear_slot) begin
      store_write       = 1'b1;
      store_write_index = scan_data_index;
      store_write_data  = '0;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      w_slot_take <= 1'b0;
      held_slot   <= 1'b0;
    end else begin
      w_slot_take <= slot_take && !scan_finish;
      held_slot   <= slot_take && !scan_finish && s2_kind == OP_INSERT;
    end

  always_ff @(posedge clk) begin
    w_slot_index <= slot_index;
    w_slot_data  <= slot_data;
  end

  // ==========================================================================
  // Free slot search
  // ==========================================================================
  // The collision store is read through its search port while no search
  // runs, one entry per cycle, until an invalid entry is found. The offer
  // stands until an insert takes it, and the reads then resume after it.
  // Only a take can fill a slot, so an offered slot never goes stale. The
  // offer is withdrawn a cycle after the take, from the registered take, to
  // keep the modify decision off the finder. One insert is in flight at a
  // time, so no second take can meet the offer in that cycle.
  logic [COLL_BITS-1:0] finder_index;
  logic [2:0]           finder_valid;
  logic                 finder_read;
  logic                 slot_ready_q;

  assign finder_read      = !sweeping && !scan_busy && !slot_ready;
  assign store_read_index = scan_busy ? scan_index : finder_index;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      finder_index <= '0;
      finder_valid <= '0;
      slot_ready   <= 1'b0;
      slot_index   <= '0;
      slot_ready_q <= 1'b0;
    end else begin
      slot_ready_q <= slot_ready;
      finder_valid <= {finder_valid[1:0], finder_read};
      if (w_slot_take) begin
        slot_ready   <= 1'b0;
        finder_valid <= '0;
        finder_index <= slot_index + 1'b1;
      end else if (!slot_ready && finder_valid[1] && !store_held.valid) begin
        slot_ready <= 1'b1;
        slot_index <= scan_index_held;
      end else if (finder_read) begin
        finder_index <= finder_index + 1'b1;
      end
    end

  assign slot_ready_rise = slot_ready && !slot_ready_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slots_in_use <= '0;
    end else begin
      slots_in_use <= slots_in_use + (COLL_BITS+1)'(w_slot_take) - (COLL_BITS+1)'(scan_clear_slot);
    end

  assign slot_freed      = scan_clear_slot;
  assign collisions_used = slots_in_use;

  // ==========================================================================
  // Collision store search
  // ==========================================================================
  // One entry is read per cycle. The RAM word is registered, compared, and
  // acted on two cycles later, so the reads run three entries ahead.
  logic         scan_found;
  slot_t        scan_hit;
  logic         scan_defer;

  assign scan_key_match = store_held.valid && !store_held.orphan &&
                          store_held.l1id[KEY_BITS-1:0] == scan_op.l1id[KEY_BITS-1:0];
  assign scan_id_match  = store_held.l1id[31:KEY_BITS] == scan_op.l1id[31:KEY_BITS];

  always_ff @(posedge clk) begin
    store_held      <= store_read;
    scan_index_read <= store_read_index;
    scan_index_held <= scan_index_read;
    scan_data       <= store_held;
    scan_data_index <= scan_index_held;
    scan_key_hit    <= scan_key_match;
    scan_id_hit     <= scan_key_match && scan_id_match;
  end

  always_comb begin
    scan_clear_slot = 1'b0;
    if (scan_busy && scan_valid[2]) begin
      if (scan_op.op == OP_RELEASE) scan_clear_slot = scan_data.valid && scan_data.orphan;
      else if (scan_op.op == OP_CLEAR) scan_clear_slot = scan_id_hit;
    end
  end

  assign scan_defer = scan_clear_slot;

  always_comb begin
    scan_done_now = 1'b0;
    if (scan_busy && scan_valid[2]) begin
      if (scan_data_index == '1)
        scan_done_now = 1'b1;
      else if (scan_op.op == OP_LOOKUP && scan_id_hit)
        scan_done_now = 1'b1;
      else if (scan_op.op != OP_RELEASE && scan_key_hit && scan_seen + 1'b1 == scan_total)
        scan_done_now = 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scan_busy       <= 1'b0;
      scan_finish     <= 1'b0;
      scan_read       <= 1'b0;
      scan_index      <= '0;
      scan_valid      <= '0;
      scan_seen       <= '0;
      scan_total      <= '0;
      scan_found      <= 1'b0;
    end else begin
      scan_finish <= 1'b0;
      if (!scan_busy) begin
        // the search registers follow the modify stage while idle, so only
        // the busy flag waits on the search decision
        scan_busy        <= scan_start;
        scan_index       <= '0;
        scan_read        <= 1'b1;
        scan_valid       <= '0;
        scan_seen        <= '0;
        scan_total       <= base.count;
        scan_found       <= s2_kind == OP_CLEAR && tag_hit;
      end else if (!scan_finish) begin
        scan_valid      <= {scan_valid[1:0], scan_read};
        if (scan_read) begin
          scan_index <= scan_index + 1'b1;
          if (scan_index == '1) scan_read <= 1'b0;
        end
        if (scan_valid[2] && scan_key_hit)
          scan_seen <= scan_seen + 1'b1;
        if (scan_valid[2] && scan_id_hit && !scan_found)
          scan_found <= 1'b1;
        if (scan_done_now) begin
          scan_read   <= 1'b0;
          scan_valid  <= '0;
          scan_finish <= 1'b1;
        end
      end else begin
        scan_busy <= 1'b0;
      end
    end

  // search payload
  always_ff @(posedge clk)
    if (!scan_busy) begin
      scan_op          <= s2_op;
      scan_entry       <= base;
      scan_entry.valid <= base.valid && !(s2_kind == OP_CLEAR && tag_hit);
    end else if (!scan_finish) begin
      if (scan_valid[2] && scan_id_hit && !scan_found)
        scan_hit <= scan_data;
      if (scan_clear_slot && scan_op.op != OP_RELEASE)
        scan_entry.count <= scan_entry.count - 1'b1;
    end

  // ==========================================================================
  // Deferred-free queue
  // ==========================================================================
  deferred_t defer_ram [DEFER_ENTRIES];
  deferred_t defer_read, defer_head;
  deferred_t defer_write_data;
  logic      defer_pop;
  logic [DEFER_BITS-1:0] defer_write_pointer, defer_read_pointer;
  logic [DEFER_BITS:0]   defer_level;
  logic      head_valid;
  logic [2:0] head_settle;
  logic [1:0] head_released;
  logic                 w_defer;
  logic [PAGE_BITS-1:0] w_defer_head;
  logic [LEN_BITS-1:0]  w_defer_length;
  logic                 scan_primary_hit;
  logic [PAGE_BITS-1:0] scan_primary_head;
  logic [LEN_BITS-1:0]  scan_primary_length;

  always_comb begin
    defer_push       = 1'b0;
    defer_write_data.stamp = accepted;
    defer_write_data.head      = w_entry.head;
    defer_write_data.last_page = last_page_of(w_entry.length);
    if (scan_defer) begin
      defer_push = 1'b1;
      defer_write_data.head      = scan_data.head;
      defer_write_data.last_page = last_page_of(scan_data.length);
    end else if (w_defer) begin
      defer_push = 1'b1;
      defer_write_data.head      = w_defer_head;
      defer_write_data.last_page = last_page_of(w_defer_length);
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      w_defer          <= 1'b0;
      scan_primary_hit <= 1'b0;
    end else begin
      if (scan_finish) w_defer <= scan_op.op == OP_CLEAR && scan_primary_hit;
      else             w_defer <= defer_primary;
      if (!scan_busy) scan_primary_hit <= s2_kind == OP_CLEAR && tag_hit;
    end

  // the head and length are used only with w_defer, so they load every cycle
  always_ff @(posedge clk) begin
    w_defer_head   <= scan_finish ? scan_primary_head   : base.head;
    w_defer_length <= scan_finish ? scan_primary_length : base.length;
    if (!scan_busy) begin
      scan_primary_head   <= base.head;
      scan_primary_length <= base.length;
    end
  end

  always_ff @(posedge clk) begin
    if (defer_push) defer_ram[defer_write_pointer] <= defer_write_data;
    defer_read <= defer_ram[defer_read_pointer];
    defer_head <= defer_read;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      defer_write_pointer <= '0;
      defer_read_pointer  <= '0;
      defer_level         <= '0;
      head_settle         <= '0;
      head_valid          <= 1'b0;
    end else begin
      if (defer_push) defer_write_pointer <= defer_write_pointer + 1'b1;
      if (defer_pop)  defer_read_pointer  <= defer_read_pointer + 1'b1;
      defer_level <= defer_level + (DEFER_BITS+1)'(defer_push) - (DEFER_BITS+1)'(defer_pop);
      // the head word and its stamp compare are trusted four cycles after the
      // pointer or the queue moved
      if (defer_pop || (defer_push && defer_level == 0)) begin
        head_settle <= 3'd4;
        head_valid  <= 1'b0;
      end else if (head_settle != 0) begin
        head_settle <= head_settle - 1'b1;
      end else begin
        head_valid <= defer_level != 0;
      end
    end

  logic [1:0] pause_next;

  for (genvar p = 0; p < 2; p++) begin : g_stamp
    logic [STAMP_BITS-1:0] done_age, accept_age;
    assign done_age      = done_count[p] - defer_head.stamp[p];
    assign accept_age    = accepted[p] - defer_head.stamp[p];
    assign pause_next[p] = defer_level != 0 && (!head_valid || accept_age >= STAMP_BITS'(STAMP_PAUSE));
    always_ff @(posedge clk or posedge rst)
      if (rst) head_released[p] <= 1'b0;
      else     head_released[p] <= !done_age[STAMP_BITS-1];
  end

  // a release can free every one of the 512 slots, so it starts only on an
  // empty queue
  always_ff @(posedge clk or posedge rst)
    if (rst) release_room <= 1'b0;
    else     release_room <= defer_level == 0 && !w_defer;

  // ==========================================================================
  // Lookup counts
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) accepted <= '0;
    else
      for (int p = 0; p < 2; p++)
        if (grant_port[p] && request[p].op == DIR_LOOKUP) accepted[p] <= accepted[p] + 1'b1;

  // ==========================================================================
  // Chain table
  // ==========================================================================
  (* no_rw_check *) logic [PAGE_BITS-1:0] chain [PAGES];
  logic [PAGE_BITS-1:0] chain_read_data;
  logic [PAGE_BITS-1:0] chain_read_address;
  logic                 chain_result_read;
  logic [PAGE_BITS-1:0] chain_free_address, chain_result_address;
  logic [1:0]           chain_links;
  logic [2:0][PAGE_BITS-1:0] chain_from, chain_to;
  logic                 chain_write;

  // The links are written in the three cycles after the insert is applied. A
  // lookup that finds the fragment reaches the result walk four cycles later
  // at the earliest, so it never reads a link before it is written, and no
  // walk reads a link in the cycle in which it is written.
  always_ff @(posedge clk or posedge rst)
    if (rst)                    chain_links <= '0;
    else if (insert_ready)      chain_links <= last_page_of(insert.length);
    else if (chain_links != 0)  chain_links <= chain_links - 1'b1;

  always_ff @(posedge clk)
    if (insert_ready) begin
      chain_from <= {insert_pages[2], insert_pages[1], insert_pages[0]};
      chain_to   <= {insert_pages[3], insert_pages[2], insert_pages[1]};
    end else if (chain_links != 0) begin
      chain_from <= chain_from >> PAGE_BITS;
      chain_to   <= chain_to >> PAGE_BITS;
    end

  assign chain_write = chain_links != 0;

  // one read port serves both walks, and the result walk goes first
  assign chain_read_address = chain_result_read ? chain_result_address : chain_free_address;

  always_ff @(posedge clk) begin
    if (chain_write) chain[chain_from[0]] <= chain_to[0];
    chain_read_data <= chain[chain_read_address];
  end

  // ==========================================================================
  // Page release
  // ==========================================================================
  logic                 walk_busy;
  logic [PAGE_BITS-1:0] walk_page;
  logic [1:0]           walk_left;
  logic                 walk_wait;

  assign defer_pop = !walk_busy && head_valid && &head_released;

  always_ff @(posedge clk)
    if (defer_pop)                  walk_page <= defer_head.head;
    else if (walk_busy && walk_wait) walk_page <= chain_read_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      walk_busy   <= 1'b0;
      walk_left   <= '0;
      walk_wait   <= 1'b0;
    end else begin
      if (defer_pop) begin
        walk_busy <= 1'b1;
        walk_left <= defer_head.last_page;
        walk_wait <= 1'b0;
      end else if (walk_busy) begin
        if (walk_wait) begin
          walk_wait <= 1'b0;
        end else if (!chain_result_read) begin
          if (walk_left == 0) begin
            walk_busy <= 1'b0;
          end else begin
            walk_left <= walk_left - 1'b1;
            walk_wait <= 1'b1;
          end
        end
      end
    end

  // The chain is read at the page being freed, before the page leaves. The
  // freed page is registered once more, because it runs to the input handler.
  assign chain_free_address = walk_page;

  always_ff @(posedge clk or posedge rst)
    if (rst) free_valid <= 1'b0;
    else     free_valid <= walk_busy && !walk_wait && !chain_result_read;

  always_ff @(posedge clk)
    free_page <= walk_page;

  // ==========================================================================
  // Page accounting
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) held_pages <= '0;
    else     held_pages <= held_pages
                           + (w_insert_done ? 11'(last_page_of(insert.length)) + 11'd1 : 11'd0)
                           - 11'(free_valid);

  // ==========================================================================
  // Results
  // ==========================================================================
  queued_t result_in;
  logic   result_push;
  queued_t result_head;
  logic   result_head_valid;
  logic   result_pop;
  logic [RESULT_BITS:0] result_level;
  logic   result_space;
  logic                 w_result_found;
  logic [PAGE_BITS-1:0] w_result_head;
  logic [LEN_BITS-1:0]  w_result_length;
  frag_flags_t          w_result_flags;

  always_comb begin
    result_in      = '0;
    result_push    = 1'b0;
    result_in.port = w_op.port;
    result_in.op   = w_kind == OP_LOOKUP ? DIR_LOOKUP : DIR_CLEAR;
    result_in.l1id = w_op.l1id;
    if (w_kind == OP_LOOKUP || w_kind == OP_CLEAR) begin
      result_push = 1'b1;
      if (w_result_found) begin
        result_in.found     = 1'b1;
        result_in.head      = w_result_head;
        result_in.length    = w_result_length;
        result_in.flags     = w_result_flags;
        result_in.last_page = last_page_of(w_result_length);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_finish) begin
      w_result_found  <= scan_found;
      w_result_head   <= scan_hit.head;
      w_result_length <= scan_hit.length;
      w_result_flags  <= scan_hit.flags;
    end else begin
      w_result_found  <= tag_hit && (s2_kind == OP_LOOKUP || s2_kind == OP_CLEAR);
      w_result_head   <= base.head;
      w_result_length <= base.length;
      w_result_flags  <= base.flags;
    end
  end

  sync_fifo #(.WIDTH($bits(queued_t)), .DEPTH_LOG2(RESULT_BITS)) u_results (
    .clk      (clk),
    .rst      (rst),
    .wr_valid (result_push),
    .wr_data  (result_in),
    .wr_ready (result_space),
    .rd_valid (result_head_valid),
    .rd_data  (result_head),
    .rd_ready (result_pop),
    .level    (result_level)
  );

  // Requests are let in only while the result queue has room for everything
  // in flight. The result room, the stamp pause and the deferred-free room
  // share one register per port and operation, so a request meets a single
  // flip-flop in the arbitration.
  logic result_room_next;

  assign result_room_next = result_level < (RESULT_BITS+1)'((1 << RESULT_BITS) - 8);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lookup_room <= '0;
      clear_room  <= 1'b0;
    end else begin
      lookup_room <= {2{result_room_next}} & ~pause_next;
      clear_room  <= result_room_next && defer_level < (DEFER_BITS+1)'(DEFER_CLEAR_MAX);
    end

  // ==========================================================================
  // Result page walk
  // ==========================================================================
  typedef enum logic [1:0] {WALK_IDLE, WALK_ADDRESS, WALK_DATA, WALK_DONE} walk_e;

  logic [MAX_PAGES-1:0][PAGE_BITS-1:0] pages;
  logic [1:0] page_step;
  walk_e      walk_state;

  assign chain_result_address = pages[page_step];
  assign chain_result_read    = walk_state == WALK_ADDRESS;

  always_ff @(posedge clk)
    if (walk_state == WALK_IDLE) begin
      pages    <= '0;
      pages[0] <= result_head.head;
    end else if (walk_state == WALK_DATA) begin
      pages[page_step + 1'b1] <= chain_read_data;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      walk_state <= WALK_IDLE;
      page_step  <= '0;
    end else
      case (walk_state)
        WALK_IDLE:
          if (result_head_valid) begin
            page_step <= '0;
            if (result_head.found && result_head.op == DIR_LOOKUP && result_head.last_page != 0)
              walk_state <= WALK_ADDRESS;
            else
              walk_state <= WALK_DONE;
          end
        WALK_ADDRESS:
          walk_state <= WALK_DATA;
        WALK_DATA: begin
          page_step <= page_step + 1'b1;
          walk_state <= page_step + 1'b1 == result_head.last_page ? WALK_DONE : WALK_ADDRESS;
        end
        default:
          walk_state <= WALK_IDLE;
      endcase

  assign result_pop = walk_state == WALK_DONE;

  // Both ports see the same result word, and only the strobe names the port.
  dir_result_t result_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      result_valid <= '0;
    end else begin
      result_valid <= '0;
      if (result_pop) result_valid[result_head.port] <= 1'b1;
    end

  always_ff @(posedge clk)
    if (result_pop) begin
      result_word.op         <= result_head.op;
      result_word.found      <= result_head.found;
      result_word.l1id       <= result_head.l1id;
      result_word.length     <= result_head.length;
      result_word.flags      <= result_head.flags;
      result_word.free_pages <= free_level;
      result_word.pages      <= pages;
    end

  assign result[0] = result_word;
  assign result[1] = result_word;

  // ==========================================================================
  // Orphan release and store status
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      release_pending <= 1'b0;
      round_robin     <= '0;
    end else begin
      if (orphan_release)     release_pending <= 1'b1;
      else if (grant_release) release_pending <= 1'b0;
      if (grant_insert || grant_port != 0)
        round_robin <= round_robin == 2'd2 ? 2'd0 : round_robin + 1'b1;
    end

  // Issue turns for the next cycle, from the next state of the sweep, the
  // search, the replay and the release. A search that starts now closes
  // every turn, so the replay bits it loads are not needed here.
  logic scan_busy_next;
  logic replay_empty_next;
  logic release_pending_next;
  logic issue_allowed_next;

  assign scan_busy_next       = scan_busy ? !scan_finish : scan_start;
  assign replay_empty_next    = grant_replay ? (replay_pending & (replay_pending - 1'b1)) == 0
                                             : replay_pending == 0;
  assign release_pending_next = orphan_release || (release_pending && !grant_release);
  assign issue_allowed_next   = !sweep_next && !scan_busy_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      normal_turn  <= 1'b0;
      insert_turn  <= 1'b0;
      replay_turn  <= 1'b0;
      release_turn <= 1'b0;
    end else begin
      normal_turn  <= issue_allowed_next && replay_empty_next && !release_pending_next;
      insert_turn  <= issue_allowed_next && replay_empty_next
                      && !(release_pending_next && release_room);
      replay_turn  <= issue_allowed_next && !replay_empty_next;
      release_turn <= issue_allowed_next && replay_empty_next && release_pending_next;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) store_full <= 1'b0;
    else     store_full <= insert_blocked || slots_in_use == (COLL_BITS+1)'(STORE_ENTRIES);

endmodule
