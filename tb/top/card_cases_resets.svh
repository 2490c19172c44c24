// ============================================================================
// card_cases_resets.svh : top-level cases, resets that meet traffic: repeated core resets, orphan releases, MDIO frames, frame counters
// ============================================================================
// Included in the bench class after card_cases.svh.

    // ==========================================================================
    // Pin watchers
    // ==========================================================================
    // The watchers reach the pins of card_tb by name, because no probe keeps
    // the MDC level, the RGMII transmit bytes or the receive frame ends.
    localparam realtime MDC_PHASE_MIN  = 160ns;
    localparam int      PREG_TX_FRAMES = 'h0C;
    localparam int      PREG_DATAGRAMS = 'h0D;

    // status-4 frames back to back, 74 bytes and a 12-byte gap, and a
    // one-write register message on the receive wire
    localparam realtime LOST_FRAME_PERIOD = 688ns;
    localparam realtime WRITE_FRAME       = 628ns;

    bit      pins_watched;
    int      watch_round;
    int      mdc_runts       [PORTS];
    realtime mdc_shortest    [PORTS];
    string   mdc_first_runt  [PORTS];
    int      pin_frames      [PORTS];
    int      pin_whole       [PORTS];
    int      pin_datagrams   [PORTS];
    int      pin_lost        [PORTS];
    realtime rx_frame_ends   [int][$];
    realtime lost_starts     [int][$];

    task watch_mdc(int port);
      realtime last = -1.0;
      logic    level = port == 0 ? card_tb.phy_mdc[0] : card_tb.phy_mdc[1];
      int      round = watch_round;
      mdc_shortest[port] = 1.0e18;
      while (pins_watched && round == watch_round) begin
        if (port == 0) @(card_tb.phy_mdc[0]);
        else @(card_tb.phy_mdc[1]);
        if (!pins_watched || round != watch_round) break;
        if (last >= 0 && !$isunknown(level)) begin
          realtime phase = $realtime - last;
          if (phase < mdc_shortest[port]) mdc_shortest[port] = phase;
          if (phase < MDC_PHASE_MIN) begin
            mdc_runts[port]++;
            if (mdc_runts[port] == 1)
              mdc_first_runt[port] = $sformatf("%s for %0.0f ns at %0.3f us", level ? "high" : "low",
                                               phase / 1ns, last / 1us);
          end
        end
        last = $realtime;
        level = port == 0 ? card_tb.phy_mdc[0] : card_tb.phy_mdc[1];
      end
    endtask

    // frame ends at the receive pins, in the order the PHY sends them
    task watch_rx_ends(int port);
      int round = watch_round;
      while (pins_watched && round == watch_round) begin
        if (port == 0) @(negedge card_tb.rgmii_rx_ctl[0]);
        else @(negedge card_tb.rgmii_rx_ctl[1]);
        if (!pins_watched || round != watch_round) break;
        rx_frame_ends[port].push_back($realtime);
      end
    endtask

    // frames at the transmit pins, sampled as the PHY model samples them
    task watch_tx_frames(int port);
      byte unsigned bytes[$];
      logic [3:0]   low;
      logic         enable;
      realtime      start;
      int           round = watch_round;
      while (pins_watched && round == watch_round) begin
        if (port == 0) @(posedge card_tb.rgmii_txc[0]);
        else @(posedge card_tb.rgmii_txc[1]);
        low = card_tb.rgmii_txd[4 * port +: 4];
        enable = card_tb.rgmii_tx_ctl[port];
        if (port == 0) @(negedge card_tb.rgmii_txc[0]);
        else @(negedge card_tb.rgmii_txc[1]);
        if (enable === 1'b1) begin
          if (bytes.size() == 0) start = $realtime;
          bytes.push_back({card_tb.rgmii_txd[4 * port +: 4], low});
        end else if (bytes.size() > 0) begin
          count_tx_frame(port, bytes, start);
          bytes.delete();
        end
      end
    endtask

    function void count_tx_frame(int port, const ref byte unsigned raw[$], input realtime start);
      byte unsigned frame[$];
      logic [31:0]  fcs;
      int           n = raw.size();
      pin_frames[port]++;
      if (n < 8 + 64 || raw[7] != 8'hD5) return;
      for (int i = 8; i < n - 4; i++) frame.push_back(raw[i]);
      fcs = eth_crc(frame, frame.size());
      if ({raw[n - 1], raw[n - 2], raw[n - 3], raw[n - 4]} != fcs) return;
      pin_whole[port]++;
      if (get16(frame, 12) != 16'h0800 || frame[23] != 8'd17) return;
      pin_datagrams[port]++;
      // status-4 reply, one datagram from UDP port 50000
      if (get16(frame, 34) == UDP_DATA && frame[43] == ST_LOST) begin
        pin_lost[port]++;
        lost_starts[port].push_back(start);
      end
    endfunction

    task watch_port(int port);
      fork
        watch_mdc(port);
        watch_rx_ends(port);
        watch_tx_frames(port);
      join_none
    endtask

    // A watcher of an earlier case that still waits for an edge leaves at
    // that edge, because the round has moved on.
    task start_watchers();
      watch_round++;
      pins_watched = 1;
      for (int p = 0; p < PORTS; p++) begin
        mdc_runts[p] = 0;
        mdc_first_runt[p] = "";
        pin_frames[p] = 0;
        pin_whole[p] = 0;
        pin_datagrams[p] = 0;
        pin_lost[p] = 0;
        rx_frame_ends[p] = {};
        lost_starts[p] = {};
      end
      watch_port(0);
      watch_port(1);
      #(1ns);
    endtask

    task stop_watchers();
      pins_watched = 0;
      #(20ns);
    endtask

    // ==========================================================================
    // Shared steps
    // ==========================================================================
    // Fragment that ends before its level-1 ID, so the card keeps it as an
    // orphan. The source still sends its CRC block and EOF.
    function fragment short_fragment(int link, logic [31:0] id, int count);
      fragment item = make(link, id, 12);
      while (item.words.size() > count) void'(item.words.pop_back());
      item.has_id = 0;
      item.min_words = count;
      item.max_words = count;
      item.status_required = 0;
      item.status_allowed = '1;
      return item;
    endfunction

    // every fragment may be gone after a core reset
    function void expect_core_reset(realtime start);
      not_ready_start = start - 2us;
      not_ready_end = -1.0;
      for (int l = 0; l < LINKS; l++) foreach (model.fragments[l][i])
        if (model.fragments[l][i].hold != HOLD_FREED) model.fragments[l][i].hold = HOLD_MAYBE;
      model.loose_start = start - 2us;
      model.loose_end = 1.0e18;
    endfunction

    // replies cut, writes lost and management replies dropped from now on
    function void expect_sram_reset(realtime start, realtime span);
      foreach (messages[i])
        if (!messages[i].answered) begin
          messages[i].may_be_cut = 1;
          if (messages[i].kind == MSG_REG_READ || messages[i].kind == MSG_REG_WRITE)
            messages[i].may_be_lost = 1;
        end
      for (int p = 0; p < PORTS; p++) begin
        if (lost_end[p] < start - 1us) lost_start[p] = start - 1us;
        lost_end[p] = start + span;
        frame_cut_allowed[p] = 1;
      end
      for (int l = 0; l < LINKS; l++) foreach (model.fragments[l][i]) begin
        fragment frag = model.fragments[l][i];
        if (frag.t_close > start - model.settle && frag.hold != HOLD_FREED) begin
          frag.status_allowed |= FS_WRITE_LOST | FS_PARITY;
          frag.hold = HOLD_MAYBE;
        end
      end
      if (model.loose_end < start - model.settle) model.loose_start = start - model.settle;
      model.loose_end = start + span;
    endfunction

    task read_values(int port, logic [15:0] addresses[$], output logic [31:0] values[$]);
      message item = register_read(port, addresses);
      wait_reply(item);
      values = item.read_values;
      while (values.size() < addresses.size()) values.push_back(32'hFFFF_FFFF);
    endtask

    // ==========================================================================
    // Second core reset during the sweep of the first
    // ==========================================================================
    // The gets leave port 0 back to back, 672 ns apart, and the write on port
    // 1 takes 624 ns on the wire, so get 4 ends about 50 ns before the write.
    task case_core_reset_twice();
      logic [31:0] base = next_base();
      logic [31:0] status;
      message      burst[$];
      message      second;
      realtime     start;
      realtime     released;
      realtime     write_end;
      int          first_get;
      int          first_write;

      start_watchers();
      start = $realtime;
      expect_core_reset(start);
      write_register(1, REG_RESET_CONTROL, 32'h40, 0);

      #(9us - 2690ns);
      first_get = rx_frame_ends[0].size();
      for (int i = 0; i < 8; i++) burst.push_back(get(0, i % LINKS, base + i));
      #(2690ns);
      first_write = rx_frame_ends[1].size();
      second = register_write(1, REG_RESET_CONTROL, 32'h40);
      wait_reply(second);

      // release seen in STATUS, bit 22 core in reset
      status = 32'hFFFF_FFFF;
      while (status[16 + RESET_CORE] && $realtime - start < 100us) read_register(1, REG_STATUS, status);
      released = $realtime;
      if (status[16 + RESET_CORE]) flag("core still in reset 100 us after the second RESET_CONTROL write");

      while ($realtime < released + LOST_REPLY_LIMIT) begin
        bit waiting = 0;
        foreach (burst[i]) if (!burst[i].answered) waiting = 1;
        if (!waiting) break;
        #(2us);
      end
      write_end = rx_frame_ends[1].size() > first_write ? rx_frame_ends[1][first_write] : -1.0;
      foreach (burst[i]) begin
        realtime arrival = rx_frame_ends[0].size() > first_get + i ? rx_frame_ends[0][first_get + i] : -1.0;
        if (verbose) $display("%t core_reset_twice: get %08h at the pins %0.0f ns before the write, answered %0d status %0d",
                              $realtime, burst[i].tag, (write_end - arrival) / 1ns, burst[i].answered, burst[i].status);
        if (!burst[i].answered) begin
          flag($sformatf("get %08h at the pins %0.0f ns before the second core reset write: no reply %0.0f us after that reset was released, interface document sections 7 and 5.3 ask for status 4 or not ready within 500 us",
                         burst[i].tag, (write_end - arrival) / 1ns, ($realtime - released) / 1us));
          burst[i].may_be_lost = 1;
        end else if (burst[i].t_reply > released + LOST_REPLY_LIMIT) begin
          flag($sformatf("get %08h answered with status %0d %0.0f us after the second core reset was released, 500 us allowed",
                         burst[i].tag, burst[i].status, (burst[i].t_reply - released) / 1us));
        end
      end
      stop_watchers();

      wait_links_ready();
      not_ready_end = $realtime + 3us;
      wait_all_replies();
      model.loose_end = $realtime;
      wait_stored();
      model.core_reset(start, $realtime);
      not_ready_start = -1.0;
    endtask

    // ==========================================================================
    // Second ORPHAN_RELEASE while the first waits
    // ==========================================================================
    // A clear of the stored fragment during its reply leaves its pages in the
    // deferred-free queue until the reply ends, and the first release waits
    // for that queue.
    task case_orphan_release_twice();
      logic [31:0] base = next_base();
      logic [15:0] watched[$] = '{link_register(0, LREG_ORPHANS), link_register(0, LREG_HELD_PAGES),
                                  link_register(0, LREG_COLLISIONS), link_register(0, LREG_STATUS)};
      logic [31:0] earlier[$];
      logic [31:0] reported[$];
      logic [31:0] settled[$];
      logic [31:0] level;
      log_entry_t  entry;
      fragment     stored;
      fragment     orphans[$];
      message      reply;
      message      item;
      int          logged;
      bit          ok;

      // error log empty, figures without the fragment
      read_register(1, REG_LOG_LEVEL, level);
      for (int i = 0; i < 600 && level != 0; i++) begin
        pop_entry(1, entry, ok);
        read_register(1, REG_LOG_LEVEL, level);
      end
      read_values(1, watched, earlier);

      stored = make(0, base, 2048);
      send(stored);
      wait_stored();

      // clear while the reply leaves port 0
      reply = get(0, 0, base);
      while (reply.datagrams == 0 && !reply.answered) #(200ns);
      item = clear(1, '{base});
      wait_reply(item);

      // first release, then three orphans
      write_register(1, REG_ORPHAN_RELEASE, 32'h1);
      for (int i = 0; i < 3; i++) orphans.push_back(short_fragment(0, base + 1 + i, 1 + i));
      foreach (orphans[i]) send(orphans[i]);
      while (!orphans[2].closed) #(200ns);
      #(2us);

      // orphans counted, and logged once inserted
      read_values(1, watched, reported);
      read_register(1, REG_LOG_LEVEL, level);
      logged = 0;
      for (int i = 0; i < 32 && level != 0; i++) begin
        pop_entry(1, entry, ok);
        if (verbose) $display("%t orphan_release_twice: log entry %08h", $realtime, entry.pop);
        if (ok && entry.pop[31:28] == 4'd8 && entry.pop[27:24] == 4'd0) logged += 1 + int'(entry.pop[23:16]);
        read_register(1, REG_LOG_LEVEL, level);
      end
      if (reported[0] - earlier[0] != 3)
        flag($sformatf("link 0: ORPHANS rose by %0d before the second ORPHAN_RELEASE, 3 orphans sent",
                       reported[0] - earlier[0]));
      if (reply.answered)
        flag("reply of the 2048-word fragment ended before the second ORPHAN_RELEASE, so the first release no longer waited");
      if (verbose) $display("%t orphan_release_twice: LINK_STATUS %08h and %0d orphans logged before the second release",
                            $realtime, reported[3], logged);

      write_register(1, REG_ORPHAN_RELEASE, 32'h1);
      wait_reply(reply, 200us);
      #(80us);
      model.release_orphans(0);
      read_values(1, watched, settled);
      if (settled[1] != earlier[1] || settled[2] != earlier[2])
        flag($sformatf("link 0: COLLISIONS %0d and HELD_PAGES %0d 80 us after the second ORPHAN_RELEASE, %0d and %0d before the fragment and the orphans. Interface document sections 4.2 and 8: a release frees the orphans that ORPHANS counted before it",
                       settled[2], settled[1], earlier[2], earlier[1]));
    endtask

    // ==========================================================================
    // Register bus reset during an MDIO frame
    // ==========================================================================
    // The reset lands at a point of the 400 ns MDC period that moves by 50 ns
    // from one frame to the next, so some resets meet MDC high.
    task case_mdio_reset();
      logic [31:0] command;
      realtime     start;

      start_watchers();
      for (int k = 0; k < 8; k++) begin
        int port = k % 2;
        bit read = (k / 2) % 2;
        command = {2'b00, 1'(port), read, 2'b00, 5'd1, 5'd4, 16'h0DE1 + 16'(k)};
        write_register(port, REG_MDIO_COMMAND, command);
        #(2us + k * 2450ns);
        write_register(1 - port, REG_RESET_CONTROL, 32'h400);
        start = $realtime;
        wait_settings(start);
        flash.reset();
      end
      stop_watchers();

      for (int p = 0; p < PORTS; p++)
        if (mdc_runts[p] > 0)
          flag($sformatf("port %0d: %0d MDC phases below 160 ns in 8 register bus resets, first %s, shortest %0.0f ns. Interface document section 8.2 and IEEE 802.3 clause 22 ask for 160 ns high and low",
                         p, mdc_runts[p], mdc_first_runt[p], mdc_shortest[p] / 1ns));
    endtask

    // ==========================================================================
    // Frame counters across pairs of SRAM-domain resets
    // ==========================================================================
    task case_sram_reset_counters();
      logic [31:0] base = next_base();
      logic [15:0] counters[$];
      logic [31:0] earlier[$];
      logic [31:0] later[$];
      fragment     stock[$];
      fragment     during[$];
      message      item;
      realtime     start;
      int          whole [PORTS];
      int          datagrams [PORTS];
      int          lost [PORTS];
      int          frames [PORTS];
      int          seen;
      int          arrivals;
      int          aimed;

      for (int p = 0; p < PORTS; p++) begin
        counters.push_back(port_register(p, PREG_TX_FRAMES));
        counters.push_back(port_register(p, PREG_DATAGRAMS));
        counters.push_back(port_register(p, PREG_LOST_REPLIES));
      end
      for (int l = 0; l < 3; l++)
        for (int i = 0; i < 3; i++) stock.push_back(make(l, base + 4 * i + l, 1200));
      foreach (stock[i]) send(stock[i]);
      wait_stored();

      start_watchers();
      read_values(1, counters, earlier);

      for (int pair = 0; pair < 6; pair++) begin
        during.delete();
        for (int l = 0; l < 3; l++) during.push_back(make(l, base + 64 + 8 * pair + l, 300));
        foreach (during[i]) send(during[i]);
        for (int i = 0; i < 14; i++) item = get(0, stock[i % 9].link, stock[i % 9].l1id);
        for (int i = 0; i < 3; i++) item = get(1, stock[(i + pair) % 9].link, stock[(i + pair) % 9].l1id);
        if (pair > 0) item = clear(1, '{base + 64 + 8 * (pair - 1), base + 65 + 8 * (pair - 1)});
        #(8us);

        start = $realtime;
        expect_sram_reset(start, 25us);
        write_register(0, REG_RESET_CONTROL, 32'h80, 0);

        // The second write reaches the card 100 to 130 ns after a status-4
        // frame of port 0 starts, so that its reset begins as that frame ends.
        #(2500ns);
        seen = lost_starts[0].size();
        while (lost_starts[0].size() == seen && $realtime - start < 8us) #(8ns);
        if (lost_starts[0].size() > seen) begin
          realtime aim = lost_starts[0][seen] + 2 * LOST_FRAME_PERIOD + (100ns + pair * 6ns) - WRITE_FRAME;
          if (aim > $realtime) #(aim - $realtime);
          aimed++;
        end
        arrivals = rx_frame_ends[1].size();
        expect_sram_reset(start, 25us);
        write_register(1, REG_RESET_CONTROL, 32'h80, 0);
        while (rx_frame_ends[1].size() == arrivals) #(8ns);
        if (verbose && lost_starts[0].size() > seen)
          $display("%t sram_reset_counters: second write at the pins %0.0f ns after the start of status-4 frame %0.3f us",
                   $realtime, (rx_frame_ends[1][arrivals] - lost_starts[0][seen] - 2 * LOST_FRAME_PERIOD) / 1ns,
                   (lost_starts[0][seen] + 2 * LOST_FRAME_PERIOD) / 1us);
        #(start + 40us - 8us - $realtime);
        for (int p = 0; p < PORTS; p++) begin
          frame_cut_allowed[p] = 0;
          lost_end[p] = $realtime;
        end
      end
      if (aimed == 0) flag("no status-4 frame left port 0 after the first reset of any pair");
      wait_all_replies();
      wait_stored();
      model.loose_end = -1.0;
      #(5us);

      whole = pin_whole;
      datagrams = pin_datagrams;
      lost = pin_lost;
      frames = pin_frames;
      read_values(1, counters, later);
      stop_watchers();
      for (int p = 0; p < PORTS; p++) begin
        logic [31:0] tx_rise = later[3 * p] - earlier[3 * p];
        logic [31:0] datagram_rise = later[3 * p + 1] - earlier[3 * p + 1];
        logic [31:0] lost_rise = later[3 * p + 2] - earlier[3 * p + 2];
        if (verbose)
          $display("%t sram_reset_counters: port %0d frames %0d, whole %0d, datagrams %0d, status 4 %0d, counters %0d %0d %0d",
                   $realtime, p, frames[p], whole[p], datagrams[p], lost[p], tx_rise, datagram_rise, lost_rise);
        if (tx_rise != 32'(whole[p]) || datagram_rise != 32'(datagrams[p]) || lost_rise != 32'(lost[p]))
          flag($sformatf("port %0d: TX_FRAMES rose by %0d, DATAGRAMS by %0d and LOST_REPLIES by %0d, while %0d whole frames, %0d datagrams and %0d status-4 replies left with a good FCS (%0d frames in all). MAC specification sections 8.5 and 8.10: every frame that leaves whole is counted",
                         p, tx_rise, datagram_rise, lost_rise, whole[p], datagrams[p], lost[p], frames[p]));
      end
      clear_everything();
    endtask

    // ==========================================================================
    // Case selection
    // ==========================================================================
    task run_reset_case(string name, output bit known);
      known = 1;
      case (name)
        "core_reset_twice":     case_core_reset_twice();
        "orphan_release_twice": case_orphan_release_twice();
        "mdio_reset":           case_mdio_reset();
        "sram_reset_counters":  case_sram_reset_counters();
        default: known = 0;
      endcase
    endtask
