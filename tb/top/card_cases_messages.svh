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
    // Case selection
    // ==========================================================================
    task run_message_case(string name, output bit known);
      known = 1;
      case (name)
        "empty_datagram":    case_empty_datagram();
        "clear_lost_reply":  case_clear_lost_reply();
        "reset_write_reply": case_reset_write_reply();
        default: known = 0;
      endcase
    endtask
