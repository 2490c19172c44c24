// ============================================================================
// models_tb.sv : self-check of the link, SRAM, PHY and MDIO models
// ============================================================================
`timescale 1ps/1ps
module models_tb;
  import card_tb_pkg::*;
  import card_ref_pkg::*;
  import card_probe_pkg::*;

  int passed;
  int failed;

  task automatic report(string name, bit ok);
    if (ok) passed++;
    else failed++;
    $display("%-28s %s", name, ok ? "pass" : "FAIL");
  endtask

  // ==========================================================================
  // Link source into a reference decoder
  // ==========================================================================
  logic       link_clk;
  logic [3:0] link_data;
  logic       link_bp;

  link_source #(.LINK(3)) source (.link_clk, .link_data, .link_bp);

  // Each lane is sampled in the middle of its bit, using the phase and skew
  // that the source chose, so the decoder checks striping and coding only.
  bit   capture_on;
  bit   capturing;
  int   edge_index;
  logic samples [4][int];

  task automatic sample_lane(int lane, int index);
    #(source.lane_offset[lane] + 1666.0);
    samples[lane][index] = link_data[lane];
  endtask

  always @(link_clk) begin
    if (!capturing && capture_on && link_clk) capturing = 1;
    if (!capture_on) capturing = 0;
    if (capturing) begin
      for (int l = 0; l < 4; l++) begin
        automatic int lane = l;
        automatic int index = edge_index;
        fork
          sample_lane(lane, index);
        join_none
      end
      edge_index++;
    end
  end

  function automatic void lane_streams(output bit stream[$]);
    stream.delete();
    for (int c = 1; 2 * c + 8 < edge_index; c++)
      for (int i = 0; i < 8; i++) begin
        int lane = i / 2;
        stream.push_back(samples[lane][2 * c + (i % 2) + source.lane_shift[lane]]);
      end
  endfunction

  function automatic void add(ref fragment list[$], input int link, input logic [31:0] id,
                              input int length, input fault_e fault = FAULT_NONE);
    fragment item = new(link, id, length, fault);
    list.push_back(item);
  endfunction

  task automatic link_check();
    bit          stream[$];
    int          offset;
    int          best;
    logic [33:0] block;
    logic [31:0] data[$];
    logic [31:0] crc_state;
    fragment     sent[$];
    int          found;
    int          crc_errors;
    int          train_seen;
    int          idle_inside;
    int          trainings;
    bit          in_fragment;
    bit          ok;

    // training request, then send
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          link_bp = 1'b1; #(355ns);
          link_bp = 1'b0; #(355ns);
        end
      end
    join
    capture_on = 1;
    #(3us);
    add(sent, 3, 32'h0000_1001, 20);
    add(sent, 3, 32'h0000_1002, 300);
    add(sent, 3, 32'h0000_1003, 40, FAULT_BAD_CRC);
    add(sent, 3, 32'h0000_1004, 40, FAULT_CRC_IDLE);
    add(sent, 3, 32'h0000_1005, 40, FAULT_CRC_TRAIN);
    add(sent, 3, 32'h0000_1006, 40, FAULT_CRC_BOF);
    add(sent, 3, 32'h0000_1007, 40, FAULT_CRC_EOF);
    foreach (sent[i]) source.send(sent[i]);
    wait (source.idle());

    // back-pressure in the middle of a long fragment
    add(sent, 3, 32'h0000_1008, 1500);
    source.send(sent[$]);
    #(2us);
    link_bp = 1'b1;
    #(3us);
    link_bp = 1'b0;
    wait (source.idle());
    #(1us);

    // a short pulse is neither XOFF nor a training request
    trainings = link_trainings[3];
    link_bp = 1'b1;
    #(200ns);
    link_bp = 1'b0;
    #(3us);
    report("link: short pulse ignored", link_trainings[3] == trainings && link_state[3] == 0);
    capture_on = 0;
    #(100ns);

    // block lock at the offset where TRAIN blocks repeat
    lane_streams(stream);
    best = -1;
    for (offset = 0; offset < 34 && best < 0; offset++) begin
      int hits = 0;
      for (int b = 0; b < 8; b++) begin
        for (int i = 0; i < 34; i++) block[33 - i] = stream[offset + 34 * b + i];
        if (block == BLOCK_TRAIN) hits++;
      end
      if (hits == 8) best = offset;
    end
    report("link: TRAIN block lock", best >= 0);
    if (best < 0) return;

    // decode blocks
    found = 0;
    for (int position = best; position + 34 <= stream.size(); position += 34) begin
      for (int i = 0; i < 34; i++) block[33 - i] = stream[position + i];
      if (block == BLOCK_TRAIN) begin
        train_seen++;
        continue;
      end
      if (block[33:32] == SYNC_CONTROL && block[31:24] == TYPE_BOF) begin
        data.delete();
        in_fragment = 1;
      end else if (block[33:32] == SYNC_DATA) begin
        data.push_back(block[31:0]);
      end else if (block[33:32] == SYNC_CONTROL && block[31:24] == TYPE_EOF && in_fragment) begin
        logic [31:0] crc = data.pop_back();
        in_fragment = 0;
        if (block[23:0] != data.size()) crc_errors++;
        if (found < sent.size()) begin
          fragment item = sent[found];
          bit same = data.size() == item.words.size();
          for (int i = 0; same && i < data.size(); i++) same = data[i] == item.words[i];
          if (!same) $display("fragment %0d differs", found);
          if ((crc == link_crc(data, data.size())) != (item.fault != FAULT_BAD_CRC)) crc_errors++;
          if (item.fault == FAULT_CRC_IDLE && crc != {TYPE_IDLE, 24'h0}) crc_errors++;
          if (item.fault == FAULT_CRC_TRAIN && crc != {TYPE_TRAIN, TRAIN_BITS}) crc_errors++;
          if (item.fault == FAULT_CRC_BOF && crc != {TYPE_BOF, 24'h0}) crc_errors++;
          if (item.fault == FAULT_CRC_EOF && crc != {TYPE_EOF, 24'(data.size())}) crc_errors++;
          if (same) found++;
        end
      end else if (block == BLOCK_IDLE && in_fragment) begin
        idle_inside++;
      end else if (block != BLOCK_IDLE) begin
        crc_errors++;
      end
    end
    report("link: fragments decoded", found == sent.size());
    report("link: CRC and EOF count", crc_errors == 0);
    report("link: CRC forced to controls", found >= 7);
    report("link: XOFF inside fragment", idle_inside > 100 && idle_inside < 200);
    ok = source.xoff_time > 1.9us && source.xoff_time < 3.1us;
    report("link: XOFF reaction 1 us", ok);
  endtask

  // ==========================================================================
  // SRAM model against a scripted controller
  // ==========================================================================
  logic        clock125;
  logic        sram_clk;
  logic [19:0] sram_addr;
  wire  [35:0] sram_dq;
  logic        sram_ce_n;
  logic        sram_we_n;
  logic [35:0] dq_out;
  logic        dq_oe;

  pullup dq_pull [35:0] (sram_dq);
  assign sram_dq = dq_oe ? dq_out : 'z;

  sram_model #(.INDEX(0), .PAD_PS(0.0)) sram (
    .sram_clk, .sram_addr, .sram_dq, .sram_ce_n, .sram_we_n
  );

  initial begin
    clock125 = 0;
    forever #(4000) clock125 = ~clock125;
  end

  // launched on the FPGA clock, forwarded clock inverted
  assign sram_clk = ~clock125;

  typedef struct {
    bit          valid;
    bit          write;
    logic [19:0] address;
    logic [31:0] data;
  } access_t;

  access_t script[$];
  access_t pipe [3];
  logic [31:0] read_back[$];
  logic [19:0] read_address[$];
  int          late_address;

  function automatic logic [35:0] with_parity(logic [31:0] data);
    return {^data[31:24], ^data[23:16], ^data[15:8], ^data[7:0], data};
  endfunction

  // Write data goes out half a cycle early and stays a cycle; a read is
  // captured at the FPGA one cycle after its SRAM slot edge.
  always @(posedge clock125) begin
    access_t next;
    next.valid = 0;
    if (script.size() > 0) next = script.pop_front();
    if (late_address > 0) begin
      late_address--;
      #(3000);
    end
    sram_addr <= next.address;
    sram_ce_n <= !next.valid;
    sram_we_n <= !(next.valid && next.write);
    if (pipe[1].valid && pipe[1].write) begin
      dq_oe  <= 1'b1;
      dq_out <= with_parity(pipe[1].data);
    end else begin
      dq_oe  <= 1'b0;
    end
    pipe[2] = pipe[1];
    pipe[1] = pipe[0];
    pipe[0] = next;
  end

  always @(negedge clock125) begin
    if (pipe[2].valid && !pipe[2].write) begin
      read_back.push_back(sram_dq[31:0]);
      read_address.push_back(pipe[2].address);
    end
  end

  task automatic run_script(access_t items[$]);
    foreach (items[i]) script.push_back(items[i]);
    wait (script.size() == 0);
    repeat (6) @(posedge clock125);
  endtask

  function automatic access_t access(bit write, logic [19:0] address, logic [31:0] data = 0);
    access_t item;
    item.valid = 1;
    item.write = write;
    item.address = address;
    item.data = data;
    return item;
  endfunction

  function automatic access_t deselect();
    access_t item;
    item.valid = 0;
    return item;
  endfunction

  task automatic sram_check();
    access_t items[$];
    int      earlier;
    bit      ok;

    repeat (4) @(posedge clock125);
    sram_armed[0] = 1;

    // writes, deselect, reads
    for (int i = 0; i < 16; i++) items.push_back(access(1, 20'h100 + i, 32'hA500_0000 + i * 32'h0101));
    items.push_back(deselect());
    for (int i = 0; i < 16; i++) items.push_back(access(0, 20'h100 + i));
    items.push_back(access(0, 20'h101));
    items.push_back(access(1, 20'h200, 32'h1234_5678));
    items.push_back(access(1, 20'h201, 32'h8765_4321));
    items.push_back(deselect());
    items.push_back(access(0, 20'h200));
    items.push_back(access(0, 20'h201));
    run_script(items);
    ok = read_back.size() == 19;
    for (int i = 0; ok && i < 16; i++) ok = read_back[i] == 32'hA500_0000 + i * 32'h0101;
    ok = ok && read_back[16] == 32'hA500_0101 && read_back[17] == 32'h1234_5678 &&
         read_back[18] == 32'h8765_4321;
    report("sram: scripted data", ok);
    report("sram: clean bus, no flags", sram.errors == 0);

    // write followed at once by a read
    items.delete();
    earlier = sram.contention_errors;
    items.push_back(access(1, 20'h300, 32'h0000_0000));
    items.push_back(access(0, 20'h100));
    items.push_back(deselect());
    run_script(items);
    report("sram: write-read contention", sram.contention_errors > earlier);

    // address moved into the setup window
    earlier = sram.setup_errors + sram.hold_errors;
    items.delete();
    late_address = 1;
    items.push_back(access(0, 20'h105));
    run_script(items);
    report("sram: setup violation flagged", sram.setup_errors + sram.hold_errors > earlier);
  endtask

  // ==========================================================================
  // PHY against a second PHY
  // ==========================================================================
  logic       rxc;
  logic [3:0] rxd;
  logic       rx_ctl;
  logic       spare_rxc;
  logic [3:0] spare_rxd;
  logic       spare_rx_ctl;

  rgmii_phy #(.PORT(0), .CLOCK_DELAY_PS(2000.0)) host (
    .rgmii_rxc(rxc), .rgmii_rxd(rxd), .rgmii_rx_ctl(rx_ctl),
    .rgmii_txc(1'b0), .rgmii_txd(4'h0), .rgmii_tx_ctl(1'b0)
  );

  rgmii_phy #(.PORT(1)) far_end (
    .rgmii_rxc(spare_rxc), .rgmii_rxd(spare_rxd), .rgmii_rx_ctl(spare_rx_ctl),
    .rgmii_txc(rxc), .rgmii_txd(rxd), .rgmii_tx_ctl(rx_ctl)
  );

  task automatic phy_check();
    logic [31:0] words[$];
    datagram     item;
    int          earlier;
    bit          ok;

    #(1ns);
    host_mac[1] = card_mac[0];
    host_ip[1]  = card_ip[0];
    card_ip[1]  = host_ip[0];
    for (int i = 0; i < 360; i++) words.push_back(32'hC0DE_0000 + i);
    send_udp(0, UDP_DATA, 16'd40000, words);
    words = '{32'h0000_0101, 32'h1, 32'h2, 32'h0000_1234};
    send_udp(0, UDP_DATA, 16'd40000, words);
    #(20us);
    ok = phy_rx[1].size() == 2 && phy_errors[1] == 0;
    if (ok) begin
      item = phy_rx[1][0];
      ok = item.words.size() == 360 && item.words[359] == 32'hC0DE_0167 &&
           item.dst_port == UDP_DATA && item.src_port == 16'd40000;
      item = phy_rx[1][1];
      ok = ok && item.words.size() == 4 && item.words[3] == 32'h0000_1234;
    end
    report("phy: UDP through RGMII", ok);

    earlier = phy_errors[1];
    corrupt_fcs[0] = 1;
    send_udp(0, UDP_DATA, 16'd40000, words);
    #(5us);
    report("phy: bad FCS flagged", phy_errors[1] == earlier + 1);
  endtask

  // ==========================================================================
  // Reference model against made-up replies
  // ==========================================================================
  function automatic void rob(ref logic [31:0] words[$], input int link, input logic [31:0] id,
                              input fragment item, input logic [31:0] status);
    int size = item == null ? 15 : 15 + item.words.size();
    words.push_back(ROB_MARKER);
    words.push_back(size);
    words.push_back(15);
    words.push_back(item == null ? 0 : item.words[2]);
    words.push_back(item == null ? 0 : item.words[3]);
    words.push_back(2);
    words.push_back(item == null ? FS_NOT_FOUND : status);
    words.push_back({16'd900, 8'(link), 8'h0});
    words.push_back(15);
    words.push_back(5);
    words.push_back(id);
    words.push_back(item == null ? 0 : item.words[6]);
    words.push_back(item == null ? 0 : item.words[7]);
    words.push_back(item == null ? 0 : item.words[8]);
    words.push_back(item == null ? 0 : item.words[4]);
    if (item != null) foreach (item.words[i]) words.push_back(item.words[i]);
  endfunction

  function automatic message request(int link, logic [31:0] id, realtime sent);
    message item = new();
    item.rol = 8'(link);
    item.ids.push_back(id);
    item.t_sent = sent;
    item.t_reply = sent + 10us;
    return item;
  endfunction

  task automatic ref_check();
    card_model m = new();
    fragment   a = new(0, 32'h0000_1234, 30);
    fragment   b = new(0, 32'h0000_2234, 40);
    fragment   c = new(0, 32'h0000_3001, 50, FAULT_OVERRUN);
    fragment   late = new(1, 32'h0000_5555, 20);
    fragment   d = new(2, 32'h0000_6001, 24);
    fragment   e = new(3, 32'h0000_6003, 24);
    fragment   f = new(4, 32'h0000_6004, 24);
    fragment   g = new(5, 32'h0000_6005, 24);
    fragment   h = new(1, 32'h0000_6006, 24);
    message    item;
    message    clear_f;
    message    clear_g;
    int        count;
    a.closed = 1; a.t_close = 1us;
    b.closed = 1; b.t_close = 2us;
    c.closed = 1; c.t_close = 3us;
    m.on_close(a);
    m.on_close(b);
    m.on_close(c);
    m.update(100us);

    item = request(0, a.l1id, 200us); rob(item.reply, 0, a.l1id, a, 0); m.check_get(item);
    item = request(0, b.l1id, 200us); rob(item.reply, 0, b.l1id, b, FS_HELD_SLOT); m.check_get(item);
    item = request(0, c.l1id, 200us); rob(item.reply, 0, c.l1id, c, FS_OVERRUN); m.check_get(item);
    item = request(0, 32'h0000_7777, 200us); rob(item.reply, 0, 32'h0000_7777, null, 0); m.check_get(item);
    report("ref: good replies accepted", m.errors == 0);

    count = m.errors;
    item = request(0, a.l1id, 200us); rob(item.reply, 0, a.l1id, b, 0); m.check_get(item);
    report("ref: neighbour rejected", m.errors == count + 1 && m.neighbours == 1);
    count = m.errors;
    item = request(0, a.l1id, 200us); rob(item.reply, 0, a.l1id, null, 0); m.check_get(item);
    report("ref: absent for held rejected", m.errors == count + 1);
    count = m.errors;
    item = request(0, b.l1id, 200us); rob(item.reply, 0, b.l1id, b, 0); m.check_get(item);
    report("ref: held-slot flag required", m.errors == count + 1);
    count = m.errors;
    item = request(0, c.l1id, 200us); rob(item.reply, 0, c.l1id, c, FS_OVERRUN | FS_LINK_ERROR); m.check_get(item);
    report("ref: extra flag rejected", m.errors == count + 1);

    // either outcome while the insert may be pending
    late.closed = 1; late.t_close = 205us;
    m.on_close(late);
    count = m.errors;
    item = request(1, late.l1id, 206us); rob(item.reply, 1, late.l1id, null, 0); m.check_get(item);
    item = request(1, late.l1id, 207us); rob(item.reply, 1, late.l1id, late, 0); m.check_get(item);
    report("ref: pending insert, both outcomes", m.errors == count);

    // clear of a, twice, and of an absent ID
    count = m.errors;
    item = request(0, a.l1id, 300us);
    item.ids.push_back(a.l1id);
    item.ids.push_back(32'h0000_9999);
    item.reply = '{2, a.l1id, 32'h3F, 32'h0000_9999, 32'h3F};
    m.check_clear(item);
    item = request(0, a.l1id, 400us); rob(item.reply, 0, a.l1id, null, 0); m.check_get(item);
    report("ref: clear frees, second reports", m.errors == count);
    count = m.errors;
    item = request(0, b.l1id, 500us);
    item.reply = '{0};
    m.check_clear(item);
    report("ref: clear report missing links", m.errors == count + 5);

    // insert, lookup and clear of one ID close together
    d.closed = 1; d.t_close = 600us;
    m.on_close(d);
    count = m.errors;
    item = request(0, d.l1id, 601us);
    item.reply = '{1, d.l1id, 32'h3F};
    m.check_clear(item);
    item = request(2, d.l1id, 601us); rob(item.reply, 2, d.l1id, d, 0); m.check_get(item);
    report("ref: clear before insert, lookup after", m.errors == count && d.hold == HOLD_HELD);
    item = request(0, d.l1id, 700us);
    item.reply = '{1, d.l1id, 32'h3B};
    m.check_clear(item);
    item = request(2, d.l1id, 705us); rob(item.reply, 2, d.l1id, d, 0); m.check_get(item);
    item = request(2, d.l1id, 720us); rob(item.reply, 2, d.l1id, null, 0); m.check_get(item);
    report("ref: later clear frees, earlier lookup reads", m.errors == count && d.hold == HOLD_FREED);
    count = m.errors;
    item = request(2, d.l1id, 720us); rob(item.reply, 2, d.l1id, d, 0); m.check_get(item);
    report("ref: found after the clear rejected", m.errors == count + 1);
    count = m.errors;
    item = request(0, 32'h0000_6002, 730us);
    item.reply = '{1, 32'h0000_6002, 32'h3B};
    m.check_clear(item);
    report("ref: clear found for a fragment never sent", m.errors == count + 1);

    // certainly held fragment, absent lookup beside an open clear
    e.closed = 1; e.t_close = 800us;
    m.on_close(e);
    m.update(900us);
    count = m.errors;
    item = request(0, e.l1id, 900us);
    item.reply = '{1, e.l1id, 32'h3F};
    m.check_clear(item);
    report("ref: clear not found for a held fragment", m.errors == count + 1);
    f.closed = 1; f.t_close = 1000us;
    m.on_close(f);
    m.update(1100us);
    count = m.errors;
    clear_f = request(0, f.l1id, 1200us);
    m.clear_posted(clear_f);
    item = request(4, f.l1id, 1200us); rob(item.reply, 4, f.l1id, null, 0); m.check_get(item);
    clear_f.reply = '{1, f.l1id, 32'h2F};
    m.check_clear(clear_f);
    report("ref: absent lookup beside a found clear", m.errors == count && f.hold == HOLD_FREED);
    g.closed = 1; g.t_close = 1000us;
    m.on_close(g);
    m.update(1100us);
    count = m.errors;
    clear_f = request(0, g.l1id, 1200us);
    m.clear_posted(clear_f);
    item = request(5, g.l1id, 1200us); rob(item.reply, 5, g.l1id, null, 0); m.check_get(item);
    clear_g = request(0, g.l1id, 1201us);
    m.clear_posted(clear_g);
    clear_f.reply = '{1, g.l1id, 32'h3F};
    m.check_clear(clear_f);
    clear_g.reply = '{1, g.l1id, 32'h3F};
    m.check_clear(clear_g);
    report("ref: absent lookup and no clear found", m.errors == count + 1);
    h.closed = 1; h.t_close = 1300us;
    m.on_close(h);
    count = m.errors;
    clear_f = request(0, h.l1id, 1301us);
    m.clear_posted(clear_f);
    item = request(1, h.l1id, 1301us); rob(item.reply, 1, h.l1id, h, 0); m.check_get(item);
    item = request(1, h.l1id, 1312us); rob(item.reply, 1, h.l1id, null, 0); m.check_get(item);
    clear_f.reply = '{1, h.l1id, 32'h3F};
    m.check_clear(clear_f);
    report("ref: absent lookup after the insert, clear ran first", m.errors == count + 1);
  endtask

  // ==========================================================================
  // MDIO model against a clause-22 station
  // ==========================================================================
  logic mdc;
  logic mdio_drive_en;
  logic mdio_drive;
  logic mdio_reset_n;
  wire  mdio;

  pullup mdio_pull (mdio);
  assign mdio = mdio_drive_en ? mdio_drive : 1'bz;

  mdio_phy #(.PORT(0)) management (.phy_mdc(mdc), .phy_mdio(mdio), .phy_reset_n(mdio_reset_n));

  // The station changes MDIO after the falling edge and samples read data
  // just before the rising edge.
  task automatic mdio_frame(int preamble, bit read, logic [4:0] phy, logic [4:0] register,
                            logic [15:0] data, realtime half, output logic [15:0] value,
                            output bit answered);
    bit bits[$];
    logic turnaround;
    for (int i = 0; i < preamble; i++) bits.push_back(1'b1);
    bits.push_back(1'b0);
    bits.push_back(1'b1);
    bits.push_back(read);
    bits.push_back(!read);
    for (int i = 4; i >= 0; i--) bits.push_back(phy[i]);
    for (int i = 4; i >= 0; i--) bits.push_back(register[i]);
    if (!read) begin
      bits.push_back(1'b1);
      bits.push_back(1'b0);
      for (int i = 15; i >= 0; i--) bits.push_back(data[i]);
    end
    foreach (bits[i]) begin
      mdio_drive_en = 1'b1;
      mdio_drive = bits[i];
      #(half);
      mdc = 1'b1;
      #(half);
      mdc = 1'b0;
    end
    mdio_drive_en = 1'b0;
    value = '0;
    answered = 0;
    if (read) begin
      for (int i = 0; i < 18; i++) begin
        #(half);
        if (i == 1) turnaround = mdio;
        if (i >= 2) value = {value[14:0], mdio};
        mdc = 1'b1;
        #(half);
        mdc = 1'b0;
      end
      answered = turnaround === 1'b0;
    end
    repeat (2) begin
      #(half);
      mdc = 1'b1;
      #(half);
      mdc = 1'b0;
    end
  endtask

  task automatic mdio_check();
    logic [15:0] value;
    bit          answered;
    int          errors;
    mdc = 1'b0;
    mdio_drive_en = 1'b0;
    mdio_reset_n = 1'b1;
    #(1us);

    mdio_frame(32, 1, 5'd1, 5'd1, 16'h0, 200ns, value, answered);
    report("mdio: read of register 1", answered && value == 16'h796D && mdio_errors[0] == 0);
    mdio_frame(32, 0, 5'd1, 5'd4, 16'h1234, 200ns, value, answered);
    mdio_frame(32, 1, 5'd1, 5'd4, 16'h0, 200ns, value, answered);
    report("mdio: write, then read back", answered && value == 16'h1234 && mdio_writes[0] == 1 &&
           mdio_reads[0] == 2 && mdio_errors[0] == 0);
    mdio_frame(32, 1, 5'd9, 5'd1, 16'h0, 200ns, value, answered);
    report("mdio: absent PHY gives no turnaround", !answered && mdio_ignored[0] == 1 && mdio_errors[0] == 0);

    // A write ending in a zero bit leaves two idle ones, so 29 more make a
    // preamble of 31.
    mdio_frame(32, 0, 5'd1, 5'd4, 16'h0002, 200ns, value, answered);
    errors = mdio_errors[0];
    mdio_frame(29, 1, 5'd1, 5'd1, 16'h0, 200ns, value, answered);
    report("mdio: short preamble flagged", mdio_errors[0] > errors);
    errors = mdio_errors[0];
    mdio_frame(32, 1, 5'd1, 5'd1, 16'h0, 150ns, value, answered);
    report("mdio: 3.3 MHz MDC flagged", mdio_errors[0] > errors);

    mdio_reset_n = 1'b0;
    errors = mdio_errors[0];
    mdio_frame(20, 1, 5'd1, 5'd1, 16'h0, 150ns, value, answered);
    report("mdio: PHY in reset silent and unchecked", !answered && mdio_errors[0] == errors);
    mdio_reset_n = 1'b1;

    // the faults above were planted, so their count is cleared
    mdio_errors[0] = 0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    link_bp = 1'b0;
    capture_on = 0;
    late_address = 0;
    dq_oe = 0;
    sram_ce_n = 1;
    sram_we_n = 1;
    sram_addr = 0;
    ref_check();
    fork
      link_check();
      sram_check();
      phy_check();
      mdio_check();
    join
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "model self-check failed");
    $finish;
  end

  initial begin
    #(2ms);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "model self-check timed out");
  end

endmodule
