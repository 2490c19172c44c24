// ============================================================================
// card_tb_pkg.sv : testbench transactions, codes and checksums
// ============================================================================
`timescale 1ps/1ps
package card_tb_pkg;

  // ==========================================================================
  // Card figures
  // ==========================================================================
  localparam int LINKS          = 6;
  localparam int PORTS          = 2;
  localparam int SRAMS          = 3;
  localparam int PAGES          = 1024;
  localparam int MAX_WORDS      = 2048;
  localparam int OUTSTANDING    = 16;
  localparam int DATAGRAM_DATA  = 363;
  localparam int REPLY_HEADER   = 5;
  localparam logic [31:0] CARD_ID = 32'h524F_4236;

  // ==========================================================================
  // Link block code
  // ==========================================================================
  localparam logic [1:0] SYNC_DATA    = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;
  localparam logic [7:0] TYPE_IDLE    = 8'h1E;
  localparam logic [7:0] TYPE_TRAIN   = 8'h2D;
  localparam logic [7:0] TYPE_BOF     = 8'h33;
  localparam logic [7:0] TYPE_EOF     = 8'h4B;
  localparam logic [23:0] TRAIN_BITS  = 24'h567ACE;

  localparam logic [33:0] BLOCK_IDLE  = {SYNC_CONTROL, TYPE_IDLE, 24'h0};
  localparam logic [33:0] BLOCK_TRAIN = {SYNC_CONTROL, TYPE_TRAIN, TRAIN_BITS};
  localparam logic [33:0] BLOCK_BOF   = {SYNC_CONTROL, TYPE_BOF, 24'h0};

  // ==========================================================================
  // Event format
  // ==========================================================================
  localparam logic [31:0] ROD_MARKER = 32'hEE12_34EE;
  localparam logic [31:0] ROB_MARKER = 32'hDD12_34DD;
  localparam logic [31:0] ROS_MARKER = 32'hCC12_34CC;
  localparam logic [31:0] ROD_VERSION = 32'h0301_0000;

  // fragment status word
  localparam logic [31:0] FS_NOT_FOUND  = 32'h8000_0000;
  localparam logic [31:0] FS_OVERRUN    = 32'h4000_0000;
  localparam logic [31:0] FS_MISSING    = 32'h2000_0000;
  localparam logic [31:0] FS_LINK_ERROR = 32'h1000_0000;
  localparam logic [31:0] FS_HELD_SLOT  = 32'h0800_0000;
  localparam logic [31:0] FS_HEADER     = 32'h0400_0000;
  localparam logic [31:0] FS_MISMATCH   = 32'h0200_0000;
  localparam logic [31:0] FS_PARITY     = 32'h0100_0000;
  localparam logic [31:0] FS_WRITE_LOST = 32'h0080_0000;

  // ==========================================================================
  // Messages
  // ==========================================================================
  localparam logic [15:0] UDP_DATA        = 16'd50000;
  localparam logic [15:0] UDP_MANAGEMENT  = 16'd50001;
  localparam logic [7:0]  SRV_GET         = 8'h01;
  localparam logic [7:0]  SRV_CLEAR       = 8'h10;
  localparam logic [7:0]  SRV_REG_READ    = 8'h20;
  localparam logic [7:0]  SRV_REG_WRITE   = 8'h21;
  localparam logic [7:0]  ROL_ALL         = 8'hFF;
  localparam logic [7:0]  ST_DONE         = 8'd0;
  localparam logic [7:0]  ST_BUSY         = 8'd1;
  localparam logic [7:0]  ST_BAD          = 8'd2;
  localparam logic [7:0]  ST_NOT_READY    = 8'd3;
  localparam logic [7:0]  ST_REFUSED      = 8'd6;

  // registers
  localparam logic [15:0] REG_CARD_ID        = 16'h0000;
  localparam logic [15:0] REG_RESET_CONTROL  = 16'h0002;
  localparam logic [15:0] REG_STATUS         = 16'h0003;
  localparam logic [15:0] REG_ORPHAN_RELEASE = 16'h0008;
  localparam logic [15:0] REG_LINK_BASE      = 16'h0100;
  localparam logic [15:0] REG_PORT_BASE      = 16'h0200;
  localparam int LREG_STATUS      = 'h00;
  localparam int LREG_FRAGMENTS   = 'h01;
  localparam int LREG_CRC_ERRORS  = 'h03;
  localparam int LREG_CLOCK_LOSS  = 'h07;
  localparam int LREG_XOFF_CYCLES = 'h08;
  localparam int LREG_HELD_SLOTS  = 'h0D;
  localparam int LREG_ORPHANS     = 'h0E;
  localparam int LREG_HELD_PAGES  = 'h10;
  localparam int LREG_COLLISIONS  = 'h11;
  localparam int PREG_BUSY        = 'h06;

  // configuration flash registers
  localparam logic [15:0] REG_PORT0_MAC_HIGH   = 16'h0010;
  localparam logic [15:0] REG_PORT0_MAC_LOW    = 16'h0011;
  localparam logic [15:0] REG_PORT1_MAC_HIGH   = 16'h0014;
  localparam logic [15:0] REG_PORT1_MAC_LOW    = 16'h0015;
  localparam logic [15:0] REG_PORT1_IP         = 16'h0016;
  localparam logic [15:0] REG_FLASH_ADDRESS    = 16'h0040;
  localparam logic [15:0] REG_FLASH_LENGTH     = 16'h0041;
  localparam logic [15:0] REG_FLASH_COMMAND    = 16'h0042;
  localparam logic [15:0] REG_FLASH_STATUS     = 16'h0043;
  localparam logic [15:0] REG_FLASH_CRC        = 16'h0044;
  localparam logic [15:0] REG_FLASH_ID         = 16'h0045;
  localparam logic [15:0] REG_FLASH_UID_HIGH   = 16'h0046;
  localparam logic [15:0] REG_FLASH_UID_LOW    = 16'h0047;
  localparam logic [15:0] REG_FLASH_REFUSED    = 16'h0048;
  localparam logic [15:0] REG_RELOAD_KEY       = 16'h0049;
  localparam logic [15:0] REG_RELOAD           = 16'h004A;
  localparam logic [15:0] REG_SLOT             = 16'h004B;
  localparam logic [15:0] REG_FLASH_BUFFER     = 16'h0080;
  localparam int PREG_IP_DROPS    = 'h0E;
  localparam int PREG_ARP_REPLIES = 'h0A;

  // FLASH_STATUS bits
  localparam int FS_BUSY        = 31;
  localparam int FS_REFUSED     = 30;
  localparam int FS_LOADED      = 29;
  localparam int FS_FROM_FLASH  = 28;
  localparam int FS_PARITY_GOOD = 27;
  localparam int FS_NORMAL_END  = 26;
  localparam int FS_TIMED_OUT   = 25;
  localparam int FS_CAPACITY    = 24;
  localparam int FS_RELOAD      = 23;

  // FLASH_COMMAND values
  localparam logic [31:0] FLASH_READ_PAGE    = 32'd1;
  localparam logic [31:0] FLASH_PROGRAM_PAGE = 32'd2;
  localparam logic [31:0] FLASH_ERASE_SECTOR = 32'd3;
  localparam logic [31:0] FLASH_ERASE_BLOCK  = 32'd4;
  localparam logic [31:0] FLASH_CRC_COMMAND  = 32'd5;
  localparam logic [31:0] FLASH_STORE        = 32'd6;
  localparam logic [31:0] FLASH_LOAD         = 32'd7;

  // flash map and record
  localparam logic [23:0] GOLDEN_FIRST   = 24'h00_0000;
  localparam logic [23:0] GOLDEN_LAST    = 24'h3F_FFFF;
  localparam logic [23:0] UPDATE_FIRST   = 24'h40_0000;
  localparam logic [23:0] UPDATE_LAST    = 24'h7F_FFFF;
  localparam logic [23:0] PARAMETER_BASE = 24'hFE_F000;
  localparam logic [23:0] RESERVED_FIRST = 24'hFF_0000;
  localparam logic [31:0] RECORD_MARKER  = 32'h524F_4253;
  localparam logic [31:0] RECORD_VERSION = 32'd1;
  localparam logic [31:0] RELOAD_KEY     = 32'h5245_4C44;
  localparam logic [23:0] FLASH_JEDEC_ID = 24'hEF_4018;

  // unique IDs of the two flash parts of card_tb
  localparam logic [63:0] FLASH_UIDS [2] = '{64'hD5A1_3C7E_0B94_6F28, 64'h3C19_07E4_A2D6_5B71};

  // reset control bits
  localparam int RESET_CORE = 6;
  localparam int RESET_SRAM = 7;
  localparam int RESET_RX0  = 8;

  // ==========================================================================
  // Link CRC-32, MSB first
  // ==========================================================================
  function automatic logic [31:0] crc_step(logic [31:0] state, logic [31:0] word);
    logic [31:0] value = state ^ word;
    for (int i = 0; i < 32; i++)
      value = value[31] ? ((value << 1) ^ 32'h04C1_1DB7) : (value << 1);
    return value;
  endfunction

  // Undo one word of crc_step. The polynomial has bit 0 set, so bit 0 of the
  // shifted value tells whether the polynomial was added.
  function automatic logic [31:0] crc_unstep(logic [31:0] value);
    for (int i = 0; i < 32; i++) begin
      logic top = value[0];
      if (top) value = value ^ 32'h04C1_1DB7;
      value = {top, value[31:1]};
    end
    return value;
  endfunction

  function automatic logic [31:0] link_crc(const ref logic [31:0] words[$], input int count);
    logic [31:0] state = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) state = crc_step(state, words[i]);
    return ~state;
  endfunction

  // ==========================================================================
  // Ethernet FCS and IPv4 checksum
  // ==========================================================================
  function automatic logic [31:0] eth_crc(const ref byte unsigned data[$], input int count);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= {24'h0, data[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ones_sum(const ref byte unsigned data[$], input int start,
                                           input int count);
    logic [31:0] sum = 0;
    for (int i = 0; i < count; i += 2) begin
      logic [15:0] half = {data[start + i], (i + 1 < count) ? data[start + i + 1] : 8'h00};
      sum += half;
    end
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // ==========================================================================
  // Flash CRC-32
  // ==========================================================================
  // IEEE 802.3 CRC over bytes in address order, as common software computes it
  function automatic logic [31:0] flash_crc(const ref logic [7:0] data[$]);
    byte unsigned copy[$];
    foreach (data[i]) copy.push_back(data[i]);
    return eth_crc(copy, copy.size());
  endfunction

  function automatic void words_to_bytes(const ref logic [31:0] words[$], ref logic [7:0] data[$]);
    data.delete();
    foreach (words[i])
      for (int b = 3; b >= 0; b--) data.push_back(words[i][8 * b +: 8]);
  endfunction

  // ==========================================================================
  // Link source faults
  // ==========================================================================
  typedef enum int {
    FAULT_NONE,
    FAULT_BAD_CRC,
    FAULT_CRC_IDLE,
    FAULT_CRC_TRAIN,
    FAULT_CRC_BOF,
    FAULT_CRC_EOF,
    FAULT_OVERRUN,
    FAULT_MISSING_TRAILER,
    FAULT_NO_EOF,
    FAULT_HEADER_ERROR,
    FAULT_LENGTH_MISMATCH,
    FAULT_INVALID_SYNC,
    FAULT_CLOCK_STOP
  } fault_e;

  typedef enum int {
    HOLD_NONE,       // not yet closed at the source
    HOLD_PENDING,    // closed, insert may or may not have happened
    HOLD_HELD,       // certainly held
    HOLD_MAYBE,      // held or freed, either is allowed
    HOLD_FREED,      // certainly gone
    HOLD_ORPHAN      // stored without an ID
  } hold_e;

  // ==========================================================================
  // Fragment
  // ==========================================================================
  class fragment;
    int          link;
    logic [31:0] l1id;
    logic [31:0] words[$];
    fault_e      fault;
    int          cut_words;     // words sent before a clock stop or a bad sync
    int          stop_ns;       // clock stop duration
    int          serial;

    // filled by the source
    realtime     t_bof;
    realtime     t_close;
    bit          closed;
    bit          aborted;       // abandoned by the source for training

    // expected at the card
    int          min_words;
    int          max_words;
    logic [31:0] status_required;
    logic [31:0] status_allowed;
    bit          has_id;
    bit          held_slot_required;
    bit          held_slot_allowed;
    hold_e       hold;
    realtime     t_certain;
    realtime     t_free_done;   // reply of the clear that freed it
    realtime     t_absent;      // absent lookup waiting on an open clear

    function new(int link, logic [31:0] l1id, int length, fault_e fault = FAULT_NONE,
                 int cut_words = 0);
      this.link      = link;
      this.l1id      = l1id;
      this.fault     = fault;
      this.cut_words = cut_words;
      this.stop_ns   = 5000;
      this.hold      = HOLD_NONE;
      this.t_certain = 1.0e18;
      this.t_free_done = -1.0;
      this.t_absent  = -1.0;
      build(length);
      predict();
    endfunction

    // ROD words with one status element
    function void build(int length);
      int status_count = 1;
      int data_count   = length - 12 - status_count;
      int header_length = length;
      words.delete();
      if (fault == FAULT_OVERRUN) header_length = length - 5;
      if (fault == FAULT_MISSING_TRAILER) header_length = length + 7;
      words.push_back(fault == FAULT_HEADER_ERROR ? 32'hEE12_34EF : ROD_MARKER);
      words.push_back({header_length[15:0], 16'd9});
      words.push_back(ROD_VERSION);
      words.push_back(32'h00A1_0000 | link);
      words.push_back(32'h0001_2345);
      words.push_back(l1id);
      words.push_back(l1id * 3 & 32'hFFF);
      words.push_back(32'h0000_0087);
      words.push_back(32'h0000_0002);
      for (int i = 0; i < status_count; i++) words.push_back(32'h0000_0000);
      for (int i = 0; i < data_count; i++)
        words.push_back({l1id[15:0] ^ 16'h5A5A, 8'(link), 8'(i)} ^ (i * 32'h0101_0000));
      words.push_back(status_count);
      words.push_back(fault == FAULT_LENGTH_MISMATCH ? data_count + 1 : data_count);
      words.push_back(32'h0000_0001);
      force_crc();
    endfunction

    // Choose the last trailer word so that the CRC block equals a control
    // payload. The card does not check the status block position word.
    function void force_crc();
      logic [31:0] target;
      logic [31:0] state = 32'hFFFF_FFFF;
      case (fault)
        FAULT_CRC_IDLE:  target = {TYPE_IDLE, 24'h0};
        FAULT_CRC_TRAIN: target = {TYPE_TRAIN, TRAIN_BITS};
        FAULT_CRC_BOF:   target = {TYPE_BOF, 24'h0};
        FAULT_CRC_EOF:   target = {TYPE_EOF, 24'(words.size())};
        default: return;
      endcase
      for (int i = 0; i < words.size() - 1; i++) state = crc_step(state, words[i]);
      words[words.size() - 1] = crc_unstep(~target) ^ state;
    endfunction

    function logic [31:0] crc_block();
      logic [31:0] crc = link_crc(words, words.size());
      return fault == FAULT_BAD_CRC ? crc ^ 32'h0000_0100 : crc;
    endfunction

    // Expected stored words and flags
    function void predict();
      int n = words.size();
      int length = int'(words[1][31:16]);
      bit readable = words[0] == ROD_MARKER && words[1][15:0] == 16'd9 &&
                     length >= 12 && length <= MAX_WORDS;
      status_required = 0;
      status_allowed  = 0;
      min_words = n > MAX_WORDS ? MAX_WORDS : n;
      max_words = min_words;
      has_id = 1;
      case (fault)
        FAULT_NO_EOF: begin
          min_words = n - 1;
          status_required |= FS_MISSING;
          status_allowed  |= FS_OVERRUN | FS_MISMATCH;
        end
        FAULT_INVALID_SYNC, FAULT_CLOCK_STOP: begin
          min_words = cut_words > 0 ? cut_words - 1 : 0;
          max_words = cut_words;
          status_required |= FS_LINK_ERROR;
          status_allowed  |= FS_MISSING;
          has_id = min_words >= 6;
          return;
        end
        FAULT_BAD_CRC: status_required |= FS_LINK_ERROR;
        default: ;
      endcase
      if (!readable) begin
        status_required |= FS_HEADER;
        if (n > MAX_WORDS) status_required |= FS_OVERRUN;
        return;
      end
      if (fault == FAULT_NO_EOF) return;
      if (n > length || n > MAX_WORDS) status_required |= FS_OVERRUN;
      else if (n < length) status_required |= FS_MISSING;
      else if (length != 12 + int'(words[n - 3]) + int'(words[n - 2]))
        status_required |= FS_MISMATCH;
    endfunction

    // Words of the stored fragment as the card may return them
    function bit content_matches(const ref logic [31:0] stored[$]);
      if (stored.size() < min_words || stored.size() > max_words) return 0;
      for (int i = 0; i < stored.size(); i++)
        if (stored[i] !== words[i]) return 0;
      return 1;
    endfunction

    function string describe();
      return $sformatf("link %0d id %08h %0d words fault %s", link, l1id, words.size(),
                       fault.name());
    endfunction
  endclass

  // ==========================================================================
  // Frames and datagrams
  // ==========================================================================
  typedef byte unsigned bytes_t[$];

  class datagram;
    logic [47:0] src_mac;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [31:0] words[$];
    int          tail_bytes;   // bytes in the last word
    realtime     t_end;
  endclass

  function automatic void put16(ref byte unsigned data[$], input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref byte unsigned data[$], input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put48(ref byte unsigned data[$], input logic [47:0] value);
    put16(data, value[47:32]);
    put32(data, value[31:0]);
  endfunction

  function automatic logic [15:0] get16(const ref byte unsigned data[$], input int index);
    return {data[index], data[index + 1]};
  endfunction

  function automatic logic [31:0] get32(const ref byte unsigned data[$], input int index);
    return {data[index], data[index + 1], data[index + 2], data[index + 3]};
  endfunction

  function automatic logic [47:0] get48(const ref byte unsigned data[$], input int index);
    return {get16(data, index), get32(data, index + 2)};
  endfunction

  // IPv4 header without options, checksum filled in
  function automatic void put_ipv4(ref byte unsigned frame[$], input logic [7:0] protocol,
                                   input logic [31:0] src, input logic [31:0] dst,
                                   input int payload_bytes, input logic [15:0] ident);
    int start = frame.size();
    logic [15:0] sum;
    put16(frame, 16'h4500);
    put16(frame, 16'(20 + payload_bytes));
    put16(frame, ident);
    put16(frame, 16'h4000);
    frame.push_back(8'd64);
    frame.push_back(protocol);
    put16(frame, 16'h0000);
    put32(frame, src);
    put32(frame, dst);
    sum = ones_sum(frame, start, 20);
    frame[start + 10] = sum[15:8];
    frame[start + 11] = sum[7:0];
  endfunction

  // ==========================================================================
  // State shared with the models
  // ==========================================================================
  // Queues are associative by link or port because Verilator loses a push
  // into an element of a fixed array of queues inside a class method.
  fragment     link_queue        [int][$];
  fragment     link_closed       [int][$];
  int          link_stop_ns      [LINKS];
  int          link_padding_bits [LINKS];
  bit          link_ready        [LINKS];
  bit          link_hold         [LINKS];
  bit          link_busy         [LINKS];
  int          link_state        [LINKS];
  realtime     link_xoff_time    [LINKS];
  realtime     link_last_stall   [LINKS];
  int          link_trainings    [LINKS];
  real         link_ppm_target   [LINKS];

  logic        tb_reset_n;
  int          page_errors;
  int          page_checks;
  bit          page_check_on;

  // SRAM contents, keyed by SRAM index and word address
  logic [35:0] sram_memory       [longint];
  bit          sram_armed        [SRAMS];
  int          sram_errors       [SRAMS];
  longint      sram_writes       [SRAMS];
  longint      sram_write_to_read [SRAMS];
  longint      sram_reads        [SRAMS];
  longint      sram_cycles       [SRAMS];

  function automatic void sram_poke(int index, int unsigned address, logic [31:0] data);
    sram_memory[longint'(index) << 20 | longint'(address)] =
      {^data[31:24], ^data[23:16], ^data[15:8], ^data[7:0], data};
  endfunction

  bytes_t      phy_tx            [int][$];
  datagram     phy_rx            [int][$];
  bytes_t      phy_icmp          [int][$];
  logic [47:0] host_mac          [PORTS];
  logic [31:0] host_ip           [PORTS];
  logic [47:0] card_mac          [PORTS];
  logic [31:0] card_ip           [PORTS];
  logic [47:0] resolved_mac      [PORTS];
  bit          resolved          [PORTS];
  bit          corrupt_fcs       [PORTS];
  bit          frame_cut_allowed [PORTS];
  int          phy_errors        [PORTS];
  logic [15:0] ip_ident          [PORTS];

  // bytes and frames at the RGMII pins, tx from the card
  longint      rgmii_tx_bytes    [PORTS];
  longint      rgmii_tx_frames   [PORTS];
  longint      rgmii_rx_bytes    [PORTS];
  longint      rgmii_rx_frames   [PORTS];

  function automatic void phy_flag(int port, string what);
    phy_errors[port]++;
    if (phy_errors[port] <= 20) $display("%t phy %0d: %s", $realtime, port, what);
  endfunction

  // ==========================================================================
  // Host frames
  // ==========================================================================
  function automatic void send_udp(int port, logic [15:0] dst_port, logic [15:0] src_port,
                                   logic [31:0] words[$]);
    byte unsigned frame[$];
    int payload = 4 * words.size();
    put48(frame, resolved[port] ? resolved_mac[port] : card_mac[port]);
    put48(frame, host_mac[port]);
    put16(frame, 16'h0800);
    put_ipv4(frame, 8'd17, host_ip[port], card_ip[port], 8 + payload, ip_ident[port]);
    ip_ident[port]++;
    put16(frame, src_port);
    put16(frame, dst_port);
    put16(frame, 16'(8 + payload));
    put16(frame, 16'h0000);
    foreach (words[i]) put32(frame, words[i]);
    phy_tx[port].push_back(frame);
  endfunction

  function automatic void send_arp_request(int port);
    byte unsigned frame[$];
    put48(frame, 48'hFFFF_FFFF_FFFF);
    put48(frame, host_mac[port]);
    put16(frame, 16'h0806);
    put16(frame, 16'h0001);
    put16(frame, 16'h0800);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    put16(frame, 16'h0001);
    put48(frame, host_mac[port]);
    put32(frame, host_ip[port]);
    put48(frame, 48'h0);
    put32(frame, card_ip[port]);
    phy_tx[port].push_back(frame);
  endfunction

  function automatic void send_echo_request(int port, byte unsigned payload[$]);
    byte unsigned frame[$];
    logic [15:0] sum;
    int start;
    put48(frame, resolved[port] ? resolved_mac[port] : card_mac[port]);
    put48(frame, host_mac[port]);
    put16(frame, 16'h0800);
    put_ipv4(frame, 8'd1, host_ip[port], card_ip[port], 8 + payload.size(), ip_ident[port]);
    ip_ident[port]++;
    start = frame.size();
    put16(frame, 16'h0800);
    put16(frame, 16'h0000);
    put16(frame, 16'h4242);
    put16(frame, 16'h0001);
    foreach (payload[i]) frame.push_back(payload[i]);
    sum = ones_sum(frame, start, 8 + payload.size());
    frame[start + 2] = sum[15:8];
    frame[start + 3] = sum[7:0];
    phy_tx[port].push_back(frame);
  endfunction

  task automatic arp_resolve(int port, output bit ok);
    resolved[port] = 0;
    send_arp_request(port);
    for (int i = 0; i < 200 && !resolved[port]; i++) #(1us);
    ok = resolved[port];
    if (!ok) phy_flag(port, "no ARP reply");
  endtask

  task automatic icmp_echo(int port, output bit ok);
    byte unsigned payload[$];
    byte unsigned answer[$];
    for (int i = 0; i < 56; i++) payload.push_back(8'(i * 7 + port));
    phy_icmp[port].delete();
    send_echo_request(port, payload);
    for (int i = 0; i < 200 && phy_icmp[port].size() == 0; i++) #(1us);
    ok = 0;
    if (phy_icmp[port].size() == 0) begin
      phy_flag(port, "no ICMP echo reply");
      return;
    end
    answer = phy_icmp[port].pop_front();
    ok = answer == payload;
    if (!ok) phy_flag(port, "ICMP echo reply payload differs");
  endtask

endpackage
