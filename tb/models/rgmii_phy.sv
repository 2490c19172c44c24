// ============================================================================
// rgmii_phy.sv : RGMII PHY and far-end host with UDP/IP
// ============================================================================
`timescale 1ps/1ps
module rgmii_phy #(
  parameter int  PORT           = 0,
  parameter real CLOCK_DELAY_PS = 2000.0   // PHY internal receive clock delay
) (
  output logic       rgmii_rxc,
  output logic [3:0] rgmii_rxd,
  output logic       rgmii_rx_ctl,
  input  logic       rgmii_txc,
  input  logic [3:0] rgmii_txd,
  input  logic       rgmii_tx_ctl
);
  import card_tb_pkg::*;
  import card_probe_pkg::*;

  real ppm;
  int  frames_sent;
  int  frames_received;
  int  arp_replies;
  int  icmp_replies;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed * 13 + PORT + 100));
    host_mac[PORT] = 48'h0200_0000_0100 + 48'(PORT);
    host_ip[PORT]  = 32'h0A00_0064 + 32'(PORT);
    card_mac[PORT] = 48'h0200_0000_0010 + 48'(PORT);
    card_ip[PORT]  = 32'h0A00_000A + 32'(PORT);
    ip_ident[PORT] = 16'h1000;
    ppm = real'(int'($urandom() % 101) - 50);
  end

  function automatic void flag(string what);
    phy_flag(PORT, what);
  endfunction

  // ==========================================================================
  // Receive side of the card (PHY transmits)
  // ==========================================================================
  // Data leaves on the PHY clock and the forwarded clock edge follows by the
  // internal delay, so every edge sits in the middle of its nibble.
  initial begin : transmitter
    realtime edge_start;
    real     half;
    byte unsigned frame[$];
    byte unsigned wire_bytes[$];
    logic [31:0] fcs;
    int      gap;
    bit      reset_seen;
    bit      start_now;
    byte unsigned value;

    rgmii_rxc    = 1'b0;
    rgmii_rxd    = 4'h0;
    rgmii_rx_ctl = 1'b0;
    #(1ns);
    edge_start = $realtime;
    gap = 0;
    forever begin
      // An armed port holds its frames until the RX reset ends, then starts
      // the next one at once, so that its first nibble meets the first edge.
      start_now = 0;
      if (rx_first_armed[PORT]) begin
        if (rx_reset_level[PORT]) reset_seen = 1;
        else if (reset_seen) begin
          start_now = 1;
          reset_seen = 0;
          rx_first_armed[PORT] = 0;
        end
      end
      if (wire_bytes.size() == 0 && phy_tx[PORT].size() > 0 &&
          (start_now || (gap >= 12 && !rx_first_armed[PORT]))) begin
        frame = phy_tx[PORT].pop_front();
        while (frame.size() < 60) frame.push_back(8'h00);
        fcs = eth_crc(frame, frame.size());
        if (corrupt_fcs[PORT]) begin
          fcs ^= 32'h1;
          corrupt_fcs[PORT] = 0;
        end
        for (int i = 0; i < 7; i++) wire_bytes.push_back(8'h55);
        wire_bytes.push_back(8'hD5);
        foreach (frame[i]) wire_bytes.push_back(frame[i]);
        for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8 * i +: 8]);
        frames_sent++;
      end

      half = 4000.0 * (1.0 + ppm * 1.0e-6);
      if (wire_bytes.size() > 0) begin
        value = wire_bytes.pop_front();
        rgmii_rxd    = value[3:0];
        rgmii_rx_ctl = 1'b1;
        #(CLOCK_DELAY_PS);
        rgmii_rxc = 1'b1;
        #(half - CLOCK_DELAY_PS);
        rgmii_rxd = value[7:4];
        #(CLOCK_DELAY_PS);
        rgmii_rxc = 1'b0;
        #(half - CLOCK_DELAY_PS);
        gap = wire_bytes.size() == 0 ? 0 : gap;
      end else begin
        rgmii_rxd    = 4'h0;
        rgmii_rx_ctl = 1'b0;
        #(CLOCK_DELAY_PS);
        rgmii_rxc = 1'b1;
        #(half);
        rgmii_rxc = 1'b0;
        #(half - CLOCK_DELAY_PS);
        gap++;
      end
    end
  end

  // ==========================================================================
  // Transmit side of the card (PHY receives)
  // ==========================================================================
  byte unsigned rx_bytes[$];
  logic [3:0]   low_nibble;
  logic         enable_rise;
  bit           in_frame;
  bit           frame_error;

  always @(posedge rgmii_txc) begin
    low_nibble  = rgmii_txd;
    enable_rise = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (enable_rise) begin
      if (rgmii_tx_ctl != enable_rise) frame_error = 1;
      rx_bytes.push_back({rgmii_txd, low_nibble});
      in_frame = 1;
    end else if (in_frame) begin
      in_frame = 0;
      parse_frame(rx_bytes, frame_error);
      rx_bytes.delete();
      frame_error = 0;
    end
  end

  function automatic bit fcs_good(byte unsigned raw[$]);
    byte unsigned frame[$];
    logic [31:0] fcs;
    if (raw.size() < 12) return 0;
    for (int i = 8; i < raw.size() - 4; i++) frame.push_back(raw[i]);
    fcs = eth_crc(frame, frame.size());
    return {raw[raw.size() - 1], raw[raw.size() - 2], raw[raw.size() - 3], raw[raw.size() - 4]} == fcs;
  endfunction

  function automatic void parse_frame(byte unsigned raw[$], bit coding_error);
    byte unsigned frame[$];
    logic [31:0] fcs;
    logic [15:0] ethertype;
    int start;
    frames_received++;
    if (coding_error) flag("transmit error signalled in a frame");
    // a transmit-domain reset may cut the frame on the wire
    if (frame_cut_allowed[PORT] && (raw.size() < 8 + 64 || !fcs_good(raw))) begin
      $display("%t phy %0d: frame of %0d bytes cut by a reset", $realtime, PORT, raw.size());
      return;
    end
    if (raw.size() < 8 + 64) begin
      flag($sformatf("frame of %0d bytes is short", raw.size()));
      return;
    end
    for (int i = 0; i < 7; i++)
      if (raw[i] != 8'h55) begin flag("bad preamble"); return; end
    if (raw[7] != 8'hD5) begin flag("bad start of frame delimiter"); return; end
    for (int i = 8; i < raw.size() - 4; i++) frame.push_back(raw[i]);
    fcs = eth_crc(frame, frame.size());
    if ({raw[raw.size() - 1], raw[raw.size() - 2], raw[raw.size() - 3], raw[raw.size() - 4]} != fcs)
      begin flag("bad FCS"); return; end
    if (get48(frame, 0) != host_mac[PORT]) begin flag("frame to another MAC"); return; end
    ethertype = get16(frame, 12);

    if (ethertype == 16'h0806) begin
      if (get16(frame, 20) == 16'h0002 && get32(frame, 28) == card_ip[PORT] &&
          get48(frame, 32) == host_mac[PORT] && get32(frame, 38) == host_ip[PORT]) begin
        resolved_mac[PORT] = get48(frame, 22);
        resolved[PORT] = 1;
        arp_replies++;
        if (resolved_mac[PORT] != card_mac[PORT]) flag("ARP reply with an unexpected MAC");
      end else flag("unexpected ARP frame");
      return;
    end
    if (ethertype != 16'h0800) begin flag("unexpected ethertype"); return; end

    start = 14;
    if (frame[start] != 8'h45) begin flag("IPv4 header with options"); return; end
    if (ones_sum(frame, start, 20) != 16'h0000) begin flag("bad IPv4 header checksum"); return; end
    if (get32(frame, start + 16) != host_ip[PORT]) begin flag("IPv4 to another host"); return; end
    if (get32(frame, start + 12) != card_ip[PORT]) flag("IPv4 from an unexpected address");
    if (get16(frame, start + 2) + 14 > frame.size()) begin flag("IPv4 length past the frame"); return; end

    if (frame[start + 9] == 8'd1) begin
      byte unsigned payload[$];
      int length = int'(get16(frame, start + 2)) - 20;
      if (ones_sum(frame, start + 20, length) != 16'h0000) flag("bad ICMP checksum");
      if (frame[start + 20] != 8'h00) flag("ICMP reply of an unexpected type");
      for (int i = 8; i < length; i++) payload.push_back(frame[start + 20 + i]);
      phy_icmp[PORT].push_back(payload);
      icmp_replies++;
      return;
    end

    if (frame[start + 9] == 8'd17) begin
      datagram item = new();
      int length = int'(get16(frame, start + 24)) - 8;
      if (int'(get16(frame, start + 2)) != length + 28) flag("UDP and IPv4 lengths disagree");
      if (get16(frame, start + 26) != 16'h0000) flag("UDP checksum not zero");
      item.src_mac  = get48(frame, 6);
      item.src_ip   = get32(frame, start + 12);
      item.dst_ip   = get32(frame, start + 16);
      item.src_port = get16(frame, start + 20);
      item.dst_port = get16(frame, start + 22);
      item.t_end    = $realtime;
      if (length % 4 != 0) flag("UDP payload not a whole number of words");
      for (int i = 0; i + 3 < length; i += 4) item.words.push_back(get32(frame, start + 28 + i));
      if (length + 28 > 1500) flag("IP packet longer than 1500 bytes");
      phy_rx[PORT].push_back(item);
      return;
    end
    flag("unexpected IPv4 protocol");
  endfunction

endmodule
