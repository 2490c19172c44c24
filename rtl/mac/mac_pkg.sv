// ============================================================================
// mac_pkg.sv : Ethernet constants and CRC step for the MAC
// ============================================================================
package mac_pkg;

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP  = 16'h0806;
  localparam logic [7:0]  PROTOCOL_ICMP  = 8'd1;
  localparam logic [7:0]  PROTOCOL_UDP   = 8'd17;
  localparam logic [7:0]  PREAMBLE_BYTE  = 8'h55;
  localparam logic [7:0]  SFD_BYTE       = 8'hD5;
  localparam logic [31:0] CRC_RESIDUE    = 32'hDEBB_20E3;

  // largest IPv4 packet taken or sent
  localparam int IP_MAX_BYTES = 1500;

  // control replies from receive to transmit, kind in descriptor word 0
  localparam logic [15:0] CONTROL_ARP  = 16'h0000;
  localparam logic [15:0] CONTROL_ICMP = 16'h0001;
  localparam logic [15:0] CONTROL_LOST = 16'h0002;
  localparam logic [15:0] CONTROL_BUSY = 16'h0003;

  // reflected CRC-32 of Ethernet, one byte per step
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int b = 0; b < 8; b++)
      next = (next >> 1) ^ ((next[0] ^ data[b]) ? 32'hEDB8_8320 : 32'h0);
    return next;
  endfunction

endpackage
