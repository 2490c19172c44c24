// ============================================================================
// card_bench.sv : stimulus, reply collection and cases of card_tb
// ============================================================================
`timescale 1ps/1ps
package card_bench_pkg;
  import card_tb_pkg::*;
  import card_ref_pkg::*;
  import card_probe_pkg::*;

  // ==========================================================================
  // Figures of the newer interface
  // ==========================================================================
  localparam logic [7:0]  ST_LOST            = 8'd4;
  localparam logic [7:0]  ST_LATE_PARITY     = 8'd5;
  localparam logic [15:0] REG_AGE_OUT_LIMIT  = 16'h0005;
  localparam logic [15:0] REG_LOG_LEVEL      = 16'h0006;
  localparam logic [15:0] REG_LOG_POP        = 16'h0007;
  localparam logic [15:0] REG_LOG_ID         = 16'h0009;
  localparam logic [15:0] REG_LOG_AGE        = 16'h000A;
  localparam logic [15:0] REG_LOG_LOST       = 16'h000B;
  localparam logic [15:0] REG_PHY_CONTROL    = 16'h000C;
  localparam logic [15:0] REG_MDIO_COMMAND   = 16'h000D;
  localparam logic [15:0] REG_MDIO_STATUS    = 16'h000E;
  localparam logic [15:0] REG_PORT0_IP       = 16'h0012;
  localparam logic [15:0] REG_WINDOW_ADDRESS = 16'h0018;
  localparam logic [15:0] REG_WINDOW_DATA    = 16'h0019;
  localparam logic [15:0] REG_WINDOW_STATE   = 16'h001A;
  localparam int          PREG_LOST_REPLIES  = 'h10;
  localparam int          PREG_PARITY_REPLIES = 'h11;
  localparam int          LOG_WRITE_LOST     = 7;
  localparam int          LOG_AGE            = 11;
  localparam realtime     LOST_REPLY_LIMIT   = 500us;
  localparam int          JOURNAL_SLOTS      = 32;
  localparam realtime     CLEAR_BASE         = 65us;
  localparam realtime     CLEAR_PER_ID       = 6.4us;

  // The sequencer lives in a class because the timed tasks of a module are
  // inlined into one huge coroutine, which takes minutes to compile.
  class bench;

    // ==========================================================================
    // Reference model and bookkeeping
    // ==========================================================================
    card_model model;
    flash_rules flash;
    message    messages [$];
    message    by_tag   [logic [31:0]];
    int        message_count;
    int        errors;
    realtime   not_ready_start;
    realtime   not_ready_end;
    realtime   lost_start [PORTS];
    realtime   lost_end   [PORTS];
    int        outstanding [PORTS];
    int        last_order  [PORTS];
    message    partial     [PORTS];
    int        busy_replies;
    int        not_ready_replies;
    int        lost_replies   [PORTS];
    int        parity_replies [PORTS];
    bit        frames_dropped [PORTS];
    bit        late_parity    [logic [31:0]];
    bit        clear_timed    [logic [31:0]];
    realtime   clear_worst;
    int        shown;
    bit        verbose;

    function void flag(string what);
      errors++;
      shown++;
      if (shown <= 200) $display("%t tb: %s", $realtime, what);
    endfunction

    function int total_errors();
      int sum = errors + model.errors + page_errors + phy_errors[0] + phy_errors[1];
      sum += sram_errors[0] + sram_errors[1] + sram_errors[2];
      sum += mdio_errors[0] + mdio_errors[1];
      sum += flash_errors;
      return sum;
    endfunction

    function new();
      model = new();
      flash = new();
      verbose = $test$plusargs("verbose");
      not_ready_start = -1.0;
      not_ready_end = -1.0;
      for (int p = 0; p < PORTS; p++) begin
        lost_start[p] = -1.0;
        lost_end[p] = -1.0;
        last_order[p] = -1;
      end
    endfunction

    // closed fragments into the model
    task poll_closed();
      forever begin
        #(200ns);
        for (int l = 0; l < LINKS; l++) begin
          while (link_closed[l].size() > 0) model.on_close(link_closed[l].pop_front());
          model.stall_end[l] = link_last_stall[l];
        end
        model.update($realtime);
      end
    endtask

    // ==========================================================================
    // Messages
    // ==========================================================================
    function message new_message(int port, message_e kind, logic [7:0] rol,
                                           logic [7:0] service);
      message item = new();
      message_count++;
      item.port = port;
      item.kind = kind;
      item.rol = rol;
      item.service = service;
      item.sequence_number = 8'(message_count);
      item.tag = {8'hA0 + 8'(port), 24'(message_count)};
      return item;
    endfunction

    function void post(message item);
      realtime now = $realtime;
      logic [15:0] udp = (item.kind == MSG_REG_READ || item.kind == MSG_REG_WRITE) ? UDP_MANAGEMENT : UDP_DATA;
      item.words.push_front(~item.tag);
      item.words.push_front(item.tag);
      item.words.push_front({item.rol, 8'h00, item.sequence_number, item.service});
      item.t_sent = now;
      if (not_ready_start >= 0 && now >= not_ready_start && (not_ready_end < 0 || now <= not_ready_end))
        item.may_be_not_ready = 1;
      // An accepted data message is answered even across a core or SRAM
      // reset, so only a receive reset or a cut management reply loses one.
      if (lost_start[item.port] >= 0 && now >= lost_start[item.port] &&
          (lost_end[item.port] < 0 || now <= lost_end[item.port]) &&
          (udp == UDP_MANAGEMENT || frames_dropped[item.port]))
        item.may_be_lost = 1;
      if (udp == UDP_DATA && item.kind != MSG_BAD) begin
        outstanding[item.port]++;
        if (outstanding[item.port] > OUTSTANDING) item.may_be_busy = 1;

        // The MAC journals at most 32 unanswered messages of a port and drops
        // the rest (interface document, section 5.3)
        if (outstanding[item.port] > JOURNAL_SLOTS) item.may_be_lost = 1;
        if (item.kind == MSG_CLEAR && outstanding[item.port] == 1) clear_timed[item.tag] = 1;
      end
      messages.push_back(item);
      by_tag[item.tag] = item;
      if (item.kind == MSG_CLEAR) model.clear_posted(item);
      if (verbose) $display("%t post port %0d tag %08h %s rol %0d words %0d", $realtime, item.port,
                            item.tag, item.kind.name(), item.rol, item.words.size());
      send_udp(item.port, udp, 16'd40000 + 16'(item.port), item.words);
    endfunction

    function message get(int port, int link, logic [31:0] id);
      message item = new_message(port, link == 255 ? MSG_GET_ALL : MSG_GET, 8'(link), SRV_GET);
      item.ids.push_back(id);
      item.words.push_back(id);
      post(item);
      return item;
    endfunction

    function message clear(int port, logic [31:0] ids[$]);
      message item = new_message(port, MSG_CLEAR, 8'h00, SRV_CLEAR);
      item.ids = ids;
      item.words.push_back(ids.size());
      foreach (ids[i]) item.words.push_back(ids[i]);
      post(item);
      return item;
    endfunction

    function message register_read(int port, logic [15:0] addresses[$]);
      message item = new_message(port, MSG_REG_READ, 8'h00, SRV_REG_READ);
      item.addresses = addresses;
      item.words.push_back(addresses.size());
      foreach (addresses[i]) item.words.push_back({16'h0, addresses[i]});
      item.refused_at = flash.first_refused(0, addresses, '{});
      post(item);
      return item;
    endfunction

    function message register_write(int port, logic [15:0] address, logic [31:0] value);
      message item = new_message(port, MSG_REG_WRITE, 8'h00, SRV_REG_WRITE);
      item.addresses.push_back(address);
      item.values.push_back(value);
      item.words.push_back(1);
      item.words.push_back({16'h0, address});
      item.words.push_back(value);
      item.refused_at = flash.first_refused(1, item.addresses, item.values);
      post(item);
      return item;
    endfunction

    // register message of several reads or writes, with the access that the
    // flash rules refuse
    function message register_access(int port, bit write, logic [15:0] addresses[$],
                                     logic [31:0] values[$] = '{});
      message item = new_message(port, write ? MSG_REG_WRITE : MSG_REG_READ, 8'h00,
                                 write ? SRV_REG_WRITE : SRV_REG_READ);
      item.addresses = addresses;
      item.values = values;
      item.words.push_back(addresses.size());
      foreach (addresses[i]) begin
        item.words.push_back({16'h0, addresses[i]});
        if (write) item.words.push_back(values[i]);
      end
      item.refused_at = flash.first_refused(write, addresses, values);
      post(item);
      return item;
    endfunction

    task wait_reply(message item, realtime limit = 1ms);
      realtime start = $realtime;
      while (!item.answered && $realtime - start < limit) #(1us);
      if (!item.answered && !item.may_be_lost) flag($sformatf("port %0d tag %08h: no reply", item.port, item.tag));
    endtask

    task read_register(int port, logic [15:0] address, output logic [31:0] value);
      logic [15:0] addresses[$];
      message item;
      addresses.push_back(address);
      item = register_read(port, addresses);
      wait_reply(item);
      value = item.read_values.size() > 0 ? item.read_values[0] : 32'hFFFF_FFFF;
    endtask

    task write_register(int port, logic [15:0] address, logic [31:0] value, bit wait_for = 1);
      message item = register_write(port, address, value);
      if (wait_for) wait_reply(item);
    endtask

    task wait_all_replies(realtime limit = 1ms);
      realtime start = $realtime;
      bit pending = 1;
      while (pending && $realtime - start < limit) begin
        pending = 0;
        foreach (messages[i])
          if (!messages[i].answered && !messages[i].may_be_lost) pending = 1;
        if (pending) #(2us);
      end
      foreach (messages[i])
        if (!messages[i].answered && !messages[i].may_be_lost) begin
          flag($sformatf("port %0d tag %08h kind %s: no reply", messages[i].port, messages[i].tag,
                         messages[i].kind.name()));
          messages[i].may_be_lost = 1;
        end
      // drop what is settled
      while (messages.size() > 0 && (messages[0].answered || messages[0].may_be_lost)) begin
        if (!messages[0].answered) outstanding[messages[0].port] = 0;
        void'(messages.pop_front());
      end
    endtask

    // ==========================================================================
    // Reply collection
    // ==========================================================================
    function void reply_done(message item);
      int port = item.port;
      bit data = item.kind != MSG_REG_READ && item.kind != MSG_REG_WRITE;
      if (verbose) $display("%t reply port %0d tag %08h status %0d words %0d", $realtime, item.port,
                            item.tag, item.status, item.reply.size());
      if (data && item.kind != MSG_BAD && outstanding[port] > 0) outstanding[port]--;
      // A clear answered with status 4 may have run in part, so it stays open
      if (item.kind == MSG_CLEAR && item.status != ST_DONE && item.status != ST_LOST)
        model.clear_settled(item);
      case (item.status)
        ST_BUSY: begin
          busy_replies++;
          if (!item.may_be_busy) flag($sformatf("port %0d tag %08h: busy reply with %0d outstanding", port, item.tag, outstanding[port]));
          if (item.reply.size() != 0) flag("busy reply with payload");
          return;
        end
        ST_NOT_READY: begin
          not_ready_replies++;
          if (!item.may_be_not_ready) flag($sformatf("port %0d tag %08h: not-ready reply outside a core reset", port, item.tag));
          return;
        end
        ST_BAD: begin
          if (item.kind != MSG_BAD) flag($sformatf("port %0d tag %08h: bad-message reply to a good message", port, item.tag));
          return;
        end
        ST_LOST: begin
          lost_replies[port]++;
          check_lost_reply(item);
          return;
        end
        ST_LATE_PARITY: begin
          parity_replies[port]++;
          if (!late_parity.exists(item.tag))
            flag($sformatf("port %0d tag %08h: status 5 without a parity error placed late in its reply", port, item.tag));
        end
        ST_DONE: begin
          if (late_parity.exists(item.tag))
            flag($sformatf("port %0d tag %08h: status 0 with a parity error past the first datagram", port, item.tag));
          if (item.refused_at >= 0)
            flag($sformatf("port %0d tag %08h: status 0, access %0d must be refused", port, item.tag, item.refused_at));
        end
        ST_REFUSED: begin
          check_refused(item);
          return;
        end
        default: begin
          flag($sformatf("port %0d tag %08h: status %0d", port, item.tag, item.status));
          return;
        end
      endcase

      if (data) begin
        int order = int'(item.tag[23:0]);
        if (order < last_order[port]) flag($sformatf("port %0d tag %08h: reply out of request order", port, item.tag));
        last_order[port] = order;
      end

      if (item.kind == MSG_CLEAR && clear_timed.exists(item.tag)) check_clear_time(item);

      case (item.kind)
        MSG_GET:     model.check_get(item);
        MSG_GET_ALL: model.check_get_all(item);
        MSG_CLEAR:   model.check_clear(item);
        MSG_BAD:     flag($sformatf("port %0d tag %08h: bad message answered as done", port, item.tag));
        MSG_REG_READ: begin
          if (item.reply.size() != 1 + item.addresses.size() || item.reply[0] != item.addresses.size())
            flag("register read reply length");
          for (int i = 1; i < item.reply.size(); i++) item.read_values.push_back(item.reply[i]);
        end
        MSG_REG_WRITE: begin
          if (item.reply.size() != 1 || item.reply[0] != item.addresses.size())
            flag("register write reply");
        end
        default: ;
      endcase
    endfunction

    // Status 6 carries the count of the accesses made before the refused one,
    // and for a read their values.
    function void check_refused(message item);
      bit read = item.kind == MSG_REG_READ;
      int made;
      if (!read && item.kind != MSG_REG_WRITE) begin
        flag($sformatf("port %0d tag %08h: status 6 to a %s message", item.port, item.tag, item.kind.name()));
        return;
      end
      if (item.refused_at < 0) begin
        flag($sformatf("port %0d tag %08h: status 6, no access may be refused", item.port, item.tag));
        return;
      end
      if (item.reply.size() < 1) begin
        flag($sformatf("port %0d tag %08h: status-6 reply without a count", item.port, item.tag));
        return;
      end
      made = int'(item.reply[0]);
      if (item.refused_at >= 0 && made != item.refused_at)
        flag($sformatf("port %0d tag %08h: status 6 with count %0d, access %0d refused", item.port, item.tag,
                       made, item.refused_at));
      if (made >= item.addresses.size())
        flag($sformatf("port %0d tag %08h: status 6 with count %0d of %0d accesses", item.port, item.tag,
                       made, item.addresses.size()));
      if (item.reply.size() != 1 + (read ? made : 0))
        flag($sformatf("port %0d tag %08h: status-6 reply of %0d words, count %0d", item.port, item.tag,
                       item.reply.size(), made));
      for (int i = 1; i < item.reply.size(); i++) item.read_values.push_back(item.reply[i]);
    endfunction

    // Status 4 only for a job that a core or SRAM reset may have ended, and
    // within LOST_REPLY_LIMIT of that reset's release
    function void check_lost_reply(message item);
      bit covered = 0;
      bit in_time = 0;
      if (item.kind != MSG_GET && item.kind != MSG_GET_ALL && item.kind != MSG_CLEAR)
        flag($sformatf("port %0d tag %08h: status 4 to a %s message", item.port, item.tag, item.kind.name()));
      foreach (job_resets[i])
        if (item.t_sent <= job_resets[i].released + 1us && item.t_reply >= job_resets[i].asserted) begin
          covered = 1;
          if (item.t_reply <= job_resets[i].released + LOST_REPLY_LIMIT) in_time = 1;
        end
      if (!covered)
        flag($sformatf("port %0d tag %08h: status 4 with no core or SRAM reset during the request", item.port, item.tag));
      else if (!in_time)
        flag($sformatf("port %0d tag %08h: status 4 more than %0.0f us after the reset release", item.port, item.tag,
                       LOST_REPLY_LIMIT / 1us));
    endfunction

    function realtime clear_bound(int ids);
      return CLEAR_BASE + CLEAR_PER_ID * ids;
    endfunction

    // Wire time of the request and of the reply is added to the bound,
    // because the bench times from queueing the request to the reply's end.
    function void check_clear_time(message item);
      realtime taken = item.t_reply - item.t_sent;
      realtime wire_time = (4 * item.words.size() + 80) * 8ns +
                           (4 * item.reply.size() + 80 * item.datagrams + 20) * 8ns;
      realtime bound = clear_bound(item.ids.size());
      if (taken - wire_time > clear_worst) clear_worst = taken - wire_time;
      if (taken > bound + wire_time)
        flag($sformatf("port %0d tag %08h: clear of %0d IDs answered after %0.1f us, bound %0.1f us plus %0.1f us on the wire",
                       item.port, item.tag, item.ids.size(), taken / 1us, bound / 1us, wire_time / 1us));
    endfunction

    function void take_datagram(int port, datagram item);
      logic [31:0] tag;
      message      request;
      int          index;
      int          count;
      if (item.words.size() < REPLY_HEADER) begin
        flag($sformatf("port %0d: datagram of %0d words", port, item.words.size()));
        return;
      end
      if (item.dst_port != 16'd40000 + 16'(port)) flag($sformatf("port %0d: reply to UDP port %0d", port, item.dst_port));
      tag = item.words[1];
      if (!by_tag.exists(tag)) begin
        flag($sformatf("port %0d: reply with unknown address field %08h", port, tag));
        return;
      end
      request = by_tag[tag];
      if (request.port != port) flag($sformatf("tag %08h: reply on the other port", tag));
      if (item.words[0][31:24] != request.rol || item.words[0][15:8] != request.sequence_number ||
          item.words[0][7:0] != (request.service | 8'h80))
        flag($sformatf("port %0d tag %08h: reply word 0 %08h", port, tag, item.words[0]));
      if (item.words[2] != ~tag) flag($sformatf("port %0d tag %08h: extended address field", port, tag));
      index = int'(item.words[3][31:16]);
      count = int'(item.words[3][15:0]);
      if (item.words.size() - REPLY_HEADER > DATAGRAM_DATA) flag("datagram over 363 words");

      // A status-4 reply is one bare header, and may follow datagrams of the
      // reply that the reset cut.
      if (item.words[0][23:16] == ST_LOST) begin
        if (index != 0 || count != 1 || item.words[4] != 0 || item.words.size() != REPLY_HEADER)
          flag($sformatf("port %0d tag %08h: status-4 reply index %0d count %0d total %0d, %0d words", port, tag,
                         index, count, item.words[4], item.words.size()));
        if (request.answered) flag($sformatf("tag %08h: status 4 after a whole reply", tag));
        if (request.datagrams != 0 && !request.may_be_cut)
          flag($sformatf("tag %08h: status 4 after %0d datagrams of a reply that no reset cut", tag, request.datagrams));
        // nested, because Verilator 5.046 dereferences the handle of a
        // short-circuited condition
        if (partial[port] != null)
          if (partial[port] != request && !partial[port].may_be_cut)
            flag($sformatf("port %0d: status 4 of %08h inside reply %08h", port, tag, partial[port].tag));
        request.reply.delete();
        request.status = ST_LOST;
        request.datagrams = 1;
        request.answered = 1;
        request.t_reply = item.t_end;
        if (partial[port] == request) partial[port] = null;
        reply_done(request);
        return;
      end
      if (index + 1 < count && item.words[0][23:16] != ST_DONE)
        flag($sformatf("tag %08h: status %0d in datagram %0d of %0d", tag, item.words[0][23:16], index, count));

      if (index == 0) begin
        if (request.answered || request.datagrams != 0) flag($sformatf("tag %08h: reply started twice", tag));
        if (partial[port] != null && request.kind != MSG_REG_READ && request.kind != MSG_REG_WRITE) begin
          message open_reply = partial[port];
          if (open_reply != request && !open_reply.may_be_cut)
            flag($sformatf("port %0d: reply %08h starts inside reply %08h", port, tag, open_reply.tag));
        end
        request.reply.delete();
        request.status = item.words[0][23:16];
      end else if (index != request.datagrams) begin
        flag($sformatf("tag %08h: datagram %0d after %0d", tag, index, request.datagrams));
      end
      if (index + 1 < count && item.words.size() - REPLY_HEADER != DATAGRAM_DATA)
        flag($sformatf("tag %08h: datagram %0d of %0d has %0d words", tag, index, count,
                       item.words.size() - REPLY_HEADER));
      for (int i = REPLY_HEADER; i < item.words.size(); i++) request.reply.push_back(item.words[i]);
      request.reply_mac = item.src_mac;
      request.reply_ip = item.src_ip;
      request.datagrams = index + 1;
      request.status = item.words[0][23:16];
      if (request.kind != MSG_REG_READ && request.kind != MSG_REG_WRITE) partial[port] = request;

      if (index + 1 >= count) begin
        if (request.reply.size() != int'(item.words[4]))
          flag($sformatf("tag %08h: %0d reply words, header says %0d", tag, request.reply.size(), item.words[4]));
        request.answered = 1;
        request.t_reply = item.t_end;
        if (partial[port] == request) partial[port] = null;
        reply_done(request);
      end
    endfunction

    task collect(int port);
      forever begin
        while (phy_rx[port].size() == 0) #(100ns);
        take_datagram(port, phy_rx[port].pop_front());
      end
    endtask

    // ==========================================================================
    // Traffic helpers
    // ==========================================================================
    function fragment make(int link, logic [31:0] id, int length, fault_e fault = FAULT_NONE,
                                     int cut_words = 0);
      fragment item = new(link, id, length, fault, cut_words);
      return item;
    endfunction

    function void send(fragment item);
      link_queue[item.link].push_back(item);
    endfunction

    function bit links_idle();
      for (int l = 0; l < LINKS; l++)
        if (link_busy[l] || link_queue[l].size() > 0) return 0;
      return 1;
    endfunction

    function bit links_ready();
      for (int l = 0; l < LINKS; l++)
        if (!link_ready[l]) return 0;
      return 1;
    endfunction

    task wait_links_ready(realtime limit = 1ms);
      realtime start = $realtime;
      while (!links_ready() && $realtime - start < limit) #(1us);
      if (!links_ready()) begin
        string states = "";
        for (int l = 0; l < LINKS; l++) states = {states, $sformatf(" %0d", link_state[l])};
        flag($sformatf("links not ready after %0t (states%s)", limit, states));
      end
    endtask

    // sources drained and every insert settled
    task wait_stored(realtime limit = 1ms);
      realtime start = $realtime;
      while (!links_idle() && $realtime - start < limit) #(1us);
      if (!links_idle()) flag("sources still busy");
      #(model.settle + 1us);
      model.update($realtime);
    endtask

    // clear every ID that may still be held, in groups
    task clear_everything(int port = 1);
      logic [31:0] ids[$];
      bit          named [logic [31:0]];
      message      item;
      for (int l = 0; l < LINKS; l++)
        foreach (model.fragments[l][i]) begin
          fragment frag = model.fragments[l][i];
          if (frag.has_id && frag.hold != HOLD_FREED && frag.hold != HOLD_ORPHAN && !named.exists(frag.l1id)) begin
            named[frag.l1id] = 1;
            ids.push_back(frag.l1id);
          end
        end
      while (ids.size() > 0) begin
        logic [31:0] group[$];
        while (ids.size() > 0 && group.size() < 200) group.push_back(ids.pop_front());
        item = clear(port, group);
        wait_reply(item, 2 * clear_bound(group.size()) + 50us);
      end
    endtask

    function logic [15:0] link_register(int link, int offset);
      return REG_LINK_BASE + 16'(32 * link + offset);
    endfunction

    // ==========================================================================
    // Cases
    // ==========================================================================
    `include "card_cases.svh"
    `include "card_cases_messages.svh"
    `include "card_cases_resets.svh"

    // ==========================================================================
    // Run
    // ==========================================================================
    int passed;
    int failed;

    task run_case(string name);
      int earlier = total_errors();
      bit known = 1;
      realtime start = $realtime;
      $display("%t case %s", $realtime, name);
      shown = 0;
      model.shown = 0;
      run_named_case(name, known);
      if (!known) begin
        flag($sformatf("unknown case %s", name));
      end
      wait_all_replies();
      if (total_errors() == earlier && known) begin
        passed++;
        $display("%t case %s: pass (%0t)", $realtime, name, $realtime - start);
      end else begin
        failed++;
        $display("%t case %s: FAIL, %0d errors", $realtime, name, total_errors() - earlier);
      end
    endtask

    // ==========================================================================
    // Configuration flash on the board
    // ==========================================================================
    int          slot;
    bit          parity_good;
    string       record_kind;
    card_settings power_up_settings;

    task flash_served();
      while (flash_request != FLASH_IDLE) #(50ns);
    endtask

    task flash_write(logic [23:0] address, logic [7:0] data[$]);
      flash_served();
      flash_address = address;
      flash_bytes = data;
      flash_request = FLASH_WRITE;
      flash_served();
    endtask

    task flash_write_words(logic [23:0] address, logic [31:0] words[$]);
      logic [7:0] data[$];
      words_to_bytes(words, data);
      flash_write(address, data);
    endtask

    task flash_read(logic [23:0] address, int length, output logic [7:0] data[$]);
      flash_served();
      flash_address = address;
      flash_length = length;
      flash_request = FLASH_READ;
      flash_served();
      data = flash_bytes;
    endtask

    task flash_erase(logic [23:0] address, int length);
      flash_served();
      flash_address = address;
      flash_length = length;
      flash_request = FLASH_ERASE;
      flash_served();
    endtask

    task flash_take_snapshot(output logic [7:0] copy [int unsigned]);
      flash_served();
      flash_request = FLASH_SNAPSHOT;
      flash_served();
      copy = flash_snapshot;
    endtask

    task flash_put_record(card_settings settings);
      logic [31:0] words[$];
      settings.record(words);
      flash_erase(PARAMETER_BASE, 4096);
      flash_write_words(PARAMETER_BASE, words);
    endtask

    // fill of the golden image pages that the cases check
    function logic [7:0] golden_byte(logic [23:0] address);
      return address[7:0] ^ address[15:8] ^ address[23:16] ^ 8'h5A;
    endfunction

    task flash_put_golden();
      logic [23:0] pages[$] = '{GOLDEN_FIRST, 24'h00_1000, 24'h3F_0000, 24'h3F_FF00, 24'hFF_FF00};
      foreach (pages[i]) begin
        logic [7:0] data[$];
        for (int b = 0; b < 256; b++) data.push_back(golden_byte(pages[i] + 24'(b)));
        flash_write(pages[i], data);
      end
    endtask

    function void set_slot(int value, bit good);
      logic [4:0] pins = ~5'(value);
      geo_address_pins = pins;
      geo_parity_pin = good ? ~^pins : ^pins;
    endfunction

    // settings that a card with the given record kind comes up with
    function card_settings settings_for(string kind);
      card_settings settings = new();
      case (kind)
        "alt":   settings = new(48'h0200_0000_0520, 32'h0A00_0514, 48'h0200_0000_0521, 32'h0A00_0515, 32'd10000);
        "blank", "bad_crc": settings.derive(FLASH_UIDS[flash_select], slot, parity_good);
        default: ;
      endcase
      return settings;
    endfunction

    // Flash part, slot pins and parameter record before the board reset ends
    task setup_flash();
      int part;
      if (!$value$plusargs("flash_part=%d", part)) part = 0;
      if (!$value$plusargs("slot=%d", slot)) slot = 5;
      if (!$value$plusargs("flash_record=%s", record_kind)) record_kind = "default";
      parity_good = !$test$plusargs("geo_parity_bad");
      flash_select = part;
      set_slot(slot, parity_good);
      flash_put_golden();
      power_up_settings = settings_for(record_kind);
      case (record_kind)
        "default", "alt": flash_put_record(power_up_settings);
        "blank":          flash_erase(PARAMETER_BASE, 4096);
        "bad_crc": begin
          logic [31:0] words[$];
          power_up_settings.record(words);
          words[9] ^= 32'h0000_0001;
          flash_erase(PARAMETER_BASE, 4096);
          flash_write_words(PARAMETER_BASE, words);
        end
        default: flag($sformatf("unknown flash record %s", record_kind));
      endcase
      expect_addresses(power_up_settings);
    endtask

    // addresses that the host uses and that the replies must carry
    function void expect_addresses(card_settings settings);
      for (int p = 0; p < PORTS; p++) begin
        card_mac[p] = settings.mac[p];
        card_ip[p] = settings.ip[p];
        resolved[p] = 0;
      end
    endfunction

    // The settings load ends with settings_ready, and the addresses reach
    // the MACs within 1 us after it.
    task wait_settings(realtime since, realtime limit = 4ms);
      realtime start = $realtime;
`ifdef CARD_NO_PROBES
      #(200us);
`else
      while (settings_ready_rise < since && $realtime - start < limit) #(1us);
      if (settings_ready_rise < since) flag($sformatf("settings load not ended %0.0f us after the reset", limit / 1us));
`endif
      #(2us);
    endtask

    task start_card();
      bit ok;
      tb_reset_n = 1'b0;
      #(100ns);
      setup_flash();
      #(2us);
      tb_reset_n = 1'b1;
      #(20us);
      for (int s = 0; s < SRAMS; s++) sram_armed[s] = 1;
      wait_links_ready();
      wait_settings(0.0);
`ifndef CARD_NO_PROBES
      $display("%t settings loaded %0.1f us after the register-domain reset", $realtime,
               (settings_ready_rise - register_released) / 1us);
`endif
      page_check_on = 1;
      for (int p = 0; p < PORTS; p++) begin
        arp_resolve(p, ok);
        icmp_echo(p, ok);
      end
    endtask

    task main();
      string list;
      string names[$];
      string word;
      int limit_us;
      tb_reset_n = 1'b0;
      for (int p = 0; p < PORTS; p++)
        fork
          automatic int port = p;
          collect(port);
        join_none
      fork
        poll_closed();
      join_none
      if (!$value$plusargs("case=%s", list)) list = "smoke";
      if (!$value$plusargs("timeout_us=%d", limit_us)) limit_us = 20000;
      fork
        begin
          #(limit_us * 1us);
          $display("%t timeout after %0d us", $realtime, limit_us);
          $display("%0d passed, %0d failed", passed, failed + 1);
          if ($test$plusargs("coverage_run")) $finish;
          $fatal(1, "timeout");
        end
      join_none

      word = "";
      for (int i = 0; i < list.len(); i++) begin
        if (list[i] == ",") begin
          if (word.len() > 0) names.push_back(word);
          word = "";
        end else word = {word, string'(list[i])};
      end
      if (word.len() > 0) names.push_back(word);

      start_card();
      if (total_errors() != 0) begin
        $display("%t start-up: FAIL, %0d errors", $realtime, total_errors());
        failed++;
      end
      foreach (names[i]) run_case(names[i]);

      $display("sram writes %0d %0d %0d, write-to-read %0d %0d %0d, page checks %0d",
               sram_writes[0], sram_writes[1], sram_writes[2],
               sram_write_to_read[0], sram_write_to_read[1], sram_write_to_read[2], page_checks);
      $display("%0d passed, %0d failed", passed, failed);
      // a coverage run ends normally, so that its counts are written
      if ((failed != 0 || passed == 0) && !$test$plusargs("coverage_run")) $fatal(1, "failed");
      $finish;
    endtask


  endclass

endpackage
