// ============================================================================
// spec_gmac_tb.sv : MAC receive checks and transmit frames over RGMII
// ============================================================================
`timescale 1ns/1ps

module spec_gmac_tb;
  import rob_pkg::*;

  localparam logic [47:0] PORT_MAC  = 48'h0200_0000_0010;
  localparam logic [31:0] PORT_IP   = {8'd10, 8'd0, 8'd0, 8'd10};
  localparam logic [47:0] PEER_MAC  = 48'h0A1B_2C3D_4E5F;
  localparam logic [31:0] PEER_IP   = {8'd10, 8'd0, 8'd0, 8'd77};
  localparam logic [15:0] DATA_PORT = 16'd50000;
  localparam logic [15:0] MGMT_PORT = 16'd50001;

  typedef logic [7:0] bytes_t [$];

  // ==========================================================================
  // Results
  // ==========================================================================
  `include "spec_harness.svh"

  // ==========================================================================
  // Clocks and device under test
  // ==========================================================================
  logic        rgmii_rxc = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  logic        rgmii_rx_ctl = 1'b0;
  logic        rgmii_txc;
  logic [3:0]  rgmii_txd;
  logic        rgmii_tx_ctl;
  logic        phy_mdc;
  wire         phy_mdio;
  logic        phy_reset_n;
  logic        rx_arst = 1'b1;
  logic        tx_clk = 1'b0;
  logic        tx_clk90 = 1'b0;
  logic        tx_rst = 1'b1;
  logic        core_clk = 1'b0;
  logic        core_rst = 1'b1;
  logic        core_ready = 1'b0;
  logic        sram_reset_hold = 1'b0;
  wire         sram_in_reset = tx_rst || sram_reset_hold;
  logic        reg_clk = 1'b0;
  logic        reg_rst = 1'b1;
  logic        settings_ready = 1'b1;
  msg_word_t   msg_word;
  logic        msg_valid;
  logic        msg_ready = 1'b0;
  msg_word_t   mgmt_word;
  logic        mgmt_valid;
  logic        mgmt_ready = 1'b0;
  msg_word_t   mgmt_reply_word = '0;
  logic        mgmt_reply_valid = 1'b0;
  logic        mgmt_reply_ready;
  msg_word_t   reply_word = '0;
  logic        reply_valid = 1'b0;
  logic        reply_ready;
  logic        rx_in_reset;
  logic [6:0]  rx_events;
  logic [3:0]  tx_events;

  // Receive clock 250 ppm slow against the transmit clock
  always #(3.999) rgmii_rxc = ~rgmii_rxc;
  always #4 tx_clk = ~tx_clk;
  initial begin
    #2;
    forever #4 tx_clk90 = ~tx_clk90;
  end
  always #(5.556) core_clk = ~core_clk;
  always #10 reg_clk = ~reg_clk;

  assign phy_mdio = 1'bz;

  gmac #(.PORT(0)) dut (
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .phy_mdc, .phy_mdio, .phy_reset_n, .rx_arst,
    .tx_clk, .tx_clk90, .tx_rst, .mac_address(PORT_MAC), .ip_address(PORT_IP), .settings_ready,
    .core_clk, .core_rst, .core_ready, .core_in_reset(core_rst), .sram_in_reset,
    .msg_word, .msg_valid, .msg_ready,
    .reg_clk, .reg_rst, .mgmt_word, .mgmt_valid, .mgmt_ready,
    .mgmt_reply_word, .mgmt_reply_valid, .mgmt_reply_ready,
    .reply_word, .reply_valid, .reply_ready,
    .rx_in_reset, .rx_events, .tx_events
  );

  // ==========================================================================
  // Checksums
  // ==========================================================================
  function automatic logic [31:0] ethernet_fcs(input bytes_t data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc = crc ^ 32'(data[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ones_sum(input bytes_t data, input int first, input int count);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < count; i += 2)
      sum += {data[first + i], (i + 1 < count) ? data[first + i + 1] : 8'h00};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  function automatic void put16(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t data, input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t data, input logic [47:0] value);
    put16(data, value[47:32]);
    put32(data, value[31:0]);
  endfunction

  function automatic logic [31:0] get32(input bytes_t data, input int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic logic [15:0] get16(input bytes_t data, input int at);
    return {data[at], data[at + 1]};
  endfunction

  function automatic logic [47:0] get48(input bytes_t data, input int at);
    return {get16(data, at), get32(data, at + 2)};
  endfunction

  // ==========================================================================
  // Frame builders
  // ==========================================================================
  typedef struct {
    logic [47:0] dst_mac;
    logic [31:0] dst_ip;
    logic [7:0]  protocol;
    logic [15:0] flags_offset;
    bit          options;
    bit          bad_checksum;
    int          length_adjust;
  } ip_options_t;

  function automatic ip_options_t plain_ip();
    return '{dst_mac: PORT_MAC, dst_ip: PORT_IP, protocol: 8'd17, flags_offset: 16'h4000,
             options: 1'b0, bad_checksum: 1'b0, length_adjust: 0};
  endfunction

  function automatic bytes_t ip_frame(input ip_options_t opt, input bytes_t body);
    bytes_t frame;
    int     header;
    int     start;
    logic [15:0] sum;
    header = opt.options ? 24 : 20;
    put48(frame, opt.dst_mac);
    put48(frame, PEER_MAC);
    put16(frame, 16'h0800);
    start = frame.size();
    frame.push_back(opt.options ? 8'h46 : 8'h45);
    frame.push_back(8'h00);
    put16(frame, 16'(header + body.size() + opt.length_adjust));
    put16(frame, 16'($urandom));
    put16(frame, opt.flags_offset);
    frame.push_back(8'd64);
    frame.push_back(opt.protocol);
    put16(frame, 16'h0000);
    put32(frame, PEER_IP);
    put32(frame, opt.dst_ip);
    if (opt.options) put32(frame, 32'h0100_0000);
    sum = ~ones_sum(frame, start, header);
    if (opt.bad_checksum) sum = sum ^ 16'h0100;
    frame[start + 10] = sum[15:8];
    frame[start + 11] = sum[7:0];
    foreach (body[i]) frame.push_back(body[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  function automatic bytes_t udp_body(input logic [15:0] src_port, input logic [15:0] dst_port,
                                      input bytes_t payload);
    bytes_t body;
    put16(body, src_port);
    put16(body, dst_port);
    put16(body, 16'(8 + payload.size()));
    put16(body, 16'h0000);
    foreach (payload[i]) body.push_back(payload[i]);
    return body;
  endfunction

  function automatic bytes_t icmp_echo(input int data_bytes);
    bytes_t body;
    logic [15:0] sum;
    body.push_back(8'd8);
    body.push_back(8'd0);
    put16(body, 16'h0000);
    put16(body, 16'h1234);
    put16(body, 16'(data_bytes));
    for (int i = 0; i < data_bytes; i++) body.push_back(8'($urandom));
    sum = ~ones_sum(body, 0, body.size());
    body[2] = sum[15:8];
    body[3] = sum[7:0];
    return body;
  endfunction

  function automatic bytes_t arp_request(input logic [31:0] target_ip);
    bytes_t frame;
    put48(frame, 48'hFFFF_FFFF_FFFF);
    put48(frame, PEER_MAC);
    put16(frame, 16'h0806);
    put16(frame, 16'd1);
    put16(frame, 16'h0800);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    put16(frame, 16'd1);
    put48(frame, PEER_MAC);
    put32(frame, PEER_IP);
    put48(frame, 48'h0);
    put32(frame, target_ip);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  function automatic bytes_t random_bytes(input int count);
    bytes_t data;
    for (int i = 0; i < count; i++) data.push_back(8'($urandom));
    return data;
  endfunction

  // ==========================================================================
  // RGMII receive driver
  // ==========================================================================
  // Data changes 2 ns before each receive clock edge, as a PHY with its
  // receive clock delay on presents it.
  realtime frame_end_time = 0;

  task automatic send_nibbles(input logic [7:0] value, input bit dv, input bit er);
    @(negedge rgmii_rxc);
    #2;
    rgmii_rxd    = value[3:0];
    rgmii_rx_ctl = dv;
    @(posedge rgmii_rxc);
    #2;
    rgmii_rxd    = value[7:4];
    rgmii_rx_ctl = dv ^ er;
  endtask

  task automatic send_frame(input bytes_t frame, input bit bad_fcs = 1'b0, input int cut_at = -1,
                            input int error_at = -1);
    logic [31:0] fcs;
    bytes_t      wire_bytes;
    fcs = ethernet_fcs(frame);
    if (bad_fcs) fcs = fcs ^ 32'h0000_0010;
    repeat (7) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (frame[i]) wire_bytes.push_back(frame[i]);
    for (int b = 0; b < 4; b++) wire_bytes.push_back(fcs[8*b +: 8]);
    foreach (wire_bytes[i]) begin
      if (i == cut_at) break;
      send_nibbles(wire_bytes[i], 1'b1, i == error_at);
    end
    frame_end_time = $realtime;
    repeat (12) send_nibbles(8'h00, 1'b0, 1'b0);
  endtask

  // ==========================================================================
  // Message streams
  // ==========================================================================
  typedef logic [33:0] stream_t [$];

  stream_t msg_expected;
  stream_t mgmt_expected;
  int      msg_errors = 0;
  int      mgmt_errors = 0;
  int      msg_words = 0;
  int      mgmt_words = 0;
  int      early_words = 0;
  int      msg_ready_percent = 70;

  function automatic void expect_message(ref stream_t stream, input logic [47:0] mac,
                                         input logic [31:0] ip, input logic [15:0] port,
                                         input bytes_t payload);
    int words;
    words = (payload.size() + 3) / 4;
    stream.push_back({1'b1, 1'b0, 16'h0, mac[47:32]});
    stream.push_back({2'b00, mac[31:0]});
    stream.push_back({2'b00, ip});
    stream.push_back({1'b0, words == 0, port, 16'(payload.size())});
    for (int w = 0; w < words; w++) begin
      logic [31:0] value;
      for (int b = 0; b < 4; b++)
        value[31 - 8*b -: 8] = (4*w + b < payload.size()) ? payload[4*w + b] : 8'h00;
      stream.push_back({1'b0, w == words - 1, value});
    end
  endfunction

  always @(posedge core_clk) begin
    if (msg_valid && msg_ready) begin
      logic [33:0] got;
      msg_words++;
      if ($realtime < frame_end_time) early_words++;
      got = {msg_word.first, msg_word.last, msg_word.data};
      record_word(got);
      if (msg_word.first) got[22:16] = '0;
      if (msg_expected.size() == 0) msg_errors++;
      else begin
        logic [33:0] want;
        want = msg_expected.pop_front();
        if (got !== want) begin
          msg_errors++;
          if (msg_errors <= 4) $display("msg word %h, expected %h with the tag masked", got, want);
        end
      end
    end
    msg_ready <= $urandom_range(99) < msg_ready_percent;
  end

  // ==========================================================================
  // Request journal model
  // ==========================================================================
  typedef struct {
    logic [6:0]  tag;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
    int          bytes;
    logic [31:0] words [3];
    bit          reused_long;
  } request_t;

  request_t requests_seen [$];
  request_t open_requests [$];
  request_t incoming;
  int       incoming_index = 0;
  int       slot_generation [32];
  bit       slot_held_three [32];
  int       last_slot = -1;
  int       tag_errors = 0;

  initial foreach (slot_generation[i]) slot_generation[i] = -1;

  function automatic int open_index(input logic [6:0] tag);
    foreach (open_requests[i]) if (open_requests[i].tag[4:0] == tag[4:0]) return i;
    return -1;
  endfunction

  function automatic void tag_error(input string what);
    tag_errors++;
    if (tag_errors <= 6) $display("message tag: %s", what);
  endfunction

  // Tag rules of word 0: bits 31:23 zero, valid set, a slot not open, and
  // the generation flipped since the slot was last used
  function automatic void record_word(input logic [33:0] word);
    if (word[33]) begin
      logic [6:0] tag;
      tag = word[22:16];
      incoming_index = 0;
      incoming.tag   = tag;
      incoming.mac   = {word[15:0], 32'h0};
      incoming.words = '{32'h0, 32'h0, 32'h0};
      if (word[31:23] != 0) tag_error($sformatf("word 0 bits 31:23 are %h", word[31:23]));
      if (!tag[6]) tag_error("valid bit clear");
      if (open_index(tag) >= 0) tag_error($sformatf("slot %0d taken while open", tag[4:0]));
      if (slot_generation[tag[4:0]] == int'(tag[5]))
        tag_error($sformatf("generation of slot %0d not flipped", tag[4:0]));
    end
    case (incoming_index)
      0:       ;
      1:       incoming.mac[31:0] = word[31:0];
      2:       incoming.ip = word[31:0];
      3: begin
        incoming.port  = word[31:16];
        incoming.bytes = int'(word[15:0]);
      end
      default: if (incoming_index < 7) incoming.words[incoming_index - 4] = word[31:0];
    endcase
    incoming_index++;
    if (word[32]) begin
      incoming.reused_long = slot_held_three[incoming.tag[4:0]];
      if (incoming.bytes >= 12) slot_held_three[incoming.tag[4:0]] = 1'b1;
      slot_generation[incoming.tag[4:0]] = incoming.tag[5];
      last_slot = incoming.tag[4:0];
      requests_seen.push_back(incoming);
      open_requests.push_back(incoming);
    end
  endfunction

  always @(posedge reg_clk) begin
    if (mgmt_valid && mgmt_ready) begin
      mgmt_words++;
      if (mgmt_expected.size() == 0) mgmt_errors++;
      else begin
        logic [33:0] want;
        want = mgmt_expected.pop_front();
        if ({mgmt_word.first, mgmt_word.last, mgmt_word.data} !== want) begin
          mgmt_errors++;
          if (mgmt_errors <= 4)
            $display("mgmt word %h, expected %h", {mgmt_word.first, mgmt_word.last, mgmt_word.data}, want);
        end
      end
    end
    mgmt_ready <= $urandom_range(99) < 80;
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  int rx_counts [7] = '{0, 0, 0, 0, 0, 0, 0};
  int tx_counts [4] = '{0, 0, 0, 0};

  always @(posedge rgmii_rxc)
    for (int b = 0; b < 7; b++) if (rx_events[b]) rx_counts[b]++;
  always @(posedge tx_clk)
    for (int b = 0; b < 4; b++) if (tx_events[b]) tx_counts[b]++;

  // ==========================================================================
  // RGMII transmit monitor
  // ==========================================================================
  bytes_t  tx_frames [$];
  int      tx_gaps [$];
  int      current_gap = 0;
  int      last_gap = 0;

  function automatic void forget_frames();
    tx_frames.delete();
    tx_gaps.delete();
  endfunction
  bytes_t  tx_current;
  logic [3:0] low_nibble;
  logic    low_enable;
  int      idle_bytes = 100;
  int      short_gaps = 0;
  int      ctl_mismatch = 0;
  bit      in_frame = 1'b0;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    low_enable = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (low_enable != rgmii_tx_ctl) ctl_mismatch++;
    if (low_enable) begin
      if (!in_frame) begin
        if (idle_bytes < 12) short_gaps++;
        current_gap = idle_bytes;
        tx_current.delete();
        in_frame = 1'b1;
      end
      tx_current.push_back({rgmii_txd, low_nibble});
    end else begin
      if (in_frame) begin
        tx_frames.push_back(tx_current);
        tx_gaps.push_back(current_gap);
        in_frame   = 1'b0;
        idle_bytes = 0;
      end
      idle_bytes++;
    end
  end

  // Strip and check the preamble and the FCS, and return the frame
  function automatic bit unwrap(input bytes_t wire_bytes, output bytes_t frame, output string why);
    logic [31:0] fcs;
    frame.delete();
    if (wire_bytes.size() < 72) begin
      why = $sformatf("frame of %0d bytes on the wire", wire_bytes.size());
      return 1'b0;
    end
    for (int i = 0; i < 7; i++)
      if (wire_bytes[i] != 8'h55) begin
        why = "preamble";
        return 1'b0;
      end
    if (wire_bytes[7] != 8'hD5) begin
      why = "delimiter";
      return 1'b0;
    end
    for (int i = 8; i < wire_bytes.size() - 4; i++) frame.push_back(wire_bytes[i]);
    fcs = ethernet_fcs(frame);
    for (int b = 0; b < 4; b++)
      if (wire_bytes[wire_bytes.size() - 4 + b] != fcs[8*b +: 8]) begin
        why = "FCS";
        return 1'b0;
      end
    why = "";
    return 1'b1;
  endfunction

  task automatic wait_frame(output bytes_t frame, output bit ok, input int limit_ns = 60000);
    realtime start;
    string   why;
    start = $realtime;
    while (tx_frames.size() == 0 && $realtime - start < limit_ns) @(posedge tx_clk);
    if (tx_frames.size() == 0) begin
      ok = 1'b0;
      return;
    end
    last_gap = tx_gaps.size() != 0 ? tx_gaps.pop_front() : -1;
    ok = unwrap(tx_frames.pop_front(), frame, why);
    if (!ok) $display("transmitted frame rejected: %s", why);
  endtask

  // IPv4 header fields set by the MAC
  logic [15:0] last_ip_id = '0;
  int          ip_ids_seen = 0;

  function automatic bit check_ip_header(input bytes_t frame, input logic [47:0] dst_mac,
                                         input logic [31:0] dst_ip, input logic [7:0] protocol,
                                         input int ip_length, output string why);
    why = "";
    if (get48(frame, 0) != dst_mac) why = "destination MAC";
    else if (get48(frame, 6) != PORT_MAC) why = "source MAC";
    else if (get16(frame, 12) != 16'h0800) why = "EtherType";
    else if (frame[14] != 8'h45 || frame[15] != 8'h00) why = "version, header length or TOS";
    else if (get16(frame, 16) != 16'(ip_length)) why = $sformatf("total length %0d", get16(frame, 16));
    else if (get16(frame, 20) != 16'h4000) why = "flags and offset";
    else if (frame[22] != 8'd64) why = "TTL";
    else if (frame[23] != protocol) why = "protocol";
    else if (ones_sum(frame, 14, 20) != 16'hFFFF) why = "header checksum";
    else if (get32(frame, 26) != PORT_IP) why = "source IP";
    else if (get32(frame, 30) != dst_ip) why = "destination IP";
    else if (frame.size() < 60) why = "frame shorter than 60 bytes";
    else if (ip_ids_seen != 0 && get16(frame, 18) != 16'(last_ip_id + 1))
      why = $sformatf("identification %0d after %0d", get16(frame, 18), last_ip_id);
    last_ip_id = get16(frame, 18);
    ip_ids_seen++;
    return why == "";
  endfunction

  // ==========================================================================
  // Transmit sources
  // ==========================================================================
  task automatic send_reply(input logic [47:0] mac, input logic [15:0] dst_port,
                            input logic [31:0] ip, input logic [15:0] src_port,
                            input logic [31:0] words [$], input bit management,
                            input bit wait_taken = 1'b1);
    msg_word_t stream [$];
    stream.push_back('{first: 1'b1, last: 1'b0, spare: 2'b00, data: {mac[47:32], dst_port}});
    stream.push_back('{first: 1'b0, last: 1'b0, spare: 2'b00, data: mac[31:0]});
    stream.push_back('{first: 1'b0, last: 1'b0, spare: 2'b00, data: ip});
    stream.push_back('{first: 1'b0, last: words.size() == 0, spare: 2'b00,
                       data: {src_port, 16'(4 * words.size())}});
    foreach (words[w])
      stream.push_back('{first: 1'b0, last: w == words.size() - 1, spare: 2'b00, data: words[w]});
    if (management) begin
      foreach (stream[i]) begin
        @(posedge reg_clk);
        #1;
        mgmt_reply_word  = stream[i];
        mgmt_reply_valid = 1'b1;
        do @(posedge reg_clk); while (!mgmt_reply_ready);
        #1 mgmt_reply_valid = 1'b0;
      end
    end else begin
      realtime start;
      foreach (stream[i]) reply_queue.push_back(stream[i]);
      start = $realtime;
      while (wait_taken && reply_queue.size() != 0 && $realtime - start < 100000) @(posedge tx_clk);
      if (wait_taken && reply_queue.size() != 0) begin
        check(1'b0, "reply datagram not taken within 100 us");
        reply_queue.delete();
      end
    end
  endtask

  // Reply datagram of a request, with the tag in bits 22:16 of word 3
  task automatic reply_datagram(input request_t r, input logic [6:0] tag, input logic [31:0] words [$],
                                input bit wait_taken = 1'b1);
    send_reply(r.mac, r.port, r.ip, {9'h0, tag}, words, 1'b0, wait_taken);
  endtask

  // Reply header and data words of one datagram
  function automatic void reply_words(input request_t r, input int index, input int count, input int total,
                                      input int data_words, output logic [31:0] words [$]);
    words.delete();
    words.push_back({r.words[0][31:24], 8'd0, r.words[0][15:8], r.words[0][7:0] | 8'h80});
    words.push_back(r.words[1]);
    words.push_back(r.words[2]);
    words.push_back({16'(index), 16'(count)});
    words.push_back(32'(total));
    for (int w = 0; w < data_words; w++) words.push_back($urandom);
  endfunction

  // Reply datagrams are offered whole and valid stays high until the last
  // word, as the reply assembler does.
  msg_word_t reply_queue [$];

  always @(posedge tx_clk) begin
    if (reply_valid && reply_ready) void'(reply_queue.pop_front());
    if (tx_rst) reply_queue.delete();
    reply_valid <= reply_queue.size() != 0 && !tx_rst;
    if (reply_queue.size() != 0) reply_word <= reply_queue[0];
  end

  function automatic bit check_udp_frame(input bytes_t frame, input logic [47:0] mac,
                                         input logic [15:0] dst_port, input logic [31:0] ip,
                                         input logic [15:0] src_port, input logic [31:0] words [$],
                                         output string why);
    int length;
    length = 4 * words.size();
    if (!check_ip_header(frame, mac, ip, 8'd17, 28 + length, why)) return 1'b0;
    if (get16(frame, 34) != src_port) why = "UDP source port";
    else if (get16(frame, 36) != dst_port) why = "UDP destination port";
    else if (get16(frame, 38) != 16'(8 + length)) why = "UDP length";
    else if (get16(frame, 40) != 16'h0000) why = "UDP checksum not zero";
    else if (frame.size() != (42 + length < 60 ? 60 : 42 + length))
      why = $sformatf("frame of %0d bytes", frame.size());
    else begin
      foreach (words[w])
        if (get32(frame, 42 + 4 * w) != words[w]) begin
          why = $sformatf("payload word %0d", w);
          break;
        end
      for (int i = 42 + length; i < frame.size(); i++)
        if (frame[i] != 8'h00) why = "padding not zero";
    end
    return why == "";
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================
  task automatic settle(input int ns = 3000);
    #(ns);
  endtask

  task automatic drain_streams(input int limit_ns = 50000);
    realtime start;
    start = $realtime;
    while ((msg_expected.size() != 0 || mgmt_expected.size() != 0) && $realtime - start < limit_ns)
      @(posedge reg_clk);
    settle(1000);
  endtask

  task automatic expect_counts(input string what, input int rx_before [7], input int tx_before [4],
                               input int frames, input int fcs, input int arp, input int icmp,
                               input int ip_drop, input int udp_drop, input int tx_frames_sent,
                               input int datagrams, input int room_busy = 0);
    int got [9];
    int want [9];
    for (int b = 0; b < 6; b++) got[b] = rx_counts[b] - rx_before[b];
    got[6] = tx_counts[0] - tx_before[0];
    got[7] = tx_counts[1] - tx_before[1];
    got[8] = rx_counts[6] - rx_before[6];
    want = '{frames, fcs, arp, icmp, ip_drop, udp_drop, tx_frames_sent, datagrams, room_busy};
    check(got == want, $sformatf("%s: events %p, expected %p", what, got, want));
  endtask

  // ==========================================================================
  // Journal cases
  // ==========================================================================
  int request_sequence = 0;

  bytes_t      busy_payloads [2];
  logic [31:0] busy_words [$];

  // ARP and ICMP requests dropped while the settings load, answered after
  task automatic settings_ready_case();
    bytes_t reply;
    bytes_t body;
    bit     ok;
    string  why;
    int     rx_before [7];
    int     tx_before [4];
    ip_options_t opt;

    settings_ready = 1'b0;
    settle(3000);
    rx_before = rx_counts;
    tx_before = tx_counts;
    send_frame(arp_request(PORT_IP));
    opt = plain_ip();
    opt.protocol = 8'd1;
    send_frame(ip_frame(opt, icmp_echo(56)));
    settle(10000);
    check(tx_frames.size() == 0, "ARP and echo requests not answered while settings_ready is low");
    expect_counts("settings not ready", rx_before, tx_before, 2, 0, 0, 0, 2, 0, 0, 0);
    forget_frames();
    settings_ready = 1'b1;
    settle(3000);
    rx_before = rx_counts;
    tx_before = tx_counts;
    send_frame(arp_request(PORT_IP));
    wait_frame(reply, ok);
    check(ok && get16(reply, 12) == 16'h0806, "ARP request answered after settings_ready rises");
    body = icmp_echo(56);
    send_frame(ip_frame(opt, body));
    wait_frame(reply, ok);
    ok = ok && check_ip_header(reply, PEER_MAC, PEER_IP, 8'd1, 20 + body.size(), why);
    check(ok, $sformatf("echo request answered after settings_ready rises (%s)", why));
    expect_counts("settings ready again", rx_before, tx_before, 2, 0, 1, 1, 0, 0, 2, 0);
  endtask

  // Full message FIFO, the first message whole and the others answered
  // with a header-only busy reply
  task automatic full_fifo_case();
    bytes_t reply;
    bytes_t payload;
    bit     ok;
    string  why;
    int     rx_before [7];
    int     tx_before [4];

    rx_before = rx_counts;
    tx_before = tx_counts;
    msg_ready_percent = 0;
    #200;
    payload = random_bytes(1472);
    busy_payloads[0] = random_bytes(1472);
    busy_payloads[1] = random_bytes(600);
    expect_message(msg_expected, PEER_MAC, PEER_IP, 16'd41100, payload);
    send_frame(ip_frame(plain_ip(), udp_body(16'd41100, DATA_PORT, payload)));
    send_frame(ip_frame(plain_ip(), udp_body(16'd41101, DATA_PORT, busy_payloads[0])));
    send_frame(ip_frame(plain_ip(), udp_body(16'd41102, DATA_PORT, busy_payloads[1])));
    settle();
    for (int k = 0; k < 2; k++) begin
      busy_words.delete();
      busy_words.push_back({busy_payloads[k][0], 8'd1, busy_payloads[k][2], busy_payloads[k][3] | 8'h80});
      busy_words.push_back(get32(busy_payloads[k], 4));
      busy_words.push_back(get32(busy_payloads[k], 8));
      busy_words.push_back(32'h0000_0001);
      busy_words.push_back(32'h0);
      wait_frame(reply, ok);
      ok = ok && check_udp_frame(reply, PEER_MAC, 16'(41101 + k), PEER_IP, DATA_PORT, busy_words, why);
      check(ok, $sformatf("full message FIFO: busy reply to message %0d (%s)", k + 1, why));
    end
    msg_ready_percent = 70;
    drain_streams();
    settle(3000);
    check(msg_expected.size() == 0 && msg_errors == 0 && tx_frames.size() == 0,
          $sformatf("full message FIFO: first message whole, no other word delivered (%0d errors, %0d left, %0d frames more)",
                    msg_errors, msg_expected.size(), tx_frames.size()));
    forget_frames();
    expect_counts("full message FIFO", rx_before, tx_before, 3, 0, 0, 0, 0, 0, 2, 2, 2);
  endtask

  // A request of whole words on UDP 50000, returned as the message stream
  // carried it
  task automatic open_request(input int bytes, input logic [15:0] src_port, output request_t r);
    bytes_t      payload;
    int          seen;
    for (int w = 0; w < bytes / 4; w++)
      put32(payload, (w == 0) ? {8'd3, 8'h00, 8'(request_sequence), 8'h01} : $urandom);
    request_sequence++;
    seen = requests_seen.size();
    expect_message(msg_expected, PEER_MAC, PEER_IP, src_port, payload);
    send_frame(ip_frame(plain_ip(), udp_body(src_port, DATA_PORT, payload)));
    drain_streams();
    if (requests_seen.size() == seen + 1 && requests_seen[seen].port == src_port) begin
      r = requests_seen[seen];
    end else begin
      check(1'b0, $sformatf("request from port %0d not seen on the message stream", src_port));
      r.tag   = '0;
      r.mac   = PEER_MAC;
      r.ip    = PEER_IP;
      r.port  = src_port;
      r.bytes = bytes;
      r.words = '{32'h0, 32'h0, 32'h0};
    end
  endtask

  function automatic void close_request(input logic [6:0] tag);
    int index;
    index = open_index(tag);
    if (index >= 0) open_requests.delete(index);
  endfunction

  // One reply to a request, closed by its last datagram
  task automatic answer(input request_t r, input int data_words, input string what);
    logic [31:0] words [$];
    bytes_t      frame;
    bit          ok;
    string       why;
    reply_words(r, 0, 1, data_words, data_words, words);
    reply_datagram(r, r.tag, words);
    wait_frame(frame, ok);
    if (ok) ok = check_udp_frame(frame, r.mac, r.port, r.ip, DATA_PORT, words, why);
    check(ok, $sformatf("%s (%s)", what, why));
    close_request(r.tag);
  endtask

  // A reply that the journal must reject is read and never framed
  task automatic expect_dropped(input request_t r, input logic [6:0] tag, input string what);
    logic [31:0] words [$];
    int          tx_before [4];
    tx_before = tx_counts;
    reply_words(r, 0, 1, 4, 4, words);
    reply_datagram(r, tag, words);
    settle(10000);
    check(tx_frames.size() == 0 && tx_counts[0] == tx_before[0] && tx_counts[1] == tx_before[1],
          $sformatf("%s dropped (%0d frames)", what, tx_frames.size()));
    forget_frames();
  endtask

  // One status-4 reply for every open request, within 100 us of the release
  task automatic expect_lost_replies(input string what, input realtime released);
    int          expected;
    int          received;
    int          lost_before;
    bytes_t      frame;
    bit          ok;
    string       why;
    logic [31:0] words [$];
    expected    = open_requests.size();
    received    = 0;
    lost_before = tx_counts[2];
    while (received < expected) begin
      int index;
      wait_frame(frame, ok, int'(released + 100000 - $realtime));
      if (!ok) break;
      received++;
      index = -1;
      foreach (open_requests[i]) if (open_requests[i].port == get16(frame, 36)) index = i;
      if (index < 0) begin
        check(1'b0, $sformatf("%s: frame to port %0d matches no open request", what, get16(frame, 36)));
        continue;
      end
      begin
        request_t r;
        r = open_requests[index];
        words.delete();
        words.push_back({r.words[0][31:24], 8'd4, r.words[0][15:8], r.words[0][7:0] | 8'h80});
        words.push_back(r.bytes >= 8 ? r.words[1] : 32'h0);
        words.push_back(r.bytes >= 12 ? r.words[2] : 32'h0);
        words.push_back(32'h0000_0001);
        words.push_back(32'h0);
        ok = check_udp_frame(frame, r.mac, r.port, r.ip, DATA_PORT, words, why);
        check(ok, $sformatf("%s: status-4 reply to a request of %0d bytes (%s)", what, r.bytes, why));
        open_requests.delete(index);
      end
    end
    check(received == expected, $sformatf("%s: %0d of %0d status-4 replies within 100 us of the release",
                                          what, received, expected));
    settle(5000);
    check(tx_frames.size() == 0, $sformatf("%s: no reply beyond one per open request (%0d more)",
                                           what, tx_frames.size()));
    forget_frames();
    check(tx_counts[2] - lost_before == expected,
          $sformatf("%s: LOST_REPLIES %0d, expected %0d", what, tx_counts[2] - lost_before, expected));
  endtask

  initial begin
    bytes_t frame;
    bytes_t reply;
    bytes_t payload;
    bytes_t body;
    bit     ok;
    string  why;
    int     rx_before [7];
    int     tx_before [4];
    ip_options_t opt;
    logic [31:0] words [$];

    $timeformat(-9, 1, " ns", 12);
    #150;
    check(phy_reset_n === 1'b0, "PHY reset low while the transmit reset is asserted");
    #50;
    rx_arst  = 1'b0;
    tx_rst   = 1'b0;
    core_rst = 1'b0;
    reg_rst  = 1'b0;
    #500;
    core_ready = 1'b1;
    settle(4000);
    check(phy_reset_n === 1'b1, "PHY reset released with the transmit reset");
    begin
      realtime first_edge;
      @(posedge phy_mdc);
      first_edge = $realtime;
      @(posedge phy_mdc);
      check($realtime - first_edge > 399.0 && $realtime - first_edge < 401.0,
            $sformatf("MDC at 2.5 MHz (period %0.1f ns)", $realtime - first_edge));
    end
    check(rx_in_reset === 1'b0, "receive domain out of reset");

    // ARP
    rx_before = rx_counts;
    tx_before = tx_counts;
    send_frame(arp_request(PORT_IP));
    wait_frame(reply, ok);
    check(ok, "ARP request answered with a good frame");
    if (ok) begin
      why = "";
      if (get48(reply, 0) != PEER_MAC) why = "destination MAC";
      else if (get48(reply, 6) != PORT_MAC) why = "source MAC";
      else if (get16(reply, 12) != 16'h0806) why = "EtherType";
      else if (get16(reply, 14) != 16'd1 || get16(reply, 16) != 16'h0800 ||
               reply[18] != 8'd6 || reply[19] != 8'd4) why = "hardware or protocol type";
      else if (get16(reply, 20) != 16'd2) why = "operation";
      else if (get48(reply, 22) != PORT_MAC || get32(reply, 28) != PORT_IP) why = "sender";
      else if (get48(reply, 32) != PEER_MAC || get32(reply, 38) != PEER_IP) why = "target";
      else if (reply.size() != 60) why = $sformatf("length %0d", reply.size());
      check(why == "", $sformatf("ARP reply fields (%s)", why));
    end
    send_frame(arp_request(PORT_IP + 1));
    settle();
    check(tx_frames.size() == 0, "ARP request for another address not answered");
    expect_counts("ARP", rx_before, tx_before, 2, 0, 1, 0, 1, 0, 1, 0);

    // ICMP echo
    for (int k = 0; k < 2; k++) begin
      int sizes [2] = '{56, 1472};
      rx_before = rx_counts;
      tx_before = tx_counts;
      opt = plain_ip();
      opt.protocol = 8'd1;
      body = icmp_echo(sizes[k]);
      send_frame(ip_frame(opt, body));
      wait_frame(reply, ok);
      check(ok, $sformatf("echo request of %0d bytes answered with a good frame", sizes[k]));
      if (ok) begin
        ok = check_ip_header(reply, PEER_MAC, PEER_IP, 8'd1, 20 + body.size(), why);
        if (ok) begin
          if (reply[34] != 8'd0 || reply[35] != 8'd0) why = "type or code";
          else if (ones_sum(reply, 34, body.size()) != 16'hFFFF) why = "ICMP checksum";
          else
            for (int i = 4; i < body.size(); i++)
              if (reply[34 + i] != body[i]) begin
                why = $sformatf("echo data byte %0d", i);
                break;
              end
        end
        check(why == "", $sformatf("echo reply of %0d bytes (%s)", sizes[k], why));
      end
      expect_counts("ICMP", rx_before, tx_before, 1, 0, 0, 1, 0, 0, 1, 0);
    end
    rx_before = rx_counts;
    tx_before = tx_counts;
    opt = plain_ip();
    opt.protocol = 8'd1;
    send_frame(ip_frame(opt, icmp_echo(1473)));
    settle();
    check(tx_frames.size() == 0, "echo request of 1473 bytes not answered");
    expect_counts("oversized ICMP", rx_before, tx_before, 1, 0, 0, 0, 1, 0, 0, 0);

    settings_ready_case();

    // UDP to the message and management streams
    for (int k = 0; k < 7; k++) begin
      int sizes [7] = '{1, 3, 4, 16, 17, 1040, 1472};
      rx_before = rx_counts;
      tx_before = tx_counts;
      payload = random_bytes(sizes[k]);
      expect_message(msg_expected, PEER_MAC, PEER_IP, 16'(40000 + k), payload);
      send_frame(ip_frame(plain_ip(), udp_body(16'(40000 + k), DATA_PORT, payload)));
      drain_streams();
      check(msg_expected.size() == 0 && msg_errors == 0 && early_words == 0,
            $sformatf("UDP 50000 payload of %0d bytes on the message stream (%0d errors, %0d left, %0d early)",
                      sizes[k], msg_errors, msg_expected.size(), early_words));
      expect_counts("UDP 50000", rx_before, tx_before, 1, 0, 0, 0, 0, 0, 0, 0);
    end
    for (int k = 0; k < 3; k++) begin
      int sizes [3] = '{8, 100, 518};
      payload = random_bytes(sizes[k]);
      expect_message(mgmt_expected, PEER_MAC, PEER_IP, 16'(30000 + k), payload);
      send_frame(ip_frame(plain_ip(), udp_body(16'(30000 + k), MGMT_PORT, payload)));
      drain_streams();
      check(mgmt_expected.size() == 0 && mgmt_errors == 0,
            $sformatf("UDP 50001 payload of %0d bytes on the management stream (%0d errors, %0d left)",
                      sizes[k], mgmt_errors, mgmt_expected.size()));
    end
    opt = plain_ip();
    opt.dst_mac = 48'hFFFF_FFFF_FFFF;
    payload = random_bytes(20);
    expect_message(msg_expected, PEER_MAC, PEER_IP, 16'd40100, payload);
    send_frame(ip_frame(opt, udp_body(16'd40100, DATA_PORT, payload)));
    settle();
    check(msg_expected.size() == 0 && msg_errors == 0, "UDP 50000 to the broadcast address accepted");

    // Back-to-back messages under back-pressure
    msg_ready_percent = 20;
    for (int k = 0; k < 6; k++) begin
      payload = random_bytes(16 + 4 * $urandom_range(100));
      expect_message(msg_expected, PEER_MAC, PEER_IP, 16'(41000 + k), payload);
      send_frame(ip_frame(plain_ip(), udp_body(16'(41000 + k), DATA_PORT, payload)));
    end
    drain_streams(200000);
    msg_ready_percent = 70;
    check(msg_expected.size() == 0 && msg_errors == 0,
          $sformatf("six messages in order under back-pressure (%0d errors, %0d left)",
                    msg_errors, msg_expected.size()));

    full_fifo_case();

    // Dropped frames
    rx_before = rx_counts;
    tx_before = tx_counts;
    payload = random_bytes(16);
    send_frame(ip_frame(plain_ip(), udp_body(16'd1, DATA_PORT, payload)), 1'b1);
    settle();
    expect_counts("bad FCS", rx_before, tx_before, 1, 1, 0, 0, 0, 0, 0, 0);
    rx_before = rx_counts;
    opt = plain_ip();
    opt.bad_checksum = 1'b1;
    send_frame(ip_frame(opt, udp_body(16'd2, DATA_PORT, payload)));
    settle();
    expect_counts("bad IPv4 checksum", rx_before, tx_before, 1, 0, 0, 0, 1, 0, 0, 0);
    rx_before = rx_counts;
    opt = plain_ip();
    opt.dst_ip = PORT_IP ^ 32'h0000_0100;
    send_frame(ip_frame(opt, udp_body(16'd3, DATA_PORT, payload)));
    settle();
    expect_counts("other IP address", rx_before, tx_before, 1, 0, 0, 0, 1, 0, 0, 0);
    rx_before = rx_counts;
    opt = plain_ip();
    opt.dst_mac = 48'h0200_0000_0099;
    send_frame(ip_frame(opt, udp_body(16'd4, DATA_PORT, payload)));
    settle();
    expect_counts("other MAC address", rx_before, tx_before, 1, 0, 0, 0, 1, 0, 0, 0);
    rx_before = rx_counts;
    opt = plain_ip();
    opt.options = 1'b1;
    send_frame(ip_frame(opt, udp_body(16'd5, DATA_PORT, payload)));
    settle();
    expect_counts("IPv4 options", rx_before, tx_before, 1, 0, 0, 0, 1, 0, 0, 0);
    rx_before = rx_counts;
    opt = plain_ip();
    opt.flags_offset = 16'h2000;
    send_frame(ip_frame(opt, udp_body(16'd6, DATA_PORT, payload)));
    settle();
    expect_counts("IPv4 fragment", rx_before, tx_before, 1, 0, 0, 0, 1, 0, 0, 0);
    rx_before = rx_counts;
    send_frame(ip_frame(plain_ip(), udp_body(16'd7, 16'd5000, payload)));
    settle();
    expect_counts("other UDP port", rx_before, tx_before, 1, 0, 0, 0, 0, 1, 0, 0);
    rx_before = rx_counts;
    send_frame(ip_frame(plain_ip(), udp_body(16'd10, DATA_PORT, payload)), 1'b0, -1, 30);
    settle();
    expect_counts("RX_ER inside the frame", rx_before, tx_before, 1, 1, 0, 0, 0, 0, 0, 0);
    rx_before = rx_counts;
    body = udp_body(16'd11, DATA_PORT, payload);
    body[5] = body[5] + 8'd4;
    send_frame(ip_frame(plain_ip(), body));
    settle();
    expect_counts("UDP length past the IPv4 length", rx_before, tx_before, 1, 0, 0, 0, 1, 0, 0, 0);
    rx_before = rx_counts;
    opt = plain_ip();
    opt.length_adjust = 40;
    send_frame(ip_frame(opt, udp_body(16'd12, DATA_PORT, payload)));
    settle();
    expect_counts("IPv4 length past the frame", rx_before, tx_before, 1, 0, 0, 0, 1, 0, 0, 0);
    rx_before = rx_counts;
    opt = plain_ip();
    opt.protocol = 8'd6;
    send_frame(ip_frame(opt, udp_body(16'd8, DATA_PORT, payload)));
    settle();
    check(rx_counts[0] - rx_before[0] == 1 && rx_counts[4] + rx_counts[5] - rx_before[4] - rx_before[5] == 1,
          "other IP protocol dropped and counted");
    check(msg_errors == 0 && mgmt_errors == 0 && tx_frames.size() == 0,
          $sformatf("dropped frames reach no stream (%0d, %0d errors, %0d frames)",
                    msg_errors, mgmt_errors, tx_frames.size()));

    // Receive reset in the middle of a frame
    rx_before = rx_counts;
    fork
      send_frame(ip_frame(plain_ip(), udp_body(16'd9, DATA_PORT, random_bytes(400))), 1'b0, 200);
      begin
        #800;
        rx_arst = 1'b1;
        open_requests.delete();
        #100;
        rx_arst = 1'b0;
      end
    join
    settle();
    payload = random_bytes(24);
    expect_message(msg_expected, PEER_MAC, PEER_IP, 16'd42000, payload);
    send_frame(ip_frame(plain_ip(), udp_body(16'd42000, DATA_PORT, payload)));
    drain_streams();
    check(msg_expected.size() == 0 && msg_errors == 0,
          $sformatf("receive reset drops the cut frame and the next is received (%0d errors, %0d left)",
                    msg_errors, msg_expected.size()));

    // A frame whose preamble starts as the receive reset is released
    rx_arst = 1'b1;
    open_requests.delete();
    #100;
    payload = random_bytes(40);
    expect_message(msg_expected, PEER_MAC, PEER_IP, 16'd42001, payload);
    fork
      send_frame(ip_frame(plain_ip(), udp_body(16'd42001, DATA_PORT, payload)));
      begin
        @(negedge rgmii_rxc);
        rx_arst = 1'b0;
      end
    join
    drain_streams();
    check(msg_expected.size() == 0 && msg_errors == 0,
          $sformatf("frame starting at the receive reset release is received (%0d errors, %0d left)",
                    msg_errors, msg_expected.size()));

    // SRAM-domain reset in the middle of a reply, status 4 once the path is back
    begin
      request_t  cut;
      realtime   released;
      open_request(16, 16'd43000, cut);
      reply_words(cut, 0, 1, 363, 363, words);
      tx_before = tx_counts;
      fork
        reply_datagram(cut, cut.tag, words);
        begin
          #2000;
          tx_rst          = 1'b1;
          sram_reset_hold = 1'b1;
          #100;
          check(phy_reset_n === 1'b0, "PHY reset low during a transmit reset");
          #100;
          tx_rst = 1'b0;
        end
      join
      settle(1000);
      forget_frames();
      ip_ids_seen = 0;
      settle(4000);
      check(tx_frames.size() == 0, $sformatf("no status-4 reply while sram_in_reset is high (%0d frames)",
                                             tx_frames.size()));
      sram_reset_hold = 1'b0;
      released        = $realtime;
      expect_lost_replies("SRAM-domain reset", released);
      expect_dropped(cut, cut.tag, "late reply to a request answered with status 4");
    end
    begin
      request_t r;
      open_request(8, 16'd44001, r);
      answer(r, 30, "reply after a transmit reset");
    end

    // Reply datagrams, from port 50000 with the request tag
    for (int k = 0; k < 4; k++) begin
      int       sizes [4] = '{0, 1, 91, 363};
      request_t r;
      open_request(16, 16'(45000 + k), r);
      reply_words(r, 0, 1, sizes[k], sizes[k], words);
      tx_before = tx_counts;
      rx_before = rx_counts;
      reply_datagram(r, r.tag, words);
      wait_frame(reply, ok);
      check(ok, $sformatf("reply datagram of %0d words sent with a good FCS", words.size()));
      if (ok) begin
        ok = check_udp_frame(reply, r.mac, r.port, r.ip, DATA_PORT, words, why);
        check(ok, $sformatf("reply datagram of %0d words (%s)", words.size(), why));
      end
      close_request(r.tag);
      settle(500);
      expect_counts("reply datagram", rx_before, tx_before, 0, 0, 0, 0, 0, 0, 1, 1);
    end

    // Replies with no open tag
    begin
      request_t r;
      open_request(12, 16'd45100, r);
      expect_dropped(r, 7'h00, "untagged reply");
      expect_dropped(r, r.tag ^ 7'h20, "reply of the other generation");
      expect_dropped(r, r.tag ^ 7'h01, "reply to a slot that is not open");
      answer(r, 2, "reply after three rejected ones");
      expect_dropped(r, r.tag, "second reply to a closed request");
    end

    // Two datagrams of one reply, 12 idle bytes apart
    begin
      request_t    r;
      logic [31:0] second [$];
      open_request(16, 16'd45200, r);
      reply_words(r, 0, 2, 373, 363, words);
      reply_words(r, 1, 2, 373, 10, second);
      fork
        reply_datagram(r, r.tag, words);
        begin
          @(posedge tx_clk);
          reply_datagram(r, r.tag, second, 1'b0);
        end
      join
      wait_frame(reply, ok);
      if (ok) ok = check_udp_frame(reply, r.mac, r.port, r.ip, DATA_PORT, words, why);
      check(ok, $sformatf("first datagram of a two-datagram reply (%s)", why));
      wait_frame(reply, ok);
      if (ok) ok = check_udp_frame(reply, r.mac, r.port, r.ip, DATA_PORT, second, why);
      check(ok, $sformatf("second datagram of a two-datagram reply (%s)", why));
      check(last_gap == 12, $sformatf("idle bytes between the datagrams of one reply %0d, expected 12", last_gap));
      close_request(r.tag);
      expect_dropped(r, r.tag, "reply to a request closed by its second datagram");
    end

    // Management reply, padded to the minimum frame
    for (int k = 0; k < 2; k++) begin
      int sizes [2] = '{40, 1};
      words.delete();
      for (int w = 0; w < sizes[k]; w++) words.push_back($urandom);
      tx_before = tx_counts;
      send_reply(PEER_MAC, 16'(46000 + k), PEER_IP, MGMT_PORT, words, 1'b1);
      wait_frame(reply, ok);
      check(ok, $sformatf("management reply of %0d words sent with a good FCS", sizes[k]));
      if (ok) begin
        ok = check_udp_frame(reply, PEER_MAC, 16'(46000 + k), PEER_IP, MGMT_PORT, words, why);
        check(ok, $sformatf("management reply of %0d words (%s)", sizes[k], why));
      end
      settle(500);
      check(tx_counts[1] - tx_before[1] == 1, "management reply counted as a datagram");
    end

    // Echo request while a long reply is leaving, one whole frame at a time
    begin
      request_t r;
      open_request(16, 16'd48000, r);
      reply_words(r, 0, 1, 363, 363, words);
      opt = plain_ip();
      opt.protocol = 8'd1;
      body = icmp_echo(200);
      fork
        reply_datagram(r, r.tag, words);
        begin
          #500;
          send_frame(ip_frame(opt, body));
        end
      join
      settle(5000);
      check(tx_frames.size() == 2, $sformatf("reply and echo reply both sent (%0d frames)", tx_frames.size()));
      for (int k = 0; k < 2 && tx_frames.size() != 0; k++) begin
        wait_frame(reply, ok);
        if (ok && get16(reply, 12) == 16'h0800 && reply[23] == 8'd17)
          ok = check_udp_frame(reply, r.mac, r.port, r.ip, DATA_PORT, words, why);
        else if (ok)
          ok = check_ip_header(reply, PEER_MAC, PEER_IP, 8'd1, 20 + body.size(), why);
        check(ok, $sformatf("frame %0d of reply and echo reply intact (%s)", k, why));
      end
      close_request(r.tag);
    end

    // Back-to-back replies and gaps
    begin
      request_t r [3];
      for (int k = 0; k < 3; k++) open_request(16, 16'(47000 + k), r[k]);
      for (int k = 0; k < 3; k++) begin
        reply_words(r[k], 0, 1, 15, 15, words);
        reply_datagram(r[k], r[k].tag, words);
        close_request(r[k].tag);
      end
    end
    settle(3000);
    check(tx_frames.size() == 3, $sformatf("three back-to-back replies sent (%0d)", tx_frames.size()));
    forget_frames();
    ip_ids_seen = 0;

    // Core reset with open requests, none answered until core_ready
    begin
      request_t r;
      realtime  released;
      int       walked;

      // Step the round robin to a slot that held a request of three words
      walked = 0;
      while (!slot_held_three[(last_slot + 1) % 32] && walked < 40) begin
        open_request(12, 16'(49000 + walked), r);
        answer(r, 1, "filler request");
        walked++;
      end
      open_request(4, 16'd49100, r);
      check(r.reused_long, $sformatf("one-word request placed in slot %0d, which held a longer request",
                                     r.tag[4:0]));
      open_request(8, 16'd49101, r);
      open_request(16, 16'd49102, r);
      drain_streams();
      core_ready = 1'b0;
      core_rst   = 1'b1;
      #300;
      core_rst = 1'b0;
      released = $realtime;
      settle(5000);
      check(tx_frames.size() == 0, $sformatf("no status-4 reply before core_ready (%0d frames)",
                                             tx_frames.size()));
      core_ready = 1'b1;
      expect_lost_replies("core reset", released);
    end

    check(short_gaps == 0, $sformatf("at least 12 idle bytes between frames (%0d short)", short_gaps));
    check(ctl_mismatch == 0, $sformatf("TX_EN equal on both edges (%0d)", ctl_mismatch));
    check(early_words == 0, "no message word before its frame has ended");
    check(tag_errors == 0, $sformatf("tag rules of descriptor word 0 (%0d errors)", tag_errors));
    check(msg_errors == 0 && mgmt_errors == 0, $sformatf("message streams (%0d, %0d errors)", msg_errors, mgmt_errors));

    finish_run();
  end

  initial time_out(5ms);

endmodule
