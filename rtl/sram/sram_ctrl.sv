// ============================================================================
// sram_ctrl.sv : ZBT SRAM controller with burst arbiter and parity
// ============================================================================
module sram_ctrl
  import rob_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  wr_word_t [1:0]         wr_word,
  input  logic [1:0]             wr_valid,
  output logic [1:0]             wr_ready,
  output logic [1:0]             last_written,
  input  sram_read_t [1:0]       rd_cmd,
  input  logic [1:0]             rd_cmd_valid,
  output logic [1:0]             rd_cmd_ready,
  output logic [31:0]            rd_data,
  output logic                   rd_parity_error,
  output logic [1:0]             rd_data_valid,
  input  logic                   window_read,
  input  logic [19:0]            window_address,
  output logic                   window_done,
  output logic [35:0]            window_word,
  output logic                   window_parity_error,
  output logic                   sram_clk_pad,
  output logic [19:0]            sram_addr_pad,
  inout  wire  [35:0]            sram_dq_pad,
  output logic                   sram_ce_n_pad,
  output logic                   sram_we_n_pad
);

  // ==========================================================================
  // Burst limits and read timing
  // ==========================================================================
  localparam int WRITE_BURST = 128;
  localparam int READ_BURST  = 64;

  // Read data is taken into the IDDRX1F on the third rising edge after the
  // read address leaves its ODDRX1F, with no input delay. The IDDRX1F adds one
  // cycle and the parity check one more.
  localparam int CAPTURE_CYCLE = 3;
  localparam int READ_STAGES   = CAPTURE_CYCLE + 3;

  localparam int BURST_BITS = $clog2(WRITE_BURST) + 1;

  // ==========================================================================
  // Run state
  // ==========================================================================
  logic running;

  always_ff @(posedge clk or posedge rst)
    if (rst) running <= 1'b0;
    else     running <= 1'b1;

  // ==========================================================================
  // Read ports
  // ==========================================================================
  logic [1:0]                   read_active;
  logic [1:0]                   read_link;
  logic [1:0][PAGE_BITS-1:0]    read_page;
  logic [1:0][OFFSET_BITS-1:0]  read_offset;
  logic [1:0][OFFSET_BITS:0]    read_remaining;

  assign rd_cmd_ready = running ? ~read_active : 2'b00;

  // ==========================================================================
  // Arbiter
  // ==========================================================================
  // Requesters 0 and 1 are the write streams, 2 and 3 the read ports. A cycle
  // without a burst owner grants the next requester in round-robin order and
  // issues nothing, so every burst starts after one deselect cycle. The window
  // read is a one-word burst placed where the rotation passes requester 3, so
  // it waits for at most one burst of each of the others.
  logic [3:0]            request;
  logic                  owning;
  logic [1:0]            owner;
  logic [1:0]            last_owner;
  logic [BURST_BITS-1:0] burst_left;
  logic                  choice_valid;
  logic [1:0]            choice;
  logic                  choice_wraps;
  logic                  window_pending;
  logic                  window_turn;
  logic                  issue_write;
  logic                  issue_read;
  logic                  burst_end;
  logic                  owner_port;

  // The writers' valid flags are registered before the rotation. They come
  // from the write paths' output stages across the die, and the choice, the
  // window turn and the owner's enable behind them are ten LUT levels deep.
  // A writer granted on a flag that has since dropped gets a burst that ends
  // at once, because its writes and the end of its burst follow the live
  // flag (issue_write, burst_end).
  logic [1:0] wr_valid_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) wr_valid_seen <= '0;
    else     wr_valid_seen <= wr_valid;

  assign request    = {read_active, wr_valid_seen};
  assign owner_port = owner[0];

  always_comb begin
    choice_valid = 1'b0;
    choice       = '0;
    choice_wraps = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      logic [1:0] candidate;
      candidate = last_owner + 2'(step);
      if (!choice_valid && request[candidate]) begin
        choice_valid = 1'b1;
        choice       = candidate;
        // The rotation wraps past requester 3 exactly when the candidate
        // is not above the last owner. The former form, step > 3 -
        // last_owner, is the same function but was built as a carry chain
        // in the path to the owner's enable.
        choice_wraps = candidate <= last_owner;
      end
    end
  end

  always_comb begin
    wr_ready    = '0;
    issue_write = 1'b0;
    issue_read  = 1'b0;
    burst_end   = 1'b0;
    if (owning && !owner[1]) begin
      wr_ready[owner[0]] = 1'b1;
      issue_write = wr_valid[owner[0]];
      burst_end   = !wr_valid[owner[0]] || (burst_left == 1);
    end
    if (owning && owner[1]) begin
      issue_read = 1'b1;
      burst_end  = (read_remaining[owner_port] == 1) || (burst_left == 1);
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      owning      <= 1'b0;
      owner       <= '0;
      last_owner  <= 2'd3;
      burst_left  <= '0;
      window_turn <= 1'b0;
    end else if (owning) begin
      burst_left <= burst_left - 1'b1;
      if (burst_end) owning <= 1'b0;
    end else if (window_turn) begin
      window_turn <= 1'b0;
    end else if (running && window_pending && (!choice_valid || choice_wraps)) begin
      window_turn <= 1'b1;
    end else if (choice_valid && running) begin
      owning     <= 1'b1;
      owner      <= choice;
      last_owner <= choice;
      burst_left <= choice[1] ? BURST_BITS'(READ_BURST) : BURST_BITS'(WRITE_BURST);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)              window_pending <= 1'b0;
    else if (window_read) window_pending <= 1'b1;
    else if (window_turn) window_pending <= 1'b0;

  // ==========================================================================
  // Read port state
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_active    <= '0;
      read_remaining <= '0;
    end else
      for (int port = 0; port < 2; port++) begin
        if (rd_cmd_valid[port] && rd_cmd_ready[port]) begin
          read_active[port]    <= (rd_cmd[port].words != 0);
          read_remaining[port] <= rd_cmd[port].words;
        end
        if (issue_read && owner_port == port[0]) begin
          read_remaining[port] <= read_remaining[port] - 1'b1;
          if (read_remaining[port] == 1) read_active[port] <= 1'b0;
        end
      end

  always_ff @(posedge clk)
    for (int port = 0; port < 2; port++) begin
      if (rd_cmd_valid[port] && rd_cmd_ready[port]) begin
        read_link[port]   <= rd_cmd[port].link_select;
        read_page[port]   <= rd_cmd[port].page;
        read_offset[port] <= rd_cmd[port].offset;
      end
      if (issue_read && owner_port == port[0])
        read_offset[port] <= read_offset[port] + 1'b1;
    end

  // ==========================================================================
  // Command stage
  // ==========================================================================
  logic                       command_valid;
  logic                       command_write;
  logic [SRAM_ADDR_BITS-1:0]  command_address;
  wr_word_t                   write_word;
  logic [35:0]                write_data [3];
  logic [2:1]                 write_valid;
  logic [2:0]                 write_last;
  logic [2:0]                 write_stream;
  logic [READ_STAGES-1:0]     read_valid;
  logic [READ_STAGES-1:0]     read_port;
  logic [READ_STAGES-1:0]     read_window;

  assign write_word = wr_word[owner[0]];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
      read_valid    <= '0;
    end else begin
      command_valid <= issue_write || issue_read || window_turn;
      command_write <= issue_write;
      read_valid    <= {read_valid[READ_STAGES-2:0], issue_read || window_turn};
    end

  // A reset clears the command stage at once, so no new access leaves, but
  // the write data stages behind it are not reset and drain within two
  // cycles. Every write whose address has left therefore gets its data phase,
  // because a cut one would store an undriven bus with bad parity. The data
  // stages are fed from the command flip-flops rather than the arbiter, so
  // they never hold a write whose address was not registered.
  always_ff @(posedge clk)
    write_valid <= {write_valid[1], command_valid && command_write};

  // The address is cleared synchronously in reset, so the pins are known
  // after a reset even before the first access.
  always_ff @(posedge clk) begin
    if (rst)
      command_address <= '0;
    else if (issue_write)
      command_address <= {owner[0], write_word.page, write_word.offset};
    else if (issue_read)
      command_address <= {read_link[owner_port], read_page[owner_port], read_offset[owner_port]};
    else if (window_turn)
      command_address <= window_address;

    write_data[0] <= {^write_word.data[31:24], ^write_word.data[23:16],
                      ^write_word.data[15:8],  ^write_word.data[7:0], write_word.data};
    write_data[1] <= write_data[0];
    write_data[2] <= write_data[1];

    write_last   <= {write_last[1:0], write_word.last};
    write_stream <= {write_stream[1:0], owner[0]};
    read_port    <= {read_port[READ_STAGES-2:0], owner_port};
    read_window  <= {read_window[READ_STAGES-2:0], window_turn};
  end

  // ==========================================================================
  // Write completion
  // ==========================================================================
  // The data drivers turn on at the falling edge before the first word, half
  // a cycle ahead of its launch, so the slower fabric enable path does not eat
  // into the SRAM setup time. They turn off on the rising edge after the last
  // word. last_written is two cycles behind the data launch, because the SRAM
  // edge that takes the word comes up to 1.5 ns after the next rising edge.
  (* keep *) logic [35:0] dq_drive;
  (* keep *) logic [35:0] dq_drive_early;
  logic [35:0]            dq_enable;
  logic [1:0]             launched_last;
  logic [1:0]             taken_last;

  always_ff @(negedge clk)
    dq_drive_early <= {36{write_valid[2]}};

  assign dq_enable = dq_drive | dq_drive_early;

  always_ff @(posedge clk)
    dq_drive <= {36{write_valid[2]}};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      launched_last <= '0;
      taken_last    <= '0;
      last_written  <= '0;
    end else begin
      launched_last <= '0;
      if (write_valid[2] && write_last[2]) launched_last[write_stream[2]] <= 1'b1;
      taken_last    <= launched_last;
      last_written  <= taken_last;
    end

  // ==========================================================================
  // Pad registers
  // ==========================================================================
  logic [35:0] dq_out;
  logic [35:0] dq_in;
  logic [35:0] dq_in_unused;

  // the forwarded clock is inverted, rising in the middle of the output eye
  ODDRX1F clock_out (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk_pad));

  for (genvar bit_index = 0; bit_index < SRAM_ADDR_BITS; bit_index++) begin : g_address
    ODDRX1F address_out (
      .SCLK (clk),
      .RST  (1'b0),
      .D0   (command_address[bit_index]),
      .D1   (command_address[bit_index]),
      .Q    (sram_addr_pad[bit_index])
    );
  end

  ODDRX1F ce_out (.SCLK(clk), .RST(1'b0), .D0(!command_valid), .D1(!command_valid), .Q(sram_ce_n_pad));
  ODDRX1F we_out (.SCLK(clk), .RST(1'b0), .D0(!command_write), .D1(!command_write), .Q(sram_we_n_pad));

  for (genvar bit_index = 0; bit_index < 36; bit_index++) begin : g_data
    ODDRX1F data_out (
      .SCLK (clk),
      .RST  (1'b0),
      .D0   (write_data[2][bit_index]),
      .D1   (write_data[2][bit_index]),
      .Q    (dq_out[bit_index])
    );

    assign sram_dq_pad[bit_index] = dq_enable[bit_index] ? dq_out[bit_index] : 1'bz;

    IDDRX1F data_in (
      .D    (sram_dq_pad[bit_index]),
      .SCLK (clk),
      .RST  (1'b0),
      .Q0   (dq_in[bit_index]),
      .Q1   (dq_in_unused[bit_index])
    );
  end

  // ==========================================================================
  // Read return
  // ==========================================================================
  logic parity_bad;

  always_comb begin
    parity_bad = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      parity_bad = parity_bad || (^{dq_in[32 + lane], dq_in[8*lane +: 8]});
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd_data_valid <= '0;
      window_done   <= 1'b0;
    end else begin
      rd_data_valid <= '0;
      if (read_valid[READ_STAGES-1] && !read_window[READ_STAGES-1])
        rd_data_valid[read_port[READ_STAGES-1]] <= 1'b1;
      window_done <= read_valid[READ_STAGES-1] && read_window[READ_STAGES-1];
    end

  always_ff @(posedge clk) begin
    rd_data         <= dq_in[31:0];
    rd_parity_error <= parity_bad && read_valid[READ_STAGES-1];
  end

  // window word, held until the next window read
  always_ff @(posedge clk)
    if (read_valid[READ_STAGES-1] && read_window[READ_STAGES-1]) begin
      window_word         <= dq_in;
      window_parity_error <= parity_bad;
    end

endmodule
