// ============================================================================
// gmac_tb.sv : RGMII driver and checker for the gigabit MAC
// ============================================================================
`timescale 1ps/1ps
module gmac_tb;
  import rob_pkg::*;

  typedef byte unsigned bytes_t[$];
  typedef logic [35:0]  words_t[$];

  localparam logic [47:0] OWN_MAC  = 48'h0200_0000_0010;
  localparam logic [31:0] OWN_IP   = 32'h0A00_000A;
  localparam logic [47:0] PEER_MAC = 48'h0212_3456_789A;
  localparam logic [31:0] PEER_IP  = 32'h0A00_0063;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The receive clock runs 250 ppm slow against the transmit clock, and the
  // PHY adds its 2 ns receive clock delay.
  logic phy_rx_clock = 1'b0;
  logic rgmii_rxc    = 1'b0;
  logic tx_clk       = 1'b0;
  logic tx_clk90     = 1'b0;
  logic core_clk     = 1'b0;
  logic reg_clk      = 1'b0;

  bit rx_clock_stopped = 1'b0;

  always #4001 if (!rx_clock_stopped) phy_rx_clock = ~phy_rx_clock;
  always @(phy_rx_clock) rgmii_rxc <= #2000 phy_rx_clock;
  always #4000 tx_clk = ~tx_clk;
  always @(tx_clk) tx_clk90 <= #2000 tx_clk;
  always #5556 core_clk = ~core_clk;
  always #10000 reg_clk = ~reg_clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [3:0] rgmii_rxd = '0;
  logic       rgmii_rx_ctl = 1'b0;
  logic       rgmii_txc;
  logic [3:0] rgmii_txd;
  logic       rgmii_tx_ctl;
  logic       phy_mdc;
  wire        phy_mdio;
  logic       phy_reset_n;
  logic       rx_arst = 1'b1;
  logic       tx_rst = 1'b1;
  logic       core_rst = 1'b1;
  logic       core_ready = 1'b0;
  logic       sram_in_reset = 1'b1;
  logic       reg_rst = 1'b1;
  logic       settings_ready = 1'b1;
  msg_word_t  msg_word;
  logic       msg_valid;
  logic       msg_ready = 1'b1;
  msg_word_t  mgmt_word;
  logic       mgmt_valid;
  logic       mgmt_ready = 1'b1;
  msg_word_t  mgmt_reply_word = '0;
  logic       mgmt_reply_valid = 1'b0;
  logic       mgmt_reply_ready;
  msg_word_t  reply_word = '0;
  logic       reply_valid = 1'b0;
  logic       reply_ready;
  logic       rx_in_reset;
  logic [6:0] rx_events;
  logic [3:0] tx_events;

  gmac #(.PORT(0)) dut (
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .phy_mdc, .phy_mdio, .phy_reset_n, .rx_arst, .tx_clk, .tx_clk90, .tx_rst,
    .mac_address(OWN_MAC), .ip_address(OWN_IP), .settings_ready,
    .core_clk, .core_rst, .core_ready, .core_in_reset(core_rst), .sram_in_reset,
    .msg_word, .msg_valid, .msg_ready, .reg_clk, .reg_rst,
    .mgmt_word, .mgmt_valid, .mgmt_ready, .mgmt_reply_word, .mgmt_reply_valid, .mgmt_reply_ready,
    .reply_word, .reply_valid, .reply_ready, .rx_in_reset, .rx_events, .tx_events);

  // ==========================================================================
  // Result bookkeeping
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  int rx_count [7];
  int tx_count [4];
  always @(posedge rgmii_rxc)
    for (int e = 0; e < 7; e++) if (rx_events[e]) rx_count[e]++;
  always @(posedge tx_clk)
    for (int e = 0; e < 4; e++) if (tx_events[e]) tx_count[e]++;

  // ==========================================================================
  // Reference checksums
  // ==========================================================================
  // Shift-register form of the Ethernet CRC, most significant bit first on
  // bit-reversed bytes, unlike the table form in the design.
  function automatic bytes_t fcs_of(bytes_t data);
    logic [31:0] crc = '1;
    bytes_t fcs;
    foreach (data[i])
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        logic feedback = crc[31] ^ data[i][bit_index];
        crc = crc << 1;
        if (feedback) crc ^= 32'h04C1_1DB7;
      end
    crc = ~crc;
    for (int k = 0; k < 4; k++) begin
      byte unsigned value = 0;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        value[bit_index] = crc[31 - 8*k - bit_index];
      fcs.push_back(value);
    end
    return fcs;
  endfunction

  function automatic logic [15:0] ones_sum(bytes_t data, int start, int length);
    int unsigned sum = 0;
    for (int i = 0; i < length; i += 2) begin
      int unsigned high = data[start + i];
      int unsigned low  = (i + 1 < length) ? data[start + i + 1] : 0;
      sum += (high << 8) | low;
    end
    while (sum >> 16) sum = (sum & 16'hFFFF) + (sum >> 16);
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

  // ==========================================================================
  // Frame builders
  // ==========================================================================
  function automatic bytes_t ethernet(logic [47:0] destination, logic [15:0] ethertype);
    bytes_t frame;
    put48(frame, destination);
    put48(frame, PEER_MAC);
    put16(frame, ethertype);
    return frame;
  endfunction

  // IPv4 packet with a correct header checksum unless told otherwise
  function automatic bytes_t ipv4(logic [47:0] destination_mac, logic [31:0] destination_ip,
                                  logic [7:0] protocol, bytes_t body, logic [15:0] flags = 16'h0000,
                                  int options = 0, bit corrupt_checksum = 0,
                                  int extra_length = 0);
    bytes_t frame = ethernet(destination_mac, 16'h0800);
    int header_bytes = 20 + 4*options;
    logic [15:0] checksum;
    frame.push_back(8'(8'h40 | (header_bytes / 4)));
    frame.push_back(8'h00);
    put16(frame, 16'(header_bytes + body.size() + extra_length));
    put16(frame, 16'h1234);
    put16(frame, flags);
    frame.push_back(8'd32);
    frame.push_back(protocol);
    put16(frame, 16'h0000);
    put32(frame, PEER_IP);
    put32(frame, destination_ip);
    for (int k = 0; k < 4*options; k++) frame.push_back(8'h01);
    checksum = ~ones_sum(frame, 14, header_bytes);
    if (corrupt_checksum) checksum ^= 16'h0100;
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
    foreach (body[i]) frame.push_back(body[i]);
    return frame;
  endfunction

  function automatic bytes_t udp_body(logic [15:0] source_port, logic [15:0] destination_port,
                                      bytes_t payload);
    bytes_t body;
    put16(body, source_port);
    put16(body, destination_port);
    put16(body, 16'(8 + payload.size()));
    put16(body, 16'h0000);
    foreach (payload[i]) body.push_back(payload[i]);
    return body;
  endfunction

  function automatic bytes_t echo_body(int data_bytes, logic [15:0] sequence_number);
    bytes_t body;
    logic [15:0] checksum;
    body.push_back(8'd8);
    body.push_back(8'd0);
    put16(body, 16'h0000);
    put16(body, 16'hBEEF);
    put16(body, sequence_number);
    for (int i = 0; i < data_bytes; i++) body.push_back(8'(i * 7 + 3));
    checksum = ~ones_sum(body, 0, body.size());
    body[2] = checksum[15:8];
    body[3] = checksum[7:0];
    return body;
  endfunction

  function automatic bytes_t arp_request(logic [31:0] target_ip);
    bytes_t frame = ethernet(48'hFFFF_FFFF_FFFF, 16'h0806);
    put16(frame, 16'h0001);
    put16(frame, 16'h0800);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    put16(frame, 16'h0001);
    put48(frame, PEER_MAC);
    put32(frame, PEER_IP);
    put48(frame, 48'h0);
    put32(frame, target_ip);
    return frame;
  endfunction

  function automatic bytes_t pattern(int length, int seed);
    bytes_t data;
    for (int i = 0; i < length; i++) data.push_back(8'(i * 13 + seed));
    return data;
  endfunction

  // ==========================================================================
  // RGMII receive driver
  // ==========================================================================
  task automatic send_frame(bytes_t frame, bit bad_fcs = 0, int error_at = -1);
    bytes_t line;
    bytes_t fcs;
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = fcs_of(frame);
    if (bad_fcs) fcs[0] ^= 8'h01;
    repeat (7) line.push_back(8'h55);
    line.push_back(8'hD5);
    foreach (frame[i]) line.push_back(frame[i]);
    foreach (fcs[i]) line.push_back(fcs[i]);
    foreach (line[i]) begin
      @(posedge phy_rx_clock);
      rgmii_rxd    <= line[i][3:0];
      rgmii_rx_ctl <= 1'b1;
      @(negedge phy_rx_clock);
      rgmii_rxd    <= line[i][7:4];
      rgmii_rx_ctl <= (i == error_at + 8) ? 1'b0 : 1'b1;
    end
    @(posedge phy_rx_clock);
    rgmii_rxd    <= '0;
    rgmii_rx_ctl <= 1'b0;
    repeat (12) @(posedge phy_rx_clock);
  endtask

  // ==========================================================================
  // RGMII transmit checker
  // ==========================================================================
  bytes_t sent_frames[$];
  bytes_t line_bytes;
  logic [3:0] low_nibble;
  logic       low_en;
  int         gap_bytes = 100;
  int         shortest_gap = 1000;
  int         frame_gaps[$];
  int         bad_line_frames = 0;
  int         good_frames = 0;
  int         good_datagrams = 0;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    low_en     = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (low_en) begin
      if (rgmii_tx_ctl != 1'b1) bad_line_frames++;
      line_bytes.push_back({rgmii_txd, low_nibble});
      if (line_bytes.size() == 1 && gap_bytes < shortest_gap) shortest_gap = gap_bytes;
      if (line_bytes.size() == 1) frame_gaps.push_back(gap_bytes);
      gap_bytes = 0;
    end else begin
      gap_bytes++;
      if (line_bytes.size() != 0) begin
        bytes_t frame;
        if (strip_frame(line_bytes, frame)) begin
          good_frames++;
          if ({frame[12], frame[13]} == 16'h0800 && frame[23] == 8'd17) good_datagrams++;
        end
        sent_frames.push_back(line_bytes);
        line_bytes = {};
      end
    end
  end

  // Preamble, FCS and minimum size of a transmitted frame; returns the frame
  // without preamble and FCS
  function automatic bit strip_frame(bytes_t line, output bytes_t frame);
    bytes_t fcs;
    frame = {};
    if ($test$plusargs("dump")) begin
      string text = "";
      foreach (line[i]) text = {text, $sformatf("%02x ", line[i])};
      $display("line %0d bytes: %s", line.size(), text);
    end
    if (line.size() < 72) return 0;
    for (int i = 0; i < 7; i++) if (line[i] != 8'h55) return 0;
    if (line[7] != 8'hD5) return 0;
    for (int i = 8; i < line.size() - 4; i++) frame.push_back(line[i]);
    fcs = fcs_of(frame);
    for (int k = 0; k < 4; k++) if (line[line.size() - 4 + k] != fcs[k]) return 0;
    return 1;
  endfunction

  int last_identification = -1;

  // Checks Ethernet and IPv4 headers of a sent IPv4 frame and returns its body
  function automatic bit check_ipv4(bytes_t frame, logic [7:0] protocol, output bytes_t body);
    int total;
    body = {};
    if ({frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} != PEER_MAC) return 0;
    if ({frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} != OWN_MAC) return 0;
    if ({frame[12], frame[13]} != 16'h0800) return 0;
    if (frame[14] != 8'h45 || frame[22] != 8'd64 || frame[23] != protocol) return 0;
    if (ones_sum(frame, 14, 20) != 16'hFFFF) return 0;
    if ({frame[26], frame[27], frame[28], frame[29]} != OWN_IP) return 0;
    if ({frame[30], frame[31], frame[32], frame[33]} != PEER_IP) return 0;
    if (last_identification >= 0 && {frame[18], frame[19]} != 16'(last_identification + 1))
      return 0;
    last_identification = {frame[18], frame[19]};
    total = {frame[16], frame[17]};
    for (int i = 34; i < 14 + total; i++) body.push_back(frame[i]);
    return 1;
  endfunction

  task automatic wait_frames(int count, int timeout_us = 200);
    for (int t = 0; t < timeout_us * 10 && sent_frames.size() < count; t++) #100000;
  endtask

  // ==========================================================================
  // Message stream collectors
  // ==========================================================================
  words_t msg_words[$];
  words_t mgmt_words[$];
  words_t msg_partial;
  words_t mgmt_partial;
  bit     random_stall = 0;

  // words the request engine takes before it stalls, none below zero
  int     msg_budget = -1;

  // The journal tag of each request is kept aside and cleared from word 0,
  // so the words compare with the untagged layout.
  logic [6:0] msg_tags[$];
  int         untagged_messages = 0;

  always @(posedge core_clk) begin
    if (msg_valid && msg_ready) begin
      logic [35:0] word;
      word = msg_word;
      if (msg_word.first) begin
        msg_tags.push_back(msg_word.data[22:16]);
        if (!msg_word.data[22]) untagged_messages++;
        word[22:16] = '0;
      end
      msg_partial.push_back(word);
      if (msg_word.last) begin
        msg_words.push_back(msg_partial);
        msg_partial = {};
      end
      if (msg_budget > 0) msg_budget--;
    end
    if (random_stall)         msg_ready <= ($urandom % 4) != 0;
    else if (msg_budget >= 0) msg_ready <= msg_budget > 0;
  end

  always @(posedge reg_clk)
    if (mgmt_valid && mgmt_ready) begin
      mgmt_partial.push_back(mgmt_word);
      if (mgmt_word.last) begin
        mgmt_words.push_back(mgmt_partial);
        mgmt_partial = {};
      end
    end

  function automatic words_t expected_message(logic [15:0] source_port, bytes_t payload);
    words_t words;
    words.push_back({1'b1, 1'b0, 2'b00, 16'h0, PEER_MAC[47:32]});
    words.push_back({4'b0000, PEER_MAC[31:0]});
    words.push_back({4'b0000, PEER_IP});
    words.push_back({1'b0, payload.size() == 0, 2'b00, source_port, 16'(payload.size())});
    for (int i = 0; i < payload.size(); i += 4) begin
      logic [31:0] data = '0;
      for (int k = 0; k < 4; k++)
        if (i + k < payload.size()) data[31 - 8*k -: 8] = payload[i + k];
      words.push_back({1'b0, i + 4 >= payload.size(), 2'b00, data});
    end
    return words;
  endfunction

  function automatic string words_diff(words_t got, words_t want);
    if (got.size() != want.size())
      return $sformatf("size %0d, expected %0d", got.size(), want.size());
    foreach (got[i])
      if (got[i] !== want[i]) return $sformatf("word %0d %h, expected %h", i, got[i], want[i]);
    return "";
  endfunction

  task automatic wait_messages(ref words_t queue[$], input int count, input int timeout_us = 100);
    for (int t = 0; t < timeout_us * 10 && queue.size() < count; t++) #100000;
  endtask

  // ==========================================================================
  // Transmit stream drivers
  // ==========================================================================
  task automatic send_reply(logic [6:0] tag, bytes_t payload);
    words_t words = expected_message(16'd0, payload);
    words[0][31:0] = {PEER_MAC[47:32], 16'd40000};
    words[3][31:16] = {9'h0, tag};
    // inputs change at the falling edge, so ready seen just after it holds
    // for the next rising edge
    foreach (words[i]) begin
      @(negedge tx_clk);
      reply_word  <= words[i];
      reply_valid <= 1'b1;
      #1;
      while (!reply_ready) begin
        @(negedge tx_clk);
        #1;
      end
    end
    @(negedge tx_clk);
    reply_valid <= 1'b0;
  endtask

  task automatic send_mgmt_reply(bytes_t payload, int pause_after);
    words_t words = expected_message(16'd50001, payload);
    words[0][31:0] = {PEER_MAC[47:32], 16'd40001};
    foreach (words[i]) begin
      @(negedge reg_clk);
      mgmt_reply_word  <= words[i];
      mgmt_reply_valid <= 1'b1;
      #1;
      while (!mgmt_reply_ready) begin
        @(negedge reg_clk);
        #1;
      end
      if (i == pause_after) begin
        @(negedge reg_clk);
        mgmt_reply_valid <= 1'b0;
        repeat (400) @(negedge reg_clk);
      end
    end
    @(negedge reg_clk);
    mgmt_reply_valid <= 1'b0;
  endtask

  function automatic bit check_udp(bytes_t line, logic [15:0] source_port,
                                   logic [15:0] destination_port, bytes_t payload);
    bytes_t frame;
    bytes_t body;
    if (!strip_frame(line, frame)) return 0;
    if (!check_ipv4(frame, 8'd17, body)) return 0;
    if ({body[0], body[1]} != source_port || {body[2], body[3]} != destination_port) return 0;
    if ({body[4], body[5]} != 16'(8 + payload.size()) || {body[6], body[7]} != 16'h0) return 0;
    if (body.size() != 8 + payload.size()) return 0;
    foreach (payload[i]) if (body[8 + i] != payload[i]) return 0;
    return 1;
  endfunction


  // ==========================================================================
  // Requests and replies through the journal
  // ==========================================================================
  function automatic void put_word(ref bytes_t data, input logic [31:0] value);
    put32(data, value);
  endfunction

  function automatic logic [31:0] address_of(logic [7:0] sequence_number);
    return {16'hA000, 8'h00, sequence_number};
  endfunction

  function automatic logic [31:0] extended_of(logic [7:0] sequence_number);
    return {16'hE000, 8'h00, sequence_number};
  endfunction

  // reply datagram: five header words, then data words
  function automatic bytes_t reply_payload(logic [7:0] rol, logic [7:0] status,
                                           logic [7:0] sequence_number, int index, int count,
                                           int data_words);
    bytes_t data;
    put_word(data, {rol, status, sequence_number, 8'h81});
    put_word(data, address_of(sequence_number));
    put_word(data, extended_of(sequence_number));
    put_word(data, {16'(index), 16'(count)});
    put_word(data, 32'(data_words));
    for (int w = 0; w < data_words; w++) put_word(data, 32'h1234_0000 + 32'(w));
    return data;
  endfunction

  // sends a get-fragment request and returns the tag it got
  task automatic open_request(input logic [7:0] rol, input logic [7:0] sequence_number,
                              output logic [6:0] tag, output bit delivered,
                              input int request_words = 4);
    bytes_t payload;
    put_word(payload, {rol, 8'h00, sequence_number, 8'h01});
    if (request_words > 1) put_word(payload, address_of(sequence_number));
    if (request_words > 2) put_word(payload, extended_of(sequence_number));
    if (request_words > 3) put_word(payload, 32'h0000_1000 + 32'(sequence_number));
    msg_words = {};
    msg_tags  = {};
    send_frame(ipv4(OWN_MAC, OWN_IP, 8'd17, udp_body(16'd40000, 16'd50000, payload)));
    wait_messages(msg_words, 1, 20);
    delivered = msg_words.size() == 1 && msg_tags.size() == 1;
    tag = delivered ? msg_tags[0] : 7'h00;
    msg_words = {};
    msg_tags  = {};
  endtask

  function automatic bit is_status_4(bytes_t line, logic [7:0] rol, logic [7:0] sequence_number);
    bytes_t expected;
    put_word(expected, {rol, 8'd4, sequence_number, 8'h81});
    put_word(expected, address_of(sequence_number));
    put_word(expected, extended_of(sequence_number));
    put_word(expected, 32'h0000_0001);
    put_word(expected, 32'h0);
    return check_udp(line, 16'd50000, 16'd40000, expected);
  endfunction

  // sequence number of a status-4 reply, or -1; frames of unknown order
  // are not held to the identification sequence
  function automatic int status_4_sequence(bytes_t line, logic [7:0] rol);
    if (line.size() < 54) return -1;
    last_identification = -1;
    return is_status_4(line, rol, line[52]) ? int'(line[52]) : -1;
  endfunction

  // frames left unchecked break the identification sequence
  task automatic clear_frames();
    sent_frames = {};
    last_identification = -1;
  endtask

  task automatic pulse_core_reset(int down_us);
    @(negedge core_clk);
    core_ready = 1'b0;
    core_rst   = 1'b1;
    #200000;
    core_rst = 1'b0;
    #(down_us * 1000000 - 200000);
    @(negedge core_clk);
    core_ready = 1'b1;
  endtask

  task automatic pulse_sram_reset(int down_us);
    @(negedge tx_clk);
    sram_in_reset = 1'b1;
    tx_rst        = 1'b1;
    #(down_us * 1000000);
    @(negedge tx_clk);
    sram_in_reset = 1'b0;
    tx_rst        = 1'b0;
  endtask

  task automatic journal_cases();
    logic [6:0] tag;
    logic [6:0] first_tag;
    logic [6:0] tags[$];
    bit         delivered;
    bit         seen [256];
    int         counts_before [4];
    int         found;
    int         good;

    last_identification = -1;
    clear_frames();

    // a reply of one datagram closes its entry
    open_request(8'd2, 8'd1, tag, delivered);
    first_tag = tag;
    check(delivered && tag[6] && untagged_messages == 0, $sformatf("request tagged (%h)", tag));
    send_reply(tag, reply_payload(8'd2, 8'd0, 8'd1, 0, 1, 3));
    wait_frames(1);
    check(sent_frames.size() == 1 && check_udp(sent_frames[0], 16'd50000, 16'd40000,
          reply_payload(8'd2, 8'd0, 8'd1, 0, 1, 3)), "reply to an open entry sent");
    clear_frames();
    send_reply(tag, reply_payload(8'd2, 8'd0, 8'd1, 0, 1, 3));
    wait_frames(1, 10);
    check(sent_frames.size() == 0, "second reply to a closed entry dropped");
    clear_frames();

    // two datagrams, the second closes
    open_request(8'd2, 8'd2, tag, delivered);
    frame_gaps = {};
    send_reply(tag, reply_payload(8'd2, 8'd0, 8'd2, 0, 2, 400));
    send_reply(tag, reply_payload(8'd2, 8'd5, 8'd2, 1, 2, 20));
    send_reply(tag, reply_payload(8'd2, 8'd0, 8'd2, 1, 2, 20));
    wait_frames(3, 30);
    check(sent_frames.size() == 2, $sformatf("two datagrams of one reply sent, the third dropped (%0d)",
          sent_frames.size()));
    check(frame_gaps.size() == 2 && frame_gaps[1] == 12,
          $sformatf("datagrams of one reply 12 bytes apart (%0d)",
                    frame_gaps.size() == 2 ? frame_gaps[1] : -1));
    #1000000;
    check(tx_count[3] == 1, $sformatf("status-5 reply counted once (%0d)", tx_count[3]));
    clear_frames();

    // untagged datagram and a wrong generation
    open_request(8'd2, 8'd3, tag, delivered);
    send_reply({1'b0, tag[5:0]}, reply_payload(8'd2, 8'd0, 8'd3, 0, 1, 0));
    send_reply(tag ^ 7'h20, reply_payload(8'd2, 8'd0, 8'd3, 0, 1, 0));
    wait_frames(1, 10);
    check(sent_frames.size() == 0, "untagged reply and wrong generation dropped");
    send_reply(tag, reply_payload(8'd2, 8'd0, 8'd3, 0, 1, 0));
    wait_frames(1);
    check(sent_frames.size() == 1 && check_udp(sent_frames[0], 16'd50000, 16'd40000,
          reply_payload(8'd2, 8'd0, 8'd3, 0, 1, 0)), "header-only reply after the dropped ones");
    clear_frames();

    // A request that arrives while the core is in reset waits in the ring
    // and is delivered once the message FIFO opens again.
    snapshot();
    msg_words = {};
    msg_tags  = {};
    @(negedge core_clk);
    core_ready = 1'b0;
    core_rst   = 1'b1;
    begin
      bytes_t request;
      put_word(request, {8'd2, 8'h00, 8'd4, 8'h01});
      put_word(request, address_of(8'd4));
      put_word(request, extended_of(8'd4));
      put_word(request, 32'h0000_1004);
      send_frame(ipv4(OWN_MAC, OWN_IP, 8'd17, udp_body(16'd40000, 16'd50000, request)));
    end
    #2000000;
    check(msg_words.size() == 0, "no message passed while the core is in reset");
    @(negedge core_clk);
    core_rst = 1'b0;
    wait_messages(msg_words, 1, 20);
    check(msg_words.size() == 1 && msg_tags.size() == 1 && msg_tags[0][6] && delta(5) == 0,
          $sformatf("request held over a core reset delivered (%0d messages, %0d dropped)",
                    msg_words.size(), delta(5)));
    tag = msg_tags.size() == 1 ? msg_tags[0] : 7'h00;
    msg_words = {};
    msg_tags  = {};
    @(negedge core_clk);
    core_ready = 1'b1;
    send_reply(tag, reply_payload(8'd2, 8'd0, 8'd4, 0, 1, 0));
    wait_frames(1, 20);
    check(sent_frames.size() == 1 && check_udp(sent_frames[0], 16'd50000, 16'd40000,
          reply_payload(8'd2, 8'd0, 8'd4, 0, 1, 0)), "reply to the request held over a core reset");
    clear_frames();

    // core reset with three open entries
    counts_before = tx_count;
    tags = {};
    for (int n = 0; n < 3; n++) begin
      open_request(8'd3, 8'(10 + n), tag, delivered);
      tags.push_back(tag);
    end
    fork
      pulse_core_reset(10);
      begin
        #3000000;
        send_reply(tags[0], reply_payload(8'd3, 8'd0, 8'd10, 0, 1, 0));
        #4000000;
        check(sent_frames.size() == 0, "nothing sent before the core is ready");
      end
    join
    wait_frames(3, 20);
    #5000000;
    found = 0;
    seen = '{default: 0};
    foreach (sent_frames[i]) begin
      automatic int n = status_4_sequence(sent_frames[i], 8'd3);
      if (n >= 10 && n <= 12 && !seen[n]) begin
        seen[n] = 1;
        found++;
      end
    end
    check(sent_frames.size() == 3 && found == 3,
          $sformatf("core reset: %0d frames, %0d distinct status-4 replies", sent_frames.size(), found));
    check(tx_count[2] - counts_before[2] == 3 && tx_count[3] == counts_before[3],
          $sformatf("lost replies counted (%0d)", tx_count[2] - counts_before[2]));
    clear_frames();
    send_reply(tags[1], reply_payload(8'd3, 8'd0, 8'd11, 0, 1, 0));
    wait_frames(1, 10);
    check(sent_frames.size() == 0, "late reply after its status-4 dropped");
    clear_frames();

    // SRAM-domain reset with two open entries
    counts_before = tx_count;
    for (int n = 0; n < 2; n++) open_request(8'd4, 8'(20 + n), tag, delivered);
    pulse_sram_reset(2);
    wait_frames(2, 20);
    #5000000;
    good = 0;
    foreach (sent_frames[i]) if (status_4_sequence(sent_frames[i], 8'd4) >= 20) good++;
    check(sent_frames.size() == 2 && good == 2,
          $sformatf("SRAM reset: %0d frames, %0d status-4 replies", sent_frames.size(), good));
    check(tx_count[2] - counts_before[2] == 2, "lost replies after the SRAM reset counted");
    clear_frames();

    // journal full
    snapshot();
    tags = {};
    for (int n = 0; n < 33; n++) begin
      open_request(8'd5, 8'(100 + n), tag, delivered);
      if (delivered) tags.push_back(tag);
    end
    check(tags.size() == 32 && delta(5) == 1,
          $sformatf("journal full: %0d taken, %0d dropped", tags.size(), delta(5)));
    begin
      automatic bit distinct = 1;
      foreach (tags[i]) foreach (tags[j]) if (i < j && tags[i][4:0] == tags[j][4:0]) distinct = 0;
      check(distinct, "32 distinct slots");
    end

    // the first tag's slot is open again under the other generation
    send_reply(first_tag, reply_payload(8'd2, 8'd0, 8'd1, 0, 1, 0));
    wait_frames(1, 10);
    check(sent_frames.size() == 0, "stale reply with the old generation of a reused slot dropped");
    clear_frames();

    // free one slot, then a new request is taken
    send_reply(tags[0], reply_payload(8'd5, 8'd0, 8'd100, 0, 1, 0));
    wait_frames(1);
    clear_frames();
    open_request(8'd5, 8'd133, tag, delivered);
    check(delivered && tag[4:0] == tags[0][4:0], "freed slot taken again");

    // a core reset turns all 32 entries into status-4 replies
    counts_before = tx_count;
    pulse_core_reset(5);
    wait_frames(32, 100);
    #5000000;
    found = 0;
    seen = '{default: 0};
    foreach (sent_frames[i]) begin
      automatic int n = status_4_sequence(sent_frames[i], 8'd5);
      if (n >= 101 && n <= 133 && !seen[n]) begin
        seen[n] = 1;
        found++;
      end
    end
    check(sent_frames.size() == 32 && found == 32 && tx_count[2] - counts_before[2] == 32,
          $sformatf("full journal lost: %0d frames, %0d distinct status-4", sent_frames.size(), found));
    clear_frames();

    // a request of one word gets zero for the request words it lacks
    open_request(8'd7, 8'd1, tag, delivered, 1);
    pulse_core_reset(3);
    wait_frames(1, 20);
    #2000000;
    begin
      bytes_t expected;
      put_word(expected, {8'd7, 8'd4, 8'd1, 8'h81});
      put_word(expected, 32'h0);
      put_word(expected, 32'h0);
      put_word(expected, 32'h0000_0001);
      put_word(expected, 32'h0);
      check(sent_frames.size() == 1 && check_udp(sent_frames[0], 16'd50000, 16'd40000, expected),
            "status-4 reply of a one-word request has zero request words 1 and 2");
    end
    clear_frames();

    // A close held up by a stopped receive clock is repeated until it is
    // taken. The reply checked meanwhile is dropped, and its entry gets a
    // status-4 reply once the clock returns.
    begin
      logic [6:0] other_tag;
      open_request(8'd8, 8'd1, tag, delivered);
      open_request(8'd8, 8'd2, other_tag, delivered);
      fork
        send_reply(tag, reply_payload(8'd8, 8'd0, 8'd1, 0, 1, 40));
        begin
          @(posedge rgmii_tx_ctl);
          rx_clock_stopped = 1'b1;
        end
      join
      wait_frames(1);
      send_reply(other_tag, reply_payload(8'd8, 8'd0, 8'd2, 0, 1, 0));
      repeat (9) #1000000000;
      check(sent_frames.size() == 1, "reply checked while the receive clock is stopped dropped");
      rx_clock_stopped = 1'b0;
      wait_frames(2, 20);
      #2000000;
      check(sent_frames.size() == 2 && status_4_sequence(sent_frames[1], 8'd8) == 2,
            $sformatf("status-4 reply for the dropped reply after the clock returned (%0d frames)",
                      sent_frames.size()));
      clear_frames();
      send_reply(tag, reply_payload(8'd8, 8'd0, 8'd1, 0, 1, 40));
      send_reply(other_tag, reply_payload(8'd8, 8'd0, 8'd2, 0, 1, 0));
      wait_frames(1, 20);
      check(sent_frames.size() == 0,
            $sformatf("close taken and late reply of the lost entry dropped (%0d frames)",
                      sent_frames.size()));
      clear_frames();
    end

    // Two stops of the receive clock with 16 replies each, one short and one
    // past the bridge time-out. Every dropped reply turns into a status-4
    // reply, and the journal is free again afterwards.
    for (int stop = 0; stop < 2; stop++) begin
      realtime restart;
      tags = {};
      counts_before = tx_count;
      for (int n = 0; n < 16; n++) begin
        open_request(8'd9, 8'(16 * stop + n), tag, delivered);
        tags.push_back(tag);
      end
      check(tags.size() == 16 && delivered, $sformatf("stop %0d: 16 requests open", stop));
      rx_clock_stopped = 1'b1;
      #1000000;
      foreach (tags[n]) send_reply(tags[n], reply_payload(8'd9, 8'd0, 8'(16 * stop + n), 0, 1, 8));
      if (stop == 0) #200000000;
      else           repeat (9) #1000000000;
      check(sent_frames.size() == 0, $sformatf("stop %0d: replies dropped while stopped", stop));
      rx_clock_stopped = 1'b0;
      restart = $realtime;
      wait_frames(16, 50);
      check(sent_frames.size() == 16, $sformatf("stop %0d: %0d status-4 replies within 50 us",
                                                stop, sent_frames.size()));
      $display("stop %0d: 16th status-4 reply %0.1f us after the receive clock returned", stop,
               ($realtime - restart) / 1.0e6);
      #5000000;
      found = 0;
      seen = '{default: 0};
      foreach (sent_frames[i]) begin
        automatic int n = status_4_sequence(sent_frames[i], 8'd9);
        if (n >= 16 * stop && n < 16 * stop + 16 && !seen[n]) begin
          seen[n] = 1;
          found++;
        end
      end
      check(sent_frames.size() == 16 && found == 16 && tx_count[2] - counts_before[2] == 16,
            $sformatf("stop %0d: %0d frames, %0d distinct status-4, %0d counted", stop,
                      sent_frames.size(), found, tx_count[2] - counts_before[2]));
      clear_frames();
      send_reply(tags[0], reply_payload(8'd9, 8'd0, 8'(16 * stop), 0, 1, 8));
      wait_frames(1, 10);
      check(sent_frames.size() == 0, $sformatf("stop %0d: late reply after its status-4 dropped", stop));
      clear_frames();
    end

    // A reply offered as the receive clock returns is checked behind 31 lost
    // marks, which take longer than the check limit, and is still sent.
    tags = {};
    counts_before = tx_count;
    for (int n = 0; n < 32; n++) begin
      open_request(8'd11, 8'(n), tag, delivered);
      tags.push_back(tag);
    end
    rx_clock_stopped = 1'b1;
    #1000000;
    for (int n = 0; n < 31; n++) send_reply(tags[n], reply_payload(8'd11, 8'd0, 8'(n), 0, 1, 8));
    #10000000;
    check(sent_frames.size() == 0, "31 replies dropped while stopped");
    rx_clock_stopped = 1'b0;
    send_reply(tags[31], reply_payload(8'd11, 8'd0, 8'd31, 0, 1, 8));
    wait_frames(32, 100);
    #5000000;
    found = 0;
    good  = 0;
    seen  = '{default: 0};
    foreach (sent_frames[i]) begin
      automatic int n = status_4_sequence(sent_frames[i], 8'd11);
      if (n >= 0 && n < 31 && !seen[n]) begin
        seen[n] = 1;
        found++;
      end
      last_identification = -1;
      if (check_udp(sent_frames[i], 16'd50000, 16'd40000, reply_payload(8'd11, 8'd0, 8'd31, 0, 1, 8)))
        good++;
    end
    check(sent_frames.size() == 32 && found == 31 && good == 1
          && tx_count[2] - counts_before[2] == 31,
          $sformatf("reply checked behind lost marks: %0d frames, %0d status-4, %0d replies",
                    sent_frames.size(), found, good));
    clear_frames();

    // A status-4 reply dropped on a timed-out check is queued again. The
    // receive clock stops just after the reply was written to the control
    // FIFO, before its check can reach the journal.
    open_request(8'd10, 8'd1, tag, delivered);
    counts_before = tx_count;
    fork
      pulse_core_reset(3);
      begin
        wait (dut.job_done === 1'b1);
        repeat (3) @(posedge rgmii_rxc);
        rx_clock_stopped = 1'b1;
      end
    join
    #100000000;
    check(sent_frames.size() == 0, "status-4 reply checked while the receive clock is stopped dropped");
    rx_clock_stopped = 1'b0;
    wait_frames(1, 50);
    #2000000;
    check(sent_frames.size() == 1 && status_4_sequence(sent_frames[0], 8'd10) == 1
          && tx_count[2] - counts_before[2] == 1,
          $sformatf("status-4 reply queued again after the clock returned (%0d frames)",
                    sent_frames.size()));
    clear_frames();

    // every slot can be taken again
    snapshot();
    tags = {};
    for (int n = 0; n < 32; n++) begin
      open_request(8'd9, 8'(64 + n), tag, delivered);
      if (delivered) tags.push_back(tag);
    end
    check(tags.size() == 32 && delta(5) == 0,
          $sformatf("journal free after the stops: %0d taken, %0d dropped", tags.size(), delta(5)));
    rx_arst = 1'b1;
    #200000;
    rx_arst = 1'b0;
    #2000000;

    // an RX reset empties the journal
    open_request(8'd6, 8'd1, tag, delivered);
    rx_arst = 1'b1;
    #200000;
    rx_arst = 1'b0;
    #2000000;
    send_reply(tag, reply_payload(8'd6, 8'd0, 8'd1, 0, 1, 0));
    wait_frames(1, 10);
    check(sent_frames.size() == 0, "reply for a tag from before an RX reset dropped");
    pulse_core_reset(3);
    #20000000;
    check(sent_frames.size() == 0, "no status-4 for an entry emptied by an RX reset");
    clear_frames();
    last_identification = -1;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  int baseline [7];

  task automatic snapshot();
    baseline = rx_count;
  endtask

  function automatic int delta(int e);
    return rx_count[e] - baseline[e];
  endfunction

  // ==========================================================================
  // Resets of the register bus and transmit domains
  // ==========================================================================
  task automatic reset_cases();
    bytes_t     payload;
    bytes_t     stripped;
    logic [6:0] tag;
    bit         delivered;

    // a register bus reset while a management reply waits to be whole
    fork
      send_mgmt_reply(pattern(80, 9), 5);
      begin
        #3000000;
        reg_rst = 1'b1;
        #200000;
        reg_rst = 1'b0;
      end
    join
    #20000000;
    check(sent_frames.size() == 0 && line_bytes.size() == 0,
          "management reply cut by a register bus reset never sent");
    open_request(8'd1, 8'd7, tag, delivered);
    payload = reply_payload(8'd1, 8'd0, 8'd7, 0, 1, 2);
    send_reply(tag, payload);
    wait_frames(1);
    check(sent_frames.size() == 1 && check_udp(sent_frames[0], 16'd50000, 16'd40000, payload),
          "reply datagram after the register bus reset");
    sent_frames = {};

    // a transmit reset in the middle of an echo reply
    fork
      send_frame(ipv4(OWN_MAC, OWN_IP, 8'd1, echo_body(1000, 16'd7)));
      begin
        wait (rgmii_tx_ctl === 1'b1);
        #3000000;
        tx_rst = 1'b1;
        #100000;
        tx_rst = 1'b0;
      end
    join
    #2000000;
    begin
      check(sent_frames.size() == 1 && !strip_frame(sent_frames[0], stripped),
            "frame cut by a transmit reset ends short");
    end
    sent_frames = {};
    last_identification = -1;
    send_frame(arp_request(OWN_IP));
    wait_frames(1);
    check(sent_frames.size() == 1 && sent_frames[0].size() == 72, "ARP reply after transmit reset");
    sent_frames = {};

  endtask

  // ==========================================================================
  // Resets inside a stop of the receive clock
  // ==========================================================================
  // header-only reply, request words 1 and 2 from the sequence number
  function automatic bit is_header_reply(bytes_t line, logic [7:0] rol, logic [7:0] status,
                                         logic [7:0] sequence_number, logic [7:0] service);
    bytes_t expected;
    put_word(expected, {rol, status, sequence_number, service | 8'h80});
    put_word(expected, address_of(sequence_number));
    put_word(expected, extended_of(sequence_number));
    put_word(expected, 32'h0000_0001);
    put_word(expected, 32'h0);
    last_identification = -1;
    return check_udp(line, 16'd50000, 16'd40000, expected);
  endfunction

  // status-4 replies of one ROL ID with sequence numbers first to first + count - 1
  function automatic int distinct_status_4(logic [7:0] rol, int first, int count);
    bit seen [256];
    int found = 0;
    foreach (sent_frames[i]) begin
      automatic int n = status_4_sequence(sent_frames[i], rol);
      if (n >= first && n < first + count && !seen[n]) begin
        seen[n] = 1;
        found++;
      end
    end
    return found;
  endfunction

  // 32 requests are taken, then an RX reset empties the journal again
  task automatic expect_journal_free(string what);
    logic [6:0] tag;
    bit         delivered;
    int         taken = 0;
    snapshot();
    for (int n = 0; n < 32; n++) begin
      open_request(8'd14, 8'(n), tag, delivered);
      if (delivered) taken++;
    end
    check(taken == 32 && delta(5) == 0,
          $sformatf("%s: %0d of 32 requests taken, %0d dropped", what, taken, delta(5)));
    rx_arst = 1'b1;
    #200000;
    rx_arst = 1'b0;
    #2000000;
    clear_frames();
  endtask

  task automatic stop_reset_cases();
    logic [6:0] tag;
    bit         delivered;
    int         counts_before [4];
    int         open_count;

    clear_frames();

    // A core reset, then an SRAM-domain reset, begins and ends while the
    // receive clock is stopped with eight requests open.
    for (int variant = 0; variant < 2; variant++) begin
      automatic string name = variant == 0 ? "core reset in a stop" : "SRAM reset in a stop";
      automatic logic [7:0] rol = 8'(12 + variant);
      counts_before = tx_count;
      open_count = 0;
      for (int n = 0; n < 8; n++) begin
        open_request(rol, 8'(n), tag, delivered);
        if (delivered) open_count++;
      end
      rx_clock_stopped = 1'b1;
      #2000000;
      if (variant == 0) pulse_core_reset(10);
      else              pulse_sram_reset(5);
      #20000000;
      check(sent_frames.size() == 0, $sformatf("%s: nothing sent while stopped", name));
      rx_clock_stopped = 1'b0;
      wait_frames(8, 100);
      #5000000;
      check(open_count == 8 && sent_frames.size() == 8 && distinct_status_4(rol, 0, 8) == 8
            && tx_count[2] - counts_before[2] == 8,
            $sformatf("%s: %0d frames, %0d distinct status-4, %0d counted", name,
                      sent_frames.size(), distinct_status_4(rol, 0, 8),
                      tx_count[2] - counts_before[2]));
      clear_frames();
      expect_journal_free(name);
    end

    // An SRAM-domain reset inside a stop clears a queued status-4 reply from
    // the control FIFO before the transmit side has fetched it.
    open_request(8'd15, 8'd1, tag, delivered);
    counts_before = tx_count;
    fork
      pulse_core_reset(3);
      begin
        wait (dut.job_done === 1'b1);
        rx_clock_stopped = 1'b1;
        @(negedge tx_clk);
        sram_in_reset = 1'b1;
        tx_rst        = 1'b1;
      end
    join
    #3000000;
    @(negedge tx_clk);
    sram_in_reset = 1'b0;
    tx_rst        = 1'b0;
    #10000000;
    check(sent_frames.size() == 0, "queued status-4 cut by an SRAM reset: nothing sent while stopped");
    rx_clock_stopped = 1'b0;
    wait_frames(1, 50);
    #5000000;
    check(sent_frames.size() == 1 && distinct_status_4(8'd15, 1, 1) == 1
          && tx_count[2] - counts_before[2] == 1,
          $sformatf("queued status-4 cut by an SRAM reset in a stop: %0d frames, %0d counted",
                    sent_frames.size(), tx_count[2] - counts_before[2]));
    clear_frames();
    expect_journal_free("queued status-4 cut by an SRAM reset");
  endtask

  // ==========================================================================
  // Busy replies for lack of room in the message FIFO
  // ==========================================================================
  function automatic bytes_t clear_request(logic [7:0] sequence_number, int ids);
    bytes_t payload;
    put_word(payload, {8'd0, 8'h00, sequence_number, 8'h10});
    put_word(payload, address_of(sequence_number));
    put_word(payload, extended_of(sequence_number));
    put_word(payload, 32'(ids));
    for (int i = 0; i < ids; i++) put_word(payload, 32'h0001_0000 + 32'(i));
    return payload;
  endfunction

  task automatic send_clear(logic [7:0] sequence_number, int ids);
    send_frame(ipv4(OWN_MAC, OWN_IP, 8'd17,
                    udp_body(16'd40000, 16'd50000, clear_request(sequence_number, ids))));
  endtask

  task automatic wait_budget(int timeout_us);
    for (int t = 0; t < timeout_us * 10 && msg_budget != 0; t++) #100000;
  endtask

  // Answers the delivered clears in order, then counts the done and busy
  // replies of each sequence number from first on.
  task automatic answer_clears(string what, logic [7:0] first, int clears, int ids []);
    int done [256];
    int busy [256];
    int once = 0;
    int unknown = 0;
    wait_messages(msg_words, clears, 100);
    foreach (msg_words[m]) begin
      automatic logic [7:0] sequence_number = msg_words[m][4][15:8];
      automatic int index = int'(sequence_number) - int'(first);
      check(index >= 0 && index < clears && words_diff(msg_words[m],
            expected_message(16'd40000, clear_request(sequence_number, ids[index]))) == "",
            $sformatf("%s: clear %0d delivered whole", what, sequence_number));
      send_reply(msg_tags[m], reply_payload(8'd0, 8'd0, sequence_number, 0, 1, 1));
    end
    wait_frames(clears, 50);
    #5000000;
    foreach (sent_frames[i]) begin
      automatic int sequence_number = sent_frames[i].size() > 52 ? int'(sent_frames[i][52]) : -1;
      automatic bit is_busy = sequence_number >= 0
                              && is_header_reply(sent_frames[i], 8'd0, 8'd1, 8'(sequence_number), 8'h10);
      automatic bit is_done;
      last_identification = -1;
      is_done = sequence_number >= 0 && check_udp(sent_frames[i], 16'd50000, 16'd40000,
                reply_payload(8'd0, 8'd0, 8'(sequence_number), 0, 1, 1));
      if (is_busy)      busy[sequence_number]++;
      else if (is_done) done[sequence_number]++;
      else              unknown++;
    end
    for (int n = 0; n < clears; n++) begin
      $display("%s: clear %0d of %0d IDs, %0d done, %0d busy", what, int'(first) + n, ids[n],
               done[int'(first) + n], busy[int'(first) + n]);
      if (done[int'(first) + n] + busy[int'(first) + n] == 1) once++;
    end
    check(once == clears && unknown == 0 && sent_frames.size() == clears,
          $sformatf("%s: %0d of %0d clears answered once, %0d other frames", what, once, clears,
                    unknown));
    msg_words = {};
    msg_tags  = {};
    clear_frames();
  endtask

  task automatic room_cases();
    clear_frames();
    msg_words = {};
    msg_tags  = {};

    // The engine holds clear A, clear B waits at its first ID with 256 IDs
    // in the FIFO, and clear C of 264 words finds 256 free.
    snapshot();
    msg_budget = 264 + 8;
    send_clear(8'd1, 256);
    send_clear(8'd2, 256);
    wait_budget(50);
    send_clear(8'd3, 256);
    wait_frames(1, 30);
    check(sent_frames.size() == 1 && is_header_reply(sent_frames[0], 8'd0, 8'd1, 8'd3, 8'h10)
          && delta(6) == 1 && delta(5) == 0,
          $sformatf("third clear of 256 IDs answered busy (%0d frames, %0d busy, %0d dropped)",
                    sent_frames.size(), delta(6), delta(5)));
    msg_budget = -1;
    msg_ready  = 1'b1;
    answer_clears("clears of 256 IDs", 8'd1, 3, '{256, 256, 256});

    // Three clears of 100 IDs arrive together behind a clear of 256 IDs that
    // waits at its first ID.
    snapshot();
    msg_budget = 8;
    send_clear(8'd4, 256);
    wait_budget(50);
    send_clear(8'd5, 100);
    send_clear(8'd6, 100);
    send_clear(8'd7, 100);
    #20000000;
    check(delta(6) >= 1 && delta(5) == 0,
          $sformatf("clears of 100 IDs behind a slow clear: %0d busy, %0d dropped", delta(6), delta(5)));
    msg_budget = -1;
    msg_ready  = 1'b1;
    answer_clears("clears of 100 IDs", 8'd4, 4, '{256, 100, 100, 100});
  endtask

  // ==========================================================================
  // SRAM-domain reset around the last FCS byte
  // ==========================================================================
  // The reset is asserted 1 ns after the edge that moves the last FCS byte
  // into the output register, or after the next edge, which moves it into
  // the ODDRX1F. The first cut loses the byte and must leave the entry for
  // a status-4 reply, the second loses nothing.
  task automatic close_window_cases();
    logic [6:0] tag;
    bit         delivered;
    bytes_t     stripped;
    int         counts_before [4];

    for (int late = 0; late < 2; late++) begin
      automatic string name = late == 0 ? "SRAM reset with the last FCS byte in the output register"
                                        : "SRAM reset after the last FCS byte left";
      clear_frames();
      open_request(8'd16, 8'(late), tag, delivered);
      counts_before = tx_count;
      fork
        send_reply(tag, reply_payload(8'd16, 8'd0, 8'(late), 0, 1, 4));
        begin
          wait (dut.transmit.frame_end === 1'b1);
          repeat (2 + late) @(posedge tx_clk);
          #1000;
          sram_in_reset = 1'b1;
          tx_rst        = 1'b1;
        end
      join
      #2000000;
      @(negedge tx_clk);
      sram_in_reset = 1'b0;
      tx_rst        = 1'b0;
      wait_frames(2, 20);
      #5000000;
      if (late == 0)
        check(sent_frames.size() == 2 && !strip_frame(sent_frames[0], stripped)
              && distinct_status_4(8'd16, 0, 1) == 1 && tx_count[2] - counts_before[2] == 1
              && tx_count[0] - counts_before[0] == 1,
              $sformatf("%s: %0d frames, %0d status-4, %0d frames counted", name,
                        sent_frames.size(), distinct_status_4(8'd16, 0, 1),
                        tx_count[0] - counts_before[0]));
      else
        check(sent_frames.size() == 1 && check_udp(sent_frames[0], 16'd50000, 16'd40000,
              reply_payload(8'd16, 8'd0, 8'd1, 0, 1, 4)) && tx_count[2] == counts_before[2]
              && tx_count[0] - counts_before[0] == 1,
              $sformatf("%s: %0d frames, reply whole and closed", name, sent_frames.size()));
      clear_frames();
    end
    expect_journal_free("after the SRAM resets around the FCS");
  endtask

  // ==========================================================================
  // Lost marks
  // ==========================================================================
  task automatic mark_cases();
    logic [6:0] tag;
    logic [6:0] tags[$];
    logic [6:0] first_tag;
    logic [6:0] second_tag;
    bit         delivered;
    int         counts_before [4];
    int         found;
    int         stray;
    bit         loading;
    realtime    restart;
    realtime    all_lost;

    // Two marks 31 slots apart in scan order, and the second datagram of
    // the later-marked reply offered as the receive clock returns. Its check
    // must wait for the mark of its own slot.
    clear_frames();
    counts_before = tx_count;
    open_request(8'd18, 8'd2, second_tag, delivered);
    open_request(8'd18, 8'd1, first_tag, delivered);
    check(first_tag[4:0] == 5'(second_tag[4:0] + 1), "mark order: adjacent slots");
    rx_clock_stopped = 1'b1;
    #1000000;
    send_reply(first_tag, reply_payload(8'd18, 8'd0, 8'd1, 0, 2, 8));
    send_reply(second_tag, reply_payload(8'd18, 8'd0, 8'd2, 0, 2, 8));
    #10000000;
    rx_clock_stopped = 1'b0;
    send_reply(second_tag, reply_payload(8'd18, 8'd0, 8'd2, 1, 2, 8));
    wait_frames(2, 30);
    #10000000;
    check(sent_frames.size() == 2 && distinct_status_4(8'd18, 1, 2) == 2
          && tx_count[2] - counts_before[2] == 2,
          $sformatf("mark order: %0d frames, %0d status-4, second datagram after its mark dropped",
                    sent_frames.size(), distinct_status_4(8'd18, 1, 2)));
    clear_frames();
    expect_journal_free("after the mark order case");

    // 32 marked entries on a port loaded with management replies of a
    // 64-address read and full reply datagrams of requests opened as slots
    // free up. The last status-4 reply must leave within 600 us of the
    // receive clock returning.
    tags = {};
    counts_before = tx_count;
    for (int n = 0; n < 32; n++) begin
      open_request(8'd19, 8'(n), tag, delivered);
      if (delivered) tags.push_back(tag);
    end
    check(tags.size() == 32, $sformatf("marks at the bound: %0d requests open", tags.size()));
    rx_clock_stopped = 1'b1;
    #1000000;
    foreach (tags[n]) send_reply(tags[n], reply_payload(8'd19, 8'd0, 8'(n), 0, 1, 8));
    #5000000;
    check(sent_frames.size() == 0, "marks at the bound: 32 replies dropped while stopped");
    rx_clock_stopped = 1'b0;
    restart  = $realtime;
    all_lost = restart + 1.0e12;
    loading  = 1'b1;
    fork
      while (loading) send_mgmt_reply(pattern(280, 4), -1);
      begin
        logic [6:0] load_tag;
        bit         load_delivered;
        for (int round = 0; loading; round++) begin
          wait (sent_frames.size() > 0);
          open_request(8'd20, 8'(round), load_tag, load_delivered);
          if (load_delivered)
            for (int d = 0; d < 15; d++)
              send_reply(load_tag, reply_payload(8'd20, 8'd0, 8'(round), d, 15, 358));
        end
      end
      begin
        found = 0;
        for (int t = 0; t < 800 && found < 32; t++) begin
          #1000000;
          found = distinct_status_4(8'd19, 0, 32);
        end
        if (found == 32) all_lost = $realtime;
        loading = 1'b0;
      end
    join
    #20000000;
    found = distinct_status_4(8'd19, 0, 32);
    stray = 0;
    foreach (sent_frames[i]) begin
      bytes_t frame;
      if (!strip_frame(sent_frames[i], frame)) stray++;
    end
    $display("marks at the bound: 32nd status-4 reply seen %0.0f us after the clock returned, %0d frames",
             (all_lost - restart) / 1.0e6, sent_frames.size());
    check(found == 32 && tx_count[2] - counts_before[2] == 32 && stray == 0
          && all_lost - restart <= 600.0e6,
          $sformatf("marks at the bound: %0d status-4, last seen %0.0f us after the clock returned, %0d counted, %0d bad frames",
                    found, (all_lost - restart) / 1.0e6, tx_count[2] - counts_before[2], stray));
    clear_frames();
    expect_journal_free("after the marks at the bound");
  endtask

  initial begin : cases
    bytes_t frame;
    bytes_t body;
    bytes_t payload;

    #100000;
    reg_rst = 1'b0;
    #50000;
    core_rst      = 1'b0;
    tx_rst        = 1'b0;
    sram_in_reset = 1'b0;
    rx_arst       = 1'b0;
    #1000000;
    core_ready = 1'b1;
    #1000000;
    check(phy_reset_n === 1'b1, "PHY reset released after transmit reset");

    // ARP request for the own address
    snapshot();
    send_frame(arp_request(OWN_IP));
    wait_frames(1);
    check(sent_frames.size() == 1, "ARP reply sent");
    if (sent_frames.size() == 1) begin
      automatic bytes_t expected = ethernet(PEER_MAC, 16'h0806);
      automatic bit ok = strip_frame(sent_frames[0], frame);
      expected[6] = OWN_MAC[47:40]; expected[7] = OWN_MAC[39:32]; expected[8] = OWN_MAC[31:24];
      expected[9] = OWN_MAC[23:16]; expected[10] = OWN_MAC[15:8]; expected[11] = OWN_MAC[7:0];
      put16(expected, 16'h0001);
      put16(expected, 16'h0800);
      expected.push_back(8'd6);
      expected.push_back(8'd4);
      put16(expected, 16'h0002);
      put48(expected, OWN_MAC);
      put32(expected, OWN_IP);
      put48(expected, PEER_MAC);
      put32(expected, PEER_IP);
      check(ok && frame.size() == 60, "ARP reply preamble, FCS and padding");
      foreach (expected[i]) if (frame[i] != expected[i]) ok = 0;
      check(ok, "ARP reply fields");
      void'(sent_frames.pop_front());
    end
    check(delta(2) == 1 && delta(0) == 1, "ARP counted");

    // ARP request for another address
    snapshot();
    send_frame(arp_request(OWN_IP + 1));
    wait_frames(1, 20);
    check(sent_frames.size() == 0, "ARP for another address ignored");
    check(delta(4) == 1, "ARP for another address counted as dropped");

    // ICMP echo, short and longest
    for (int round = 0; round < 2; round++) begin
      automatic int data_bytes = round == 0 ? 56 : 1472;
      automatic bytes_t request = echo_body(data_bytes, 16'(round));
      snapshot();
      send_frame(ipv4(OWN_MAC, OWN_IP, 8'd1, request));
      wait_frames(1);
      check(sent_frames.size() == 1, $sformatf("echo reply sent for %0d bytes", data_bytes));
      if (sent_frames.size() == 1) begin
        automatic bit ok = strip_frame(sent_frames.pop_front(), frame);
        check(ok, "echo reply preamble and FCS");
        ok = ok && check_ipv4(frame, 8'd1, body);
        check(ok, "echo reply IPv4 header");
        check(ok && body.size() == request.size() && body[0] == 8'd0 && body[1] == 8'd0
              && ones_sum(body, 0, body.size()) == 16'hFFFF, "echo reply type and checksum");
        for (int i = 4; ok && i < request.size(); i++) if (body[i] != request[i]) ok = 0;
        check(ok, "echo reply data");
      end
      check(delta(3) == 1, "echo counted");
    end

    // ARP and ICMP requests are dropped while the settings load, and data
    // messages are still delivered
    settings_ready = 1'b0;
    #3000000;
    snapshot();
    send_frame(arp_request(OWN_IP));
    send_frame(ipv4(OWN_MAC, OWN_IP, 8'd1, echo_body(56, 16'd7)));
    payload = pattern(20, 7);
    send_frame(ipv4(OWN_MAC, OWN_IP, 8'd17, udp_body(16'd40000, 16'd50000, payload)));
    wait_messages(msg_words, 1);
    wait_frames(1, 30);
    check(sent_frames.size() == 0 && delta(4) == 2 && delta(2) == 0 && delta(3) == 0,
          $sformatf("ARP and echo dropped while the settings load: %0d frames, %0d IP drops",
                    sent_frames.size(), delta(4)));
    check(msg_words.size() == 1, "message delivered while the settings load");
    msg_words = {};
    sent_frames = {};
    settings_ready = 1'b1;
    #3000000;
    snapshot();
    send_frame(arp_request(OWN_IP));
    wait_frames(1);
    send_frame(ipv4(OWN_MAC, OWN_IP, 8'd1, echo_body(56, 16'd8)));
    wait_frames(2);
    check(sent_frames.size() == 2 && delta(2) == 1 && delta(3) == 1 && delta(4) == 0,
          $sformatf("ARP and echo answered after the settings load: %0d frames", sent_frames.size()));
    sent_frames = {};

    // oversized echo
    snapshot();
    send_frame(ipv4(OWN_MAC, OWN_IP, 8'd1, echo_body(1473, 16'd9)));
    wait_frames(1, 30);
    check(sent_frames.size() == 0 && delta(4) == 1, "echo over 1500 bytes dropped and counted");

    // datagrams to the message port, every length class
    begin
      int lengths[] = '{0, 1, 2, 3, 4, 5, 7, 8, 17, 100, 1471, 1472};
      foreach (lengths[n]) begin
        payload = pattern(lengths[n], n);
        send_frame(ipv4(OWN_MAC, OWN_IP, 8'd17, udp_body(16'd40000, 16'd50000, payload)));
        wait_messages(msg_words, 1);
        check(msg_words.size() == 1, $sformatf("message of %0d bytes delivered", lengths[n]));
        if (msg_words.size() == 1) begin
          automatic string diff = words_diff(msg_words.pop_front(), expected_message(16'd40000, payload));
          check(diff == "", $sformatf("message of %0d bytes: %s", lengths[n], diff));
        end
      end
    end

    // management port and broadcast destination
    payload = pattern(24, 5);
    send_frame(ipv4(48'hFFFF_FFFF_FFFF, OWN_IP, 8'd17, udp_body(16'd40001, 16'd50001, payload)));
    wait_messages(mgmt_words, 1);
    check(mgmt_words.size() == 1 && msg_words.size() == 0, "management message routed");
    if (mgmt_words.size() == 1)
      check(words_diff(mgmt_words.pop_front(), expected_message(16'd40001, payload)) == "",
            "management message words");

    // frames that must be dropped
    snapshot();
    payload = pattern(40, 1);
    send_frame(ipv4(OWN_MAC, OWN_IP, 8'd17, udp_body(16'd40000, 16'd50000, payload)), 1);
    send_frame(ipv4(OWN_MAC, OWN_IP, 8'd17, udp_body(16'd40000, 16'd50000, payload)), 0, 30);
    send_frame(ipv4(OWN_MAC, OWN_IP, 8'd17, udp_body(16'd40000, 16'd50000, payload), 16'h0, 0, 1));
    send_frame(ipv4(OWN_MAC, OWN_IP, 8'd17, udp_body(16'd40000, 16'd50000, payload), 16'h0, 1));
    send_frame(ipv4(OWN_MAC, OWN_IP, 8'd17, udp_body(16'd40000, 16'd50000, payload), 16'h2000));
    send_frame(ipv4(OWN_MAC, OWN_IP, 8'd17, udp_body(16'd40000, 16'd50000, payload), 16'h0010));
    send_frame(ipv4(OWN_MAC + 1, OWN_IP, 8'd17, udp_body(16'd40000, 16'd50000, payload)));
    send_frame(ipv4(OWN_MAC, OWN_IP + 1, 8'd17, udp_body(16'd40000, 16'd50000, payload)));
    send_frame(ipv4(OWN_MAC, OWN_IP, 8'd17, udp_body(16'd40000, 16'd50002, payload)));
    send_frame(ipv4(OWN_MAC, OWN_IP, 8'd6, udp_body(16'd40000, 16'd50000, payload)));
    send_frame(ipv4(OWN_MAC, OWN_IP, 8'd17, udp_body(16'd40000, 16'd50000, payload), 16'h0, 0, 0,
                    40));
    body = udp_body(16'd40000, 16'd50000, payload);
    body[5] = body[5] + 8'd4;
    send_frame(ipv4(OWN_MAC, OWN_IP, 8'd17, body));
    wait_messages(msg_words, 1, 20);
    check(msg_words.size() == 0 && mgmt_words.size() == 0, "bad frames never delivered");
    check(delta(1) == 2, $sformatf("FCS and line errors counted (%0d)", delta(1)));
    check(delta(4) == 9, $sformatf("IP-level drops counted (%0d)", delta(4)));
    check(delta(5) == 1, $sformatf("closed UDP port counted (%0d)", delta(5)));
    check(delta(0) == 12, "every frame counted as received");

    // DF is allowed
    send_frame(ipv4(OWN_MAC, OWN_IP, 8'd17, udp_body(16'd40000, 16'd50000, payload), 16'h4000));
    wait_messages(msg_words, 1);
    check(msg_words.size() == 1, "datagram with DF delivered");
    msg_words = {};

    // Message FIFO full: only whole messages, and every message without room
    // is answered busy from its own first words.
    snapshot();
    sent_frames = {};
    last_identification = -1;
    msg_ready = 1'b0;
    for (int n = 0; n < 8; n++)
      send_frame(ipv4(OWN_MAC, OWN_IP, 8'd17, udp_body(16'd40000, 16'd50000, pattern(1000, n))));
    msg_ready = 1'b1;
    random_stall = 1;
    wait_messages(msg_words, 8, 50);
    random_stall = 0;
    msg_ready = 1'b1;
    begin
      automatic int whole = 0;
      automatic int busy  = 0;
      foreach (msg_words[i]) begin
        automatic int n = -1;
        for (int k = 0; k < 8; k++)
          if (words_diff(msg_words[i], expected_message(16'd40000, pattern(1000, k))) == "") n = k;
        if (n >= 0) whole++;
      end
      foreach (sent_frames[i])
        for (int k = 0; k < 8; k++) begin
          automatic bytes_t request = pattern(1000, k);
          automatic bytes_t expected;
          put_word(expected, {request[0], 8'd1, request[2], request[3] | 8'h80});
          put_word(expected, {request[4], request[5], request[6], request[7]});
          put_word(expected, {request[8], request[9], request[10], request[11]});
          put_word(expected, 32'h0000_0001);
          put_word(expected, 32'h0);
          last_identification = -1;
          if (check_udp(sent_frames[i], 16'd50000, 16'd40000, expected)) busy++;
        end
      check(whole == msg_words.size() && whole + busy == 8 && busy > 0
            && busy == sent_frames.size() && delta(6) == busy && delta(5) == 0,
            $sformatf("FIFO full: %0d whole, %0d busy replies, %0d counted, %0d dropped",
                      whole, busy, delta(6), delta(5)));
      check(msg_partial.size() == 0, "no partial message after busy replies");
    end
    msg_words = {};
    sent_frames = {};
    last_identification = -1;

    // reply datagrams, short one padded
    sent_frames = {};
    begin
      logic [6:0] short_tag;
      logic [6:0] full_tag;
      bit         delivered;
      open_request(8'd1, 8'd5, short_tag, delivered);
      open_request(8'd1, 8'd6, full_tag, delivered);
      send_reply(short_tag, pattern(6, 3));
      send_reply(full_tag, reply_payload(8'd1, 8'd0, 8'd6, 0, 1, 363));
      wait_frames(2);
      check(sent_frames.size() == 2, "reply datagrams sent");
      if (sent_frames.size() == 2) begin
        check(check_udp(sent_frames[0], 16'd50000, 16'd40000, pattern(6, 3)), "short reply datagram");
        check(sent_frames[0].size() == 8 + 64, "short reply padded to 64 bytes");
        check(check_udp(sent_frames[1], 16'd50000, 16'd40000, reply_payload(8'd1, 8'd0, 8'd6, 0, 1, 363)),
              "full reply datagram");
      end
      clear_frames();
      send_reply(short_tag, reply_payload(8'd1, 8'd0, 8'd5, 0, 1, 0));
      wait_frames(1);
      clear_frames();
    end
    check(shortest_gap == 12, $sformatf("shortest inter-frame gap %0d bytes", shortest_gap));
    check(bad_line_frames == 0, "no transmit error signalled");
    sent_frames = {};

    // management reply is held until whole
    fork
      send_mgmt_reply(pattern(40, 8), 5);
    join_none
    #6000000;
    check(sent_frames.size() == 0 && line_bytes.size() == 0, "management reply held until whole");
    wait_frames(1);
    check(sent_frames.size() == 1 && check_udp(sent_frames[0], 16'd50001, 16'd40001, pattern(40, 8)),
          "management reply sent whole");
    sent_frames = {};

    // receive reset in mid-frame drops that frame only
    fork
      send_frame(ipv4(OWN_MAC, OWN_IP, 8'd17, udp_body(16'd40000, 16'd50000, pattern(600, 1))));
      begin
        #2000000;
        rx_arst = 1'b1;
        #100000;
        rx_arst = 1'b0;
      end
    join
    wait_messages(msg_words, 1, 20);
    check(msg_words.size() == 0 && msg_partial.size() == 0, "frame cut by receive reset dropped");
    payload = pattern(33, 2);
    send_frame(ipv4(OWN_MAC, OWN_IP, 8'd17, udp_body(16'd40000, 16'd50000, payload)));
    wait_messages(msg_words, 1);
    check(msg_words.size() == 1 && words_diff(msg_words[0], expected_message(16'd40000, payload)) == "",
          "first frame after receive reset delivered");
    msg_words = {};

    reset_cases();

    // the journal is emptied first, as earlier cases left requests open
    rx_arst = 1'b1;
    #200000;
    rx_arst = 1'b0;
    #2000000;
    journal_cases();
    stop_reset_cases();
    room_cases();
    close_window_cases();
    mark_cases();

    check(tx_count[0] == good_frames && tx_count[1] == good_datagrams,
          $sformatf("transmit events %0d frames, %0d datagrams, checker saw %0d and %0d",
                    tx_count[0], tx_count[1], good_frames, good_datagrams));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "gmac_tb failed");
    $finish;
  end

  initial begin
    repeat (20) #2_000_000_000;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "gmac_tb timed out");
  end
endmodule
