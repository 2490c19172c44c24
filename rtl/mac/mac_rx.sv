// ============================================================================
// mac_rx.sv : frame parser, receive ring and message forwarding
// ============================================================================
module mac_rx #(
  parameter int FIFO_DEPTH_LOG2 = 9
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [7:0]                   rx_byte,
  input  logic                         rx_dv,
  input  logic                         rx_err,
  input  logic                         rx_sfd,
  input  logic                         rx_preamble,
  input  logic [47:0]                  own_mac,
  input  logic [31:0]                  own_ip,
  input  logic                         answer_enable,

  // index 0 messages, 1 management, 2 ARP and ICMP replies
  output logic [2:0]                   fifo_valid,
  output rob_pkg::msg_word_t           fifo_data,
  input  logic [2:0]                   fifo_ready,
  input  logic [2:0][FIFO_DEPTH_LOG2:0] fifo_level,
  input  logic [2:0]                   fifo_in_reset,

  input  logic                         path_back,
  input  logic                         core_begin,
  input  logic                         sram_begin,
  input  logic                         free_valid,
  input  logic [4:0]                   free_slot,
  input  logic                         free_generation,
  input  logic                         journal_full,
  output logic                         commit_entry,
  output logic [4:0]                   commit_slot,
  output logic                         commit_generation,
  output logic                         commit_lost,
  output logic                         record_write,
  output logic [7:0]                   record_write_address,
  output logic [31:0]                  record_write_data,
  output logic [7:0]                   record_read_address,
  input  logic [31:0]                  record_read_data,
  input  logic                         job_valid,
  input  logic [4:0]                   job_slot,
  input  logic                         job_generation,
  output logic                         job_done,

  output logic [6:0]                   events
);
  import rob_pkg::*;
  import mac_pkg::*;

  localparam int RING_LOG2  = 9;
  localparam int RING_WORDS = 1 << RING_LOG2;

  typedef enum logic [1:0] {HUNT, PREAMBLE, FRAME, DISCARD} parse_e;
  typedef enum logic [1:0] {PATH_NONE, PATH_UDP, PATH_ICMP, PATH_ARP} path_e;
  typedef enum logic [1:0] {DEST_MESSAGE, DEST_MANAGEMENT, DEST_ARP, DEST_ICMP} dest_e;

  parse_e      state;
  path_e       path;
  logic [10:0] index;
  logic [31:0] crc;
  logic [31:0] recent;
  logic [47:0] own_shift;
  logic        to_own;
  logic        to_broadcast;
  logic        line_error;
  logic [47:0] source_mac;
  logic [15:0] ethertype;

  logic        header_ok;
  logic        fragment_ok;
  logic [19:0] header_sum;
  logic [15:0] total_length;
  logic [7:0]  protocol;
  logic [31:0] source_ip;
  logic        ip_match;
  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic [15:0] udp_length;
  logic        echo_request;
  logic [7:0]  echo_code;
  logic [16:0] echo_sum;
  logic        arp_fixed_ok;
  logic        arp_request_ok;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        arp_target_ok;

  logic [47:0] byte_at;
  logic [10:0] final_index;
  logic        final_known;
  logic        final_hit;
  logic [15:0] udp_payload_bytes;
  logic [15:0] echo_bytes;
  logic [15:0] echo_checksum;
  logic        in_payload;
  logic [1:0]  position;

  logic        ring_write;
  msg_word_t   ring_write_word;
  logic [RING_LOG2:0] write_pointer;
  logic [RING_LOG2:0] commit_pointer;
  logic [RING_LOG2:0] read_pointer;
  logic [RING_LOG2:0] release_pointer;
  logic        overflow;
  msg_word_t   ring [RING_WORDS];
  msg_word_t   ring_q;

  logic        start_frame;
  logic [15:0] field16;
  logic [31:0] field32;
  assign field16 = {recent[7:0], rx_byte};
  assign field32 = {recent[23:0], rx_byte};

  assign start_frame = (state == HUNT || state == PREAMBLE) && rx_sfd;

  // ==========================================================================
  // Write plan by byte index
  // ==========================================================================
  // The word to write is chosen from the byte position in one cycle and built
  // from registered fields in the next, so the received byte never reaches
  // the ring word through the chain of position tests.
  typedef enum logic [3:0] {
    W_MAC_HIGH, W_ICMP_HIGH, W_ARP_HIGH, W_MAC_LOW, W_ARP_LOW, W_SOURCE_IP, W_ARP_IP,
    W_UDP_PORTS, W_ECHO_BYTES, W_ECHO_TYPE, W_PAYLOAD, W_ZERO
  } write_e;

  logic      payload_byte;
  logic      payload_final;
  logic      plan_write;
  write_e    plan_kind;
  logic      plan_last;
  logic      plan_now;
  write_e    plan_kind_now;
  logic      plan_last_now;
  logic [1:0] plan_position;
  logic      request_write;
  msg_word_t request_word;

  assign payload_byte  = in_payload || (path == PATH_UDP && byte_at[42] && final_known)
                                    || (path == PATH_ICMP && byte_at[34]);
  assign payload_final = payload_byte && final_known && final_hit;

  always_comb begin
    plan_now      = 1'b0;
    plan_kind_now = W_ZERO;
    plan_last_now = 1'b0;
    if (state == FRAME && rx_dv)
      case (path)
        PATH_UDP:
          if (byte_at[30])      {plan_now, plan_kind_now} = {1'b1, W_MAC_HIGH};
          else if (byte_at[31]) {plan_now, plan_kind_now} = {1'b1, W_MAC_LOW};
          else if (byte_at[32]) {plan_now, plan_kind_now} = {1'b1, W_SOURCE_IP};
          else if (byte_at[41]) {plan_now, plan_kind_now, plan_last_now} = {1'b1, W_UDP_PORTS, !final_known};
          else if (payload_byte && (position == 2'd3 || payload_final))
            {plan_now, plan_kind_now, plan_last_now} = {1'b1, W_PAYLOAD, payload_final};

        PATH_ICMP:
          if (byte_at[30])      {plan_now, plan_kind_now} = {1'b1, W_ICMP_HIGH};
          else if (byte_at[31]) {plan_now, plan_kind_now} = {1'b1, W_MAC_LOW};
          else if (byte_at[32]) {plan_now, plan_kind_now} = {1'b1, W_SOURCE_IP};
          else if (byte_at[33]) {plan_now, plan_kind_now} = {1'b1, W_ECHO_BYTES};
          // echo reply type and checksum, finished two bytes late
          else if (byte_at[39]) {plan_now, plan_kind_now} = {1'b1, W_ECHO_TYPE};
          else if (payload_byte && !(|byte_at[37:34]) && (position == 2'd3 || payload_final))
            {plan_now, plan_kind_now, plan_last_now} = {1'b1, W_PAYLOAD, payload_final};

        PATH_ARP:
          if (byte_at[32])      {plan_now, plan_kind_now} = {1'b1, W_ARP_HIGH};
          else if (byte_at[33]) {plan_now, plan_kind_now} = {1'b1, W_ARP_LOW};
          else if (byte_at[34]) {plan_now, plan_kind_now} = {1'b1, W_ARP_IP};
          else if (byte_at[35]) {plan_now, plan_kind_now, plan_last_now} = {1'b1, W_ZERO, 1'b1};

        default: ;
      endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) plan_write <= 1'b0;
    else     plan_write <= plan_now;

  always_ff @(posedge clk) begin
    plan_kind     <= plan_kind_now;
    plan_last     <= plan_last_now;
    plan_position <= position;
  end

  // ==========================================================================
  // Ring word from the plan
  // ==========================================================================
  // recent now holds the byte of the planning cycle in bits 7:0.
  logic [31:0] assembled;

  always_comb
    case (plan_position)
      2'd0:    assembled = {recent[7:0], 24'h0};
      2'd1:    assembled = {recent[15:0], 16'h0};
      2'd2:    assembled = {recent[23:0], 8'h0};
      default: assembled = recent;
    endcase

  assign request_write = plan_write;

  always_comb begin
    request_word       = '0;
    request_word.first = plan_kind == W_MAC_HIGH || plan_kind == W_ICMP_HIGH
                         || plan_kind == W_ARP_HIGH;
    request_word.last  = plan_last;
    case (plan_kind)
      W_MAC_HIGH:   request_word.data = {16'h0, source_mac[47:32]};
      W_ICMP_HIGH:  request_word.data = {source_mac[47:32], CONTROL_ICMP};
      W_ARP_HIGH:   request_word.data = {arp_mac[47:32], CONTROL_ARP};
      W_MAC_LOW:    request_word.data = source_mac[31:0];
      W_ARP_LOW:    request_word.data = arp_mac[31:0];
      W_SOURCE_IP:  request_word.data = source_ip;
      W_ARP_IP:     request_word.data = arp_ip;
      W_UDP_PORTS:  request_word.data = {source_port, udp_payload_bytes};
      W_ECHO_BYTES: request_word.data = {16'h0, echo_bytes};
      W_ECHO_TYPE:  request_word.data = {8'h00, echo_code, echo_checksum};
      W_PAYLOAD:    request_word.data = assembled;
      default:      request_word.data = 32'h0;
    endcase
  end


  // ==========================================================================
  // Frame checks at the end of a frame
  // ==========================================================================
  logic [15:0] folded_sum;
  logic        checksum_ok;
  logic [11:0] frame_need;
  logic        ip_ok;
  logic        path_ok;
  logic        crc_ok;
  logic        frame_end;
  logic        finish;
  logic        commit;
  logic        destination_known;
  dest_e       destination;
  logic [4:0]  info_level;
  logic        info_room;

  // checks settle during the frame and are registered when it ends
  logic        crc_ok_end;
  logic        address_ok_end;
  logic        path_ok_end;
  logic        destination_known_end;
  logic        udp_to_us_end;
  dest_e       destination_end;

  assign folded_sum = header_sum[15:0] + 16'(header_sum[19:16]);
  assign frame_end  = state == FRAME && !rx_dv;
  assign crc_ok     = crc == CRC_RESIDUE && !line_error;

  // The length test is made one byte early, so it uses one byte less than
  // the 18 of the Ethernet header and FCS.
  logic length_present;

  always_ff @(posedge clk) begin
    checksum_ok    <= folded_sum == 16'hFFFF;
    frame_need     <= 12'(total_length) + 12'd17;
    length_present <= {1'b0, index} >= frame_need;
  end

  assign ip_ok = ethertype == ETHERTYPE_IPV4 && header_ok && fragment_ok && ip_match
                 && checksum_ok && total_length <= 16'(IP_MAX_BYTES)
                 && length_present;

  always_comb begin
    destination_known = 1'b1;
    destination       = DEST_MESSAGE;
    case (path)
      PATH_UDP:
        if (destination_port == UDP_DATA_PORT)            destination = DEST_MESSAGE;
        else if (destination_port == UDP_MANAGEMENT_PORT) destination = DEST_MANAGEMENT;
        else                                              destination_known = 1'b0;
      PATH_ICMP: destination = DEST_ICMP;
      PATH_ARP:  destination = DEST_ARP;
      default:   destination_known = 1'b0;
    endcase
  end

  // The length tests are registered, as the lengths are complete at least
  // four bytes before any frame that carries them ends.
  logic [15:0] ip_payload_length;
  logic        udp_lengths_ok;
  logic        ip_long_enough;

  always_ff @(posedge clk) begin
    ip_payload_length <= total_length - 16'd20;
    udp_lengths_ok    <= udp_length >= 16'd8 && udp_length <= ip_payload_length;
    ip_long_enough    <= total_length >= 16'd28;
  end

  always_comb
    case (path)
      PATH_UDP:  path_ok = ip_ok && ip_long_enough && udp_lengths_ok;
      PATH_ICMP: path_ok = ip_ok && echo_request && ip_long_enough && answer_enable;
      PATH_ARP:  path_ok = ethertype == ETHERTYPE_ARP && arp_fixed_ok && arp_request_ok
                           && arp_target_ok && index >= 11'd46 && answer_enable;
      default:   path_ok = 1'b0;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) finish <= 1'b0;
    else     finish <= frame_end;

  always_ff @(posedge clk) begin
    crc_ok_end            <= crc_ok;
    address_ok_end        <= to_own || to_broadcast;
    path_ok_end           <= path_ok;
    destination_known_end <= destination_known;
    udp_to_us_end         <= path == PATH_UDP && path_ok && (to_own || to_broadcast);
    destination_end       <= destination;
  end

  assign commit = finish && crc_ok_end && address_ok_end && path_ok_end
                  && destination_known_end && !overflow && info_room;

  // ==========================================================================
  // Parser control
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state       <= HUNT;
      path        <= PATH_NONE;
      index       <= '0;
      byte_at     <= '0;
      final_known <= 1'b0;
      in_payload  <= 1'b0;
      position    <= '0;
    end else begin
      case (state)
        HUNT:
          if (rx_dv) begin
            if (rx_preamble)  state <= PREAMBLE;
            else if (rx_sfd)  state <= FRAME;
            else              state <= DISCARD;
          end

        PREAMBLE:
          if (!rx_dv)            state <= HUNT;
          else if (rx_sfd)       state <= FRAME;
          else if (!rx_preamble) state <= DISCARD;

        DISCARD:
          if (!rx_dv) state <= HUNT;

        FRAME:
          if (!rx_dv) state <= HUNT;

        default: state <= HUNT;
      endcase

      if (start_frame) begin
        byte_at     <= 48'h1;
        index       <= '0;
        path        <= PATH_NONE;
        final_known <= 1'b0;
        in_payload  <= 1'b0;
        position    <= '0;
      end else if (state == FRAME && rx_dv) begin
        if (index != 11'h7FF) index <= index + 1'b1;
        byte_at <= byte_at << 1;

        // path from ethertype and protocol
        if (byte_at[14])
          path <= ethertype == ETHERTYPE_ARP ? PATH_ARP : PATH_NONE;
        if (byte_at[24] && ethertype == ETHERTYPE_IPV4)
          path <= protocol == PROTOCOL_UDP  ? PATH_UDP  :
                  protocol == PROTOCOL_ICMP ? PATH_ICMP : PATH_NONE;

        if (path == PATH_UDP && byte_at[40])
          final_known <= udp_length > 16'd8 && udp_length <= 16'(IP_MAX_BYTES);
        if (path == PATH_ICMP && byte_at[30])
          final_known <= total_length >= 16'd28 && total_length <= 16'(IP_MAX_BYTES);

        // payload words
        if (payload_byte) begin
          position   <= position + 1'b1;
          in_payload <= !payload_final;
        end
      end
    end

  // ==========================================================================
  // Header fields
  // ==========================================================================
  // Fields are written at fixed byte positions before any check reads them,
  // so they carry no reset. A frame starts only outside FRAME, so the two
  // conditions below never meet and the field enables do not wait for the
  // delimiter test.
  always_ff @(posedge clk) begin
    if (start_frame) begin
      crc          <= '1;
      own_shift    <= own_mac;
      to_own       <= 1'b1;
      to_broadcast <= 1'b1;
      line_error   <= 1'b0;
      header_sum   <= '0;
    end

    if (state == FRAME && rx_dv) begin
      crc    <= mac_pkg::crc_step(crc, rx_byte);
      recent <= field32;
      if (rx_err) line_error <= 1'b1;

      // Ethernet header
      if (|byte_at[5:0]) begin
        to_own       <= to_own && rx_byte == own_shift[47:40];
        to_broadcast <= to_broadcast && rx_byte == 8'hFF;
        own_shift    <= own_shift << 8;
      end
      if (|byte_at[11:6]) source_mac <= {source_mac[39:0], rx_byte};
      if (byte_at[13]) ethertype <= field16;

      // IPv4 header
      if (byte_at[14]) header_ok <= rx_byte == 8'h45;
      if (byte_at[17]) total_length <= field16;
      if (byte_at[20]) fragment_ok <= (rx_byte & 8'hBF) == 8'h00;
      if (byte_at[21]) fragment_ok <= fragment_ok && rx_byte == 8'h00;
      if (byte_at[23]) protocol <= rx_byte;
      if (byte_at[29]) source_ip <= field32;
      if (byte_at[33]) ip_match <= field32 == own_ip;
      if (|(byte_at & 48'h0002_AAAA_8000)) header_sum <= header_sum + 20'(field16);

      // ARP body
      if (byte_at[17]) arp_fixed_ok <= field32 == 32'h0001_0800;
      if (byte_at[21]) arp_request_ok <= field32 == 32'h0604_0001;
      if (|byte_at[27:22]) arp_mac <= {arp_mac[39:0], rx_byte};
      if (byte_at[31]) arp_ip <= field32;
      if (byte_at[41]) arp_target_ok <= field32 == own_ip;

      // UDP header
      if (byte_at[35]) source_port <= field16;
      if (byte_at[37]) destination_port <= field16;
      if (byte_at[39]) udp_length <= field16;
      if (path == PATH_UDP && byte_at[40]) begin
        final_index       <= 11'(udp_length) + 11'd33;
        udp_payload_bytes <= udp_length - 16'd8;
      end

      // ICMP echo header
      if (path == PATH_ICMP && byte_at[30]) final_index <= 11'(total_length) + 11'd13;
      if (byte_at[34]) echo_request <= rx_byte == 8'd8;
      if (byte_at[35]) begin
        echo_request <= echo_request && rx_byte == 8'd0;
        echo_code    <= rx_byte;
      end
      if (byte_at[37]) echo_sum <= {1'b0, ~field16} + 17'h0F7FF;
      if (byte_at[38]) echo_checksum <= ~(echo_sum[15:0] + 16'(echo_sum[16]));
      if (byte_at[18]) echo_bytes <= total_length - 16'd20;
      final_hit <= index + 11'd1 == final_index;
    end
  end


  // ==========================================================================
  // Receive ring
  // ==========================================================================
  // Words of a frame are written beyond the commit pointer and become visible
  // to the forwarder only when the frame ends with a good FCS and passes every
  // check, so no partial or failed frame ever reaches a message FIFO.
  logic [RING_LOG2:0] ring_used;
  assign ring_used = write_pointer - release_pointer;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ring_write      <= 1'b0;
      write_pointer   <= '0;
      commit_pointer  <= '0;
      overflow        <= 1'b0;
    end else begin
      ring_write      <= request_write && !overflow
                         && ring_used < (RING_LOG2+1)'(RING_WORDS - 2);
      if (request_write && ring_used >= (RING_LOG2+1)'(RING_WORDS - 2)) overflow <= 1'b1;
      if (ring_write) write_pointer <= write_pointer + 1'b1;

      if (start_frame) overflow <= 1'b0;
      if (finish) begin
        if (commit) commit_pointer <= write_pointer;
        else        write_pointer  <= commit_pointer;
      end
    end

  always_ff @(posedge clk)
    ring_write_word <= request_word;

  always_ff @(posedge clk)
    if (ring_write) ring[write_pointer[RING_LOG2-1:0]] <= ring_write_word;

  // ==========================================================================
  // Committed messages
  // ==========================================================================
  logic        info_valid;
  logic [11:0] info_word;
  logic        info_take;
  // registered with one entry to spare, as commits are frames apart
  always_ff @(posedge clk or posedge rst)
    if (rst) info_room <= 1'b0;
    else     info_room <= info_level < 5'd15;

  sync_fifo #(.WIDTH(12), .DEPTH_LOG2(4)) info_fifo (
    .clk(clk), .rst(rst),
    .wr_valid(commit), .wr_data({2'(destination_end), 10'(write_pointer - commit_pointer)}),
    .wr_ready(),
    .rd_valid(info_valid), .rd_data(info_word), .rd_ready(info_take),
    .level(info_level));

  // ==========================================================================
  // Forwarder
  // ==========================================================================
  // Besides committed messages from the ring, the forwarder writes the
  // status-4 replies of lost journal entries into the control FIFO, and a
  // busy reply for a request that finds no room in the message FIFO while
  // the journal still has a free entry.
  typedef enum logic [1:0] {F_IDLE, F_DECIDE, F_COPY, F_FLUSH} forward_e;

  localparam int LOST_WORDS = 9;

  forward_e    forward_state;
  logic [1:0]  target;
  dest_e       kind;
  logic        lost_job;
  logic        busy_job;
  logic [9:0]  skip_words;
  logic [RING_LOG2:0] message_end;
  logic        spoiled;
  logic [4:0]  slot;
  logic        slot_generation;
  logic [9:0]  words;
  logic [9:0]  remaining;
  logic [3:0]  fetch_index;
  logic [3:0]  fetched_index;
  logic [3:0]  stage_index;
  logic [3:0]  out_index;
  logic        fetch_valid;
  logic        stage_valid;
  logic        out_valid;
  logic        abandon;
  logic        refused_write;
  logic [FIFO_DEPTH_LOG2:0] free_words;
  logic        free_open;
  logic        room;
  logic        refused;
  msg_word_t   ring_stage;
  logic [31:0] record_stage;
  msg_word_t   out_word;
  logic [6:0]  tag;

  assign tag = {1'b1, slot_generation, slot};

  // Free space of the chosen FIFO and the room test are both registered, so
  // the decision waits two cycles after a new target is set. A drop is taken
  // from refused, which comes from the same sample as room. free_open runs a
  // cycle ahead of both and would meet a stale room in the cycle in which the
  // FIFO reopens after a reset.
  logic        decide_settle;
  logic        decide_wait;

  always_ff @(posedge clk) begin
    free_words    <= (FIFO_DEPTH_LOG2+1)'(1 << FIFO_DEPTH_LOG2) - fifo_level[target];
    free_open     <= !fifo_in_reset[target];
    room          <= free_open && free_words >= (FIFO_DEPTH_LOG2+1)'(words);
    refused       <= free_open && free_words <  (FIFO_DEPTH_LOG2+1)'(words);
    decide_settle <= forward_state == F_IDLE;
    decide_wait   <= forward_state == F_IDLE || decide_settle;
  end

  // The ring position after the message is registered while the decision
  // settles. The read pointer rests at the message start until then.
  always_ff @(posedge clk)
    message_end <= release_pointer + (RING_LOG2+1)'(busy_job ? skip_words : words);

  assign info_take = forward_state == F_IDLE && info_valid && !busy_job;

  always_ff @(posedge clk)
    ring_q <= ring[read_pointer[RING_LOG2-1:0]];

  assign record_read_address = {slot, fetch_index[2:0]};

  // Block RAM outputs pass a plain register before the word is tagged or
  // built, which keeps their delay off the FIFO inputs.
  always_ff @(posedge clk) begin
    ring_stage    <= ring_q;
    record_stage  <= record_read_data;
    fetched_index <= fetch_index;
    stage_index   <= fetched_index;
    out_index     <= stage_index;
  end

  // A busy reply is built from the ring, a status-4 reply from the record.
  // Request words beyond the stored payload length are left over from an
  // earlier use of the slot or belong to the next message, so they are sent
  // as zero.
  logic [31:0] source_stage;
  logic [2:0]  request_present;

  assign source_stage = busy_job ? ring_stage.data : record_stage;

  always_ff @(posedge clk)
    if (stage_index == 4'd3)
      request_present <= {source_stage[15:0] > 16'd8, source_stage[15:0] > 16'd4,
                          source_stage[15:0] != 16'd0};

  // header-only reply from the stored request, one word per index
  function automatic msg_word_t lost_word(logic [3:0] word_index, logic [31:0] record,
                                          logic [2:0] present, logic [6:0] entry_tag,
                                          logic busy);
    logic [31:0] stored;
    msg_word_t word;
    stored     = word_index >= 4'd4 && word_index <= 4'd6 && !present[word_index[1:0]]
                 ? 32'h0 : record;
    word       = '0;
    word.first = word_index == 4'd0;
    word.last  = word_index == 4'(LOST_WORDS - 1);
    case (word_index)
      4'd0:    word.data = {stored[15:0], busy ? CONTROL_BUSY : CONTROL_LOST};
      4'd3:    word.data = {stored[31:16], 9'h0, busy ? 7'h00 : entry_tag};
      4'd4:    word.data = {stored[31:24], busy ? 8'd1 : 8'd4, stored[15:8],
                            stored[7:0] | SRV_REPLY_BIT};
      4'd7:    word.data = 32'h0000_0001;
      4'd8:    word.data = 32'h0;
      default: word.data = stored;
    endcase
    return word;
  endfunction

  always_ff @(posedge clk)
    if (lost_job || busy_job)
      out_word <= lost_word(stage_index, source_stage, request_present, tag, busy_job);
    else if (ring_stage.first && target == 2'd0)
      out_word <= '{first: 1'b1, last: ring_stage.last, spare: ring_stage.spare,
                    data: {ring_stage.data[31:23], tag, ring_stage.data[15:0]}};
    else
      out_word <= ring_stage;

  always_comb begin
    fifo_valid         = '0;
    fifo_valid[target] = out_valid && !abandon && !refused_write;
    fifo_data          = out_word;
  end

  // first request words go into the journal with the message
  // The word index saturates, because a wrapped index would write the words
  // of a long message over the record.
  always_ff @(posedge clk) begin
    record_write_address <= {slot, out_index[2:0]};
    record_write_data    <= out_word.data;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) record_write <= 1'b0;
    else     record_write <= out_valid && !lost_job && target == 2'd0 && out_index < 4'd7;

  logic [6:0] parse_events;
  logic [6:0] forward_events;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      forward_state   <= F_IDLE;
      target          <= '0;
      kind            <= DEST_MESSAGE;
      lost_job        <= 1'b0;
      busy_job        <= 1'b0;
      skip_words      <= '0;
      spoiled         <= 1'b0;
      words           <= '0;
      remaining       <= '0;
      fetch_index     <= '0;
      fetch_valid     <= 1'b0;
      stage_valid     <= 1'b0;
      out_valid       <= 1'b0;
      abandon         <= 1'b0;
      refused_write   <= 1'b0;
      read_pointer    <= '0;
      release_pointer <= '0;
      forward_events  <= '0;
      commit_entry    <= 1'b0;
      job_done        <= 1'b0;
    end else begin
      forward_events <= '0;
      commit_entry   <= 1'b0;
      job_done       <= 1'b0;
      fetch_valid    <= 1'b0;
      stage_valid    <= fetch_valid;
      out_valid      <= stage_valid;

      // A FIFO whose far side goes into reset mid-message clears what it
      // took, so the rest is held back and the message is copied again whole.
      // A refused word is registered first, which keeps the ready flags of
      // the three FIFOs off the state logic, and it holds back the next word
      // until abandon is set.
      refused_write <= |(fifo_valid & ~fifo_ready);
      if (refused_write) abandon <= 1'b1;

      case (forward_state)
        // The journal's offer is registered and is still raised in the cycle
        // of job_done, which would start the same job a second time.
        F_IDLE:
          if (busy_job) begin
            forward_state <= F_DECIDE;
          end else if (info_valid) begin
            kind     <= dest_e'(info_word[11:10]);
            words    <= info_word[9:0];
            target   <= info_word[11:10] == 2'(DEST_MESSAGE)    ? 2'd0 :
                        info_word[11:10] == 2'(DEST_MANAGEMENT) ? 2'd1 : 2'd2;
            lost_job <= 1'b0;
            abandon  <= 1'b0;
            forward_state <= F_DECIDE;
          end else if (job_valid && !job_done) begin
            words    <= 10'(LOST_WORDS);
            target   <= 2'd2;
            lost_job <= 1'b1;
            abandon  <= 1'b0;
            forward_state <= F_DECIDE;
          end

        // One cycle for the free space of the new target to settle. A FIFO
        // held in reset is waited for, because the port behind it must not
        // lose a message, and only a FIFO that is open and full drops one. A
        // message for the request engine also needs a free journal slot, and
        // one that finds its FIFO full is answered busy instead of dropped.
        F_DECIDE:
          if (!decide_wait) begin
            if (busy_job) begin
              if (room) begin
                forward_state <= F_COPY;
                remaining     <= words;
                fetch_index   <= '0;
                abandon       <= 1'b0;
              end
            end else if (lost_job) begin
              if (!path_back || refused) begin
                forward_state <= F_IDLE;
              end else if (room) begin
                forward_state <= F_COPY;
                remaining     <= words;
                fetch_index   <= '0;
                spoiled       <= 1'b0;
                abandon       <= 1'b0;
              end
            end else if (room && (target != 2'd0 || free_valid)) begin
              forward_state   <= F_COPY;
              remaining       <= words;
              fetch_index     <= '0;
              spoiled         <= 1'b0;
              abandon         <= 1'b0;
            end else if (refused && target == 2'd0 && !journal_full) begin
              forward_state <= F_IDLE;
              busy_job      <= 1'b1;
              skip_words    <= words;
              words         <= 10'(LOST_WORDS);
              target        <= 2'd2;
            end else if (refused || (room && journal_full)) begin
              forward_state     <= F_IDLE;
              read_pointer      <= message_end;
              release_pointer   <= message_end;
              forward_events[4] <= target == 2'd2;
              forward_events[5] <= target != 2'd2;
            end
          end

        F_COPY:
          if (remaining != 0) begin
            if (!lost_job) read_pointer <= read_pointer + 1'b1;
            if (fetch_index != '1) fetch_index <= fetch_index + 1'b1;
            remaining   <= remaining - 1'b1;
            fetch_valid <= 1'b1;
          end else begin
            forward_state <= F_FLUSH;
          end

        // ring space is released only once the message is whole in its FIFO
        F_FLUSH:
          if (!fetch_valid && !stage_valid && !out_valid) begin
            if (abandon || refused_write || (lost_job && spoiled)) begin
              forward_state <= F_DECIDE;
              if (!lost_job) read_pointer <= release_pointer;
            end else if (busy_job) begin
              forward_state     <= F_IDLE;
              busy_job          <= 1'b0;
              read_pointer      <= message_end;
              release_pointer   <= message_end;
              forward_events[6] <= 1'b1;
            end else begin
              forward_state     <= F_IDLE;
              if (!lost_job) release_pointer <= read_pointer;
              forward_events[2] <= !lost_job && kind == DEST_ARP;
              forward_events[3] <= !lost_job && kind == DEST_ICMP;
              commit_entry      <= !lost_job && target == 2'd0;
              job_done          <= lost_job;
            end
          end

        default: forward_state <= F_IDLE;
      endcase

      // A reset that begins while a message is copied may clear it from its
      // FIFO, so its entry starts lost. A status-4 reply is lost with the
      // control FIFO only in an SRAM-domain reset.
      if (lost_job ? sram_begin : core_begin) spoiled <= 1'b1;
    end

  always_ff @(posedge clk)
    if (forward_state == F_IDLE && !busy_job && !info_valid && job_valid && !job_done) begin
      slot            <= job_slot;
      slot_generation <= job_generation;
    end else if (forward_state == F_DECIDE && !decide_wait && !lost_job && target == 2'd0
                 && room && free_valid) begin
      slot            <= free_slot;
      slot_generation <= free_generation;
    end

  assign commit_slot       = slot;
  assign commit_generation = slot_generation;
  assign commit_lost       = spoiled;

  // ==========================================================================
  // Events
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      parse_events <= '0;
    end else begin
      parse_events    <= '0;
      parse_events[0] <= finish;
      parse_events[1] <= finish && !crc_ok_end;
      parse_events[4] <= finish && crc_ok_end && !commit && !udp_to_us_end;
      parse_events[5] <= finish && crc_ok_end && !commit && udp_to_us_end;
    end

  assign events = parse_events | forward_events;
endmodule
