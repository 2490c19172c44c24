// ============================================================================
// card_cases_messages.svh : top-level cases, messages at the port pins: empty datagrams, long clears at a reset, replies of reset writes
// ============================================================================
// Included in the bench class after card_cases.svh.

    localparam int PREG_BAD_MESSAGES = 'h07;
    localparam int PREG_UDP_DROPS    = 'h0F;

    // ==========================================================================
    // Replies without address fields
    // ==========================================================================
    datagram headerless [$];
    bit      headerless_watch;

    // A reply to a message that carried no address fields matches no message
    // of the bench, and collect would report it as unknown. It is taken from
    // the port queue 1 ps before each 100 ns poll of collect.
    task watch_headerless(int port);
      realtime now;
      realtime next;
      headerless_watch = 1;
      while (headerless_watch) begin
        datagram waiting[$];
        datagram kept[$];
        bit      taken = 0;
        now = $realtime;
        next = 100ns * ($floor(now / 100ns) + 1.0) - 1ps;
        if (next <= now) next += 100ns;
        #(next - now);
        if (!phy_rx.exists(port)) continue;
        waiting = phy_rx[port];
        foreach (waiting[i])
          if (waiting[i].words.size() >= 3 && waiting[i].words[1] == 0 && waiting[i].words[2] == 0) begin
            headerless.push_back(waiting[i]);
            taken = 1;
          end else kept.push_back(waiting[i]);
        if (taken) phy_rx[port] = kept;
      end
    endtask

    // UDP datagram of whole bytes, as send_udp builds one of words
    function void send_udp_bytes(int port, logic [15:0] dst_port, byte unsigned payload[$]);
      byte unsigned frame[$];
      put48(frame, resolved[port] ? resolved_mac[port] : card_mac[port]);
      put48(frame, host_mac[port]);
      put16(frame, 16'h0800);
      put_ipv4(frame, 8'd17, host_ip[port], card_ip[port], 8 + payload.size(), ip_ident[port]);
      ip_ident[port]++;
      put16(frame, 16'd40000 + 16'(port));
      put16(frame, dst_port);
      put16(frame, 16'(8 + payload.size()));
      put16(frame, 16'h0000);
      foreach (payload[i]) frame.push_back(payload[i]);
      phy_tx[port].push_back(frame);
    endfunction

    function void check_bad_header(int port, datagram item, int index);
      string words = "";
      foreach (item.words[i]) if (i < REPLY_HEADER + 2) words = {words, $sformatf(" %08h", item.words[i])};
      if (item.words.size() != REPLY_HEADER || item.words[0] != 32'h0002_0080 || item.words[3] != 32'h0000_0001 ||
          item.words[4] != 32'h0)
        flag($sformatf("port %0d: reply %0d to a short datagram has %0d words (%s), header-only status 2 with zero fields expected",
                       port, index, item.words.size(), words));
      if (item.src_mac != card_mac[port] || item.src_ip != card_ip[port] || item.src_port != UDP_DATA ||
          item.dst_port != 16'd40000 + 16'(port))
        flag($sformatf("port %0d: reply %0d to a short datagram from %012h %08h port %0d to port %0d", port, index,
                       item.src_mac, item.src_ip, item.src_port, item.dst_port));
    endfunction

    // ==========================================================================
    // Empty datagrams
    // ==========================================================================
    // Datagrams of 1 to 3 bytes, then one more empty datagram than the
    // journal holds, then a request
    task case_empty_datagram();
      int          port = 1;
      int          empty = JOURNAL_SLOTS + 1;
      int          count = empty + 3;
      logic [31:0] bad_before;
      logic [31:0] drops_before;
      logic [31:0] bad_after;
      logic [31:0] drops_after;
      logic [31:0] none[$];
      message      item;
      realtime     start;

      read_register(port, port_register(port, PREG_BAD_MESSAGES), bad_before);
      read_register(port, port_register(port, PREG_UDP_DROPS), drops_before);
      headerless.delete();
      fork
        automatic int watched = port;
        watch_headerless(watched);
      join_none

      for (int length = 1; length <= 3; length++) begin
        byte unsigned payload[$];
        repeat (length) payload.push_back(8'h00);
        send_udp_bytes(port, UDP_DATA, payload);
        #(1us);
      end
      for (int i = 0; i < empty; i++) begin
        send_udp(port, UDP_DATA, 16'd40000 + 16'(port), none);
        #(1us);
      end
      item = get(port, 0, next_base());
      start = $realtime;
      while (!item.answered && $realtime - start < 100us) #(1us);
      #(2us);
      headerless_watch = 0;

      read_register(port, port_register(port, PREG_BAD_MESSAGES), bad_after);
      read_register(port, port_register(port, PREG_UDP_DROPS), drops_after);
      if (headerless.size() != count)
        flag($sformatf("port %0d: %0d replies to %0d datagrams of 0 to 3 bytes (%0d empty), every one must be answered with status 2 (interface document, section 5.3), BAD_MESSAGES rose by %0d, UDP_DROPS by %0d",
                       port, headerless.size(), count, empty, bad_after - bad_before, drops_after - drops_before));
      foreach (headerless[i]) check_bad_header(port, headerless[i], i);
      if (bad_after - bad_before != 32'(count))
        flag($sformatf("port %0d: BAD_MESSAGES rose by %0d after %0d short datagrams", port, bad_after - bad_before, count));
      if (drops_after != drops_before)
        flag($sformatf("port %0d: UDP_DROPS rose by %0d, a short datagram left its journal entry open",
                       port, drops_after - drops_before));

      // An RX reset empties the journal, so later cases find the port usable.
      if (!item.answered) begin
        flag($sformatf("port %0d tag %08h: get-fragment request after %0d short datagrams not answered within 100 us (interface document, section 5.3)",
                       port, item.tag, count));
        item.may_be_lost = 1;
        write_register(1 - port, REG_RESET_CONTROL, 32'h100 << port);
        #(10us);
      end
    endtask

    // ==========================================================================
    // Clear open at an SRAM-domain reset
    // ==========================================================================
    // The clear waits behind an event reply of three datagrams, so the reset
    // meets it open.
    task case_clear_lost_reply();
      logic [31:0] base = next_base();
      logic [31:0] lost_before [PORTS];
      int          seen_before [PORTS];
      logic [31:0] ids[$];
      fragment     stored[$];
      message      event_item;
      message      clear_item;
      logic [31:0] lost_now;
      int          sent_unseen;
      realtime     start;

      for (int l = 0; l < LINKS; l++) stored.push_back(make(l, base, 150));
      foreach (stored[i]) send(stored[i]);
      wait_stored();
      lost_counts(lost_before, seen_before);

      for (int i = 0; i < 9; i++) ids.push_back({base[31:16], 16'h8AC0 + 16'(i)});
      event_item = get(0, 255, base);
      event_item.may_be_cut = 1;
      clear_item = clear(0, ids);
      #(2us);

      start = $realtime;
      for (int p = 0; p < PORTS; p++) begin
        frame_cut_allowed[p] = 1;
        lost_start[p] = start - 1us;
        lost_end[p] = start + 5us;
      end
      write_register(1, REG_RESET_CONTROL, 32'h80, 0);
      #(20us);
      for (int p = 0; p < PORTS; p++) begin
        frame_cut_allowed[p] = 0;
        lost_start[p] = -1.0;
        lost_end[p] = -1.0;
      end

      // The wait ends early once LOST_REPLIES has counted a status-4 reply
      // that has not arrived for 10 us, because it then went elsewhere.
      while (!clear_item.answered && $realtime - start < LOST_REPLY_LIMIT + 20us && sent_unseen < 2) begin
        #(10us);
        read_register(0, port_register(0, PREG_LOST_REPLIES), lost_now);
        sent_unseen = lost_now - lost_before[0] > 32'(lost_replies[0] - seen_before[0]) ? sent_unseen + 1 : 0;
      end
      if (!clear_item.answered) begin
        flag($sformatf("port 0 tag %08h: clear of %0d IDs open at the SRAM-domain reset (interface document, sections 5.1 and 5.3), no status-4 reply at %012h %08h port %0d %0.0f us after the reset write, LOST_REPLIES rose by %0d, %0d status-4 replies arrived",
                       clear_item.tag, ids.size(), host_mac[0], host_ip[0], 40000, ($realtime - start) / 1us,
                       lost_now - lost_before[0], lost_replies[0] - seen_before[0]));
        clear_item.may_be_lost = 1;
      end else if (clear_item.status != ST_LOST) begin
        flag($sformatf("port 0 tag %08h: clear answered with status %0d, the reset did not meet it open",
                       clear_item.tag, clear_item.status));
      end
      wait_all_replies();
      check_lost_counts(lost_before, seen_before);
      clear_everything();
    endtask

    // ==========================================================================
    // Reply to a reset write
    // ==========================================================================
    task case_reset_write_reply();
      message      item;
      logic [31:0] status;
      realtime     start;
      for (int p = 0; p < PORTS; p++) begin
        item = register_write(p, REG_RESET_CONTROL, 32'h80);
        start = $realtime;
        while (!item.answered && $realtime - start < 100us) #(1us);
        read_register(p, REG_STATUS, status);
        if (!item.answered) begin
          flag($sformatf("port %0d tag %08h: write of RESET_CONTROL = 0x80 not answered within 100 us (interface document, sections 5.7 and 7), STATUS %08h after it",
                         p, item.tag, status));
          item.may_be_lost = 1;
        end else if (item.status != ST_DONE || item.reply.size() != 1 || item.reply[0] != 1) begin
          flag($sformatf("port %0d tag %08h: write of RESET_CONTROL = 0x80 answered with status %0d and %0d words, status 0 and count 1 expected",
                         p, item.tag, item.status, item.reply.size()));
        end
        if (status[16 + RESET_SRAM]) flag($sformatf("port %0d: SRAM domain still in reset, STATUS %08h", p, status));
      end
    endtask

    // ==========================================================================
    // Reply tails at an SRAM-domain reset
    // ==========================================================================
    typedef enum int {
      TAIL_READ_BLOCK,   // 64 port registers, the longest management reply
      TAIL_WRITE,        // PHY_CONTROL = 0, count 1
      TAIL_READ_ONE,     // CARD_ID
      TAIL_BAD           // count 0, header-only status-2 reply
    } tail_kind_e;

    localparam int PORT_BLOCK_USED = 'h13;

    int      tail_steps;
    realtime tail_least_margin;
    string   tail_least_step;

    function string tail_name(tail_kind_e kind);
      case (kind)
        TAIL_READ_BLOCK: return "read of 64 registers";
        TAIL_WRITE:      return "write of PHY_CONTROL";
        TAIL_READ_ONE:   return "read of CARD_ID";
        default:         return "register message of count 0";
      endcase
    endfunction

    // A count of 0 is posted as a read, so that it goes to the management
    // port, and then expected as a bad message.
    function message tail_message(tail_kind_e kind, int port);
      logic [15:0] block[$];
      message      item;
      case (kind)
        TAIL_READ_BLOCK: begin
          for (int i = 0; i < 64; i++) block.push_back(REG_PORT_BASE + 16'(i));
          item = register_access(port, 0, block);
        end
        TAIL_WRITE:    item = register_write(port, REG_PHY_CONTROL, 32'h0);
        TAIL_READ_ONE: begin
          block.push_back(REG_CARD_ID);
          item = register_access(port, 0, block);
        end
        default: begin
          item = new_message(port, MSG_REG_READ, 8'h00, SRV_REG_READ);
          item.words.push_back(32'h0);
          post(item);
          item.kind = MSG_BAD;
        end
      endcase
      return item;
    endfunction

    function void check_tail_reply(tail_kind_e kind, message item, string step);
      string expected;
      bit    good;
      case (kind)
        TAIL_READ_BLOCK: begin
          expected = "status 0, count 64 and 64 values, 0xDEADBEEF at offsets 0x13 to 0x1F of each port block";
          good = item.status == ST_DONE && item.reply.size() == 65 && item.reply[0] == 64;
          for (int i = 1; good && i < item.reply.size(); i++)
            if (((i - 1) % 32 >= PORT_BLOCK_USED) != (item.reply[i] == 32'hDEAD_BEEF)) good = 0;
        end
        TAIL_WRITE: begin
          expected = "status 0 and count 1";
          good = item.status == ST_DONE && item.reply.size() == 1 && item.reply[0] == 1;
        end
        TAIL_READ_ONE: begin
          expected = $sformatf("status 0, count 1 and %08h", CARD_ID);
          good = item.status == ST_DONE && item.reply.size() == 2 && item.reply[0] == 1 && item.reply[1] == CARD_ID;
        end
        default: begin
          expected = "header-only status 2";
          good = item.status == ST_BAD && item.reply.size() == 0;
        end
      endcase
      if (!item.answered) begin
        flag($sformatf("port %0d tag %08h: %s, no reply, %s expected ahead of the bit-7 reply (interface document, sections 5.7 and 7)",
                       item.port, item.tag, step, expected));
        item.may_be_lost = 1;
      end else if (!good) begin
        flag($sformatf("port %0d tag %08h: %s, reply of status %0d and %0d words (first %08h), %s expected (interface document, section 5.7)",
                       item.port, item.tag, step, item.status, item.reply.size(),
                       item.reply.size() > 0 ? item.reply[0] : 32'h0, expected));
      end
    endfunction

    // One message on first_port, then RESET_CONTROL = 0x80 on reset_port after
    // delay. Both replies must arrive whole, the bit-7 reply after the release.
    task reply_tail_step(tail_kind_e kind, int first_port, int reset_port, realtime delay);
      message        first;
      message        reset_item;
      logic [31:0]   status;
      int            frames [PORTS];
      int            whole [PORTS];
      int            phy_before [PORTS];
      int            resets_before = job_resets.size();
      realtime       start = $realtime;
      reset_window_t sram_reset;
      string         step;

      if (delay > 0)
        step = $sformatf("%s on port %0d, RESET_CONTROL = 0x80 on port %0d %0.0f ns later", tail_name(kind),
                         first_port, reset_port, delay / 1ns);
      else
        step = $sformatf("%s on port %0d, RESET_CONTROL = 0x80 right behind it on port %0d", tail_name(kind),
                         first_port, reset_port);
      for (int p = 0; p < PORTS; p++) begin
        frames[p] = pin_frames[p];
        whole[p] = pin_whole[p];
        phy_before[p] = phy_errors[p];
      end

      first = tail_message(kind, first_port);
      if (delay > 0) #(delay);
      reset_item = register_write(reset_port, REG_RESET_CONTROL, 32'h80);
      while (!reset_item.answered && $realtime - start < 100us) #(200ns);
      while (!first.answered && $realtime - start < 100us && (!reset_item.answered || $realtime < reset_item.t_reply + 5us))
        #(200ns);

      status = 32'hFFFF_FFFF;
      while (status[16 + RESET_SRAM] && $realtime - start < 200us) read_register(reset_port, REG_STATUS, status);
      if (status[16 + RESET_SRAM])
        flag($sformatf("%s: SRAM domain still in reset %0.0f us later, STATUS %08h", step, ($realtime - start) / 1us, status));
      #(1us);
      tail_steps++;

      // replies
      check_tail_reply(kind, first, step);
      if (!reset_item.answered) begin
        flag($sformatf("port %0d tag %08h: %s, the bit-7 write has no reply %0.0f us later, count 1 expected once the SRAM domain is back (interface document, sections 5.7 and 7)",
                       reset_port, reset_item.tag, step, ($realtime - start) / 1us));
        reset_item.may_be_lost = 1;
      end else if (reset_item.status != ST_DONE || reset_item.reply.size() != 1 || reset_item.reply[0] != 1) begin
        flag($sformatf("port %0d tag %08h: %s, bit-7 write answered with status %0d and %0d words, status 0 and count 1 expected (interface document, section 5.7)",
                       reset_port, reset_item.tag, step, reset_item.status, reset_item.reply.size()));
      end
      if (first.answered && reset_item.answered && first.t_reply > reset_item.t_reply)
        flag($sformatf("port %0d tag %08h: %s, reply %0.0f ns after the reply of the bit-7 write %08h, ahead of it expected (interface document, section 7)",
                       first_port, first.tag, step, (first.t_reply - reset_item.t_reply) / 1ns, reset_item.tag));

      // the reset itself, and its distance from the end of the earlier reply
      if (job_resets.size() <= resets_before) begin
        flag($sformatf("%s: no SRAM-domain reset seen at the probe", step));
      end else begin
        sram_reset = job_resets[resets_before];
        if (reset_item.answered && reset_item.t_reply < sram_reset.released)
          flag($sformatf("port %0d tag %08h: %s, bit-7 reply at %0.3f us, before the SRAM domain left its reset at %0.3f us (registers specification, section 9.4)",
                         reset_port, reset_item.tag, step, reset_item.t_reply / 1us, sram_reset.released / 1us));
        if (first.answered && sram_reset.asserted - first.t_reply < tail_least_margin) begin
          tail_least_margin = sram_reset.asserted - first.t_reply;
          tail_least_step = step;
        end
        if (verbose)
          $display("%t reply_tail: %s, reply ends %0.0f ns before the reset, which lasts %0.0f ns",
                   $realtime, step, (sram_reset.asserted - first.t_reply) / 1ns,
                   (sram_reset.released - sram_reset.asserted) / 1ns);
      end

      // frames at the transmit pins and at the host PHY
      for (int p = 0; p < PORTS; p++) begin
        int sent = pin_frames[p] - frames[p];
        int cut = sent - (pin_whole[p] - whole[p]);
        if (cut > 0)
          flag($sformatf("port %0d: %s, %0d of %0d frames at the transmit pins cut short or with a bad FCS (interface document, sections 5.7 and 7)",
                         p, step, cut, sent));
        if (phy_errors[p] != phy_before[p])
          flag($sformatf("port %0d: %s, host PHY reported %0d frame errors, none expected (interface document, section 5.1)",
                         p, step, phy_errors[p] - phy_before[p]));
      end
    endtask

    // frame_cut_allowed stays clear on both ports, so the host PHY flags any
    // cut frame. The bit-7 write on the other port follows a short reply by
    // 0.1 to 1.1 us in steps of 100 ns. The bench thread is not seeded by
    // +seed, so the phase of the steps is taken from the plusarg itself.
    task case_reset_reply_tail();
      tail_kind_e short_kinds[$] = '{TAIL_WRITE, TAIL_READ_ONE, TAIL_BAD};
      int         seed;
      realtime    phase;

      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      phase = ((seed * 37) % 100) * 1ns;
      tail_steps = 0;
      tail_least_margin = 1.0e18;
      tail_least_step = "";
      for (int p = 0; p < PORTS; p++) frame_cut_allowed[p] = 0;
      start_watchers();

      // long read ahead of the reset write
      for (int p = 0; p < PORTS; p++) reply_tail_step(TAIL_READ_BLOCK, p, p, 0.0);
      for (int p = 0; p < PORTS; p++) reply_tail_step(TAIL_READ_BLOCK, p, 1 - p, 2us);

      // shortest replies, same port and other port
      foreach (short_kinds[k])
        for (int p = 0; p < PORTS; p++) begin
          reply_tail_step(short_kinds[k], p, p, 0.0);
          for (int i = 1; i <= 10; i++) reply_tail_step(short_kinds[k], p, 1 - p, i * 100ns + phase);
        end

      stop_watchers();
      $display("%t reply_tail: %0d steps, shortest time from the end of a reply at the pins to the SRAM-domain reset %0.0f ns (%s)",
               $realtime, tail_steps, tail_least_margin / 1ns, tail_least_step);
    endtask

    // ==========================================================================
    // Case selection
    // ==========================================================================
    task run_message_case(string name, output bit known);
      known = 1;
      case (name)
        "empty_datagram":    case_empty_datagram();
        "clear_lost_reply":  case_clear_lost_reply();
        "reset_write_reply": case_reset_write_reply();
        "reset_reply_tail":  case_reset_reply_tail();
        default: known = 0;
      endcase
    endtask
