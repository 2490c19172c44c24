// ============================================================================
// mac_tx.sv : transmit arbiter and Ethernet, IPv4, UDP framer
// ============================================================================
module mac_tx #(
  parameter int LEVEL_BITS = 10
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [47:0]           own_mac,
  input  logic [31:0]           own_ip,

  // source 0 ARP and ICMP replies, 1 management replies, 2 reply datagrams
  input  rob_pkg::msg_word_t    control_word,
  input  logic                  control_valid,
  output logic                  control_ready,
  input  rob_pkg::msg_word_t    mgmt_word,
  input  logic                  mgmt_valid,
  output logic                  mgmt_ready,
  input  logic [LEVEL_BITS-1:0] mgmt_level,
  input  logic                  mgmt_in_reset,
  input  rob_pkg::msg_word_t    reply_word,
  input  logic                  reply_valid,
  output logic                  reply_ready,

  // tag checks and closes through the request journal
  output logic                  check_request,
  output logic                  check_queued,
  output logic [6:0]            check_tag,
  input  logic                  check_answer_valid,
  input  logic                  check_accept,
  input  logic [6:0]            check_answer_tag,
  output logic                  close_valid,
  output logic [6:0]            close_tag,
  input  logic                  close_full,
  output logic                  lost_valid,
  output logic [6:0]            lost_tag,
  input  logic                  journal_answer,

  output logic [7:0]            tx_byte,
  output logic                  tx_en,
  output logic [3:0]            events
);
  import rob_pkg::*;
  import mac_pkg::*;

  localparam int HEADER_BYTES = 42;
  localparam int GAP_BYTES    = 12;
  localparam int MIN_BYTES    = 60;
  localparam int LOST_BYTES   = 20;
  localparam int CHECK_CYCLES = 255;
  localparam int QUEUE_WORDS  = 8;

  typedef enum logic [2:0] {IDLE, PREAMBLE, HEADER, PAYLOAD, PAD, FCS} state_e;

  typedef enum logic [2:0] {F_IDLE, F_DESCRIPTOR, F_READY, F_PAYLOAD, F_DROP} fetch_e;

  typedef enum logic [2:0] {CHECK_NONE, CHECK_ASK, CHECK_WAIT, CHECK_PASS, CHECK_FAIL} check_e;

  typedef enum logic [1:0] {FRAME_UDP, FRAME_ICMP, FRAME_ARP} frame_e;

  state_e      state;
  fetch_e      fetch_state;
  logic        start;
  logic        frame_end;
  logic [7:0]  reply_status;
  logic        reply_final;

  // ==========================================================================
  // Source slices
  // ==========================================================================
  // Every source passes a register slice first, which keeps the block RAM
  // output delay of the FIFOs out of the framing logic.
  logic [2:0]      head_valid;
  logic [2:0]      head_ready;
  msg_word_t [2:0] head_word;
  logic [1:0]      mgmt_held;

  word_slice control_slice (
    .clk(clk), .rst(rst), .in_valid(control_valid), .in_data(control_word),
    .in_ready(control_ready), .out_valid(head_valid[0]), .out_data(head_word[0]),
    .out_ready(head_ready[0]), .held());

  word_slice mgmt_slice (
    .clk(clk), .rst(rst), .in_valid(mgmt_valid), .in_data(mgmt_word),
    .in_ready(mgmt_ready), .out_valid(head_valid[1]), .out_data(head_word[1]),
    .out_ready(head_ready[1]), .held(mgmt_held));

  word_slice reply_slice (
    .clk(clk), .rst(rst), .in_valid(reply_valid), .in_data(reply_word),
    .in_ready(reply_ready), .out_valid(head_valid[2]), .out_data(head_word[2]),
    .out_ready(head_ready[2]), .held());

  // ==========================================================================
  // Source selection
  // ==========================================================================
  logic [1:0]  source;
  logic [2:0]  source_select;
  logic [1:0]  last_source;
  logic [2:0]  head_first;
  msg_word_t   head;
  logic        head_ok;
  logic        pop;

  // one-hot copy of the source keeps the head select to one level
  assign head_first = {head_word[2].first, head_word[1].first, head_word[0].first};
  assign head_ok    = |(head_valid & source_select);

  always_comb begin
    head = '0;
    for (int i = 0; i < 3; i++)
      if (source_select[i]) head = head | head_word[i];
  end

  // words left over from a cut message are dropped while the fetch side idles
  logic [2:0] stray;
  assign stray = fetch_state == F_IDLE ? head_valid & ~head_first : 3'b000;

  always_comb begin
    head_ready = stray | (pop ? source_select : 3'b000);
  end

  logic [2:0] candidates;
  logic [1:0] choice;
  logic       chosen;

  // Taken one cycle late, which is safe because a first word stays at the
  // head of its source until this arbiter takes it.
  always_ff @(posedge clk or posedge rst)
    if (rst) candidates <= '0;
    else     candidates <= head_valid & head_first;

  // Round robin, starting after the source served last. The choice is
  // registered and taken only from the second idle cycle, when it was made
  // with the last source of the message just finished.
  logic [1:0] choice_q;
  logic       chosen_q;
  logic       idle_q;

  always_comb begin
    chosen = 1'b0;
    choice = last_source;
    for (int k = 1; k <= 3; k++) begin
      automatic logic [1:0] s = 2'((int'(last_source) + k) % 3);
      if (!chosen && candidates[s]) begin
        chosen = 1'b1;
        choice = s;
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      chosen_q <= 1'b0;
      idle_q   <= 1'b0;
    end else begin
      chosen_q <= chosen;
      idle_q   <= fetch_state == F_IDLE;
    end

  always_ff @(posedge clk)
    choice_q <= choice;

  // ==========================================================================
  // Fetch side
  // ==========================================================================
  // The descriptor of the next frame is read and its tag checked while the
  // current frame is still on the wire. Payload words move into a short queue
  // ahead of the framer, which frees the source for the next descriptor while
  // the last words of the current frame are sent.
  logic [1:0]  step;
  logic        settling;
  logic        source_done;
  logic [31:0] ahead [4];
  logic        ahead_lost;
  logic        ahead_short;
  logic        ahead_icmp;
  logic        ahead_arp;
  logic [15:0] ahead_bytes;
  frame_e      ahead_kind;
  logic [15:0] ahead_ip_length;
  logic        ahead_has_payload;
  logic        ahead_tagged;
  logic [6:0]  ahead_tag;
  logic [15:0] ahead_peer_port;
  logic [15:0] ahead_local_port;
  logic        mgmt_whole;
  logic        queue_room;
  check_e      check;
  logic [7:0]  check_timer;
  logic        check_expired;
  logic        closed;

  always_comb begin
    pop = 1'b0;
    case (fetch_state)
      F_DESCRIPTOR: pop = head_ok;
      F_PAYLOAD:    pop = head_ok && !head.first && queue_room;
      F_DROP:       pop = head_ok && !head.first;
      default:      ;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetch_state   <= F_IDLE;
      source        <= '0;
      source_select <= 3'b001;
      last_source   <= 2'd2;
      step          <= '0;
      settling      <= 1'b0;
      source_done   <= 1'b0;
    end else begin
      settling <= fetch_state == F_DESCRIPTOR && head_ok && (step == 2'd3 || head.last);

      case (fetch_state)
        F_IDLE:
          if (chosen_q && idle_q) begin
            source        <= choice_q;
            source_select <= 3'b001 << choice_q;
            step          <= '0;
            fetch_state   <= F_DESCRIPTOR;
          end

        F_DESCRIPTOR:
          if (head_ok) begin
            step <= step + 1'b1;
            if (step == 2'd3 || head.last) fetch_state <= F_READY;
          end

        // a management reply whose FIFO is reset while it waits is abandoned
        F_READY:
          if (source == 2'd1 && mgmt_in_reset) begin
            fetch_state <= F_IDLE;
          end else if (!settling && check == CHECK_FAIL) begin
            fetch_state <= source_done ? F_IDLE : F_DROP;
            if (source_done) last_source <= source;
          end else if (start) begin
            fetch_state <= source_done ? F_IDLE : F_PAYLOAD;
            if (source_done) last_source <= source;
          end

        // a first word means the rest of a cut message was cleared
        F_PAYLOAD:
          if ((pop && head.last) || (head_ok && head.first)) begin
            fetch_state <= F_IDLE;
            last_source <= source;
          end else if (frame_end) begin
            fetch_state <= F_DROP;
          end

        F_DROP:
          if ((pop && head.last) || (head_ok && head.first)) begin
            fetch_state <= F_IDLE;
            last_source <= source;
          end

        default: fetch_state <= F_IDLE;
      endcase

      if (pop && head.last)      source_done <= 1'b1;
      if (fetch_state == F_IDLE) source_done <= 1'b0;
    end

  // Descriptor words and what the frame needs from them. The kind of a
  // control message is decoded from the stored word 0, which keeps the
  // source select off the compares, and is ready before word 3 can arrive.
  always_ff @(posedge clk) begin
    if (fetch_state == F_DESCRIPTOR && head_ok) ahead[step] <= head.data;

    ahead_lost  <= source == 2'd0 && ahead[0][15:0] == CONTROL_LOST;
    ahead_short <= source == 2'd0 && (ahead[0][15:0] == CONTROL_LOST
                                      || ahead[0][15:0] == CONTROL_BUSY);
    ahead_icmp  <= source == 2'd0 && ahead[0][15:0] == CONTROL_ICMP;
    ahead_arp   <= source == 2'd0 && ahead[0][15:0] == CONTROL_ARP;
    if (fetch_state == F_DESCRIPTOR && head_ok && step == 2'd3)
      ahead_bytes <= ahead_arp   ? 16'd0 :
                     ahead_short ? 16'(LOST_BYTES) : head.data[15:0];

    if (settling) begin
      ahead_kind        <= ahead_arp ? FRAME_ARP : ahead_icmp ? FRAME_ICMP : FRAME_UDP;
      ahead_ip_length   <= ahead_bytes + (ahead_icmp ? 16'd20 : 16'd28);
      ahead_has_payload <= ahead_bytes != 16'd0;
      ahead_tagged      <= source == 2'd2 || ahead_lost;
      ahead_tag         <= source == 2'd2 ? ahead[3][22:16] : ahead[3][6:0];
      ahead_peer_port   <= source == 2'd0 ? ahead[3][31:16] : ahead[0][15:0];
      ahead_local_port  <= source == 2'd1 ? ahead[3][31:16] : UDP_DATA_PORT;
      check_queued      <= source == 2'd0;
    end

    mgmt_whole <= 18'({mgmt_level + LEVEL_BITS'(mgmt_held), 2'b00}) >= 18'(ahead_bytes);
  end

  // ==========================================================================
  // Journal tag check
  // ==========================================================================
  // Reply datagrams and status-4 replies are framed only once the journal
  // has confirmed their tag. The check runs ahead of the frame, so a close
  // of the same tag by the frame still on the wire turns a passed check into
  // a failed one. The journal takes that close before any later check.
  logic answer_hit;
  logic answer_accept;

  // the answer is compared with the tag a cycle before it is used
  always_ff @(posedge clk) answer_accept <= check_accept;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      check         <= CHECK_NONE;
      check_request <= 1'b0;
      check_expired <= 1'b0;
      closed        <= 1'b0;
      answer_hit    <= 1'b0;
    end else begin
      check_request <= 1'b0;
      answer_hit    <= check_answer_valid && check_answer_tag == ahead_tag;
      case (check)
        CHECK_ASK: begin
          check_request <= 1'b1;
          check         <= CHECK_WAIT;
        end

        CHECK_WAIT:
          if (answer_hit) begin
            check <= answer_accept && !closed ? CHECK_PASS : CHECK_FAIL;
          end else if (check_timer == 8'(CHECK_CYCLES)) begin
            check         <= CHECK_FAIL;
            check_expired <= 1'b1;
          end

        CHECK_PASS:
          if (closed) check <= CHECK_FAIL;

        default: ;
      endcase

      if (close_valid && close_tag == ahead_tag && fetch_state == F_READY) closed <= 1'b1;

      // untagged reply datagrams are never sent
      if (settling) begin
        closed        <= 1'b0;
        check_expired <= 1'b0;
        check         <= source == 2'd2 && !ahead[3][22] ? CHECK_FAIL :
                         source == 2'd2 || ahead_lost    ? CHECK_ASK  : CHECK_NONE;
      end
      if (fetch_state != F_READY) check <= CHECK_NONE;
    end

  // A stopped receive clock must not hold the transmitter. The timer runs
  // only while the journal answers nothing at all, because a check may wait
  // behind closes and lost marks after the receive clock returns.
  always_ff @(posedge clk)
    if (check == CHECK_WAIT && !journal_answer) check_timer <= check_timer + 1'b1;
    else                                        check_timer <= '0;

  // A frame dropped on a timed-out check is marked lost in the journal, which
  // then answers it with status 4.
  always_ff @(posedge clk or posedge rst)
    if (rst) lost_valid <= 1'b0;
    else     lost_valid <= fetch_state == F_READY && source != 2'd1 && !settling
                           && check == CHECK_FAIL && check_expired;

  always_ff @(posedge clk)
    lost_tag <= ahead_tag;

  assign check_tag = ahead_tag;

  // ==========================================================================
  // Payload queue
  // ==========================================================================
  logic [31:0] queue [QUEUE_WORDS];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;
  logic        push;
  logic        take;
  logic        word_needed;

  assign push = fetch_state == F_PAYLOAD && pop;
  assign take = word_needed && queue_count != 4'd0;

  // A frame that ends early leaves no words behind for the next one. The
  // room flag is one cycle old, so it is kept one word short of full.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      queue_room  <= 1'b0;
    end else begin
      queue_room <= queue_count < 4'(QUEUE_WORDS - 1);
      if (frame_end) begin
        queue_write <= '0;
        queue_read  <= '0;
        queue_count <= '0;
      end else begin
        if (push) queue_write <= queue_write + 1'b1;
        if (take) queue_read  <= queue_read + 1'b1;
        queue_count <= queue_count + 4'(push) - 4'(take);
      end
    end

  always_ff @(posedge clk)
    if (push) queue[queue_write] <= head.data;

  // ==========================================================================
  // Frame start
  // ==========================================================================
  logic [31:0] peer_ip;
  logic [47:0] peer_mac;
  logic [15:0] peer_port;
  logic [15:0] local_port;
  frame_e      kind;
  logic [15:0] payload_bytes;
  logic [15:0] ip_length;
  logic        has_payload;
  logic        journal_tagged;
  logic [6:0]  tag;
  logic [3:0]  gap_left;

  // The readiness of the fetched frame is registered. It can be one cycle
  // stale only where that is harmless, as a close sets closed eight cycles
  // before the gap ends. A management FIFO reset is taken directly.
  logic startable;

  always_ff @(posedge clk or posedge rst)
    if (rst) startable <= 1'b0;
    else     startable <= fetch_state == F_READY && !settling
                          && (check == CHECK_NONE || (check == CHECK_PASS && !closed))
                          && !(ahead_tagged && close_full)
                          && (source != 2'd1 || mgmt_whole);

  assign start = state == IDLE && gap_left == 0 && startable && fetch_state == F_READY
                 && !(source == 2'd1 && mgmt_in_reset);

  // Copied all through the gap, which keeps the frame start off their
  // enables. The close of the previous frame has taken its tag by then.
  always_ff @(posedge clk)
    if (state == IDLE) begin
      peer_mac       <= {ahead[0][31:16], ahead[1]};
      peer_ip        <= ahead[2];
      peer_port      <= ahead_peer_port;
      local_port     <= ahead_local_port;
      kind           <= ahead_kind;
      payload_bytes  <= ahead_bytes;
      ip_length      <= ahead_ip_length;
      has_payload    <= ahead_has_payload;
      journal_tagged <= ahead_tagged;
      tag            <= ahead_tag;
    end

  // ==========================================================================
  // IPv4 header checksum
  // ==========================================================================
  logic [15:0] identification;
  logic [7:0]  protocol;
  logic [17:0] sum_a;
  logic [17:0] sum_b;
  logic [17:0] sum_c;
  logic [17:0] sum_d;
  logic [18:0] sum_e;
  logic [18:0] sum_f;
  logic [19:0] sum_g;
  logic [16:0] sum_h;
  logic [15:0] checksum;

  assign protocol = kind == FRAME_ICMP ? PROTOCOL_ICMP : PROTOCOL_UDP;

  // ready by the fifth preamble byte, taken with the header at the eighth
  always_ff @(posedge clk) begin
    sum_a    <= 18'h08500 + 18'({8'd64, protocol}) + 18'(ip_length);
    sum_b    <= 18'(identification) + 18'(own_ip[31:16]);
    sum_c    <= 18'(own_ip[15:0]) + 18'(peer_ip[31:16]);
    sum_d    <= 18'(peer_ip[15:0]);
    sum_e    <= 19'(sum_a) + 19'(sum_b);
    sum_f    <= 19'(sum_c) + 19'(sum_d);
    sum_g    <= 20'(sum_e) + 20'(sum_f);
    sum_h    <= 17'(sum_g[15:0]) + 17'(sum_g[19:16]);
    checksum <= ~(sum_h[15:0] + 16'(sum_h[16]));
  end

  // ==========================================================================
  // Header image
  // ==========================================================================
  logic [HEADER_BYTES*8-1:0] image;
  logic [HEADER_BYTES*8-1:0] header;

  always_comb begin
    image = '0;
    case (kind)
      FRAME_ARP:
        image = {peer_mac, own_mac, ETHERTYPE_ARP,
                 16'h0001, ETHERTYPE_IPV4, 8'd6, 8'd4, 16'h0002,
                 own_mac, own_ip, peer_mac, peer_ip};
      FRAME_ICMP:
        image = {peer_mac, own_mac, ETHERTYPE_IPV4,
                 8'h45, 8'h00, ip_length, identification, 16'h4000, 8'd64, PROTOCOL_ICMP,
                 checksum, own_ip, peer_ip, 64'h0};
      default:
        image = {peer_mac, own_mac, ETHERTYPE_IPV4,
                 8'h45, 8'h00, ip_length, identification, 16'h4000, 8'd64, PROTOCOL_UDP,
                 checksum, own_ip, peer_ip,
                 local_port, peer_port, payload_bytes + 16'd8, 16'h0000};
    endcase
  end

  // ==========================================================================
  // Byte sequence
  // ==========================================================================
  logic [7:0]  next_byte;
  logic        next_en;
  logic [15:0] payload_left;
  logic [10:0] frame_count;
  logic [5:0]  header_left;
  logic [3:0]  count;
  logic [1:0]  byte_in_word;
  logic        header_last;
  logic        payload_last;
  logic        frame_short;
  logic        pad_last;
  logic [31:0] word_reg;
  logic [31:0] next_word;
  logic [31:0] crc;
  logic        underrun;

  assign word_needed = (state == HEADER && header_last && has_payload)
                       || (state == PAYLOAD && byte_in_word == 2'd3 && !payload_last);
  assign next_word   = queue_count != 4'd0 ? queue[queue_read] : 32'h0;
  assign frame_end   = state == FCS && count == 4'd3;

  always_comb begin
    next_en   = 1'b1;
    next_byte = 8'h00;
    case (state)
      PREAMBLE: next_byte = count == 4'd7 ? SFD_BYTE : PREAMBLE_BYTE;
      HEADER:   next_byte = header[HEADER_BYTES*8-1 -: 8];
      PAYLOAD:  next_byte = word_reg[31:24];
      PAD:      next_byte = 8'h00;
      FCS:      next_byte = 8'h00;
      default:  next_en   = 1'b0;
    endcase
  end

  // ==========================================================================
  // Output stage and FCS
  // ==========================================================================
  // Bytes pass one register before the CRC and the pins, so the CRC is
  // updated from a register and not from the byte select. The FCS slots
  // are filled in this stage, one cycle after the last byte entered the CRC.
  logic [7:0] data_byte;
  logic       data_en;
  logic       data_crc;
  logic       data_fcs;

  always_ff @(posedge clk) data_byte <= next_byte;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      data_en  <= 1'b0;
      data_crc <= 1'b0;
      data_fcs <= 1'b0;
      tx_byte  <= '0;
      tx_en    <= 1'b0;
    end else begin
      data_en  <= next_en;
      data_crc <= state == HEADER || state == PAYLOAD || state == PAD;
      data_fcs <= state == FCS;
      tx_byte  <= !data_fcs ? data_byte : underrun ? crc[7:0] : ~crc[7:0];
      tx_en    <= data_en;
    end

  always_ff @(posedge clk)
    if (data_crc)      crc <= mac_pkg::crc_step(crc, data_byte);
    else if (data_fcs) crc <= {8'hFF, crc[31:8]};
    else               crc <= '1;

  // ==========================================================================
  // Frame sequence
  // ==========================================================================
  // The frame events are raised together with the close, when the last FCS
  // byte has reached the output register.
  logic [3:0] sent_events;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= IDLE;
      identification <= '0;
      count          <= '0;
      gap_left       <= '0;
      underrun       <= 1'b0;
      sent_events    <= '0;
      events         <= '0;
    end else begin
      events      <= sent_events;
      sent_events <= '0;
      if (gap_left != 0) gap_left <= gap_left - 1'b1;

      case (state)
        IDLE:
          if (start) begin
            count <= '0;
            state <= PREAMBLE;
          end

        PREAMBLE: begin
          count <= count + 1'b1;
          if (count == 4'd7) begin
            count    <= '0;
            underrun <= 1'b0;
            state    <= HEADER;
          end
        end

        HEADER:
          if (header_last) begin
            if (has_payload) begin
              if (!take) underrun <= 1'b1;
              state <= PAYLOAD;
            end else begin
              state <= frame_short ? PAD : FCS;
            end
          end

        PAYLOAD: begin
          if (word_needed && !take) underrun <= 1'b1;
          if (payload_last) state <= frame_short ? PAD : FCS;
        end

        PAD:
          if (pad_last) state <= FCS;

        FCS: begin
          count <= count + 1'b1;
          if (count == 4'd3) begin
            state     <= IDLE;
            gap_left  <= 4'(GAP_BYTES - 1);
            count     <= '0;
            sent_events[0] <= 1'b1;
            sent_events[1] <= kind == FRAME_UDP;
            sent_events[2] <= journal_tagged && !underrun && reply_final && reply_status == 8'd4;
            sent_events[3] <= journal_tagged && !underrun && reply_final && reply_status == 8'd5;
            if (kind != FRAME_ARP) identification <= identification + 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end

  // Counters and shifters of the frame, no reset needed. The header is
  // loaded on a flag registered one preamble byte ahead, which keeps the
  // count compare off the enables of the 336 shifter bits.
  logic header_load;

  always_ff @(posedge clk)
    header_load <= state == PREAMBLE && count == 4'd6;

  always_ff @(posedge clk) begin
    case (state)
      PREAMBLE:
        if (header_load) begin
          header      <= image;
          header_left <= kind == FRAME_ICMP ? 6'd34 : 6'd42;
          header_last <= 1'b0;
          frame_count <= '0;
          frame_short <= 1'b1;
          pad_last    <= 1'b0;
        end

      HEADER: begin
        header       <= header << 8;
        header_left  <= header_left - 1'b1;
        header_last  <= header_left == 6'd2;
        frame_count  <= frame_count + 1'b1;
        frame_short  <= frame_count + 11'd2 < 11'(MIN_BYTES);
        pad_last     <= frame_count + 11'd2 == 11'(MIN_BYTES);
        payload_last <= payload_bytes == 16'd1;
        payload_left <= payload_bytes;
        byte_in_word <= '0;
        if (header_last && has_payload) word_reg <= next_word;
      end

      PAYLOAD: begin
        frame_count  <= frame_count + 1'b1;
        frame_short  <= frame_count + 11'd2 < 11'(MIN_BYTES);
        pad_last     <= frame_count + 11'd2 == 11'(MIN_BYTES);
        payload_left <= payload_left - 1'b1;
        payload_last <= payload_left == 16'd2;
        byte_in_word <= byte_in_word + 1'b1;
        word_reg     <= word_needed ? next_word : word_reg << 8;
      end

      PAD: begin
        frame_count <= frame_count + 1'b1;
        pad_last    <= frame_count + 11'd2 == 11'(MIN_BYTES);
      end

      default: ;
    endcase
  end

  // ==========================================================================
  // Journal close
  // ==========================================================================
  // Header words 0 and 3 of the reply are taken from the byte shifter at the
  // first byte of each word, not from the sources, and the index is compared
  // with the count well before the FCS. The last datagram of a reply closes
  // its entry once its FCS has left.
  logic [2:0]  payload_count;
  logic [31:0] reply_counts;
  logic        counts_seen;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      payload_count <= '0;
      counts_seen   <= 1'b0;
    end else if (state == PAYLOAD && byte_in_word == 2'd0) begin
      if (payload_count != 3'd7) payload_count <= payload_count + 1'b1;
      if (payload_count == 3'd0) reply_status <= word_reg[23:16];
      if (payload_count == 3'd3) begin
        reply_counts <= word_reg;
        counts_seen  <= 1'b1;
      end
    end
    reply_final <= counts_seen && reply_counts[31:16] + 16'd1 == reply_counts[15:0];
  end

  // The close is raised in the cycle in which the last FCS byte sits in the
  // output register, so it is queued at the edge that moves the byte into
  // the ODDRX1F. The pad cell has no reset, so an SRAM-domain reset before
  // that edge loses both the byte and the close, and one after it neither.
  logic close_due;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      close_due   <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      close_due   <= frame_end && journal_tagged && !underrun && reply_final;
      close_valid <= close_due;
    end

  always_ff @(posedge clk)
    if (frame_end) close_tag <= tag;
endmodule
