// ============================================================================
// counter_bank.sv : event counters and status read across domains
// ============================================================================
module counter_bank #(
  parameter int COUNTERS        = 104,
  parameter int REMOTE_COUNTERS = 16,
  parameter int STATUS_WORDS    = 32,
  parameter int TIMEOUT         = 256
) (
  // counting domain
  input  logic                             clk,
  input  logic [COUNTERS-1:0]              events,
  input  logic [REMOTE_COUNTERS-1:0][7:0]  remote_steps,   // free-running counts
  input  logic [STATUS_WORDS-1:0][31:0]    status,

  // register domain
  input  logic                          reg_clk,
  input  logic                          reg_rst,
  input  logic                          read_start,
  input  logic [7:0]                    read_index,
  output logic                          read_done,
  output logic [31:0]                   read_data
);
  localparam int TOTAL        = COUNTERS + REMOTE_COUNTERS;
  localparam int STATUS_BITS  = $clog2(STATUS_WORDS);
  localparam int STATUS_SLOTS = 1 << STATUS_BITS;

  logic        rst;
  logic        request_valid;
  logic [7:0]  request_index;
  logic        answer_valid;
  logic [31:0] answer;
  logic        response_valid;
  logic [31:0] response_data;
  logic        timeout;

  // Counters are cleared only by a register bus reset, never by a reset of
  // their own domain, so the reset is taken from the register bus.
  reset_sync counter_reset (.clk(clk), .arst(reg_rst), .rst(rst));

  // ==========================================================================
  // Status words
  // ==========================================================================
  logic [31:0]            status_slot [STATUS_SLOTS];
  logic [7:0]             status_offset;
  logic                   status_range;
  logic [STATUS_BITS-1:0] status_select;

  always_comb
    for (int k = 0; k < STATUS_SLOTS; k++)
      status_slot[k] = k < STATUS_WORDS ? status[k] : 32'hDEAD_BEEF;

  assign status_offset = request_index - 8'(TOTAL);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      status_range  <= 1'b0;
      status_select <= '0;
    end else if (request_valid) begin
      status_range  <= int'(request_index) >= TOTAL && int'(status_offset) < STATUS_WORDS;
      status_select <= status_offset[STATUS_BITS-1:0];
    end

  // ==========================================================================
  // Counters in block RAM with free-running step counts
  // ==========================================================================
  // Each event steps a free-running 8-bit count, kept in flip-flops here or
  // in the event's own domain for the remote counters. A sweep visits one
  // counter per cycle and adds the steps since its last visit, kept beside
  // the total in block RAM, so every counter is visited once per TOTAL
  // cycles and fewer than 256 events can fall between two visits. A read
  // returns the stored total plus the steps not yet added. The step count
  // is taken one cycle after the block RAM address, from a registered
  // select, which is exact because the stored step value is the one added.
  localparam int INDEX_BITS = $clog2(TOTAL);

  logic [39:0]           memory [TOTAL];
  logic [7:0]            local_steps [COUNTERS];
  logic [7:0]            steps [TOTAL];
  logic [INDEX_BITS-1:0] sweep;
  logic                  clearing;
  logic                  host_wait;
  logic [1:0]            drain;
  logic [7:0]            index;

  logic                  issue_sweep;
  logic                  issue_host;
  logic [INDEX_BITS-1:0] read_address;
  logic [39:0]           read_word;
  logic [39:0]           read_word_q;
  logic [2:1]            stage_sweep;
  logic [2:1]            stage_host;
  logic [INDEX_BITS-1:0] stage_address [2:1];
  logic [7:0]            stage_steps [2:2];
  logic [7:0]            new_steps;
  logic [31:0]           new_total;
  logic                  host_status;
  logic [31:0]           status_word;

  assign issue_host   = host_wait && drain == 0 && !clearing;
  assign issue_sweep  = !host_wait && !clearing;
  assign read_address = issue_host ? INDEX_BITS'(index) : sweep;
  assign new_steps    = stage_steps[2] - read_word_q[39:32];
  assign new_total    = read_word_q[31:0] + 32'(new_steps);

  // free-running event counts
  always_ff @(posedge clk or posedge rst)
    if (rst)
      for (int i = 0; i < COUNTERS; i++) local_steps[i] <= '0;
    else
      for (int i = 0; i < COUNTERS; i++)
        if (events[i]) local_steps[i] <= local_steps[i] + 1'b1;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++)        steps[i]            = local_steps[i];
    for (int i = 0; i < REMOTE_COUNTERS; i++) steps[COUNTERS + i] = remote_steps[i];
  end

  // sweep and read sequence
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep         <= '0;
      clearing      <= 1'b1;
      host_wait     <= 1'b0;
      drain         <= '0;
      stage_sweep   <= '0;
      stage_host    <= '0;
      answer_valid  <= 1'b0;
    end else begin
      answer_valid <= 1'b0;

      if (clearing || issue_sweep)
        sweep <= int'(sweep) == TOTAL - 1 ? '0 : sweep + 1'b1;
      if (clearing && int'(sweep) == TOTAL - 1) clearing <= 1'b0;

      // A read waits until the last sweep write has landed, because a
      // read and a write of one address on the two ports of the block RAM
      // in one cycle return undefined data.
      if (request_valid) begin
        host_wait <= 1'b1;
        drain     <= 2'd2;
      end else if (drain != 0) begin
        drain <= drain - 1'b1;
      end
      if (issue_host) host_wait <= 1'b0;

      stage_sweep  <= {stage_sweep[1], issue_sweep};
      stage_host   <= {stage_host[1], issue_host};
      if (stage_host[2]) answer_valid <= 1'b1;
    end

  // read index, pipeline and answer
  always_ff @(posedge clk) begin
    if (request_valid) index <= request_index;

    stage_address[1] <= read_address;
    stage_address[2] <= stage_address[1];
    stage_steps[2]   <= steps[stage_address[1]];

    if (issue_host) begin
      host_status <= int'(index) >= TOTAL;
      status_word <= status_range ? status_slot[status_select] : 32'hDEAD_BEEF;
    end

    if (stage_host[2]) answer <= host_status ? status_word : new_total;
  end

  // block RAM with its output register
  always_ff @(posedge clk) begin
    read_word   <= memory[read_address];
    read_word_q <= read_word;
    if (clearing)
      memory[sweep] <= '0;
    else if (stage_sweep[2])
      memory[stage_address[2]] <= {stage_steps[2], new_total};
  end

  // ==========================================================================
  // Handshake to the register domain
  // ==========================================================================
  handshake_bridge #(.REQUEST_WIDTH(8), .RESPONSE_WIDTH(32), .TIMEOUT_CYCLES(TIMEOUT)) bridge (
    .src_clk            (reg_clk),
    .src_rst            (reg_rst),
    .src_request        (read_start),
    .src_request_data   (read_index),
    .src_busy           (),
    .src_response_valid (response_valid),
    .src_response_data  (response_data),
    .src_timeout        (timeout),
    .dst_clk            (clk),
    .dst_rst            (rst),
    .dst_request_valid  (request_valid),
    .dst_request_data   (request_index),
    .dst_response_valid (answer_valid),
    .dst_response_data  (answer)
  );

  assign read_done = response_valid || timeout;
  assign read_data = timeout ? 32'hDEAD_DEAD : response_data;
endmodule
