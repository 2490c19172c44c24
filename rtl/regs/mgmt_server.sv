// ============================================================================
// mgmt_server.sv : register read and write messages of both ports
// ============================================================================
module mgmt_server (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     hold,
  output logic                     idle,

  input  rob_pkg::msg_word_t [1:0] mgmt_word,
  input  logic [1:0]               mgmt_valid,
  output logic [1:0]               mgmt_ready,
  output rob_pkg::msg_word_t [1:0] mgmt_reply_word,
  output logic [1:0]               mgmt_reply_valid,
  input  logic [1:0]               mgmt_reply_ready,

  output logic                     access_start,
  output logic                     access_write,
  output logic [15:0]              access_address,
  output logic [31:0]              access_data,
  input  logic                     access_done,
  input  logic                     access_refused,
  input  logic [31:0]              access_read_data
);
  import rob_pkg::*;

  localparam logic [7:0] REPLY_REFUSED = 8'h06;

  typedef enum logic [3:0] {
    IDLE, DESCRIPTOR, HEADER, CHECK, DRAIN, OPERAND, VALUE, ACCESS, SKIP, REPLY, RESULT
  } state_e;

  state_e      state;
  logic        port;
  logic        next_port;
  logic [1:0]  step;
  logic [3:0]  reply_step;
  logic [6:0]  count;
  logic [6:0]  done_count;
  logic [5:0]  result_index;
  logic        write_service;
  logic        bad;
  logic        refused;
  logic        seen_last;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [15:0] payload_bytes;
  logic [31:0] request_word;
  logic [31:0] address_field;
  logic [31:0] extended_field;
  logic [31:0] count_word;
  logic [31:0] result;

  msg_word_t   word;
  logic        take;
  msg_word_t   reply;
  logic        reply_valid;
  logic        reply_ready;

  assign word        = mgmt_word[port];
  assign reply_ready = mgmt_reply_ready[port];

  always_comb begin
    mgmt_ready       = '0;
    mgmt_ready[port] = take && !rst;
    mgmt_reply_valid       = '0;
    mgmt_reply_valid[port] = reply_valid;
    mgmt_reply_word  = {reply, reply};
  end

  // ==========================================================================
  // Message intake
  // ==========================================================================
  always_comb
    case (state)
      IDLE:       take = mgmt_valid[port] && !word.first && !hold;
      DESCRIPTOR,
      HEADER,
      DRAIN,
      SKIP,
      VALUE:      take = mgmt_valid[port];
      OPERAND:    take = mgmt_valid[port] && !seen_last;
      default:    take = 1'b0;
    endcase

  // Replies carry 5 header words, the count and one value per read made
  logic [15:0] reply_words;
  logic [15:0] reply_bytes;
  always_comb begin
    if (bad)                reply_words = 16'd0;
    else if (write_service) reply_words = 16'd1;
    else                    reply_words = 16'(done_count) + 16'd1;
    reply_bytes = (reply_words + 16'(REPLY_HEADER_WORDS)) << 2;
  end

  // ==========================================================================
  // Request checks
  // ==========================================================================
  logic [7:0]  service;
  logic [15:0] expected_bytes;
  logic        count_ok;
  assign service  = request_word[7:0];
  assign count_ok = count_word >= 32'd1 && count_word <= 32'd64;
  always_comb
    if (service == SRV_REG_WRITE) expected_bytes = 16'd16 + (16'(count_word[6:0]) << 3);
    else                          expected_bytes = 16'd16 + (16'(count_word[6:0]) << 2);

  // ==========================================================================
  // Read values
  // ==========================================================================
  // Every read is made before the header is sent, because a refused read
  // changes the status and the length that the header carries.
  logic [31:0] values [64];
  logic [5:0]  value_next;

  assign value_next = state == RESULT && reply_ready ? result_index + 1'b1 : result_index;

  always_ff @(posedge clk) begin
    if (state == ACCESS && access_done && !access_refused)
      values[done_count[5:0]] <= access_read_data;
    result <= values[value_next];
  end

  // ==========================================================================
  // Reply words
  // ==========================================================================
  always_comb begin
    reply       = '0;
    reply_valid = 1'b0;
    if (state == REPLY) begin
      reply_valid = 1'b1;
      reply.first = reply_step == 4'd0;
      case (reply_step)
        4'd0:    reply.data = {peer_mac[47:32], peer_port};
        4'd1:    reply.data = peer_mac[31:0];
        4'd2:    reply.data = peer_ip;
        4'd3:    reply.data = {UDP_MANAGEMENT_PORT, reply_bytes};
        4'd4:    reply.data = {request_word[31:24],
                               bad ? REPLY_BAD_MESSAGE : refused ? REPLY_REFUSED : REPLY_OK,
                               request_word[15:8], request_word[7:0] | SRV_REPLY_BIT};
        4'd5:    reply.data = address_field;
        4'd6:    reply.data = extended_field;
        4'd7:    reply.data = 32'h0000_0001;
        4'd8:    reply.data = 32'(reply_words);
        default: reply.data = 32'(done_count);
      endcase
      reply.last = bad ? reply_step == 4'd8
                       : reply_step == 4'd9 && (write_service || done_count == 0);
    end else if (state == RESULT) begin
      reply_valid = 1'b1;
      reply.data  = result;
      reply.last  = 7'(result_index) + 1'b1 == done_count;
    end
  end

  // ==========================================================================
  // Server sequence
  // ==========================================================================
  assign next_port = ~port;
  assign idle      = state == IDLE;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= IDLE;
      port           <= 1'b0;
      step           <= '0;
      reply_step     <= '0;
      count          <= '0;
      done_count     <= '0;
      result_index   <= '0;
      write_service  <= 1'b0;
      bad            <= 1'b0;
      refused        <= 1'b0;
      seen_last      <= 1'b0;
      access_start   <= 1'b0;
    end else begin
      access_start <= 1'b0;

      case (state)
        // alternate ports, skipping words outside a message
        IDLE:
          if (mgmt_valid[port] && word.first && !hold) begin
            state     <= DESCRIPTOR;
            step      <= '0;
            seen_last <= 1'b0;
          end else if (!mgmt_valid[port]) begin
            port <= next_port;
          end

        DESCRIPTOR:
          if (take) begin
            step <= step + 1'b1;
            if (word.last) begin
              seen_last <= 1'b1;
              state     <= CHECK;
            end else if (step == 2'd3) begin
              state <= HEADER;
            end
          end

        HEADER:
          if (take) begin
            step <= step + 1'b1;
            if (word.last) seen_last <= 1'b1;
            if (word.last || step == 2'd3) state <= CHECK;
          end

        CHECK: begin
          write_service <= service == SRV_REG_WRITE;
          count         <= count_word[6:0];
          done_count    <= '0;
          result_index  <= '0;
          reply_step    <= '0;
          refused       <= 1'b0;
          if ((service != SRV_REG_READ && service != SRV_REG_WRITE) || !count_ok
              || payload_bytes != expected_bytes || seen_last) begin
            bad   <= 1'b1;
            count <= '0;
            state <= seen_last ? REPLY : DRAIN;
          end else begin
            bad   <= 1'b0;
            state <= OPERAND;
          end
        end

        DRAIN:
          if (take && word.last) state <= REPLY;

        // the address of a read or write, then the value of a write
        OPERAND:
          if (take || seen_last) begin
            if (take && word.last) seen_last <= 1'b1;
            if (write_service) begin
              state <= VALUE;
            end else begin
              access_start <= 1'b1;
              state        <= ACCESS;
            end
          end

        VALUE:
          if (take || seen_last) begin
            access_start <= 1'b1;
            if (take && word.last) seen_last <= 1'b1;
            state <= ACCESS;
          end

        // A refused access ends the accesses, and the words left of the
        // message are drained without any.
        ACCESS:
          if (access_done) begin
            if (access_refused) begin
              refused <= 1'b1;
              state   <= seen_last ? REPLY : SKIP;
            end else begin
              done_count <= done_count + 1'b1;
              state      <= done_count + 1'b1 == count ? REPLY : OPERAND;
            end
          end

        SKIP:
          if (take && word.last) state <= REPLY;

        REPLY:
          if (reply_ready) begin
            reply_step <= reply_step + 1'b1;
            if (reply.last) begin
              state <= IDLE;
              port  <= next_port;
            end else if (reply_step == 4'd9) begin
              state <= RESULT;
            end
          end

        RESULT:
          if (reply_ready) begin
            result_index <= result_index + 1'b1;
            if (reply.last) begin
              state <= IDLE;
              port  <= next_port;
            end
          end

        default: state <= IDLE;
      endcase
    end

  // ==========================================================================
  // Message fields
  // ==========================================================================
  // Each field is loaded before it is used, so none needs a reset.
  always_ff @(posedge clk)
    case (state)
      IDLE:
        if (mgmt_valid[port] && word.first && !hold) begin
          request_word   <= '0;
          address_field  <= '0;
          extended_field <= '0;
          count_word     <= '0;
        end

      DESCRIPTOR:
        if (take)
          case (step)
            2'd0: peer_mac[47:32] <= word.data[15:0];
            2'd1: peer_mac[31:0]  <= word.data;
            2'd2: peer_ip         <= word.data;
            2'd3: {peer_port, payload_bytes} <= word.data;
          endcase

      HEADER:
        if (take)
          case (step)
            2'd0: request_word   <= word.data;
            2'd1: address_field  <= word.data;
            2'd2: extended_field <= word.data;
            2'd3: count_word     <= word.data;
          endcase

      OPERAND:
        if (take || seen_last) begin
          access_address <= seen_last ? 16'hFFFF : word.data[15:0];
          access_write   <= write_service;
        end

      VALUE:
        if (take || seen_last) access_data <= seen_last ? 32'h0 : word.data;

      default: ;
    endcase
endmodule
