// ============================================================================
// mac_journal.sv : request journal and status-4 bookkeeping
// ============================================================================
module mac_journal (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_ready,
  input  logic        core_in_reset,
  input  logic        sram_in_reset,

  output logic        path_back,
  output logic        core_begin,
  output logic        sram_begin,

  output logic        free_valid,
  output logic [4:0]  free_slot,
  output logic        free_generation,
  output logic        full,
  input  logic        commit,
  input  logic [4:0]  commit_slot,
  input  logic        commit_generation,
  input  logic        commit_lost,

  input  logic        record_write,
  input  logic [7:0]  record_write_address,
  input  logic [31:0] record_write_data,
  input  logic [7:0]  record_read_address,
  output logic [31:0] record_read_data,

  output logic        job_valid,
  output logic [4:0]  job_slot,
  output logic        job_generation,
  input  logic        job_done,

  input  logic        tx_clk,
  input  logic        tx_port_rst,
  input  logic        check_request,
  input  logic        check_queued,
  input  logic [6:0]  check_tag,
  output logic        check_answer_valid,
  output logic        check_accept,
  output logic [6:0]  check_answer_tag,
  input  logic        close_valid,
  input  logic [6:0]  close_tag,
  output logic        close_full,
  input  logic        lost_valid,
  input  logic [6:0]  lost_tag,
  output logic        journal_answer
);
  import mac_pkg::*;

  localparam int SLOTS = 32;

  typedef enum logic [1:0] {FREE, OPEN, LOST, QUEUED} entry_e;

  localparam logic [1:0] OP_CHECK_REPLY  = 2'd0;
  localparam logic [1:0] OP_CHECK_QUEUED = 2'd1;
  localparam logic [1:0] OP_CLOSE        = 2'd2;
  localparam logic [1:0] OP_LOST         = 2'd3;

  entry_e [SLOTS-1:0] state;

  // Generation bits carry no reset, so a slot reused after an RX reset never
  // takes the generation of a reply still on its way. They start at zero at
  // configuration.
  /* verilator lint_off PROCASSINIT */
  logic [SLOTS-1:0] generation = '0;
  /* verilator lint_on PROCASSINIT */

  // ==========================================================================
  // Reset status of the reply path
  // ==========================================================================
  // Levels only. A reset that begins and ends while the receive clock is
  // stopped is not seen here, so its start is taken from the SRAM clock below.
  logic core_ready_sync;
  logic sram_reset_sync;

  sync_bit #(.STAGES(3), .RESET_VALUE(1'b0)) core_ready_synchronizer (
    .clk(clk), .rst(rst), .d(core_ready), .q(core_ready_sync));

  sync_bit #(.STAGES(3), .RESET_VALUE(1'b1)) sram_reset_synchronizer (
    .clk(clk), .rst(rst), .d(sram_in_reset), .q(sram_reset_sync));

  always_ff @(posedge clk or posedge rst)
    if (rst) path_back   <= 1'b0;
    else     path_back   <= core_ready_sync && !sram_reset_sync;

  // ==========================================================================
  // Reset starts
  // ==========================================================================
  // The start of a core or SRAM-domain reset is caught on tx_clk and held
  // until the journal has taken it, because a reset may begin and end while
  // the receive clock is stopped. Bit 0 is the core, bit 1 the SRAM domain.
  // Both are taken from the reset itself, not from core_ready, which stays
  // low through the sweep and would hide a second core reset begun in it.
  // Starts that meet while one is in flight are taken as one, which moves
  // the same entries. The path is longer than the two cycles in which the
  // message FIFO closes, so a message copied after a begin pulse always
  // meets a closed FIFO.
  logic [1:0] down_tx;
  logic [1:0] down_tx_q;
  logic [1:0] start_pending;
  logic [1:0] start_toggle;
  logic [1:0] start_seen;
  logic [1:0] start_seen_tx;
  logic [1:0] start_toggle_rx;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) core_down_synchronizer (
    .clk(tx_clk), .rst(tx_port_rst), .d(core_in_reset), .q(down_tx[0]));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sram_down_synchronizer (
    .clk(tx_clk), .rst(tx_port_rst), .d(sram_in_reset), .q(down_tx[1]));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) core_start_synchronizer (
    .clk(clk), .rst(rst), .d(start_toggle[0]), .q(start_toggle_rx[0]));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) sram_start_synchronizer (
    .clk(clk), .rst(rst), .d(start_toggle[1]), .q(start_toggle_rx[1]));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) core_seen_synchronizer (
    .clk(tx_clk), .rst(tx_port_rst), .d(start_seen[0]), .q(start_seen_tx[0]));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) sram_seen_synchronizer (
    .clk(tx_clk), .rst(tx_port_rst), .d(start_seen[1]), .q(start_seen_tx[1]));

  always_ff @(posedge tx_clk or posedge tx_port_rst)
    if (tx_port_rst) begin
      down_tx_q     <= 2'b11;
      start_pending <= '0;
      start_toggle  <= '0;
    end else begin
      down_tx_q <= down_tx;
      for (int k = 0; k < 2; k++) begin
        if (start_pending[k] && start_toggle[k] == start_seen_tx[k]) begin
          start_toggle[k]  <= !start_toggle[k];
          start_pending[k] <= 1'b0;
        end
        if (down_tx[k] && !down_tx_q[k]) start_pending[k] <= 1'b1;
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start_seen <= '0;
      core_begin <= 1'b0;
      sram_begin <= 1'b0;
    end else begin
      start_seen <= start_toggle_rx;
      core_begin <= start_toggle_rx[0] != start_seen[0];
      sram_begin <= start_toggle_rx[1] != start_seen[1];
    end

  // ==========================================================================
  // Check and close requests from the transmit side
  // ==========================================================================
  // The entry is looked up in the cycle after the request and acted on in
  // the next. Only a close can free an entry, so the looked-up state is still
  // good for a close or a lost mark one cycle later.
  logic        request_valid;
  logic [8:0]  request_data;
  logic        response_valid;
  logic [7:0]  response_data;
  logic        lookup_valid;
  logic [8:0]  lookup_request;
  entry_e      lookup_state;
  logic        lookup_generation;
  logic        lookup_match;
  logic        close_fire;
  logic        lost_fire;
  logic [4:0]  action_slot;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lookup_valid   <= 1'b0;
      response_valid <= 1'b0;
      close_fire     <= 1'b0;
      lost_fire      <= 1'b0;
    end else begin
      lookup_valid   <= request_valid;
      response_valid <= lookup_valid;
      close_fire     <= lookup_valid && lookup_request[8:7] == OP_CLOSE && lookup_match
                        && lookup_state != FREE;
      lost_fire      <= lookup_valid && lookup_request[8:7] == OP_LOST && lookup_match
                        && (lookup_state == OPEN || lookup_state == QUEUED);
    end

  always_ff @(posedge clk) begin
    lookup_request    <= request_data;
    lookup_state      <= state[request_data[4:0]];
    lookup_generation <= generation[request_data[4:0]];
  end

  assign lookup_match = lookup_request[6] && lookup_generation == lookup_request[5];

  always_ff @(posedge clk) begin
    action_slot        <= lookup_request[4:0];
    response_data[6:0] <= lookup_request[6:0];
    response_data[7]   <= lookup_match
                          && ((lookup_request[8:7] == OP_CHECK_REPLY  && lookup_state == OPEN)
                           || (lookup_request[8:7] == OP_CHECK_QUEUED && lookup_state == QUEUED));
  end

  // ==========================================================================
  // Entry states
  // ==========================================================================
  // A status-4 job is queued on the forwarder's own slot (commit_slot), as the
  // lost scan may have moved on while the job ran.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= '{default: FREE};
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        automatic entry_e next = state[i];
        if (close_fire && action_slot == 5'(i))  next = FREE;
        if (commit && commit_slot == 5'(i))      next = commit_lost ? LOST : OPEN;
        if (job_done && commit_slot == 5'(i) && next == LOST) next = QUEUED;
        if (lost_fire && action_slot == 5'(i) && (next == OPEN || next == QUEUED)) next = LOST;
        if ((core_begin || sram_begin) && next == OPEN)   next = LOST;
        if (sram_begin && next == QUEUED)                 next = LOST;
        state[i] <= next;
      end
    end

  always_ff @(posedge clk)
    if (commit) generation[commit_slot] <= commit_generation;

  // ==========================================================================
  // Free slots, round robin
  // ==========================================================================
  // The scan steps past busy slots, so slots are reused in turn and a late
  // reply rarely meets its own slot again. Each slot is looked up into a
  // register first and judged in the next cycle, which keeps the 32-way
  // state select off the scan pointer. A lookup is one cycle old, so a slot
  // committed in either of the last two cycles is never offered.
  logic [4:0] free_scan;
  logic       free_lookup;
  logic [4:0] free_lookup_slot;
  logic       free_lookup_generation;
  logic       commit_q;
  logic [4:0] commit_slot_q;
  logic       free_taken;
  logic [5:0] used;

  assign free_taken = (commit && commit_slot == free_lookup_slot)
                      || (commit_q && commit_slot_q == free_lookup_slot);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      free_scan  <= '0;
      free_valid <= 1'b0;
      commit_q   <= 1'b0;
      used       <= '0;
      full       <= 1'b0;
    end else begin
      if (free_lookup_slot == free_scan && (!free_lookup || free_taken))
        free_scan <= free_scan + 1'b1;
      free_valid <= free_lookup && free_lookup_slot == free_scan && !free_taken;
      commit_q   <= commit;
      used       <= used + 6'(commit) - 6'(close_fire);
      full       <= used == 6'(SLOTS);
    end

  always_ff @(posedge clk) begin
    free_lookup            <= state[free_scan] == FREE;
    free_lookup_slot       <= free_scan;
    free_lookup_generation <= !generation[free_scan];
    commit_slot_q          <= commit_slot;
    free_slot              <= free_lookup_slot;
    free_generation        <= free_lookup_generation;
  end

  // ==========================================================================
  // Lost entries waiting for their status-4 reply
  // ==========================================================================
  // The scan stops on a lost entry until it has been queued. The lookup is
  // one cycle old, so no job is offered for two cycles after one was done.
  logic [4:0] lost_scan;
  logic       lost_lookup;
  logic [4:0] lost_lookup_slot;
  logic       lost_lookup_generation;
  logic       job_done_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lost_scan  <= '0;
      job_valid  <= 1'b0;
      job_done_q <= 1'b0;
    end else begin
      if (lost_lookup_slot == lost_scan && !lost_lookup) lost_scan <= lost_scan + 1'b1;
      job_valid  <= lost_lookup && lost_lookup_slot == lost_scan && path_back
                    && !job_done && !job_done_q;
      job_done_q <= job_done;
    end

  always_ff @(posedge clk) begin
    lost_lookup            <= state[lost_scan] == LOST;
    lost_lookup_slot       <= lost_scan;
    lost_lookup_generation <= generation[lost_scan];
    job_slot               <= lost_lookup_slot;
    job_generation         <= lost_lookup_generation;
  end

  // ==========================================================================
  // Request copies
  // ==========================================================================
  // Eight words per slot: descriptor words 0 to 3, then request words 0 to 2
  logic [31:0] records [256];

  always_ff @(posedge clk)
    if (record_write) records[record_write_address] <= record_write_data;

  always_ff @(posedge clk)
    record_read_data <= records[record_read_address];

  // ==========================================================================
  // Transmit side
  // ==========================================================================
  // This side is reset with the journal only. A close raised at the end of a
  // frame must still arrive when an SRAM-domain reset cuts the transmitter
  // right after it. Closes go first, lost marks next and checks last, so a
  // check always sees every close and mark raised before it. Closes wait in
  // a queue of two, which is enough because checks cannot pass while a close
  // is held up, so only the frame on the wire and the one already checked can
  // add closes. Lost marks are kept as one bit per slot and cannot overflow.
  logic       bridge_request;
  logic       bridge_in_flight;
  logic       bridge_start;
  logic [8:0] bridge_word;
  logic [8:0] bridge_data;
  logic [8:0] bridge_sent;
  logic       bridge_answer;
  logic       bridge_timeout;
  logic [7:0] bridge_answer_data;
  logic       bridge_retry;
  logic       bridge_new;
  logic       close_sent;
  logic       check_sent;
  logic       check_stale;
  logic       check_pending;
  logic [8:0] check_held;
  logic [1:0] close_count;
  logic [6:0] close_queue [2];
  logic       close_push;
  logic       close_pop;
  logic       send_close;
  logic       send_mark;
  logic       send_check;

  logic [SLOTS-1:0] mark_pending;
  logic [SLOTS-1:0] mark_generation;
  logic [4:0]       mark_scan;
  logic             mark_ready;
  logic [4:0]       mark_slot;
  logic             mark_word_generation;
  logic             mark_waiting;
  logic             mark_sent;
  logic [4:0]       mark_sent_slot;

  // A request that timed out is sent again unchanged until it is answered,
  // because the bridge still finishes the abandoned access with the held
  // request word, which therefore must not change. The choice is registered
  // before it reaches the bridge, and a flag of its own marks the access in
  // flight until its answer or time-out, which keeps the bridge handshake
  // off the request enables.
  assign bridge_request = !bridge_in_flight
                          && (bridge_retry || close_count != 2'd0 || mark_ready
                              || (check_pending && !mark_waiting));
  assign bridge_data    = bridge_retry        ? bridge_sent :
                          close_count != 2'd0 ? {OP_CLOSE, close_queue[0]} :
                          mark_ready          ? {OP_LOST, 1'b1, mark_word_generation, mark_slot} :
                                                check_held;
  assign bridge_new     = bridge_request && !bridge_retry;
  assign send_close     = bridge_new && close_count != 2'd0;
  assign send_mark      = bridge_new && close_count == 2'd0 && mark_ready;
  assign send_check     = bridge_new && close_count == 2'd0 && !mark_ready;
  assign close_push     = close_valid && close_count != 2'd2;
  assign close_pop      = bridge_answer && close_sent;
  assign close_full     = close_count == 2'd2;
  assign journal_answer = bridge_answer;

  always_ff @(posedge tx_clk or posedge tx_port_rst)
    if (tx_port_rst) begin
      bridge_start     <= 1'b0;
      bridge_in_flight <= 1'b0;
    end else begin
      bridge_start <= bridge_request;
      if (bridge_request)                       bridge_in_flight <= 1'b1;
      else if (bridge_answer || bridge_timeout) bridge_in_flight <= 1'b0;
    end

  always_ff @(posedge tx_clk)
    if (bridge_request) bridge_word <= bridge_data;

  always_ff @(posedge tx_clk or posedge tx_port_rst)
    if (tx_port_rst) begin
      bridge_retry       <= 1'b0;
      close_sent         <= 1'b0;
      close_count        <= '0;
      check_sent         <= 1'b0;
      check_stale        <= 1'b0;
      check_pending      <= 1'b0;
      check_answer_valid <= 1'b0;
    end else begin
      check_answer_valid <= bridge_answer && check_sent && !check_stale;

      if (bridge_answer) begin
        bridge_retry <= 1'b0;
        close_sent   <= 1'b0;
        check_sent   <= 1'b0;
      end
      if (bridge_timeout) bridge_retry <= 1'b1;

      if (bridge_new) begin
        close_sent <= send_close;
        check_sent <= send_check;
      end
      if (send_check) begin
        check_pending <= 1'b0;
        check_stale   <= 1'b0;
      end

      close_count <= close_count + 2'(close_push) - 2'(close_pop);

      // an answer still owed to an older check is not passed on
      if (check_request) begin
        check_pending <= 1'b1;
        if (check_sent || send_check) check_stale <= 1'b1;
      end
    end

  always_ff @(posedge tx_clk) begin
    if (bridge_new) bridge_sent <= bridge_data;
    if (check_request) check_held <= {check_queued ? OP_CHECK_QUEUED : OP_CHECK_REPLY, check_tag};
    if (bridge_answer) {check_accept, check_answer_tag} <= bridge_answer_data;

    if (close_pop) close_queue[0] <= close_queue[1];
    if (close_push) close_queue[1'(close_count - 2'(close_pop))] <= close_tag;
  end

  // ==========================================================================
  // Lost marks
  // ==========================================================================
  // A tagged frame dropped after its check timed out leaves a mark on its
  // slot, which turns the entry LOST once the receive clock runs again. The
  // scan stops on a marked slot until the mark is sent. Its outputs are up to
  // two cycles old, which is harmless because the bridge stays busy for many
  // cycles after a send. A sent mark is cleared one cycle late to keep the
  // bridge handshake off the 32 bit enables, and is kept when the same slot
  // was marked again in the cycle of the send.
  always_ff @(posedge tx_clk or posedge tx_port_rst)
    if (tx_port_rst) begin
      mark_pending <= '0;
      mark_scan    <= '0;
      mark_ready   <= 1'b0;
      mark_waiting <= 1'b0;
      mark_sent    <= 1'b0;
    end else begin
      if (!mark_pending[mark_scan]) mark_scan <= mark_scan + 1'b1;
      mark_ready   <= mark_pending[mark_scan] && !mark_sent && !send_mark;
      mark_waiting <= |mark_pending;
      mark_sent    <= send_mark && !(lost_valid && lost_tag[4:0] == mark_slot);

      if (mark_sent) mark_pending[mark_sent_slot] <= 1'b0;
      if (lost_valid && lost_tag[6]) mark_pending[lost_tag[4:0]] <= 1'b1;
    end

  always_ff @(posedge tx_clk) begin
    mark_slot            <= mark_scan;
    mark_sent_slot       <= mark_slot;
    mark_word_generation <= mark_generation[mark_scan];
    if (lost_valid && lost_tag[6]) mark_generation[lost_tag[4:0]] <= lost_tag[5];
  end

  handshake_bridge #(.REQUEST_WIDTH(9), .RESPONSE_WIDTH(8), .TIMEOUT_CYCLES(1 << 20)) bridge (
    .src_clk            (tx_clk),
    .src_rst            (tx_port_rst),
    .src_request        (bridge_start),
    .src_request_data   (bridge_word),
    .src_busy           (),
    .src_response_valid (bridge_answer),
    .src_response_data  (bridge_answer_data),
    .src_timeout        (bridge_timeout),
    .dst_clk            (clk),
    .dst_rst            (rst),
    .dst_request_valid  (request_valid),
    .dst_request_data   (request_data),
    .dst_response_valid (response_valid),
    .dst_response_data  (response_data));

endmodule
