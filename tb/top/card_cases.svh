// ============================================================================
// card_cases.svh : top-level test cases of card_tb
// ============================================================================

    logic [31:0] id_base = 32'h0100_0000;

    function logic [31:0] next_base();
      id_base += 32'h0011_0200;
      return id_base;
    endfunction

    function int random_length(int low, int high);
      return low + int'($urandom() % (high - low + 1));
    endfunction

    // fragments that cannot be inserted until the case releases them
    function void block_inserts(fragment items[$]);
      foreach (items[i]) items[i].t_certain = 1.0e18;
      foreach (items[i]) items[i].hold = HOLD_MAYBE;
    endfunction

    function void release_inserts(fragment items[$]);
      foreach (items[i]) begin
        items[i].hold = HOLD_PENDING;
        items[i].t_close = $realtime;
      end
    endfunction

    task get_every(fragment items[$], int port = -1);
      message item;
      foreach (items[i])
        if (items[i].has_id) item = get(port >= 0 ? port : i % 2, items[i].link, items[i].l1id);
    endtask

    // ==========================================================================
    // Normal operation
    // ==========================================================================
    task case_smoke();
      logic [31:0] base = next_base();
      logic [31:0] earlier [LINKS];
      logic [31:0] value;
      logic [31:0] ids[$];
      fragment     sent[$];
      message      item;

      read_register(0, REG_CARD_ID, value);
      if (value != CARD_ID) flag($sformatf("CARD_ID reads %08h", value));
      for (int l = 0; l < LINKS; l++) read_register(l % 2, link_register(l, LREG_FRAGMENTS), earlier[l]);

      for (int l = 0; l < LINKS; l++) begin
        sent.push_back(make(l, base + l, 20 + 10 * l));
        sent.push_back(make(l, base + 100, 40 + l));
      end
      foreach (sent[i]) send(sent[i]);
      if (verbose) $display("%t smoke: fragments queued", $realtime);
      wait_stored();
      if (verbose) $display("%t smoke: fragments stored", $realtime);

      get_every(sent);
      get_every(sent, 1);
      item = get(0, 255, base + 100);
      item = get(1, 255, base + 100);
      item = get(0, 2, base + 999);
      wait_all_replies();

      for (int l = 0; l < LINKS; l++) begin
        read_register(l % 2, link_register(l, LREG_FRAGMENTS), value);
        if (value - earlier[l] != 2) flag($sformatf("link %0d FRAGMENTS rose by %0d, 2 stored", l, value - earlier[l]));
      end

      for (int l = 0; l < LINKS; l++) ids.push_back(base + l);
      ids.push_back(base + 100);
      ids.push_back(base + 999);
      item = clear(0, ids);
      wait_reply(item);
      item = get(1, 0, base);
      item = get(1, 255, base + 100);
      wait_all_replies();

      for (int l = 0; l < LINKS; l++) begin
        read_register(0, link_register(l, LREG_HELD_PAGES), value);
        #(5us);
        if (model.certain_quiet(l) && value != model.held_pages(l))
          flag($sformatf("link %0d HELD_PAGES %0d, expected %0d", l, value, model.held_pages(l)));
      end
    endtask

    task case_six_links();
      logic [31:0] base = next_base();
      fragment     sent[$];
      message      item;
      for (int i = 0; i < 5; i++)
        for (int l = 0; l < LINKS; l++) begin
          sent.push_back(make(l, base + i, random_length(12, 700)));
          sent.push_back(make(l, base + 64 + 8 * l + i, random_length(12, 300)));
        end
      foreach (sent[i]) send(sent[i]);
      wait_stored();
      get_every(sent);
      for (int i = 0; i < 5; i++) item = get(i % 2, 255, base + i);
      item = get(0, 255, base + 64);
      wait_all_replies();
      clear_everything();
    endtask

    task case_clear_group();
      logic [31:0] base = next_base();
      logic [31:0] ids[$];
      fragment     sent[$];
      message      item;
      for (int i = 0; i < 90; i++)
        for (int l = 0; l < LINKS; l++) sent.push_back(make(l, base + i, random_length(12, 40)));
      for (int i = 90; i < 100; i++) sent.push_back(make(3, base + i, 24));
      foreach (sent[i]) send(sent[i]);
      wait_stored();
      for (int i = 0; i < 100; i++) ids.push_back(base + i);
      for (int i = 0; i < 8; i++) ids.push_back(base + 1000 + i);
      item = clear(0, ids);
      wait_reply(item);
      for (int i = 0; i < 100; i += 17) item = get(1, i % LINKS, base + i);
      item = get(0, 3, base + 95);
      wait_all_replies();
    endtask

    task case_shared_key();
      logic [31:0] base = next_base();
      logic [31:0] x = {base[31:12], 12'h123};
      logic [31:0] y = x + 32'h1000;
      logic [31:0] z = x + 32'h2000;
      logic [31:0] ids[$];
      fragment     sent[$];
      message      item;
      sent.push_back(make(4, x, 60));
      sent.push_back(make(4, y, 61));
      sent.push_back(make(5, y, 62));
      sent.push_back(make(5, x, 63));
      foreach (sent[i]) send(sent[i]);
      wait_stored();
      for (int p = 0; p < PORTS; p++)
        for (int l = 4; l < 6; l++) begin
          item = get(p, l, x);
          item = get(p, l, y);
          item = get(p, l, z);
        end
      item = get(0, 255, y);
      wait_all_replies();

      ids.push_back(x);
      item = clear(1, ids);
      wait_reply(item);
      item = get(0, 4, y);
      item = get(0, 4, x);
      item = get(1, 5, y);
      wait_all_replies();

      // the key's primary entry is free again
      send(make(4, x, 64));
      wait_stored();
      item = get(0, 4, x);
      item = get(1, 4, y);
      wait_all_replies();
      clear_everything();
    endtask

    task case_faults();
      logic [31:0] base = next_base();
      fragment     sent[$];
      logic [31:0] crc_before [LINKS];
      logic [31:0] value;
      for (int l = 0; l < LINKS; l++) read_register(0, link_register(l, LREG_CRC_ERRORS), crc_before[l]);
      for (int l = 0; l < LINKS; l++) begin
        sent.push_back(make(l, base + 16 * l + 0, 80, FAULT_BAD_CRC));
        sent.push_back(make(l, base + 16 * l + 1, 80, FAULT_OVERRUN));
        sent.push_back(make(l, base + 16 * l + 2, 80, FAULT_MISSING_TRAILER));
        sent.push_back(make(l, base + 16 * l + 3, 80, FAULT_HEADER_ERROR));
        sent.push_back(make(l, base + 16 * l + 4, 80, FAULT_LENGTH_MISMATCH));
        sent.push_back(make(l, base + 16 * l + 5, 80, FAULT_NO_EOF));
        sent.push_back(make(l, base + 16 * l + 6, 80));
        sent.push_back(make(l, base + 16 * l + 7, 80, FAULT_INVALID_SYNC, 30));
        sent.push_back(make(l, base + 16 * l + 8, 80));
        sent.push_back(make(l, base + 16 * l + 9, 2100, FAULT_OVERRUN));
        sent.push_back(make(l, base + 16 * l + 10, 30));
      end
      foreach (sent[i]) send(sent[i]);
      wait_stored();
      get_every(sent);
      wait_all_replies();
      for (int l = 0; l < LINKS; l++) begin
        read_register(0, link_register(l, LREG_CRC_ERRORS), value);
        if (value - crc_before[l] != 1) flag($sformatf("link %0d CRC_ERRORS rose by %0d, one sent", l, value - crc_before[l]));
      end
      clear_everything();
    endtask

    task case_bad_message();
      message item;
      logic [31:0] ids[$];
      item = new_message(0, MSG_BAD, 8'd7, SRV_GET);
      item.words.push_back(32'h1);
      post(item);
      item = new_message(1, MSG_BAD, 8'd0, SRV_CLEAR);
      item.words.push_back(32'h0);
      post(item);
      item = new_message(0, MSG_BAD, 8'd0, SRV_CLEAR);
      item.words.push_back(32'd300);
      for (int i = 0; i < 300; i++) item.words.push_back(32'h10 + i);
      post(item);
      item = new_message(1, MSG_BAD, 8'd1, SRV_GET);
      item.words.push_back(32'h1);
      item.words.push_back(32'h2);
      post(item);
      item = new_message(0, MSG_BAD, 8'd1, 8'h05);
      item.words.push_back(32'h1);
      post(item);
      item = new_message(1, MSG_BAD, 8'd0, SRV_CLEAR);
      item.words.push_back(32'd3);
      item.words.push_back(32'h1);
      post(item);
      wait_all_replies();
      ids.push_back(32'h0BAD_0001);
      item = clear(0, ids);
      wait_all_replies();
    endtask

    // ==========================================================================
    // Review findings
    // ==========================================================================
    // R1: requests within a microsecond of EOF while the SRAM is loaded
    task case_eof_race();
      logic [31:0] base = next_base();
      fragment     sent[$];
      int          seen [LINKS];
      message      item;

      // Every page of links 0 and 1 holds a previous occupant with good
      // parity, so a read earlier the write lands returns plausible data.
      for (int address = 0; address < (1 << 20); address++)
        sram_poke(0, address, {12'hBAD, 20'(address)});

      for (int i = 0; i < 5; i++)
        for (int l = 0; l < 2; l++) sent.push_back(make(l, base + i, 1000 + 40 * i));
      for (int i = 0; i < 4; i++) sent.push_back(make(2 + i % 4, base + 100 + i, 600));
      foreach (sent[i]) send(sent[i]);
      for (int l = 0; l < LINKS; l++) seen[l] = model.fragments[l].size();

      while (!links_idle()) begin
        #(200ns);
        for (int l = 0; l < 2; l++)
          while (seen[l] < model.fragments[l].size()) begin
            fragment done = model.fragments[l][seen[l]];
            seen[l]++;
            if ($realtime - done.t_close < 1us) item = get(seen[l] % 2, l, done.l1id);
            if (seen[l] > 2) item = get((seen[l] + 1) % 2, 255, base + seen[l] - 2);
          end
      end
      wait_stored();
      get_every(sent);
      wait_all_replies();
      clear_everything();
    endtask

    // R9: operations on one key one, two and three cycles apart
    task case_key_ops();
      logic [31:0] base = next_base();
      logic [31:0] x = {base[31:12], 12'h456};
      logic [31:0] y = x + 32'h1000;
      logic [31:0] w = x + 1;
      logic [31:0] v = x + 2;
      logic [31:0] ids[$];
      fragment     sent[$];
      message      item;

      for (int gap = 1; gap <= 3; gap++) begin
        sent.delete();
        for (int l = 0; l < LINKS; l++) begin
          sent.push_back(make(l, x, 30 + gap));
          if (gap == 1) sent.push_back(make(l, y, 31));
          sent.push_back(make(l, w, 32));
          sent.push_back(make(l, v, 33));
        end
        foreach (sent[i]) send(sent[i]);
        wait_stored();
        ids.delete();
        ids.push_back(x);
        if (gap >= 2) ids.push_back(w);
        if (gap >= 3) ids.push_back(v);
        ids.push_back(x);
        item = clear(gap % 2, ids);
        item = get(0, 255, y);
        item = get(1, 255, y);
        item = get(0, 255, x);
        wait_all_replies();
      end

      // insert, lookup and clear of one ID close together
      sent.delete();
      for (int l = 0; l < LINKS; l++) sent.push_back(make(l, x + 32'h5000, 200));
      foreach (sent[i]) send(sent[i]);
      while (!links_idle()) #(100ns);
      item = get(0, 255, x + 32'h5000);
      ids.delete();
      ids.push_back(x + 32'h5000);
      item = clear(1, ids);
      item = get(0, 255, x + 32'h5000);
      wait_all_replies();
      #(model.settle);
      clear_everything();
    endtask

    // R10: CRC values equal to every control block payload
    task case_crc_control();
      logic [31:0] base = next_base();
      fragment     sent[$];
      logic [31:0] earlier [LINKS];
      logic [31:0] value;
      for (int l = 0; l < LINKS; l++) read_register(1, link_register(l, LREG_CRC_ERRORS), earlier[l]);
      for (int l = 0; l < LINKS; l++) begin
        sent.push_back(make(l, base + 4 * l, 40 + l, FAULT_CRC_IDLE));
        sent.push_back(make(l, base + 4 * l + 1, 41 + l, FAULT_CRC_TRAIN));
        sent.push_back(make(l, base + 4 * l + 2, 42 + l, FAULT_CRC_BOF));
        sent.push_back(make(l, base + 4 * l + 3, 43 + l, FAULT_CRC_EOF));
      end
      foreach (sent[i]) send(sent[i]);
      wait_stored();
      get_every(sent);
      wait_all_replies();
      for (int l = 0; l < LINKS; l++) begin
        read_register(1, link_register(l, LREG_CRC_ERRORS), value);
        if (value != earlier[l]) flag($sformatf("link %0d CRC_ERRORS rose on forced CRCs", l));
      end
      clear_everything();
    endtask

    // R8: write-to-read switches on a busy SRAM
    task case_sram_turnaround();
      logic [31:0] base = next_base();
      fragment     sent[$];
      fragment     early[$];
      message      item;
      longint      switches = sram_write_to_read[1];
      for (int l = 2; l < 4; l++) early.push_back(make(l, base + l, 700));
      foreach (early[i]) send(early[i]);
      wait_stored();
      for (int i = 0; i < 8; i++)
        for (int l = 2; l < 4; l++) sent.push_back(make(l, base + 16 + i, random_length(100, 800)));
      foreach (sent[i]) send(sent[i]);
      while (!links_idle()) begin
        item = get(0, 2, base + 2);
        item = get(1, 3, base + 3);
        #(15us);
      end
      wait_stored();
      get_every(sent);
      wait_all_replies();
      if (sram_write_to_read[1] == switches) flag("no write-to-read switch seen on SRAM 1");
      clear_everything();
    endtask

    // R3: one key reaching 15 collisions
    task case_collision_key();
      logic [31:0] base = next_base();
      logic [31:0] key = {base[31:12], 12'h789};
      logic [31:0] ids[$];
      fragment     sent[$];
      fragment     waiting[$];
      fragment     other[$];
      message      item;
      realtime     xoff_before = link_xoff_time[1];

      for (int i = 0; i < 16; i++) sent.push_back(make(1, key + 32'h1000 * i, 20));
      foreach (sent[i]) send(sent[i]);
      wait_stored();
      waiting.push_back(make(1, key + 32'h10000, 20));
      waiting.push_back(make(1, base + 1, 1200));
      waiting.push_back(make(1, base + 2, 1200));
      foreach (waiting[i]) send(waiting[i]);
      for (int i = 0; i < 4; i++) other.push_back(make(2, base + 10 + i, 500));
      foreach (other[i]) send(other[i]);
      #(60us);
      while (link_closed[1].size() > 0 || model.fragments[1].size() == 0) #(1us);
      block_inserts(waiting);
      #(40us);
      get_every(sent);
      get_every(other);
      item = get(0, 1, key + 32'h10000);
      wait_all_replies();
      if (link_state[1] != 1 && link_xoff_time[1] == xoff_before) flag("link 1 not in XOFF with a full key");

      ids.push_back(key + 32'h1000);
      item = clear(1, ids);
      wait_reply(item);
      release_inserts(waiting);
      wait_stored();
      get_every(waiting);
      wait_all_replies();
      clear_everything();
    endtask

    // R3: a lost clear group filling the collision store
    task case_collision_store();
      logic [31:0] base = next_base();
      logic [31:0] ids[$];
      logic [31:0] value;
      fragment     sent[$];
      fragment     waiting[$];
      message      item;
      for (int k = 0; k < 40; k++) sent.push_back(make(0, base + k, 12));
      for (int j = 1; j <= 13; j++)
        for (int k = 0; k < 40; k++) begin
          fragment frag = make(0, base + k + 32'h1000 * j, 12);
          if (sent.size() < 40 + 512) sent.push_back(frag);
          else waiting.push_back(frag);
        end
      foreach (sent[i]) send(sent[i]);
      wait_stored();
      foreach (waiting[i]) send(waiting[i]);
      #(30us);
      block_inserts(waiting);
      read_register(0, link_register(0, LREG_COLLISIONS), value);
      if (value != 512) flag($sformatf("COLLISIONS reads %0d with a full store", value));
      item = get(1, 0, base + 5 + 32'h1000 * 7);
      item = get(1, 0, waiting[0].l1id);
      wait_all_replies();
      for (int k = 0; k < 20; k++) ids.push_back(base + k + 32'h1000);
      item = clear(0, ids);
      wait_reply(item, 2 * clear_bound(ids.size()) + 50us);
      release_inserts(waiting);
      wait_stored();
      get_every(waiting);
      wait_all_replies();
      clear_everything();
      $display("%t store_full: slowest clear %0.1f us after its wire time", $realtime, clear_worst / 1us);
    endtask

    // R7: clock loss with a full receive FIFO
    task case_clock_loss();
      logic [31:0] base = next_base();
      logic [31:0] key = {base[31:12], 12'hABC};
      logic [31:0] ids[$];
      fragment     sent[$];
      fragment     queued[$];
      fragment     cut;
      message      item;

      // a key at 15 collisions stalls the input handler
      for (int i = 0; i < 16; i++) sent.push_back(make(0, key + 32'h1000 * i, 16));
      foreach (sent[i]) send(sent[i]);
      wait_stored();
      queued.push_back(make(0, key + 32'h20000, 16));
      queued.push_back(make(0, base + 1, 200));
      queued.push_back(make(0, base + 2, 200));
      queued.push_back(make(0, base + 3, 200));
      foreach (queued[i]) send(queued[i]);
      cut = make(0, base + 4, 1500);
      send(cut);

      // The clock stops 2 us into the long fragment, or after XOFF if the
      // stall stops the source first.
      while (cut.t_bof == 0 && link_state[0] != 1) #(100ns);
      #(2us);
      link_stop_ns[0] = 30000;
      #(5us);
      block_inserts(queued);

      ids.push_back(key + 32'h1000);
      item = clear(1, ids);
      wait_reply(item);
      release_inserts(queued);
      #(40us);
      wait_links_ready();
      while (link_closed[0].size() > 0) #(1us);

      // Words in the receiver when the clock stopped are lost. A fragment
      // finished before the stop is stored normally.
      if (verbose) $display("%t clock_loss: long fragment %s at the clock stop", $realtime,
                            cut.aborted ? "open" : "not open");
      if (cut.aborted) begin
        cut.min_words = 0;
        cut.status_required = FS_LINK_ERROR;
        cut.status_allowed = FS_MISSING;
      end
      wait_stored();
      get_every(queued);
      item = get(0, 0, cut.l1id);
      wait_all_replies();
      clear_everything();
    endtask

    // R11: both ports read one SRAM while its links run at line rate
    task case_dual_read();
      logic [31:0] base = next_base();
      fragment     early[$];
      fragment     sent[$];
      message      item;
      for (int i = 0; i < 2; i++)
        for (int l = 0; l < 2; l++) early.push_back(make(l, base + i, 1200));
      foreach (early[i]) send(early[i]);
      wait_stored();
      for (int i = 0; i < 5; i++)
        for (int l = 0; l < 2; l++) sent.push_back(make(l, base + 16 + i, 1000));
      foreach (sent[i]) send(sent[i]);
      while (!links_idle()) begin
        for (int i = 0; i < 2; i++) begin
          item = get(0, 0, base + i);
          item = get(1, 1, base + i);
        end
        #(40us);
      end
      wait_stored();
      get_every(sent);
      wait_all_replies();
      clear_everything();
    endtask

    // the 17th outstanding request of one port
    task case_outstanding();
      logic [31:0] base = next_base();
      fragment     sent[$];
      message      requests[$];
      message      item;
      int          busy_before = busy_replies;
      for (int i = 0; i < 4; i++) sent.push_back(make(3, base + i, 700));
      foreach (sent[i]) send(sent[i]);
      wait_stored();
      wait_all_replies();
      for (int i = 0; i < 20; i++) requests.push_back(get(0, 3, base + i % 4));
      wait_all_replies();
      if (requests[16].status != ST_BUSY) flag("17th outstanding request not answered busy");
      for (int i = 0; i < 16; i++)
        if (requests[i].status != ST_DONE) flag($sformatf("request %0d of 16 not served", i + 1));
      if (busy_replies == busy_before) flag("no busy reply");
      clear_everything();
    endtask

    // drifting clocks pushed to the limits of the source figure
    task case_drift();
      logic [31:0] base = next_base();
      fragment     sent[$];
      for (int l = 0; l < LINKS; l++) link_ppm_target[l] = (l % 2 == 0) ? 100.0 : -100.0;
      for (int i = 0; i < 12; i++)
        for (int l = 0; l < LINKS; l++) sent.push_back(make(l, base + i, random_length(12, 600)));
      foreach (sent[i]) send(sent[i]);
      wait_stored();
      get_every(sent);
      wait_all_replies();
      for (int l = 0; l < LINKS; l++) link_ppm_target[l] = 0.0;
      clear_everything();
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================
    // link reset alone in the middle of a fragment
    task case_reset_link();
      logic [31:0] base = next_base();
      fragment     long_one;
      fragment     first_after;
      fragment     others[$];
      long_one = make(2, base, 1500);
      send(long_one);
      for (int l = 0; l < LINKS; l++)
        if (l != 2)
          for (int i = 0; i < 4; i++) others.push_back(make(l, base + 10 + i, 600));
      foreach (others[i]) send(others[i]);
      #(15us);
      write_register(0, REG_RESET_CONTROL, 32'h4);
      long_one.min_words = 0;
      long_one.status_required = FS_LINK_ERROR;
      long_one.status_allowed = FS_MISSING;
      first_after = make(2, base + 1, 100);
      send(first_after);
      #(5us);
      wait_links_ready();
      wait_stored();
      long_one.min_words = 0;
      long_one.status_required = FS_LINK_ERROR;
      long_one.status_allowed = FS_MISSING;
      get_every(others);
      begin
        message item = get(0, 2, base);
        item = get(1, 2, base + 1);
      end
      wait_all_replies();
      clear_everything();
    endtask

    // core reset alone with traffic and queued requests
    task case_reset_core();
      logic [31:0] base = next_base();
      logic [31:0] lost_before [PORTS];
      int          seen_before [PORTS];
      fragment     before_reset[$];
      fragment     during[$];
      fragment     after_reset[$];
      message      item;
      realtime     start;
      realtime     finish;

      for (int l = 0; l < LINKS; l++) before_reset.push_back(make(l, base + l, 300));
      foreach (before_reset[i]) send(before_reset[i]);
      wait_stored();
      lost_counts(lost_before, seen_before);
      for (int i = 0; i < 6; i++)
        for (int l = 0; l < LINKS; l++) during.push_back(make(l, base + 32 + 8 * i + l, 400));
      foreach (during[i]) send(during[i]);
      #(10us);

      start = $realtime;
      not_ready_start = start - 2us;
      not_ready_end = -1.0;
      for (int l = 0; l < LINKS; l++) foreach (model.fragments[l][i])
        if (model.fragments[l][i].hold != HOLD_FREED) model.fragments[l][i].hold = HOLD_MAYBE;
      model.loose_start = start - 2us;
      model.loose_end = 1.0e18;
      write_register(1, REG_RESET_CONTROL, 32'h40, 0);

      // requests through the sweep, the first ones after it included
      for (int i = 0; i < 120 && (i < 10 || !links_ready()); i++) begin
        item = get(0, i % LINKS, base + i % LINKS);
        #(1us);
      end
      finish = $realtime;
      not_ready_end = finish + 3us;
      for (int i = 0; i < 6; i++) begin
        item = get(i % 2, i, base + i);
        #(500ns);
      end
      wait_all_replies();
      if (not_ready_replies == 0) flag("no not-ready reply during the sweep");
      model.loose_end = finish + 5us;
      wait_stored();
      model.core_reset(start, finish);
      not_ready_start = -1.0;

      for (int l = 0; l < LINKS; l++) after_reset.push_back(make(l, base + 100 + l, 250));
      foreach (after_reset[i]) send(after_reset[i]);
      wait_stored();
      get_every(after_reset);
      get_every(before_reset);
      wait_all_replies();
      check_lost_counts(lost_before, seen_before);
      clear_everything();
    endtask

    // SRAM reset alone with replies in flight and clears pending
    task case_reset_sram();
      logic [31:0] base = next_base();
      logic [31:0] lost_before [PORTS];
      int          seen_before [PORTS];
      fragment     stored[$];
      fragment     during[$];
      fragment     after_reset[$];
      logic [31:0] ids[$];
      message      item;
      realtime     start;

      for (int l = 0; l < LINKS; l++)
        for (int i = 0; i < 3; i++) stored.push_back(make(l, base + i, 600));
      foreach (stored[i]) send(stored[i]);
      wait_stored();
      lost_counts(lost_before, seen_before);
      for (int i = 0; i < 3; i++)
        for (int l = 0; l < LINKS; l++) during.push_back(make(l, base + 16 + i, 500));
      foreach (during[i]) send(during[i]);
      item = get(0, 255, base);
      item = get(1, 255, base + 1);
      ids.push_back(base + 2);
      item = clear(1, ids);
      #(20us);

      start = $realtime;
      foreach (messages[i])
        if (!messages[i].answered) begin
          messages[i].may_be_cut = 1;
          if (messages[i].kind == MSG_REG_READ || messages[i].kind == MSG_REG_WRITE)
            messages[i].may_be_lost = 1;
        end
      for (int p = 0; p < PORTS; p++) begin
        lost_start[p] = start - 1us;
        lost_end[p] = start + 5us;
      end
      for (int l = 0; l < LINKS; l++) foreach (model.fragments[l][i]) begin
        fragment frag = model.fragments[l][i];
        if (frag.t_close > start - model.settle && frag.hold != HOLD_FREED) begin
          frag.status_allowed |= FS_WRITE_LOST | FS_PARITY;
          frag.hold = HOLD_MAYBE;
        end
      end
      model.loose_start = start - model.settle;
      model.loose_end = start + 5us;
      for (int p = 0; p < PORTS; p++) frame_cut_allowed[p] = 1;
      write_register(1, REG_RESET_CONTROL, 32'h80, 0);
      #(20us);
      for (int p = 0; p < PORTS; p++) frame_cut_allowed[p] = 0;
      for (int p = 0; p < PORTS; p++) lost_end[p] = $realtime;
      wait_all_replies();
      wait_stored();
      model.loose_end = -1.0;

      // written count starts again from zero
      for (int l = 0; l < LINKS; l++) after_reset.push_back(make(l, base + 100 + l, 300));
      foreach (after_reset[i]) send(after_reset[i]);
      wait_stored();
      get_every(after_reset);
      get_every(stored);
      get_every(during);
      wait_all_replies();
      check_lost_counts(lost_before, seen_before);
      clear_everything();
    endtask

    // receive-domain reset of port 0 with frames arriving
    task case_reset_rx();
      logic [31:0] base = next_base();
      fragment     sent[$];
      message      item;
      bit          ok;
      for (int l = 0; l < LINKS; l++) sent.push_back(make(l, base + l, 100));
      foreach (sent[i]) send(sent[i]);
      wait_stored();
      lost_start[0] = $realtime;
      lost_end[0] = -1.0;
      frames_dropped[0] = 1;
      write_register(1, REG_RESET_CONTROL, 32'h100, 0);
      for (int i = 0; i < 20; i++) begin
        item = get(0, i % LINKS, base + i % LINKS);
        #(1us);
      end
      lost_end[0] = $realtime;
      #(10us);
      frames_dropped[0] = 0;
      get_every(sent, 0);
      wait_all_replies();
      arp_resolve(0, ok);
      icmp_echo(0, ok);
      clear_everything();
    endtask

    // written count after a reset of the SRAM or core domain alone
    task case_written_count();
      logic [31:0] base = next_base();
      fragment     sent[$];
      for (int step = 0; step < 2; step++) begin
        for (int p = 0; p < PORTS; p++) begin
          frame_cut_allowed[p] = step == 0;
          lost_start[p] = step == 0 ? $realtime - 1us : -1.0;
          lost_end[p] = step == 0 ? $realtime + 20us : -1.0;
        end
        write_register(1, REG_RESET_CONTROL, step == 0 ? 32'h80 : 32'h40, step == 0 ? 0 : 1);
        #(10us);
        for (int p = 0; p < PORTS; p++) frame_cut_allowed[p] = 0;
        if (step == 1) begin
          #(60us);
          model.core_reset($realtime - 70us, $realtime);
        end
        wait_links_ready();
        sent.delete();
        for (int l = 0; l < LINKS; l++) sent.push_back(make(l, base + 8 * step + l, 150));
        foreach (sent[i]) send(sent[i]);
        wait_stored();
        get_every(sent);
        wait_all_replies();
      end
      clear_everything();
    endtask

    // core reset during a long six-link reply
    task case_core_reset_reply();
      logic [31:0] base = next_base();
      fragment     sent[$];
      message      long_reply;
      message      item;
      for (int l = 0; l < LINKS; l++) sent.push_back(make(l, base, 1000));
      foreach (sent[i]) send(sent[i]);
      wait_stored();
      long_reply = get(0, 255, base);
      long_reply.may_be_cut = 1;
      while (long_reply.datagrams < 3 && !long_reply.answered) #(1us);
      not_ready_start = $realtime;
      not_ready_end = -1.0;
      for (int l = 0; l < LINKS; l++) foreach (model.fragments[l][i])
        if (model.fragments[l][i].hold != HOLD_FREED) model.fragments[l][i].hold = HOLD_MAYBE;
      write_register(1, REG_RESET_CONTROL, 32'h40, 0);
      #(10us);
      wait_links_ready();
      not_ready_end = $realtime + 2us;
      #(5us);
      model.core_reset(not_ready_start, $realtime);
      not_ready_start = -1.0;
      sent.delete();
      for (int l = 0; l < LINKS; l++) sent.push_back(make(l, base + 1, 500));
      foreach (sent[i]) send(sent[i]);
      wait_stored();
      item = get(0, 255, base + 1);
      item = get(1, 255, base);
      wait_all_replies();
      clear_everything();
    endtask

    // ==========================================================================
    // Second review
    // ==========================================================================
    // fragment cut earlier its level-1 ID
    task case_orphan();
      logic [31:0] base = next_base();
      logic [31:0] orphans_before;
      logic [31:0] pages_before;
      logic [31:0] value;
      fragment     cut;
      message      item;
      read_register(0, link_register(1, LREG_ORPHANS), orphans_before);
      read_register(0, link_register(1, LREG_HELD_PAGES), pages_before);
      cut = make(1, base, 40, FAULT_CLOCK_STOP, 3);
      cut.stop_ns = 5000;
      send(cut);
      #(10us);
      wait_links_ready();
      #(10us);
      read_register(0, link_register(1, LREG_ORPHANS), value);
      if (value != orphans_before + 1) flag($sformatf("ORPHANS %0d, expected %0d", value, orphans_before + 1));
      read_register(0, link_register(1, LREG_HELD_PAGES), value);
      if (value != pages_before + 1) flag($sformatf("HELD_PAGES %0d with an orphan, expected %0d", value, pages_before + 1));
      item = get(1, 1, base);
      wait_all_replies();
      write_register(0, REG_ORPHAN_RELEASE, 32'h2);
      #(10us);
      model.release_orphans(1);
      read_register(0, link_register(1, LREG_HELD_PAGES), value);
      if (value != pages_before) flag($sformatf("HELD_PAGES %0d after ORPHAN_RELEASE, expected %0d", value, pages_before));
    endtask

    // block lock from every starting bit phase
    task case_block_lock();
      logic [31:0] base = next_base();
      fragment     sent[$];
      for (int round = 0; round < 2; round++) begin
        for (int l = 0; l < LINKS; l++) begin
          link_padding_bits[l] = ((round * 6 + l) * 3) % 34;
          link_stop_ns[l] = 3000;
        end
        #(10us);
        wait_links_ready();
        sent.delete();
        for (int l = 0; l < LINKS; l++) sent.push_back(make(l, base + 8 * round + l, 50));
        foreach (sent[i]) send(sent[i]);
        wait_stored();
        get_every(sent);
        wait_all_replies();
      end
      clear_everything();
    endtask

    // ==========================================================================
    // Rate runs
    // ==========================================================================
    localparam int PREG_NOT_FOUND = 'h05;

    function logic [15:0] port_register(int port, int offset);
      return REG_PORT_BASE + 16'(32 * port + offset);
    endfunction

    // link and port counters in one register read
    task read_rate_registers(output int free_pages [LINKS], output int fragments [LINKS],
                             output int xoff_cycles [LINKS], output int held_pages [LINKS],
                             output int not_found [PORTS]);
      logic [15:0] addresses[$];
      message      item;
      for (int l = 0; l < LINKS; l++) begin
        addresses.push_back(link_register(l, LREG_STATUS));
        addresses.push_back(link_register(l, LREG_FRAGMENTS));
        addresses.push_back(link_register(l, LREG_XOFF_CYCLES));
        addresses.push_back(link_register(l, LREG_HELD_PAGES));
      end
      for (int p = 0; p < PORTS; p++) addresses.push_back(port_register(p, PREG_NOT_FOUND));
      item = register_read(0, addresses);
      wait_reply(item);
      if (item.read_values.size() != addresses.size()) begin
        flag($sformatf("rate registers: %0d of %0d values", item.read_values.size(), addresses.size()));
        while (item.read_values.size() < addresses.size()) item.read_values.push_back(32'hFFFF_FFFF);
      end
      for (int l = 0; l < LINKS; l++) begin
        free_pages[l]  = int'(item.read_values[4 * l][26:16]);
        fragments[l]   = int'(item.read_values[4 * l + 1]);
        xoff_cycles[l] = int'(item.read_values[4 * l + 2]);
        held_pages[l]  = int'(item.read_values[4 * l + 3]);
      end
      for (int p = 0; p < PORTS; p++) not_found[p] = int'(item.read_values[4 * LINKS + p]);
    endtask

    // A trigger is refused while any source still queues an unsent fragment,
    // as a front end with a two-fragment derandomizer raises busy.
    function bit sources_waiting();
      for (int l = 0; l < LINKS; l++)
        if (link_queue[l].size() > 0) return 1;
      return 0;
    endfunction

    // state of the running rate case, shared with its request threads
    logic [31:0] rate_base;
    logic [31:0] rate_next_id;
    realtime     rate_due [logic [31:0]];
    fragment     rate_issued[$];

    // every fragment of the ID stored and certain in the model
    function bit all_held(logic [31:0] id);
      int first = LINKS * int'(id - rate_base);
      for (int l = 0; l < LINKS; l++) begin
        fragment frag = rate_issued[first + l];
        if (frag.hold != HOLD_HELD) return 0;
      end
      return 1;
    endfunction

    // Requests name an ID whose fragments are all certain in the model and
    // whose clear is at least 100 us away. An ID that does not qualify is
    // retried up to four times before the slot counts as missed.
    task rate_requests(int port, int link, int hz, int rate_hz, int decision_us, realtime first,
                       realtime last, output int count, output int missed);
      int      youngest = 300 * rate_hz / 1000000;
      int      span = (decision_us / 2 - 100) * rate_hz / 1000000 - youngest;
      realtime next_request = first;
      message  item;
      count = 0;
      missed = 0;
      if (span < 1) span = 1;
      while (next_request < last) begin
        bit sent = 0;
        if (next_request > $realtime) #(next_request - $realtime);
        for (int attempt = 0; attempt < 4 && !sent; attempt++) begin
          logic [31:0] id = rate_next_id - youngest - ($urandom() % span);
          if (id >= rate_base && rate_due.exists(id) && rate_due[id] > $realtime + 100us && all_held(id)) begin
            item = get(port, link >= 0 ? link : int'($urandom() % LINKS), id);
            count++;
            sent = 1;
          end
        end
        if (!sent) missed++;
        next_request += 1s / hz;
      end
    endtask

    // Freed fragments are dropped from the model 1 ms after their clear was
    // answered. The model scans its lists on every poll, which would
    // otherwise grow with the length of the run.
    function void forget_freed(realtime cutoff);
      for (int l = 0; l < LINKS; l++) begin
        fragment kept[$];
        foreach (model.fragments[l][i])
          if (model.fragments[l][i].hold != HOLD_FREED || model.fragments[l][i].t_free_done >= cutoff)
            kept.push_back(model.fragments[l][i]);
        model.fragments[l] = kept;
      end
    endfunction

    // 1 kB fragments on every link at a set rate, level-2 requests on port 0,
    // event building on port 1 and clears in groups after a random decision.
    task case_rate();
      int          rate_hz = 100000;
      int          run_us = 2000;
      int          decision_us = 500;
      int          warm_us;
      int          min_rate_hz = 97500;
      int          l2_hz = 10000;
      int          eb_hz = 3000;
      int          group = 100;
      bit          expect_full = $test$plusargs("expect_full_rate");
      bit          expect_reduced = $test$plusargs("expect_reduced_rate");
      bit          expect_xoff = $test$plusargs("expect_xoff");
      logic [31:0] base = next_base();
      logic [31:0] pending[$];
      realtime     start;
      realtime     window_start;
      realtime     run_end;
      real         window_s;
      int          triggers;
      int          refused;
      int          refused_in_window;
      int          l2_count;
      int          l2_missed;
      int          eb_count;
      int          eb_missed;
      int          clear_count;
      int          cleared;
      int          busy_start;
      int          not_ready_start;
      int          sent_count       [LINKS];
      int          stored_count     [LINKS];
      int          in_window        [LINKS];
      realtime     xoff_start       [LINKS];
      realtime     xoff_time        [LINKS];
      int          free_before      [LINKS];
      int          fragments_before [LINKS];
      int          xoff_before      [LINKS];
      int          held_before      [LINKS];
      int          free_after       [LINKS];
      int          fragments_after  [LINKS];
      int          xoff_after       [LINKS];
      int          held_after       [LINKS];
      int          absent_before    [PORTS];
      int          absent_after     [PORTS];
      longint      sram_written     [SRAMS];
      longint      sram_read        [SRAMS];
      longint      sram_clocks      [SRAMS];
      longint      tx_bytes         [PORTS];
      longint      tx_frames        [PORTS];
      longint      rx_bytes         [PORTS];
      longint      rx_frames        [PORTS];
      real         slowest_hz;
      message      item;

      void'($value$plusargs("rate_hz=%d", rate_hz));
      void'($value$plusargs("run_us=%d", run_us));
      void'($value$plusargs("decision_us=%d", decision_us));
      void'($value$plusargs("min_rate_hz=%d", min_rate_hz));
      warm_us = decision_us * 3 / 2 + group * 1000000 / rate_hz;
      void'($value$plusargs("warm_us=%d", warm_us));
      if (warm_us > run_us / 2) warm_us = run_us / 2;
      if ((expect_full || expect_reduced) && run_us - warm_us < 3 * decision_us)
        flag($sformatf("rate: window of %0d us after %0d us of warm-up is under three decision times",
                       run_us - warm_us, warm_us));

      // counters before the run
      model.settle = 200us;
      read_rate_registers(free_before, fragments_before, xoff_before, held_before, absent_before);
      busy_start = busy_replies;
      not_ready_start = not_ready_replies;
      start = $realtime;
      window_start = start + warm_us * 1us;
      run_end = start + run_us * 1us;
      window_s = (run_end - window_start) / 1s;
      for (int l = 0; l < LINKS; l++) xoff_start[l] = link_xoff_time[l];
      rate_base = base;
      rate_next_id = base;
      rate_due.delete();
      rate_issued.delete();

      fork
        // triggers
        begin
          realtime next_trigger = start;
          while (next_trigger < run_end) begin
            if (next_trigger > $realtime) #(next_trigger - $realtime);
            if (sources_waiting()) begin
              refused++;
              if ($realtime >= window_start) refused_in_window++;
            end else begin
              for (int l = 0; l < LINKS; l++) begin
                fragment frag = make(l, rate_next_id, 256);
                rate_issued.push_back(frag);
                send(frag);
              end
              rate_due[rate_next_id] = $realtime + (decision_us * 0.5 + ($urandom() % (decision_us + 1))) * 1us;
              rate_next_id++;
              triggers++;
            end
            next_trigger += 1s / rate_hz;
          end
        end

        // pin counters at the start of the window
        begin
          #(window_start - $realtime);
          for (int s = 0; s < SRAMS; s++) begin
            sram_written[s] = sram_writes[s];
            sram_read[s]    = sram_reads[s];
            sram_clocks[s]  = sram_cycles[s];
          end
          for (int p = 0; p < PORTS; p++) begin
            tx_bytes[p]  = rgmii_tx_bytes[p];
            tx_frames[p] = rgmii_tx_frames[p];
            rx_bytes[p]  = rgmii_rx_bytes[p];
            rx_frames[p] = rgmii_rx_frames[p];
          end
          #(run_end - $realtime);
          for (int s = 0; s < SRAMS; s++) begin
            sram_written[s] = sram_writes[s] - sram_written[s];
            sram_read[s]    = sram_reads[s] - sram_read[s];
            sram_clocks[s]  = sram_cycles[s] - sram_clocks[s];
          end
          for (int p = 0; p < PORTS; p++) begin
            tx_bytes[p]  = rgmii_tx_bytes[p] - tx_bytes[p];
            tx_frames[p] = rgmii_tx_frames[p] - tx_frames[p];
            rx_bytes[p]  = rgmii_rx_bytes[p] - rx_bytes[p];
            rx_frames[p] = rgmii_rx_frames[p] - rx_frames[p];
          end
        end

        // level-2 requests, one link each
        rate_requests(0, -1, l2_hz * LINKS, rate_hz, decision_us, start + decision_us * 1us / 2, run_end,
                      l2_count, l2_missed);

        // event building
        rate_requests(1, 255, eb_hz, rate_hz, decision_us, start + decision_us * 1us / 2, run_end,
                      eb_count, eb_missed);

        // Clears of 100 decided IDs go on after the last trigger until every
        // source has drained, because a held source waits for freed pages.
        begin
          realtime next_forget = start + 1ms;
          while ($realtime < run_end || !links_idle()) begin
            logic [31:0] ready_ids[$];
            #(10us);
            foreach (rate_due[id]) if (rate_due[id] < $realtime) ready_ids.push_back(id);
            foreach (ready_ids[i]) begin
              rate_due.delete(ready_ids[i]);
              pending.push_back(ready_ids[i]);
            end
            // Under Verilator 5.046 the slice [n:$] of an n-element queue
            // returns its last element, so the group is taken with pop_front.
            while (pending.size() >= group) begin
              logic [31:0] ids[$];
              while (ids.size() < group) ids.push_back(pending.pop_front());
              item = clear(1, ids);
              clear_count++;
              cleared += ids.size();
            end
            if ($realtime > next_forget) begin
              forget_freed($realtime - 1ms);
              next_forget += 1ms;
            end
          end
        end
      join

      // clear what is left without waiting for its decision
      #(model.settle + 1us);
      model.update($realtime);
      foreach (rate_due[id]) pending.push_back(id);
      rate_due.delete();
      while (pending.size() > 0) begin
        logic [31:0] ids[$];
        while (pending.size() > 0 && ids.size() < group) ids.push_back(pending.pop_front());
        item = clear(1, ids);
        clear_count++;
        cleared += ids.size();
        wait_reply(item, 2ms);
      end
      wait_all_replies(10ms);
      #(20us);
      read_rate_registers(free_after, fragments_after, xoff_after, held_after, absent_after);

      // every fragment stored, counted and cleared
      foreach (rate_issued[i]) begin
        fragment frag = rate_issued[i];
        sent_count[frag.link]++;
        if (frag.closed) stored_count[frag.link]++;
        if (frag.closed && frag.t_close >= window_start && frag.t_close < run_end) in_window[frag.link]++;
      end
      for (int l = 0; l < LINKS; l++) begin
        xoff_time[l] = link_xoff_time[l] - xoff_start[l];
        if (stored_count[l] != sent_count[l])
          flag($sformatf("rate: link %0d closed %0d of %0d fragments", l, stored_count[l], sent_count[l]));
        if (fragments_after[l] - fragments_before[l] != sent_count[l])
          flag($sformatf("rate: link %0d FRAGMENTS rose by %0d for %0d sent", l,
                         fragments_after[l] - fragments_before[l], sent_count[l]));
        if (held_after[l] != held_before[l] || free_after[l] != free_before[l])
          flag($sformatf("rate: link %0d after the clears HELD_PAGES %0d, free %0d (before %0d, %0d)",
                         l, held_after[l], free_after[l], held_before[l], free_before[l]));
      end
      for (int p = 0; p < PORTS; p++)
        if (absent_after[p] != absent_before[p])
          flag($sformatf("rate: port %0d NOT_FOUND rose by %0d", p, absent_after[p] - absent_before[p]));
      if (busy_replies != busy_start || not_ready_replies != not_ready_start)
        flag($sformatf("rate: %0d busy and %0d not-ready replies", busy_replies - busy_start,
                       not_ready_replies - not_ready_start));

      // sustained rate, one fragment of slack for the window edges
      slowest_hz = 1.0e12;
      for (int l = 0; l < LINKS; l++)
        if (in_window[l] / window_s < slowest_hz) slowest_hz = in_window[l] / window_s;
      if (expect_full) begin
        for (int l = 0; l < LINKS; l++) begin
          if (xoff_time[l] != 0 || xoff_after[l] != xoff_before[l])
            flag($sformatf("rate: link %0d in XOFF for %0t at the source, XOFF_CYCLES rose by %0d",
                           l, xoff_time[l], xoff_after[l] - xoff_before[l]));
          if ((in_window[l] + 1) / window_s < rate_hz)
            flag($sformatf("rate: link %0d sustained %0.2f kHz, below %0.2f kHz", l,
                           in_window[l] / window_s / 1000.0, rate_hz / 1000.0));
        end
      end
      if (expect_reduced)
        for (int l = 0; l < LINKS; l++)
          if ((in_window[l] + 1) / window_s < min_rate_hz)
            flag($sformatf("rate: link %0d sustained %0.2f kHz, below %0.2f kHz", l,
                           in_window[l] / window_s / 1000.0, min_rate_hz / 1000.0));
      if (expect_xoff) begin
        bit seen = 0;
        for (int l = 0; l < LINKS; l++)
          if (xoff_time[l] != 0 || xoff_after[l] != xoff_before[l]) seen = 1;
        if (!seen) flag("rate: no link met XOFF");
      end

      // figures
      $display("rate: offered %0d Hz per link, decision %0d us mean, warm-up %0d us, window %0d us",
               rate_hz, decision_us, warm_us, run_us - warm_us);
      $display("rate: sustained %0.2f kHz on the slowest link, %0d triggers, %0d refused (%0d in the window)",
               slowest_hz / 1000.0, triggers, refused, refused_in_window);
      $display("rate: level-2 requests %0d (%0d slots without a qualifying ID), event requests %0d (%0d)",
               l2_count, l2_missed, eb_count, eb_missed);
      $display("rate: %0d clears naming %0d IDs", clear_count, cleared);
      for (int l = 0; l < LINKS; l++)
        $display("rate: link %0d sent %0d, in window %0d, XOFF at the source %0t, XOFF_CYCLES %0d",
                 l, sent_count[l], in_window[l], xoff_time[l], xoff_after[l] - xoff_before[l]);
      for (int s = 0; s < SRAMS; s++)
        $display("rate: sram %0d writes %0.2f M/s, reads %0.2f M/s, %0.1f %% of 125 M words/s, %0.1f %% of cycles",
                 s, sram_written[s] / window_s / 1.0e6, sram_read[s] / window_s / 1.0e6,
                 (sram_written[s] + sram_read[s]) / window_s / 1.25e6,
                 sram_clocks[s] == 0 ? 0.0 : 100.0 * (sram_written[s] + sram_read[s]) / sram_clocks[s]);
      for (int p = 0; p < PORTS; p++)
        $display("rate: port %0d sent %0.2f MB/s (%0.1f %%), received %0.2f MB/s (%0.1f %%) of 125 MB/s",
                 p, (tx_bytes[p] + 12 * tx_frames[p]) / window_s / 1.0e6,
                 (tx_bytes[p] + 12 * tx_frames[p]) / window_s / 1.25e6,
                 (rx_bytes[p] + 12 * rx_frames[p]) / window_s / 1.0e6,
                 (rx_bytes[p] + 12 * rx_frames[p]) / window_s / 1.25e6);
      model.settle = 20us;
    endtask

    // ==========================================================================
    // Register-domain reset and first cycles after a release
    // ==========================================================================

    task lost_counts(output logic [31:0] registers [PORTS], output int seen [PORTS]);
      for (int p = 0; p < PORTS; p++) begin
        read_register(p, port_register(p, PREG_LOST_REPLIES), registers[p]);
        seen[p] = lost_replies[p];
      end
    endtask

    task check_lost_counts(input logic [31:0] earlier [PORTS], input int seen [PORTS]);
      logic [31:0] value;
      for (int p = 0; p < PORTS; p++) begin
        read_register(p, port_register(p, PREG_LOST_REPLIES), value);
        if (value == 32'hDEAD_BEEF) flag($sformatf("port %0d LOST_REPLIES reads as an unused address", p));
        if (value - earlier[p] != 32'(lost_replies[p] - seen[p]))
          flag($sformatf("port %0d LOST_REPLIES rose by %0d, %0d status-4 replies seen", p,
                         value - earlier[p], lost_replies[p] - seen[p]));
      end
    endtask

    // register-domain reset alone, with fragments and requests running
    task case_reset_register();
      logic [31:0] base = next_base();
      logic [31:0] earlier [LINKS];
      logic [31:0] value;
      fragment     stored[$];
      fragment     during[$];
      message      item;
      message      held;
      realtime     start;
      int          closed [LINKS];

      for (int l = 0; l < LINKS; l++) stored.push_back(make(l, base + l, 200));
      foreach (stored[i]) send(stored[i]);
      wait_stored();
      for (int l = 0; l < LINKS; l++) begin
        read_register(l % 2, link_register(l, LREG_FRAGMENTS), earlier[l]);
        if (earlier[l] == 0) flag($sformatf("link %0d FRAGMENTS reads 0 after a stored fragment", l));
      end
      write_register(0, REG_AGE_OUT_LIMIT, 32'h0012_3456);
      read_register(0, REG_AGE_OUT_LIMIT, value);
      if (value != 32'h0012_3456) flag($sformatf("AGE_OUT_LIMIT reads %08h after a write", value));

      for (int i = 0; i < 4; i++)
        for (int l = 0; l < LINKS; l++) during.push_back(make(l, base + 16 + 8 * i + l, 300));
      foreach (during[i]) send(during[i]);
      #(5us);

      start = $realtime;
      for (int l = 0; l < LINKS; l++) closed[l] = model.fragments[l].size();
      register_reset_forced = 1;
      for (int i = 0; i < 6; i++) begin
        item = get(i % 2, i, base + i);
        #(300ns);
      end
      held = new_message(0, MSG_REG_READ, 8'h00, SRV_REG_READ);
      held.addresses.push_back(REG_CARD_ID);
      held.words.push_back(1);
      held.words.push_back({16'h0, REG_CARD_ID});
      held.may_be_not_ready = 1;
      post(held);
      #(1us);
      register_reset_forced = 0;
      while (register_released < start && $realtime - start < 20us) #(100ns);
      if (register_released < start) flag("register-domain reset not seen at the probe");

      wait_reply(held);
      if (held.status == ST_DONE && (held.read_values.size() != 1 || held.read_values[0] != CARD_ID))
        flag("CARD_ID read across the register reset");
      read_register(1, REG_AGE_OUT_LIMIT, value);
      if (value != 0) flag($sformatf("AGE_OUT_LIMIT reads %08h after a register reset, default 0", value));
      read_register(1, REG_PORT0_IP, value);
      if (value != 32'h0A00_000A) flag($sformatf("PORT0_IP reads %08h after a register reset", value));
      wait_stored();
      for (int l = 0; l < LINKS; l++) begin
        int after_start = model.fragments[l].size() - closed[l];
        read_register(l % 2, link_register(l, LREG_FRAGMENTS), value);
        if (value > 32'(after_start + 1))
          flag($sformatf("link %0d FRAGMENTS %0d after a register reset, %0d stored since", l, value, after_start));
      end
      get_every(stored);
      get_every(during);
      wait_all_replies();
      clear_everything();
    endtask

    // Each RX port takes a frame whose first nibble is at the pins on the
    // first edge after its reset, and every link resumes on its first edge.
    task case_reset_first();
      logic [31:0] base = next_base();
      fragment     sent[$];
      fragment     after_reset[$];
      message      item;
      int          hits;
      int          misses;
      int          link_hits [LINKS];
      realtime     start;

      for (int l = 0; l < LINKS; l++) sent.push_back(make(l, base + l, 100));
      foreach (sent[i]) send(sent[i]);
      wait_stored();

      for (int p = 0; p < PORTS; p++) begin
        hits = rx_first_hits[p];
        misses = rx_first_misses[p];
        rx_first_armed[p] = 1;
        item = get(p, p, base + p);
        write_register(1 - p, REG_RESET_CONTROL, 32'h100 << p, 0);
        start = $realtime;
        while (rx_first_armed[p] && $realtime - start < 100us) #(100ns);
        if (rx_first_armed[p]) begin
          flag($sformatf("port %0d: RX reset release not seen", p));
          rx_first_armed[p] = 0;
        end
        wait_reply(item);
        if (rx_first_hits[p] != hits + 1 || rx_first_misses[p] != misses)
          flag($sformatf("port %0d: frame not at the pins on the first edge after the RX reset (%0d hits, %0d misses)",
                         p, rx_first_hits[p] - hits, rx_first_misses[p] - misses));
        if (item.answered && item.status != ST_DONE)
          flag($sformatf("port %0d: first frame after the RX reset answered with status %0d", p, item.status));
      end

      for (int l = 0; l < LINKS; l++) begin
        link_hits[l] = link_first_hits[l];
        link_first_armed[l] = 1;
      end
      write_register(0, REG_RESET_CONTROL, 32'h3F);
      for (int l = 0; l < LINKS; l++) after_reset.push_back(make(l, base + 16 + l, 80));
      foreach (after_reset[i]) send(after_reset[i]);
      #(5us);
      wait_links_ready();
      wait_stored();
      for (int l = 0; l < LINKS; l++)
        if (link_first_armed[l] || link_first_hits[l] != link_hits[l] + 1) begin
          flag($sformatf("link %0d: no source data on the first edge after the link reset", l));
          link_first_armed[l] = 0;
        end
      get_every(after_reset);
      get_every(sent);
      wait_all_replies();
      clear_everything();
    endtask

    // ==========================================================================
    // Error log, counters, PHY management and SRAM window
    // ==========================================================================
    typedef struct {
      logic [31:0] pop;
      logic [31:0] id;
      logic [31:0] age;
    } log_entry_t;

    // one message reads a whole entry
    task pop_entry(int port, output log_entry_t entry, output bit ok);
      logic [15:0] addresses[$];
      message item;
      addresses.push_back(REG_LOG_POP);
      addresses.push_back(REG_LOG_ID);
      addresses.push_back(REG_LOG_AGE);
      item = register_read(port, addresses);
      wait_reply(item);
      ok = item.answered && item.status == ST_DONE && item.read_values.size() == 3;
      if (!ok) return;
      entry.pop = item.read_values[0];
      entry.id  = item.read_values[1];
      entry.age = item.read_values[2];
    endtask

    task drain_log(output log_entry_t entries[$]);
      logic [31:0] level;
      log_entry_t  entry;
      bit          ok;
      entries.delete();
      read_register(0, REG_LOG_LEVEL, level);
      for (int i = 0; i < 600 && level != 0; i++) begin
        pop_entry(0, entry, ok);
        if (!ok) begin
          flag("error log entry not read");
          return;
        end
        entries.push_back(entry);
        read_register(0, REG_LOG_LEVEL, level);
      end
      if (level != 0) flag($sformatf("error log still holds %0d entries", level));
    endtask

    // address of word index of a fragment in its SRAM, head page only
    function longint find_word(fragment item, int index);
      longint key;
      longint sram = longint'(item.link / 2);
      if (!sram_memory.first(key)) return -1;
      do begin
        if ((key >> 20) == sram && sram_memory[key][31:0] == item.words[5] && key[8:0] == 9'd5 &&
            key[19] == 1'(item.link % 2)) begin
          longint target = key - 5 + index;
          if (sram_memory.exists(key - 5) && sram_memory[key - 5][31:0] == item.words[0] &&
              sram_memory.exists(target) && sram_memory[target][31:0] == item.words[index])
            return target;
        end
      end while (sram_memory.next(key));
      return -1;
    endfunction

    // any word of a fragment, found by its value and its predecessor
    function longint find_any_word(fragment item, int index);
      longint key;
      longint sram = longint'(item.link / 2);
      if (!sram_memory.first(key)) return -1;
      do begin
        if ((key >> 20) == sram && key[19] == 1'(item.link % 2) && key[8:0] != 0 &&
            sram_memory[key][31:0] == item.words[index] && sram_memory.exists(key - 1) &&
            sram_memory[key - 1][31:0] == item.words[index - 1])
          return key;
      end while (sram_memory.next(key));
      return -1;
    endfunction

    function bit named_lost(logic [31:0] ids[$], int links[$], int link, logic [31:0] id);
      foreach (ids[i]) if (links[i] == link && ids[i] == id) return 1;
      return 0;
    endfunction

    // write-lost inserts after an SRAM reset: one entry per link, counted
    task case_log_write_lost();
      logic [31:0] base = next_base();
      logic [31:0] lost_before;
      logic [31:0] lost_after;
      log_entry_t  entries[$];
      fragment     during[$];
      message      requests[$];
      realtime     start;
      int          write_lost [LINKS];
      int          logged     [LINKS];
      int          repeats    [LINKS];
      logic [31:0] first_id   [LINKS];
      logic [31:0] lost_ids[$];
      int          lost_links[$];

      drain_log(entries);
      read_register(0, REG_LOG_LOST, lost_before);
      // short fragments, so that several per link are in the write path
      for (int i = 0; i < 24; i++)
        for (int l = 0; l < LINKS; l++) during.push_back(make(l, base + 8 * i + l, random_length(12, 24)));
      foreach (during[i]) send(during[i]);
      #(4us);

      start = $realtime;
      for (int l = 0; l < LINKS; l++) foreach (model.fragments[l][i]) begin
        fragment frag = model.fragments[l][i];
        if (frag.t_close > start - model.settle && frag.hold != HOLD_FREED) begin
          frag.status_allowed |= FS_WRITE_LOST | FS_PARITY;
          frag.hold = HOLD_MAYBE;
        end
      end
      foreach (during[i]) during[i].status_allowed |= FS_WRITE_LOST | FS_PARITY;
      for (int p = 0; p < PORTS; p++) begin
        lost_start[p] = start - 1us;
        lost_end[p] = start + 25us;
        frame_cut_allowed[p] = 1;
      end
      model.loose_start = start - model.settle;
      model.loose_end = start + 5us;
      write_register(1, REG_RESET_CONTROL, 32'h80, 0);
      #(20us);
      for (int p = 0; p < PORTS; p++) frame_cut_allowed[p] = 0;
      wait_all_replies();
      wait_stored();
      model.loose_end = -1.0;

      // in groups, so that no request meets a busy port
      foreach (during[i]) begin
        requests.push_back(get(i % 2, during[i].link, during[i].l1id));
        if (i % 24 == 23) wait_all_replies();
      end
      wait_all_replies();
      foreach (requests[i])
        if (requests[i].status != ST_DONE) flag($sformatf("request for link %0d ID %08h answered with status %0d",
                                                        during[i].link, during[i].l1id, requests[i].status));
      foreach (requests[i])
        if (requests[i].answered && requests[i].status == ST_DONE && requests[i].reply.size() > 6 &&
            requests[i].reply[6][23]) begin
          write_lost[during[i].link]++;
          lost_ids.push_back(during[i].l1id);
          lost_links.push_back(during[i].link);
        end

      drain_log(entries);
      read_register(0, REG_LOG_LOST, lost_after);
      foreach (entries[i]) begin
        int code = int'(entries[i].pop[31:28]);
        int link = int'(entries[i].pop[27:24]);
        if (code == LOG_WRITE_LOST && link < LINKS) begin
          logged[link]++;
          repeats[link] += int'(entries[i].pop[23:16]);
          first_id[link] = entries[i].id;
        end
      end
      if (lost_after == 32'hDEAD_BEEF) flag("ERROR_LOG_LOST reads as an unused address");
      if (lost_after != lost_before)
        flag($sformatf("ERROR_LOG_LOST rose by %0d during a write-lost burst", lost_after - lost_before));
      for (int l = 0; l < LINKS; l++) begin
        if (verbose) $display("%t log_write_lost: link %0d write-lost %0d, entries %0d, repeats %0d", $realtime,
                              l, write_lost[l], logged[l], repeats[l]);
        if (write_lost[l] > 0 && logged[l] != 1)
          flag($sformatf("link %0d: %0d write-lost fragments gave %0d log entries, one expected", l,
                         write_lost[l], logged[l]));
        if (write_lost[l] == 0 && logged[l] != 0)
          flag($sformatf("link %0d: write-lost entry with no write-lost fragment", l));
        if (logged[l] == 1 && repeats[l] + 1 != write_lost[l])
          flag($sformatf("link %0d: write-lost entry repeats %0d for %0d fragments", l, repeats[l], write_lost[l]));
        if (logged[l] == 1 && !named_lost(lost_ids, lost_links, l, first_id[l]))
          flag($sformatf("link %0d: write-lost entry names ID %08h, no write-lost fragment", l, first_id[l]));
      end
      begin
        int total = 0;
        foreach (write_lost[l]) total += write_lost[l];
        if (total == 0) flag("the SRAM reset cut no fragment write, so the log was not exercised");
      end
      clear_everything();
    endtask

    // age-out report read as POP, ID and AGE in one message
    task case_log_age();
      logic [31:0] base = next_base();
      log_entry_t  entries[$];
      log_entry_t  entry;
      fragment     old_one;
      logic [31:0] level;
      longint      address;
      realtime     start;
      bit          ok;

      drain_log(entries);
      old_one = make(2, base + 32'h0000_0ABC, 120);
      send(old_one);
      wait_stored();
      address = find_word(old_one, 0);
      if (address < 0) flag("age report fragment not found in the SRAM model");
      write_register(0, REG_AGE_OUT_LIMIT, 32'd30);
      start = $realtime;
      level = 0;
      while (level == 0 && $realtime - start < 400us) begin
        #(20us);
        read_register(0, REG_LOG_LEVEL, level);
      end
      write_register(0, REG_AGE_OUT_LIMIT, 32'd0);
      if (level == 0) flag("no age report within 400 us at a 30 us limit");
      else begin
        pop_entry(1, entry, ok);
        if (!ok) flag("age report not read");
        else begin
          if (entry.pop[31:28] != 4'(LOG_AGE) || entry.pop[27:24] != 4'd2)
            flag($sformatf("age report POP %08h, expected code 11 on link 2", entry.pop));
          if (entry.id != old_one.l1id)
            flag($sformatf("age report ID %08h, expected %08h", entry.id, old_one.l1id));
          if (address >= 0 && entry.pop[9:0] != 10'(address >> 9))
            flag($sformatf("age report head page %0d, fragment stored in page %0d", entry.pop[9:0], 10'(address >> 9)));
          if (entry.age[14:0] < 30 || real'(entry.age[14:0]) > ($realtime - old_one.t_close) / 1us + 5.0)
            flag($sformatf("age report age %0d us, limit 30, fragment %0.1f us old", entry.age[14:0],
                           ($realtime - old_one.t_close) / 1us));
          if (entry.age[31:15] != 0) flag($sformatf("ERROR_LOG_AGE %08h has bits above 14", entry.age));
        end
      end
      drain_log(entries);
      clear_everything();
    endtask

    // HELD_SLOTS counts a fragment stored under a key already in use
    task case_held_slots();
      logic [31:0] base = next_base();
      logic [31:0] x = {base[31:12], 12'h3C5};
      logic [31:0] earlier;
      logic [31:0] value;
      fragment     sent[$];
      read_register(0, link_register(4, LREG_HELD_SLOTS), earlier);
      sent.push_back(make(4, x, 40));
      sent.push_back(make(4, x + 32'h1000, 41));
      sent.push_back(make(4, x + 32'h2000, 42));
      sent.push_back(make(5, x + 32'h3000, 43));
      foreach (sent[i]) send(sent[i]);
      wait_stored();
      read_register(0, link_register(4, LREG_HELD_SLOTS), value);
      if (value - earlier != 2) flag($sformatf("link 4 HELD_SLOTS rose by %0d, 2 held-slot fragments stored", value - earlier));
      get_every(sent);
      wait_all_replies();
      clear_everything();
    endtask

    // window read of words the links wrote, and of a word with bad parity
    task case_sram_window();
      logic [31:0] base = next_base();
      logic [31:0] value;
      logic [31:0] state;
      logic [35:0] stored;
      fragment     sent;
      longint      address;
      realtime     start;
      longint      writes_before;
      sent = make(3, base + 3, 300);
      send(sent);
      wait_stored();

      for (int step = 0; step < 2; step++) begin
        address = step == 0 ? find_word(sent, 100) : (longint'(1) << 20) | 20'h7FFF3;
        if (address < 0) begin
          flag("window word not found in the SRAM model");
          continue;
        end
        stored = sram_memory.exists(address) ? sram_memory[address] : {4'hF, 32'hDEAD_BEEF};
        writes_before = sram_writes[1];
        write_register(0, REG_WINDOW_ADDRESS, {10'h0, 2'(address >> 20), 20'(address)});
        start = $realtime;
        state = 0;
        while (!state[31] && $realtime - start < 20us) read_register(0, REG_WINDOW_STATE, state);
        if (!state[31]) flag($sformatf("SRAM window read of %06h not done", address));
        read_register(0, REG_WINDOW_DATA, value);
        if (value != stored[31:0])
          flag($sformatf("SRAM window reads %08h at %06h, the SRAM holds %08h", value, address, stored[31:0]));
        if (state[3:0] != stored[35:32])
          flag($sformatf("SRAM window parity bits %h, the SRAM holds %h", state[3:0], stored[35:32]));
        if (state[4] != (stored[35:32] != {^stored[31:24], ^stored[23:16], ^stored[15:8], ^stored[7:0]}))
          flag($sformatf("SRAM window parity error bit %0d at %06h", state[4], address));
        if (sram_memory.exists(address) && sram_memory[address] != stored) flag("SRAM window changed the word");
        if (sram_writes[1] != writes_before) flag("SRAM 1 written during a window read with its links idle");
      end
      begin
        fragment list[$];
        list.push_back(sent);
        get_every(list);
      end
      wait_all_replies();
      clear_everything();
    endtask

    // parity errors before and after the first datagram of a reply
    task case_late_parity();
      logic [31:0] base = next_base();
      logic [31:0] earlier [PORTS];
      logic [31:0] value;
      fragment     late_one;
      fragment     early_one;
      message      item;
      longint      late_address;
      longint      early_address;
      int          seen [PORTS];

      late_one = make(0, base + 1, 1200);
      early_one = make(0, base + 2, 300);
      send(late_one);
      send(early_one);
      wait_stored();
      for (int p = 0; p < PORTS; p++) begin
        read_register(p, port_register(p, PREG_PARITY_REPLIES), earlier[p]);
        seen[p] = parity_replies[p];
      end
      late_address = find_any_word(late_one, 1000);
      early_address = find_word(early_one, 20);
      if (late_address < 0 || early_address < 0) begin
        flag("parity target words not found in the SRAM model");
        return;
      end

      // flip one parity bit, leaving the data word intact
      sram_memory[late_address] ^= 36'h1_0000_0000;
      sram_memory[early_address] ^= 36'h2_0000_0000;
      early_one.status_required |= FS_PARITY;
      item = get(1, 0, late_one.l1id);
      late_parity[item.tag] = 1;
      wait_reply(item);
      item = get(0, 0, early_one.l1id);
      wait_reply(item);
      wait_all_replies();
      sram_memory[late_address] ^= 36'h1_0000_0000;
      sram_memory[early_address] ^= 36'h2_0000_0000;
      early_one.status_required &= ~FS_PARITY;

      for (int p = 0; p < PORTS; p++) begin
        read_register(p, port_register(p, PREG_PARITY_REPLIES), value);
        if (value - earlier[p] != 32'(parity_replies[p] - seen[p]) || value - earlier[p] != 32'(p == 1))
          flag($sformatf("port %0d PARITY_REPLIES rose by %0d, %0d status-5 replies seen, %0d expected", p,
                         value - earlier[p], parity_replies[p] - seen[p], p == 1));
      end
      clear_everything();
    endtask

    // PHY reset pins and MDIO frames, more than 10 ms after the board reset
    task case_phy_management();
      logic [31:0] value;
      int          falls [PORTS];
      realtime     start;

      // Stop the link clocks until shortly before the PHY reset hold ends,
      // because the idle links take most of the simulation time. The links
      // retrain afterwards.
      if (board_released + 10.2ms - $realtime > 500us)
        for (int l = 0; l < LINKS; l++) link_stop_ns[l] = int'((board_released + 10.2ms - $realtime - 300us) / 1ns);
      while ($realtime < board_released + 10.2ms) #(10us);
      wait_links_ready();
      for (int p = 0; p < PORTS; p++) begin
        if (phy_reset_first_rise[p] < board_released + 10ms)
          flag($sformatf("phy_reset_n[%0d] rose %0.1f us after the board reset, 10 ms expected", p,
                         (phy_reset_first_rise[p] - board_released) / 1us));
        if (phy_reset_first_rise[p] < 0) flag($sformatf("phy_reset_n[%0d] still low 10.2 ms after the board reset", p));
        falls[p] = phy_reset_falls[p];
      end

      // an SRAM-domain reset leaves the PHYs alone
      for (int p = 0; p < PORTS; p++) begin
        frame_cut_allowed[p] = 1;
        lost_start[p] = $realtime - 1us;
        lost_end[p] = $realtime + 20us;
      end
      write_register(1, REG_RESET_CONTROL, 32'h80, 0);
      #(20us);
      for (int p = 0; p < PORTS; p++) frame_cut_allowed[p] = 0;
      wait_all_replies();
      for (int p = 0; p < PORTS; p++)
        if (phy_reset_falls[p] != falls[p]) flag($sformatf("phy_reset_n[%0d] pulsed by an SRAM-domain reset", p));

      // PHY_CONTROL holds one PHY in reset
      write_register(0, REG_PHY_CONTROL, 32'h1);
      #(1us);
      if (phy_reset_pins !== 2'b10) flag($sformatf("phy_reset_n %02b with PHY_CONTROL 1", phy_reset_pins));
      write_register(0, REG_PHY_CONTROL, 32'h0);
      #(1us);
      if (phy_reset_pins !== 2'b11) flag($sformatf("phy_reset_n %02b with PHY_CONTROL 0", phy_reset_pins));

      // clause-22 read and write on each port, then a read nobody answers
      for (int p = 0; p < PORTS; p++) begin
        int reads = mdio_reads[p];
        int writes = mdio_writes[p];
        int ignored = mdio_ignored[p];
        mdio_command(p, {2'b00, 1'(p), 1'b0, 2'b00, 5'd1, 5'd4, 16'h0DE1 + 16'(p)}, value);
        if (mdio_writes[p] != writes + 1 || mdio_registers[p][4] != 16'h0DE1 + 16'(p))
          flag($sformatf("port %0d: MDIO write of register 4 not seen by the PHY", p));
        mdio_command(p, {2'b00, 1'(p), 1'b1, 2'b00, 5'd1, 5'd1, 16'h0}, value);
        if (value[31] || value[30] || value[15:0] != mdio_registers[p][1])
          flag($sformatf("port %0d: MDIO_STATUS %08h after reading register 1 (%04h)", p, value, mdio_registers[p][1]));
        if (!value[2]) flag($sformatf("port %0d: link state bit of register 1 not read", p));
        mdio_command(p, {2'b00, 1'(p), 1'b1, 2'b00, 5'd1, 5'd4, 16'h0}, value);
        if (value[15:0] != 16'h0DE1 + 16'(p)) flag($sformatf("port %0d: register 4 reads back %04h", p, value[15:0]));
        mdio_command(p, {2'b00, 1'(p), 1'b1, 2'b00, 5'd9, 5'd1, 16'h0}, value);
        if (!value[30]) flag($sformatf("port %0d: no-response bit clear after a read of an absent PHY (%08h)", p, value));
        if (mdio_ignored[p] != ignored + 1) flag($sformatf("port %0d: read of an absent PHY not seen on MDIO", p));
        if (mdio_reads[p] != reads + 2) flag($sformatf("port %0d: %0d MDIO reads answered, 2 expected", p, mdio_reads[p] - reads));
      end
    endtask

    task mdio_command(int port, logic [31:0] command, output logic [31:0] status);
      realtime start;
      write_register(port, REG_MDIO_COMMAND, command);
      start = $realtime;
      status = 32'h8000_0000;
      // a frame of 64 MDC periods takes 25.6 us
      while (status[31] && $realtime - start < 100us) begin
        #(5us);
        read_register(port, REG_MDIO_STATUS, status);
      end
      if (status[31]) flag($sformatf("port %0d: MDIO busy 100 us after command %08h", port, command));
    endtask

    // ==========================================================================
    // Configuration flash
    // ==========================================================================

    // Every message of these cases is checked by the bench, and the flash
    // rules of the reference set the access that must be refused.
    task access(int port, bit write, logic [15:0] addresses[$], logic [31:0] values[$],
                output message item);
      item = register_access(port, write, addresses, values);
      wait_reply(item);
    endtask

    task read_many(int port, logic [15:0] addresses[$], output logic [31:0] values[$]);
      message item;
      access(port, 0, addresses, '{}, item);
      values = item.read_values;
      while (values.size() < addresses.size()) values.push_back(32'hFFFF_FFFF);
    endtask

    function void check_source(message item, string where);
      if (!item.answered) return;
      if (item.reply_mac != card_mac[item.port] || item.reply_ip != card_ip[item.port])
        flag($sformatf("%s: port %0d reply from %012h %08h, expected %012h %08h", where, item.port,
                       item.reply_mac, item.reply_ip, card_mac[item.port], card_ip[item.port]));
    endfunction

    // Register-domain reset forced at its synchronizer input, as in
    // reset_register
    task register_reset(output realtime start);
      start = $realtime;
      register_reset_forced = 1;
      #(1us);
      register_reset_forced = 0;
      while (register_released < start && $realtime - start < 20us) #(100ns);
      if (register_released < start) flag("register-domain reset not seen at the probe");
      flash.reset();
    endtask

    task flash_wait_idle(int port, realtime limit, output logic [31:0] status);
      realtime start = $realtime;
      read_register(port, REG_FLASH_STATUS, status);
      while (status[FS_BUSY] && $realtime - start < limit) begin
        #(5us);
        read_register(port, REG_FLASH_STATUS, status);
      end
      if (status[FS_BUSY]) flag($sformatf("flash unit still busy %0.0f us after its command", limit / 1us));
      else flash.busy = 0;
    endtask

    // FLASH_STATUS after a command that must have ended normally
    task flash_command(int port, logic [15:0] addresses[$], logic [31:0] values[$], realtime limit,
                       string what);
      message      item;
      logic [31:0] status;
      access(port, 1, addresses, values, item);
      if (item.refused_at >= 0) flag($sformatf("%s: the rules refuse access %0d", what, item.refused_at));
      flash_wait_idle(port, limit, status);
      if (!status[FS_NORMAL_END] || status[FS_TIMED_OUT])
        flag($sformatf("%s: FLASH_STATUS %08h, not ended normally", what, status));
    endtask

    task check_settings(int port, card_settings want, bit from_flash, string where);
      logic [15:0] addresses[$] = '{REG_PORT0_MAC_HIGH, REG_PORT0_MAC_LOW, REG_PORT0_IP, REG_PORT1_MAC_HIGH,
                                     REG_PORT1_MAC_LOW, REG_PORT1_IP, REG_AGE_OUT_LIMIT, REG_FLASH_STATUS};
      logic [31:0] values[$];
      message      item;
      access(port, 0, addresses, '{}, item);
      check_source(item, where);
      values = item.read_values;
      if (values.size() != addresses.size()) return;
      if ({values[0][15:0], values[1]} != want.mac[0] || values[2] != want.ip[0] ||
          {values[3][15:0], values[4]} != want.mac[1] || values[5] != want.ip[1] || values[6] != want.age_limit)
        flag($sformatf("%s: registers hold port 0 %04h%08h %08h, port 1 %04h%08h %08h, age limit %0d, expected %s",
                       where, values[0][15:0], values[1], values[2], values[3][15:0], values[4], values[5],
                       values[6], want.describe()));
      if (!values[7][FS_LOADED]) flag($sformatf("%s: FLASH_STATUS %08h, settings not loaded", where, values[7]));
      if (values[7][FS_FROM_FLASH] != from_flash)
        flag($sformatf("%s: FLASH_STATUS %08h, bit 28 should be %0d", where, values[7], from_flash));
      if (values[7][FS_PARITY_GOOD] != parity_good)
        flag($sformatf("%s: FLASH_STATUS %08h, bit 27 should be %0d", where, values[7], parity_good));
      if (values[7][FS_CAPACITY] || values[7][FS_TIMED_OUT])
        flag($sformatf("%s: FLASH_STATUS %08h, capacity or time-out bit set", where, values[7]));
    endtask

    // Register-domain reset with a new parameter sector. An ARP request to
    // the old address during the load stays unanswered and is counted in
    // IP_DROPS, a management read sent then waits and is answered from the
    // new address, and the ARP reply after the load carries the new MAC.
    task reload_settings(card_settings want, bit from_flash, string where);
      realtime     start;
      message      held;
      logic [31:0] drops;
      bit          ok;
      register_reset(start);
      if (settings_ready_level) flag($sformatf("%s: settings ready right after the reset", where));
      send_arp_request(0);
      held = register_read(1, '{REG_CARD_ID});
      #(3us);
      if (settings_ready_level) flag($sformatf("%s: load ended before the ARP request had arrived", where));
      expect_addresses(want);
      wait_settings(start);
      $display("%t %s: settings loaded %0.1f us after the reset release", $realtime, where,
               (settings_ready_rise - register_released) / 1us);
      if (settings_ready_rise - register_released > 100us)
        flag($sformatf("%s: load took %0.1f us with a ready flash", where, (settings_ready_rise - register_released) / 1us));
      wait_reply(held);
      check_source(held, {where, ", read held through the load"});
      if (resolved[0]) flag($sformatf("%s: ARP request answered during the load", where));
      read_register(0, port_register(0, PREG_IP_DROPS), drops);
      if (drops != 1) flag($sformatf("%s: port 0 IP_DROPS %0d after an ARP request during the load, 1 expected", where, drops));
      for (int p = 0; p < PORTS; p++) begin
        arp_resolve(p, ok);
        icmp_echo(p, ok);
      end
      check_settings(0, want, from_flash, where);
    endtask

    task check_identity(string where);
      logic [31:0] values[$];
      logic [63:0] uid = FLASH_UIDS[flash_select];
      read_many(0, '{REG_FLASH_ID, REG_FLASH_UID_HIGH, REG_FLASH_UID_LOW, REG_SLOT}, values);
      if (values[0][23:0] != FLASH_JEDEC_ID) flag($sformatf("%s: FLASH_ID %08h", where, values[0]));
      if ({values[1], values[2]} != uid)
        flag($sformatf("%s: unique ID %08h%08h, part has %016h", where, values[1], values[2], uid));
      if (values[3][4:0] != 5'(slot) || values[3][5] != geo_parity_pin || values[3][8] != parity_good)
        flag($sformatf("%s: SLOT %08h, slot %0d parity pin %0d good %0d", where, values[3], slot,
                       geo_parity_pin, parity_good));
    endtask

    // settings of the record at power-up and after a register-domain reset
    task case_settings_load();
      card_settings second = new(48'h0200_0000_0630, 32'h0A00_061E, 48'h0200_0000_0631, 32'h0A00_061F, 32'd5000);
      card_settings first = settings_for(record_kind);
      check_identity("power-up");
      check_settings(0, first, record_kind == "default" || record_kind == "alt", "power-up");
      check_settings(1, first, record_kind == "default" || record_kind == "alt", "power-up, port 1");

      // the record replaces a written age limit
      write_register(1, REG_AGE_OUT_LIMIT, 32'd77);
      flash_put_record(second);
      reload_settings(second, 1, "second record");

      flash_put_record(power_up_settings);
      reload_settings(power_up_settings, record_kind == "default" || record_kind == "alt", "first record again");
    endtask

    // Blank and corrupt records give the addresses derived from the unique ID
    // and the slot, with the default age limit.
    task case_settings_derived();
      card_settings derived = new();
      card_settings other = new();
      card_settings record = new();
      logic [31:0]  words[$];
      derived.derive(FLASH_UIDS[flash_select], slot, parity_good);
      $display("%t derived from unique ID %016h, slot %0d, parity good %0d: %s", $realtime,
               FLASH_UIDS[flash_select], slot, parity_good, derived.describe());

      // the other run of this case, part 1 at slot 12 with bad parity
      if (flash_select == 0) other.derive(FLASH_UIDS[1], 12, 0);
      else other.derive(FLASH_UIDS[0], 5, 1);
      for (int p = 0; p < PORTS; p++)
        if (derived.mac[p] == other.mac[p] || derived.ip[p] == other.ip[p])
          flag($sformatf("port %0d: derived address equal to that of the other setting", p));

      if (record_kind != "blank" && record_kind != "bad_crc")
        flag("settings_derived needs +flash_record=blank or bad_crc");
      check_identity("power-up");
      check_settings(0, derived, 0, "power-up");
      check_settings(1, derived, 0, "power-up, port 1");

      // a good record, then corrupt ones with an age limit that must not load
      reload_settings_from(record, 1, "good record");
      record.age_limit = 32'd1234;
      record.record(words);
      words[9] ^= 32'h8000_0000;
      flash_write_words(PARAMETER_BASE, words);
      reload_settings(derived, 0, "record with a bad CRC");
      record.record(words);
      words[0] = 32'h524F_4254;
      flash_write_words(PARAMETER_BASE, words);
      reload_settings(derived, 0, "record with a bad marker");
      record.record(words);
      words[1] = 32'd2;
      flash_erase(PARAMETER_BASE, 4096);
      flash_write_words(PARAMETER_BASE, words);
      reload_settings(derived, 0, "record of another version");
      flash_erase(PARAMETER_BASE, 4096);
    endtask

    task reload_settings_from(card_settings settings, bit from_flash, string where);
      flash_put_record(settings);
      reload_settings(settings, from_flash, where);
    endtask

    // store of written settings, then a reset and a load command
    task case_settings_store();
      card_settings stored = new(48'h0200_0000_0740, 32'h0A00_0728, 48'h0200_0000_0741, 32'h0A00_0729, 32'd20000);
      logic [31:0]  words[$];
      logic [7:0]   data[$];
      logic [31:0]  value;
      message       item;
      realtime      start;
      bit           ok;

      // each port's addresses written through the other port
      access(1, 1, '{REG_PORT0_MAC_HIGH, REG_PORT0_MAC_LOW, REG_PORT0_IP},
             '{32'(stored.mac[0][47:32]), stored.mac[0][31:0], stored.ip[0]}, item);
      #(5us);
      card_mac[0] = stored.mac[0];
      card_ip[0] = stored.ip[0];
      resolved[0] = 0;
      access(0, 1, '{REG_PORT1_MAC_HIGH, REG_PORT1_MAC_LOW, REG_PORT1_IP, REG_AGE_OUT_LIMIT},
             '{32'(stored.mac[1][47:32]), stored.mac[1][31:0], stored.ip[1], stored.age_limit}, item);
      #(5us);
      expect_addresses(stored);
      for (int p = 0; p < PORTS; p++) arp_resolve(p, ok);

      flash_command(0, '{REG_FLASH_COMMAND}, '{FLASH_STORE}, 2ms, "store");
      stored.record(words);
      flash_read(PARAMETER_BASE, 40, data);
      for (int i = 0; i < 10; i++)
        if ({data[4 * i], data[4 * i + 1], data[4 * i + 2], data[4 * i + 3]} != words[i])
          flag($sformatf("record word %0d is %02h%02h%02h%02h, expected %08h", i, data[4 * i], data[4 * i + 1],
                         data[4 * i + 2], data[4 * i + 3], words[i]));

      // written and not stored, so the reset loads the stored value
      write_register(0, REG_AGE_OUT_LIMIT, 32'd3);
      reload_settings(stored, 1, "after the store");

      // load command: the age limit written before it is replaced
      write_register(0, REG_AGE_OUT_LIMIT, 32'd4);
      flash_command(1, '{REG_FLASH_COMMAND}, '{FLASH_LOAD}, 1ms, "load");
      check_settings(0, stored, 1, "after the load command");

      flash_put_record(power_up_settings);
      reload_settings(power_up_settings, 1, "first record again");
    endtask

    // pages and records outside the update slot are never changed
    function void check_outside_update(logic [7:0] earlier [int unsigned], logic [7:0] later [int unsigned],
                                       string where);
      int changed = 0;
      foreach (earlier[a])
        if (!(a >= UPDATE_FIRST && a <= UPDATE_LAST) && (!later.exists(a) || later[a] != earlier[a])) changed++;
      foreach (later[a])
        if (!(a >= UPDATE_FIRST && a <= UPDATE_LAST) && !earlier.exists(a)) changed++;
      if (changed != 0) flag($sformatf("%s: %0d flash bytes outside the update slot changed", where, changed));
    endfunction

    // program and erase of the golden image, parameter sector and reserved
    // block refused with status 6, nothing sent to the flash
    task case_flash_refused();
      logic [7:0]  earlier [int unsigned];
      logic [7:0]  later [int unsigned];
      logic [31:0] values[$];
      logic [31:0] words[$];
      logic [15:0] buffer[$];
      logic [31:0] refused_before;
      logic [31:0] refused_after;
      logic [31:0] status;
      int          refusals;
      int          programs = flash_programs;
      int          erases = flash_sector_erases + flash_block_erases;
      message      item;
      logic [23:0] targets[$]  = '{GOLDEN_FIRST, 24'h3F_0000, 24'h3F_FF00, PARAMETER_BASE, RESERVED_FIRST,
                                   24'hFF_FF00, 24'h40_0080, 24'h40_0800, 24'h80_0000};
      logic [31:0] commands[$] = '{FLASH_ERASE_BLOCK, FLASH_ERASE_SECTOR, FLASH_PROGRAM_PAGE, FLASH_ERASE_SECTOR,
                                   FLASH_ERASE_BLOCK, FLASH_PROGRAM_PAGE, FLASH_PROGRAM_PAGE, FLASH_ERASE_BLOCK,
                                   FLASH_ERASE_SECTOR};

      flash_take_snapshot(earlier);
      read_register(0, REG_FLASH_REFUSED, refused_before);

      // a full buffer, so that only the address refuses the programs
      for (int i = 0; i < 64; i++) begin
        buffer.push_back(REG_FLASH_BUFFER + 16'(i));
        words.push_back(32'hC0DE_0000 + 32'(i));
      end
      access(1, 1, buffer, words, item);

      foreach (targets[i]) begin
        access(i % 2, 1, '{REG_FLASH_ADDRESS, REG_FLASH_COMMAND}, '{32'(targets[i]), commands[i]}, item);
        if (item.refused_at != 1)
          flag($sformatf("rules do not refuse command %0d at %06h", commands[i], targets[i]));
        if (item.answered && item.status == ST_REFUSED) refusals++;
        read_register(i % 2, REG_FLASH_STATUS, status);
        if (!status[FS_REFUSED] || status[FS_BUSY])
          flag($sformatf("FLASH_STATUS %08h after command %0d at %06h refused", status, commands[i], targets[i]));
      end

      // unknown command, and a refusal that ends a message before its last write
      access(0, 1, '{REG_FLASH_COMMAND}, '{32'd9}, item);
      if (item.answered && item.status == ST_REFUSED) refusals++;
      access(1, 1, '{REG_AGE_OUT_LIMIT, REG_FLASH_ADDRESS, REG_FLASH_COMMAND, REG_AGE_OUT_LIMIT},
             '{32'd11, 32'(GOLDEN_FIRST), FLASH_ERASE_SECTOR, 32'd12}, item);
      if (item.answered && item.status == ST_REFUSED) refusals++;
      read_register(0, REG_AGE_OUT_LIMIT, status);
      if (status != 32'd11)
        flag($sformatf("AGE_OUT_LIMIT %0d, 11 written before the refused access and 12 after it", status));
      write_register(0, REG_AGE_OUT_LIMIT, 32'd0);

      read_register(0, REG_FLASH_REFUSED, refused_after);
      if (refused_after - refused_before != 32'(targets.size() + 2))
        flag($sformatf("FLASH_REFUSED rose by %0d, %0d refused", refused_after - refused_before, targets.size() + 2));
      if (refusals != targets.size() + 2) flag($sformatf("%0d status-6 replies, %0d expected", refusals, targets.size() + 2));
      #(10us);
      flash_take_snapshot(later);
      check_outside_update(earlier, later, "refused commands");
      if (flash_programs != programs || flash_sector_erases + flash_block_erases != erases)
        flag("a program or erase reached the flash");
      if (earlier.size() != later.size()) flag("flash contents changed");
      register_reset_and_wait();
    endtask

    task register_reset_and_wait();
      realtime start;
      register_reset(start);
      wait_settings(start);
    endtask

    // reload refused without its key, and pulsed 1 ms after a keyed write
    task case_flash_reload();
      logic [31:0] refused_before;
      logic [31:0] refused_after;
      logic [31:0] status;
      int          falls = reload_falls.size();
      realtime     fall;
      realtime     width;
      message      item;
      message      keyed;

      read_register(0, REG_FLASH_REFUSED, refused_before);
      access(0, 1, '{REG_RELOAD}, '{32'd1}, item);
      access(1, 1, '{REG_RELOAD_KEY, REG_AGE_OUT_LIMIT, REG_RELOAD}, '{RELOAD_KEY, 32'd0, 32'd1}, item);
      access(0, 1, '{REG_RELOAD_KEY}, '{RELOAD_KEY}, item);
      access(0, 1, '{REG_RELOAD}, '{32'd1}, item);
      access(1, 1, '{REG_RELOAD_KEY, REG_RELOAD}, '{RELOAD_KEY ^ 32'h1, 32'd1}, item);

      // a reload is refused while a command runs
      access(0, 1, '{REG_FLASH_ADDRESS, REG_FLASH_COMMAND}, '{32'(UPDATE_FIRST), FLASH_ERASE_SECTOR}, item);
      access(1, 1, '{REG_RELOAD_KEY, REG_RELOAD}, '{RELOAD_KEY, 32'd1}, item);
      flash_wait_idle(0, 1ms, status);

      read_register(0, REG_FLASH_REFUSED, refused_after);
      if (refused_after - refused_before != 32'd5) flag($sformatf("FLASH_REFUSED rose by %0d, 5 reloads refused", refused_after - refused_before));
      if (reload_falls.size() != falls) flag("reload pin low after a refused reload");

      // keyed
      access(1, 1, '{REG_RELOAD_KEY, REG_RELOAD}, '{RELOAD_KEY, 32'd1}, keyed);
      read_register(0, REG_FLASH_STATUS, status);
      if (!status[FS_RELOAD] || !status[FS_BUSY]) flag($sformatf("FLASH_STATUS %08h while the reload waits", status));
      access(0, 1, '{REG_FLASH_ADDRESS, REG_FLASH_LENGTH, REG_FLASH_COMMAND}, '{32'(UPDATE_FIRST), 32'd4, FLASH_CRC_COMMAND}, item);
      access(1, 0, '{REG_FLASH_STATUS, REG_FLASH_BUFFER}, '{}, item);
      while (reload_falls.size() == falls && $realtime - keyed.t_sent < 1.2ms) #(1us);
      if (reload_falls.size() == falls) begin
        flag("no reload pulse 1.2 ms after a keyed RELOAD");
        return;
      end
      fall = reload_falls[falls];
      while (reload_rises.size() <= falls && $realtime - fall < 50us) #(1us);
      width = reload_rises.size() > falls ? reload_rises[falls] - fall : -1.0;
      $display("%t reload pin low %0.2f us after the reply, for %0.3f us", $realtime, (fall - keyed.t_reply) / 1us,
               width / 1us);
      if (fall - keyed.t_sent < 1ms || fall - keyed.t_reply > 1ms + 20us)
        flag($sformatf("reload pulse %0.2f us after the request, %0.2f us after its reply, 1 ms expected",
                       (fall - keyed.t_sent) / 1us, (fall - keyed.t_reply) / 1us));
      if (width < 9.9us || width > 10.1us) flag($sformatf("reload pulse of %0.3f us, 10 us expected", width / 1us));
      #(2us);
      flash.reload_armed = 0;
      read_register(0, REG_FLASH_STATUS, status);
      if (status[FS_RELOAD] || status[FS_BUSY]) flag($sformatf("FLASH_STATUS %08h after the reload pulse", status));
    endtask

    // image written, read back and checked by CRC as the host procedure does
    task case_image_update();
      int          length = 640;
      int          pages = (length + 255) / 256;
      logic [7:0]  image[$];
      logic [7:0]  padded[$];
      logic [7:0]  earlier [int unsigned];
      logic [7:0]  later [int unsigned];
      logic [31:0] status;
      logic [31:0] crc;
      logic [31:0] values[$];
      logic [15:0] buffer[$];
      message      item;
      int          differ;

      for (int i = 0; i < length; i++) image.push_back(8'($urandom()));
      padded = image;
      while (padded.size() < 256 * pages) padded.push_back(8'hFF);
      for (int i = 0; i < 64; i++) buffer.push_back(REG_FLASH_BUFFER + 16'(i));
      flash_take_snapshot(earlier);

      // steps 1 and 2, one block covers the image
      flash_wait_idle(0, 10us, status);
      flash_command(0, '{REG_FLASH_ADDRESS, REG_FLASH_COMMAND}, '{32'(UPDATE_FIRST), FLASH_ERASE_BLOCK}, 3ms, "block erase");

      // a program needs all 64 words, a read page no words waiting
      access(1, 1, buffer[0:9], '{32'h1234_5678, 32'h1234_5679, 32'h1234_567A, 32'h1234_567B, 32'h1234_567C,
                                  32'h1234_567D, 32'h1234_567E, 32'h1234_567F, 32'h1234_5680, 32'h1234_5681}, item);
      access(1, 1, '{REG_FLASH_ADDRESS, REG_FLASH_COMMAND}, '{32'(UPDATE_FIRST), FLASH_PROGRAM_PAGE}, item);
      access(1, 1, '{REG_FLASH_ADDRESS, REG_FLASH_COMMAND}, '{32'(UPDATE_FIRST), FLASH_READ_PAGE}, item);

      // step 3
      for (int page = 0; page < pages; page++) begin
        logic [31:0] words[$];
        for (int w = 0; w < 64; w++)
          words.push_back({padded[256 * page + 4 * w], padded[256 * page + 4 * w + 1],
                           padded[256 * page + 4 * w + 2], padded[256 * page + 4 * w + 3]});
        access(page % 2, 1, buffer, words, item);
        flash_command(page % 2, '{REG_FLASH_ADDRESS, REG_FLASH_COMMAND},
                      '{32'(UPDATE_FIRST) + 32'(256 * page), FLASH_PROGRAM_PAGE}, 1ms, "page program");
      end

      // step 4, CRC and read-back, with accesses refused while a command runs
      flash_command(0, '{REG_FLASH_ADDRESS, REG_FLASH_LENGTH, REG_FLASH_COMMAND},
                    '{32'(UPDATE_FIRST), 32'(length), FLASH_CRC_COMMAND}, 2ms, "CRC");
      read_register(0, REG_FLASH_CRC, crc);
      $display("%t image CRC %08h, testbench %08h", $realtime, crc, flash_crc(image));
      if (crc != flash_crc(image)) flag($sformatf("FLASH_CRC %08h, image CRC-32 %08h", crc, flash_crc(image)));
      for (int page = 0; page < pages; page++) begin
        access(1, 1, '{REG_FLASH_ADDRESS, REG_FLASH_COMMAND}, '{32'(UPDATE_FIRST) + 32'(256 * page), FLASH_READ_PAGE}, item);
        if (page == 0) begin
          access(0, 0, '{REG_FLASH_STATUS, REG_FLASH_BUFFER}, '{}, item);
          access(0, 1, '{REG_FLASH_COMMAND}, '{FLASH_CRC_COMMAND}, item);
          access(0, 1, '{REG_FLASH_ADDRESS}, '{32'h0}, item);
        end
        flash_wait_idle(1, 1ms, status);
        read_many(page % 2, buffer, values);
        differ = 0;
        foreach (values[w])
          if (values[w] != {padded[256 * page + 4 * w], padded[256 * page + 4 * w + 1],
                            padded[256 * page + 4 * w + 2], padded[256 * page + 4 * w + 3]}) differ++;
        if (differ != 0) flag($sformatf("page %0d read back with %0d words differing", page, differ));
      end

      flash_take_snapshot(later);
      check_outside_update(earlier, later, "image update");
      differ = 0;
      for (int i = 0; i < 65536; i++) begin
        logic [7:0] want = i < padded.size() ? padded[i] : 8'hFF;
        logic [7:0] have = later.exists(UPDATE_FIRST + i) ? later[UPDATE_FIRST + i] : 8'hFF;
        if (want != have) differ++;
      end
      if (differ != 0) flag($sformatf("update block holds %0d bytes other than the image", differ));
    endtask

    // register-domain resets in the middle of a page program and of a block
    // erase leave the golden image and the records unchanged
    task case_update_cut();
      logic [7:0]  earlier [int unsigned];
      logic [7:0]  later [int unsigned];
      logic [31:0] status;
      logic [31:0] words[$];
      logic [15:0] buffer[$];
      logic [31:0] value;
      logic [31:0] base = next_base();
      int          cuts;
      int          programs;
      logic [7:0]  golden[$];
      message      item;
      realtime     start;
      realtime     erase_end;
      fragment     sent[$];
      bit          ok;

      for (int i = 0; i < 64; i++) begin
        buffer.push_back(REG_FLASH_BUFFER + 16'(i));
        words.push_back(32'h0F0F_0000 + 32'(i));
      end
      flash_take_snapshot(earlier);
      flash_command(0, '{REG_FLASH_ADDRESS, REG_FLASH_COMMAND}, '{32'h41_0000, FLASH_ERASE_BLOCK}, 3ms, "block erase");

      // page program cut about 50 us into its 166 us transfer
      access(0, 1, buffer, words, item);
      cuts = flash_cut_commands;
      programs = flash_programs;
      flash_allow_cut = 1;
      access(1, 1, '{REG_FLASH_ADDRESS, REG_FLASH_COMMAND}, '{32'h41_0000, FLASH_PROGRAM_PAGE}, item);
      #(50us);
      register_reset(start);
      wait_settings(start);
      #(1us);
      flash_allow_cut = 0;
      // A deselect on a byte boundary programs the bytes sent, any other cuts
      // the program.
      if (flash_cut_commands - cuts + flash_programs - programs != 1)
        flag($sformatf("reset during the page program: %0d cut and %0d partial programs at the flash, 1 expected",
                       flash_cut_commands - cuts, flash_programs - programs));
      else if (flash_cut_commands != cuts) $display("%t page program cut by the reset", $realtime);
      else $display("%t page program ended on a byte boundary by the reset", $realtime);
      read_register(0, REG_FLASH_STATUS, status);
      if (status[FS_NORMAL_END] || status[FS_BUSY] || !status[FS_LOADED])
        flag($sformatf("FLASH_STATUS %08h after a reset during a page program", status));

      // block erase cut after its command, so the load waits for the flash
      access(1, 1, '{REG_FLASH_ADDRESS, REG_FLASH_COMMAND}, '{32'h42_0000, FLASH_ERASE_BLOCK}, item);
      #(20us);
      if (!flash_busy) flag("flash not erasing 20 us after a block erase command");
      register_reset(start);
      while (flash_busy && $realtime - start < 1ms) #(100ns);
      erase_end = $realtime;
      wait_settings(start);
      $display("%t load after a reset during a block erase ended %0.1f us after the erase", $realtime,
               (settings_ready_rise - erase_end) / 1us);
      if (settings_ready_rise < erase_end) flag("settings load ended while the flash was erasing");
      read_register(1, REG_FLASH_STATUS, status);
      if (status[FS_NORMAL_END] || status[FS_BUSY] || !status[FS_LOADED] || !status[FS_FROM_FLASH])
        flag($sformatf("FLASH_STATUS %08h after a reset during a block erase", status));

      flash_take_snapshot(later);
      check_outside_update(earlier, later, "cut update");
      check_settings(0, power_up_settings, 1, "after the cut update");

      // first golden page read back through the card by its CRC
      golden.delete();
      for (int b = 0; b < 256; b++) golden.push_back(golden_byte(GOLDEN_FIRST + 24'(b)));
      flash_command(1, '{REG_FLASH_ADDRESS, REG_FLASH_LENGTH, REG_FLASH_COMMAND},
                    '{32'(GOLDEN_FIRST), 32'd256, FLASH_CRC_COMMAND}, 1ms, "golden CRC");
      read_register(1, REG_FLASH_CRC, value);
      if (value != flash_crc(golden)) flag($sformatf("golden page CRC %08h, expected %08h", value, flash_crc(golden)));

      // the card still answers
      for (int p = 0; p < PORTS; p++) begin
        read_register(p, REG_CARD_ID, value);
        if (value != CARD_ID) flag($sformatf("port %0d: CARD_ID %08h after the cut update", p, value));
        arp_resolve(p, ok);
        icmp_echo(p, ok);
      end
      for (int l = 0; l < LINKS; l++) sent.push_back(make(l, base + l, 60));
      foreach (sent[i]) send(sent[i]);
      wait_stored();
      get_every(sent);
      wait_all_replies();
      clear_everything();
    endtask

    // Register-domain reset released with a management message of each port
    // at the read side of its management FIFO
    task case_register_first();
      message      reads [PORTS];
      message      write_item;
      realtime     start;
      int          hits [PORTS];
      int          misses [PORTS];
      logic [31:0] value;

      for (int round = 0; round < 2; round++) begin
        start = $realtime;
        register_reset_forced = 1;
        #(200ns);
        for (int p = 0; p < PORTS; p++) begin
          logic [15:0] addresses[$] = '{REG_CARD_ID, REG_FLASH_STATUS, p == 0 ? REG_PORT0_IP : REG_PORT1_IP};
          if (round == 1 && p == 1) write_item = register_write(1, REG_AGE_OUT_LIMIT, 32'h0000_1234);
          else reads[p] = register_access(p, 0, addresses);
        end
        while (!(mgmt_valid_level[0] && mgmt_valid_level[1]) && $realtime - start < 20us) #(100ns);
        if (!(mgmt_valid_level[0] && mgmt_valid_level[1])) flag("management messages not at their FIFO outputs");
        for (int p = 0; p < PORTS; p++) begin
          hits[p] = mgmt_first_hits[p];
          misses[p] = mgmt_first_misses[p];
          mgmt_first_armed[p] = 1;
        end
        register_reset_forced = 0;
        flash.reset();
        while (register_released < start && $realtime - start < 40us) #(100ns);
        #(1us);
        for (int p = 0; p < PORTS; p++) begin
          if (mgmt_first_armed[p]) begin
            flag($sformatf("port %0d: register reset release not seen", p));
            mgmt_first_armed[p] = 0;
          end
          if (mgmt_first_hits[p] != hits[p] + 1 || mgmt_first_misses[p] != misses[p])
            flag($sformatf("round %0d port %0d: no management word on the first edge after the register reset", round, p));
        end
        wait_settings(start);
        for (int p = 0; p < PORTS; p++) begin
          if (round == 1 && p == 1) begin
            wait_reply(write_item);
            continue;
          end
          wait_reply(reads[p]);
          if (reads[p].answered && reads[p].read_values.size() == 3) begin
            if (reads[p].read_values[0] != CARD_ID || !reads[p].read_values[1][FS_LOADED] ||
                reads[p].read_values[2] != power_up_settings.ip[p])
              flag($sformatf("round %0d port %0d: read after the reset gave %08h %08h %08h", round, p,
                             reads[p].read_values[0], reads[p].read_values[1], reads[p].read_values[2]));
            if (reads[p].t_reply < settings_ready_rise)
              flag($sformatf("round %0d port %0d: answered before the settings load ended", round, p));
          end
        end
      end
      read_register(0, REG_AGE_OUT_LIMIT, value);
      if (value != 32'h0000_1234) flag($sformatf("AGE_OUT_LIMIT %08h after a write on the first edge", value));
      write_register(0, REG_AGE_OUT_LIMIT, 32'd0);
    endtask

    // ==========================================================================
    // Case selection
    // ==========================================================================
    task run_named_case(string name, output bit known);
      known = 1;
      case (name)
        "smoke":            case_smoke();
        "six_links":        case_six_links();
        "clear_group":      case_clear_group();
        "shared_key":       case_shared_key();
        "faults":           case_faults();
        "bad_message":      case_bad_message();
        "eof_race":         case_eof_race();
        "key_ops":          case_key_ops();
        "crc_control":      case_crc_control();
        "sram_turnaround":  case_sram_turnaround();
        "collision_key":    case_collision_key();
        "collision_store":  case_collision_store();
        "clock_loss":       case_clock_loss();
        "dual_read":        case_dual_read();
        "outstanding":      case_outstanding();
        "drift":            case_drift();
        "reset_link":       case_reset_link();
        "reset_core":       case_reset_core();
        "reset_sram":       case_reset_sram();
        "reset_rx":         case_reset_rx();
        "written_count":    case_written_count();
        "core_reset_reply": case_core_reset_reply();
        "orphan":           case_orphan();
        "block_lock":       case_block_lock();
        "rate":             case_rate();
        "reset_register":   case_reset_register();
        "reset_first":      case_reset_first();
        "log_write_lost":   case_log_write_lost();
        "log_age":          case_log_age();
        "held_slots":       case_held_slots();
        "sram_window":      case_sram_window();
        "late_parity":      case_late_parity();
        "phy_management":   case_phy_management();
        "settings_load":    case_settings_load();
        "settings_derived": case_settings_derived();
        "settings_store":   case_settings_store();
        "flash_refused":    case_flash_refused();
        "flash_reload":     case_flash_reload();
        "image_update":     case_image_update();
        "update_cut":       case_update_cut();
        "register_first":   case_register_first();
        default: begin
          run_message_case(name, known);
          if (!known) run_reset_case(name, known);
        end
      endcase
    endtask
