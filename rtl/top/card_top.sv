// ============================================================================
// card_top.sv : six-link readout buffer card, top level
// ============================================================================
module card_top
  import rob_pkg::*;
(
  input  logic                  clk_ref,
  input  logic                  board_reset_n,

  input  logic [5:0]            link_clk,
  input  logic [5:0][3:0]       link_data,
  output logic [5:0]            link_bp,

  output logic [2:0]            sram_clk,
  output logic [2:0][19:0]      sram_addr,
  inout  wire  [2:0][35:0]      sram_dq,
  output logic [2:0]            sram_ce_n,
  output logic [2:0]            sram_we_n,

  input  logic [1:0]            rgmii_rxc,
  input  logic [1:0][3:0]       rgmii_rxd,
  input  logic [1:0]            rgmii_rx_ctl,
  output logic [1:0]            rgmii_txc,
  output logic [1:0][3:0]       rgmii_txd,
  output logic [1:0]            rgmii_tx_ctl,
  output logic [1:0]            phy_mdc,
  inout  wire  [1:0]            phy_mdio,
  output logic [1:0]            phy_reset_n,

  output logic                  flash_cs_n,
  output logic                  flash_mosi,
  input  logic                  flash_miso,
  output logic                  flash_wp_n,
  output logic                  flash_hold_n,
  output logic                  flash_reload_n,

  input  logic [4:0]            geo_address_n,
  input  logic                  geo_parity_n
);

  localparam logic [31:0] CARD_ID = 32'h524F_4236;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic sram_clock;
  logic tx_clock_90;
  logic reg_clock;
  logic core_clock;
  logic pll_0_lock;
  logic pll_1_lock;

  // VCO 500 MHz: 125 MHz, 125 MHz at 90 degrees (one VCO period) and 50 MHz.
  // Placed at the upper-left PLL, whose dedicated input is the clk_ref pin, so
  // the SRAM and RGMII clock does not take its reference over general routing.
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (4),
    .CLKOP_CPHASE  (3),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (4),
    .CLKOS_CPHASE  (4),
    .CLKOS_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (10),
    .CLKOS2_CPHASE (9),
    .CLKOS2_FPHASE (0)
  ) pll_0 (
    .CLKI(clk_ref), .CLKFB(sram_clock), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(sram_clock), .CLKOS(tx_clock_90), .CLKOS2(reg_clock), .CLKOS3(),
    .LOCK(pll_0_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // VCO 630 MHz: 90 MHz from a 5 MHz comparison frequency
  EHXPLLL #(
    .CLKI_DIV     (5),
    .CLKFB_DIV    (18),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (7),
    .CLKOP_CPHASE (6),
    .CLKOP_FPHASE (0)
  ) pll_1 (
    .CLKI(clk_ref), .CLKFB(core_clock), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(core_clock), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_1_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic        board_reset;
  logic [10:0] reset_request;
  logic        reg_rst;
  logic        reg_board_rst;
  logic        sram_rst;
  logic        core_rst;
  logic [14:0] sram_rst_copy;
  logic [9:0]  core_rst_copy;
  logic        sram_in_reset;
  logic        core_in_reset;
  logic [5:0]  link_reset_request;
  logic [1:0]  rx_reset_request;

  assign board_reset = !board_reset_n;

  // The register domain has two resets. reg_rst also follows RESET_CONTROL
  // bit 10 and resets the register block. reg_board_rst resets the register
  // side of the MACs (management and reply FIFOs, address bridges), so a
  // management message that arrives during a bit-10 reset waits in its FIFO
  // and the MACs keep their addresses.
  reset_sync reg_reset (
    .clk(reg_clock), .arst(board_reset || !pll_0_lock || reset_request[10]), .rst(reg_rst));

  reset_sync reg_board_reset (
    .clk(reg_clock), .arst(board_reset || !pll_0_lock), .rst(reg_board_rst));

  // Copies of the SRAM reset: write paths 0 to 5, controllers 6 to 8, reply
  // assemblers 9 and 10, MAC transmitters and job FIFOs 11 and 12, 13 for the
  // rest and 14 as a status bit read by other domains. Core copies: links 0
  // to 5, ports 6 and 7, 8 for the rest and 9 as status.
  reset_tree #(.COPIES(15)) sram_reset (
    .clk(sram_clock), .arst(board_reset || !pll_0_lock || reset_request[7]), .rst(sram_rst_copy));

  reset_tree #(.COPIES(10)) core_reset (
    .clk(core_clock), .arst(board_reset || !pll_1_lock || reset_request[6]), .rst(core_rst_copy));

  assign sram_rst      = sram_rst_copy[13];
  assign sram_in_reset = sram_rst_copy[14];
  assign core_rst      = core_rst_copy[8];
  assign core_in_reset = core_rst_copy[9];

  // The link domains are reset inside each receiver, which drains its receive
  // FIFO first. The request is a register-domain level held for many core
  // cycles.
  for (genvar n = 0; n < LINKS; n++) begin : link_reset
    sync_bit #(.STAGES(2)) request_sync (
      .clk(core_clock), .rst(core_rst), .d(reset_request[n]), .q(link_reset_request[n]));
  end

  assign rx_reset_request = {board_reset || reset_request[9], board_reset || reset_request[8]};

  // ==========================================================================
  // Links and input
  // ==========================================================================
  rx_word_t                 rx_word          [LINKS];
  logic [LINKS-1:0]         rx_valid;
  logic [LINKS-1:0]         rx_ready;
  logic [LINKS-1:0]         buffer_full;
  logic [LINKS-1:0]         store_full;
  logic [LINKS-1:0]         clock_present;
  logic [LINKS-1:0]         locked;
  logic [LINKS-1:0]         xoff;
  logic [LINKS-1:0]         link_in_reset;
  logic [LINKS-1:0]         training;
  logic [LINKS-1:0][31:0]   lane_delays;
  link_events_t [LINKS-1:0] receiver_events;
  link_events_t [LINKS-1:0] handler_events;
  link_events_t [LINKS-1:0] link_events;
  logic [LINKS-1:0]         test_enable;
  logic [11:0]              test_length;
  logic                     core_ready;

  wr_word_t                 core_wr_word     [LINKS];
  logic [LINKS-1:0]         core_wr_valid;
  logic [LINKS-1:0]         core_wr_ready;
  logic [LINKS-1:0][15:0]   written_count;
  logic [LINKS-1:0]         write_path_reset;
  wr_word_t [LINKS-1:0]     sram_wr_word;
  logic [LINKS-1:0]         sram_wr_valid;
  logic [LINKS-1:0]         sram_wr_ready;
  logic [LINKS-1:0]         last_written;

  dir_insert_t [LINKS-1:0]  insert;
  logic [3:0][9:0]          insert_pages     [LINKS];
  logic [LINKS-1:0]         insert_valid;
  logic [LINKS-1:0]         insert_ready;
  logic [LINKS-1:0][9:0]    free_page;
  logic [LINKS-1:0]         free_valid;
  logic [LINKS-1:0][10:0]   free_level;
  logic [LINKS-1:0][10:0]   open_pages;
  logic [LINKS-1:0]         init_done;
  logic [LINKS-1:0][10:0]   held_pages;
  logic [LINKS-1:0][9:0]    collisions_used;
  logic [LINKS-1:0]         sweep_done;
  logic [LINKS-1:0]         orphan_release;
  logic [LINKS-1:0]         held_slot;

  for (genvar n = 0; n < LINKS; n++) begin : link
    logic receiver_rst;
    reset_leaf receiver_rst_leaf (.clk(core_clock), .upstream(core_rst_copy[n]), .rst(receiver_rst));
    logic handler_rst;
    reset_leaf handler_rst_leaf (.clk(core_clock), .upstream(core_rst_copy[n]), .rst(handler_rst));
    logic writer_core_rst;
    reset_leaf writer_core_rst_leaf (.clk(core_clock), .upstream(core_rst_copy[n]), .rst(writer_core_rst));
    logic writer_sram_rst;
    reset_leaf writer_sram_rst_leaf (.clk(sram_clock), .upstream(sram_rst_copy[n]), .rst(writer_sram_rst));

    link_receiver #(.LINK(n)) receiver (
      .link_clk           (link_clk[n]),
      .lane_pad           (link_data[n]),
      .bp_pad             (link_bp[n]),
      .core_clk           (core_clock),
      .core_rst           (receiver_rst),
      .link_reset_request (link_reset_request[n]),
      .core_ready         (core_ready),
      .buffer_full        (buffer_full[n] || store_full[n]),
      .rx_word            (rx_word[n]),
      .rx_valid           (rx_valid[n]),
      .rx_ready           (rx_ready[n]),
      .test_enable        (test_enable[n]),
      .test_length        (test_length),
      .clock_present      (clock_present[n]),
      .locked             (locked[n]),
      .xoff               (xoff[n]),
      .in_reset           (link_in_reset[n]),
      .training           (training[n]),
      .lane_delays        (lane_delays[n]),
      .events             (receiver_events[n]));

    input_handler #(.LINK(n)) handler (
      .clk              (core_clock),
      .rst              (handler_rst),
      .rx_word          (rx_word[n]),
      .rx_valid         (rx_valid[n]),
      .rx_ready         (rx_ready[n]),
      .wr_word          (core_wr_word[n]),
      .wr_valid         (core_wr_valid[n]),
      .wr_ready         (core_wr_ready[n]),
      .written_count    (written_count[n]),
      .write_path_reset (write_path_reset[n]),
      .insert           (insert[n]),
      .insert_pages     (insert_pages[n]),
      .insert_valid     (insert_valid[n]),
      .insert_ready     (insert_ready[n]),
      .free_page        (free_page[n]),
      .free_valid       (free_valid[n]),
      .buffer_full      (buffer_full[n]),
      .free_level       (free_level[n]),
      .open_pages       (open_pages[n]),
      .init_done        (init_done[n]),
      .events           (handler_events[n]));

    write_path writer (
      .core_clk          (core_clock),
      .core_rst          (writer_core_rst),
      .core_word         (core_wr_word[n]),
      .core_valid        (core_wr_valid[n]),
      .core_ready        (core_wr_ready[n]),
      .written_count     (written_count[n]),
      .write_path_reset  (write_path_reset[n]),
      .sram_clk          (sram_clock),
      .sram_rst          (writer_sram_rst),
      .sram_word         (sram_wr_word[n]),
      .sram_valid        (sram_wr_valid[n]),
      .sram_ready        (sram_wr_ready[n]),
      .sram_last_written (last_written[n]));

    // The receiver's events are combinational and its CRC event depends on
    // the handler's ready, so they are registered here, beside their link,
    // before they join the handler's registered events. Unregistered, they
    // drew the handler's accept logic towards the counter bank in the middle
    // of the die. Counting them one cycle later changes no count.
    link_events_t receiver_events_q;

    always_ff @(posedge core_clock or posedge receiver_rst)
      if (receiver_rst) receiver_events_q <= '0;
      else              receiver_events_q <= receiver_events[n];

    // stored fragments and words are counted by the handler alone
    always_comb begin
      link_events[n]           = receiver_events_q | handler_events[n];
      link_events[n].fragment  = handler_events[n].fragment;
      link_events[n].word      = handler_events[n].word;
      link_events[n].held_slot = held_slot[n];
    end
  end

  // ==========================================================================
  // Directories
  // ==========================================================================
  // ==========================================================================
  // Microsecond tick
  // ==========================================================================
  logic                     tick_us;
  logic [6:0]               tick_count;
  logic [31:0]              age_out_limit;
  logic [LINKS-1:0]         aged_valid;
  logic [LINKS-1:0][9:0]    aged_page;
  logic [LINKS-1:0][31:0]   aged_id;
  logic [LINKS-1:0][14:0]   aged_age;
  logic [LINKS-1:0][10:0]   aged_held;
  logic [LINKS-1:0]         aged_ready;

  always_ff @(posedge core_clock or posedge core_rst)
    if (core_rst) begin
      tick_count <= '0;
      tick_us    <= 1'b0;
    end else begin
      tick_us    <= tick_count == 7'd89;
      tick_count <= tick_count == 7'd89 ? 7'd0 : tick_count + 1'b1;
    end

  dir_request_t [PORTS-1:0][LINKS-1:0] engine_request;
  logic         [PORTS-1:0][LINKS-1:0] engine_request_valid;
  logic         [PORTS-1:0][LINKS-1:0] engine_request_ready;
  dir_result_t  [PORTS-1:0][LINKS-1:0] engine_result;
  logic         [PORTS-1:0][LINKS-1:0] engine_result_valid;
  logic         [PORTS-1:0][LINKS-1:0][7:0] engine_done_count;

  for (genvar n = 0; n < LINKS; n++) begin : directories
    dir_request_t [1:0]   request;
    logic [1:0]           request_valid;
    logic [1:0]           request_ready;
    dir_result_t [1:0]    result;
    logic [1:0]           result_valid;
    logic [1:0][7:0]      done_count;

    logic directory_rst;
    reset_leaf directory_rst_leaf (.clk(core_clock), .upstream(core_rst_copy[n]), .rst(directory_rst));
    logic ages_rst;
    reset_leaf ages_rst_leaf (.clk(core_clock), .upstream(core_rst_copy[n]), .rst(ages_rst));

    // Register stages on both directions, because every engine reaches all
    // six directories across the die. A later result or count only delays a
    // reply or a free, so the added latency is safe.
    for (genvar p = 0; p < PORTS; p++) begin : port
      logic stage_rst;
      reset_leaf stage_rst_leaf (.clk(core_clock), .upstream(core_rst_copy[n]), .rst(stage_rst));

      // Two stages, one placed by the engine and one by the directory, so
      // the wire across the die runs from flip-flop to flip-flop.
      dir_request_t launch_request;
      logic         launch_valid;
      logic         launch_ready;

      skid_buffer #(.WIDTH($bits(dir_request_t))) launch_stage (
        .clk       (core_clock),
        .rst       (stage_rst),
        .in_valid  (engine_request_valid[p][n]),
        .in_data   (engine_request[p][n]),
        .in_ready  (engine_request_ready[p][n]),
        .out_valid (launch_valid),
        .out_data  (launch_request),
        .out_ready (launch_ready));

      skid_buffer #(.WIDTH($bits(dir_request_t))) request_stage (
        .clk       (core_clock),
        .rst       (stage_rst),
        .in_valid  (launch_valid),
        .in_data   (launch_request),
        .in_ready  (launch_ready),
        .out_valid (request_valid[p]),
        .out_data  (request[p]),
        .out_ready (request_ready[p]));

      logic         result_valid_stage;
      dir_result_t  result_stage;
      logic [7:0]   done_count_stage;

      always_ff @(posedge core_clock or posedge stage_rst)
        if (stage_rst) begin
          result_valid_stage <= 1'b0;
          done_count_stage   <= '0;
        end else begin
          result_valid_stage <= result_valid[p];
          done_count_stage   <= engine_done_count[p][n];
        end

      always_ff @(posedge core_clock)
        result_stage <= result[p];

      assign engine_result_valid[p][n] = result_valid_stage;
      assign engine_result[p][n]       = result_stage;
      assign done_count[p]             = done_count_stage;
    end

    directory #(.LINK(n)) directory (
      .clk             (core_clock),
      .rst             (directory_rst),
      .insert          (insert[n]),
      .insert_pages    (insert_pages[n]),
      .insert_valid    (insert_valid[n]),
      .insert_ready    (insert_ready[n]),
      .request         (request),
      .request_valid   (request_valid),
      .request_ready   (request_ready),
      .result          (result),
      .result_valid    (result_valid),
      .done_count      (done_count),
      .free_level      (free_level[n]),
      .free_page       (free_page[n]),
      .free_valid      (free_valid[n]),
      .orphan_release  (orphan_release[n]),
      .held_pages      (held_pages[n]),
      .collisions_used (collisions_used[n]),
      .sweep_done      (sweep_done[n]),
      .store_full      (store_full[n]),
      .held_slot       (held_slot[n]));

    // The age unit only observes, so its view of inserts and frees is one
    // register later, both delayed alike to keep their order.
    logic            insert_fire_stage;
    dir_insert_t     insert_stage;
    logic [3:0][9:0] insert_pages_stage;
    logic [9:0]      free_page_stage;
    logic            free_valid_stage;

    always_ff @(posedge core_clock or posedge ages_rst)
      if (ages_rst) begin
        insert_fire_stage <= 1'b0;
        free_valid_stage  <= 1'b0;
      end else begin
        insert_fire_stage <= insert_valid[n] && insert_ready[n];
        free_valid_stage  <= free_valid[n];
      end

    always_ff @(posedge core_clock) begin
      insert_stage       <= insert[n];
      insert_pages_stage <= insert_pages[n];
      free_page_stage    <= free_page[n];
    end

    page_age ages (
      .clk          (core_clock),
      .rst          (ages_rst),
      .tick_us      (tick_us),
      .age_limit_us (age_out_limit),
      .insert_fire  (insert_fire_stage),
      .insert       (insert_stage),
      .insert_pages (insert_pages_stage),
      .free_page    (free_page_stage),
      .free_valid   (free_valid_stage),
      .aged_ready   (aged_ready[n]),
      .aged_valid   (aged_valid[n]),
      .aged_page    (aged_page[n]),
      .aged_id      (aged_id[n]),
      .aged_age     (aged_age[n]),
      .aged_held    (aged_held[n]));
  end

  // ==========================================================================
  // SRAM controllers
  // ==========================================================================
  sram_read_t [PORTS-1:0][SRAMS-1:0] read_command;
  logic       [PORTS-1:0][SRAMS-1:0] read_command_valid;
  logic       [PORTS-1:0][SRAMS-1:0] read_command_ready;
  logic       [SRAMS-1:0][31:0]      read_data;
  logic       [SRAMS-1:0]            read_parity_error;
  logic       [PORTS-1:0][SRAMS-1:0] read_data_valid;
  logic       [SRAMS-1:0]            window_read;
  logic       [19:0]                 window_address;
  logic       [SRAMS-1:0]            window_done;
  logic       [SRAMS-1:0][35:0]      window_word;
  logic       [SRAMS-1:0]            window_parity_error;

  for (genvar s = 0; s < SRAMS; s++) begin : sram
    logic controller_rst;
    reset_leaf controller_rst_leaf (.clk(sram_clock), .upstream(sram_rst_copy[6+s]), .rst(controller_rst));
    sram_read_t [1:0] rd_cmd;
    logic [1:0]       rd_cmd_valid;
    logic [1:0]       rd_cmd_ready;
    logic [1:0]       rd_data_valid;

    for (genvar p = 0; p < PORTS; p++) begin : port
      assign rd_cmd[p]                  = read_command[p][s];
      assign rd_cmd_valid[p]            = read_command_valid[p][s];
      assign read_command_ready[p][s]   = rd_cmd_ready[p];
      assign read_data_valid[p][s]      = rd_data_valid[p];
    end

    sram_ctrl controller (
      .clk             (sram_clock),
      .rst             (controller_rst),
      .wr_word         (sram_wr_word[2*s+1:2*s]),
      .wr_valid        (sram_wr_valid[2*s+1:2*s]),
      .wr_ready        (sram_wr_ready[2*s+1:2*s]),
      .last_written    (last_written[2*s+1:2*s]),
      .rd_cmd          (rd_cmd),
      .rd_cmd_valid    (rd_cmd_valid),
      .rd_cmd_ready    (rd_cmd_ready),
      .rd_data         (read_data[s]),
      .rd_parity_error (read_parity_error[s]),
      .rd_data_valid   (rd_data_valid),
      .window_read     (window_read[s]),
      .window_address  (window_address),
      .window_done     (window_done[s]),
      .window_word     (window_word[s]),
      .window_parity_error (window_parity_error[s]),
      .sram_clk_pad    (sram_clk[s]),
      .sram_addr_pad   (sram_addr[s]),
      .sram_dq_pad     (sram_dq[s]),
      .sram_ce_n_pad   (sram_ce_n[s]),
      .sram_we_n_pad   (sram_we_n[s]));
  end

  // ==========================================================================
  // Ethernet ports
  // ==========================================================================
  msg_word_t    [PORTS-1:0] message_word;
  logic         [PORTS-1:0] message_valid;
  logic         [PORTS-1:0] message_ready;
  msg_word_t    [PORTS-1:0] mgmt_word;
  logic         [PORTS-1:0] mgmt_valid;
  logic         [PORTS-1:0] mgmt_ready;
  msg_word_t    [PORTS-1:0] mgmt_reply_word;
  logic         [PORTS-1:0] mgmt_reply_valid;
  logic         [PORTS-1:0] mgmt_reply_ready;
  logic         [PORTS-1:0] mgmt_reply_drained;
  logic         [PORTS-1:0] mgmt_reply_in_reset;
  msg_word_t    [PORTS-1:0] reply_word;
  logic         [PORTS-1:0] reply_valid;
  logic         [PORTS-1:0] reply_ready;
  logic         [PORTS-1:0] rx_in_reset;
  logic         [PORTS-1:0][6:0]  rx_events;
  logic         [PORTS-1:0][3:0]  tx_events;
  logic         [PORTS-1:0][47:0] mac_address;
  logic         [PORTS-1:0][31:0] ip_address;
  logic                           settings_ready;
  logic                           settings_settled;

  job_word_t    [PORTS-1:0] core_job_word;
  logic         [PORTS-1:0] core_job_valid;
  logic         [PORTS-1:0] core_job_ready;
  job_word_t    [PORTS-1:0] sram_job_word;
  logic         [PORTS-1:0] sram_job_valid;
  logic         [PORTS-1:0] sram_job_ready;
  job_token_t   [PORTS-1:0] sram_token;
  logic         [PORTS-1:0] sram_token_valid;
  logic         [PORTS-1:0] sram_token_ready;
  job_token_t   [PORTS-1:0] core_token;
  logic         [PORTS-1:0] core_token_valid;
  logic         [PORTS-1:0] core_token_ready;
  logic         [PORTS-1:0] job_path_reset;
  logic         [PORTS-1:0] assembler_abort;
  logic         [PORTS-1:0] assembler_idle;
  logic         [PORTS-1:0] late_parity;
  logic [PORTS-1:0][2:0]    late_parity_link;
  logic [PORTS-1:0][31:0]   late_parity_id;
  logic [PORTS-1:0][10:0]   late_parity_offset;
  logic         [PORTS-1:0] assembler_idle_core;
  port_events_t [PORTS-1:0] port_events;
  logic         [PORTS-1:0][4:0] outstanding;

  for (genvar p = 0; p < PORTS; p++) begin : port
    logic mac_tx_rst;
    reset_leaf mac_tx_rst_leaf (.clk(sram_clock), .upstream(sram_rst_copy[11+p]), .rst(mac_tx_rst));
    logic mac_core_rst;
    reset_leaf mac_core_rst_leaf (.clk(core_clock), .upstream(core_rst_copy[6+p]), .rst(mac_core_rst));
    logic engine_rst;
    reset_leaf engine_rst_leaf (.clk(core_clock), .upstream(core_rst_copy[6+p]), .rst(engine_rst));
    logic fifo_core_rst;
    reset_leaf fifo_core_rst_leaf (.clk(core_clock), .upstream(core_rst_copy[6+p]), .rst(fifo_core_rst));
    logic fifo_sram_rst;
    reset_leaf fifo_sram_rst_leaf (.clk(sram_clock), .upstream(sram_rst_copy[11+p]), .rst(fifo_sram_rst));
    logic assembler_rst;
    reset_leaf assembler_rst_leaf (.clk(sram_clock), .upstream(sram_rst_copy[9+p]), .rst(assembler_rst));

    msg_word_t mac_message_word, assembler_word;
    logic      mac_message_valid, mac_message_ready, assembler_valid, assembler_ready;
    gmac #(.PORT(p)) mac (
      .rgmii_rxc        (rgmii_rxc[p]),
      .rgmii_rxd        (rgmii_rxd[p]),
      .rgmii_rx_ctl     (rgmii_rx_ctl[p]),
      .rgmii_txc        (rgmii_txc[p]),
      .rgmii_txd        (rgmii_txd[p]),
      .rgmii_tx_ctl     (rgmii_tx_ctl[p]),
      .phy_mdc          (),
      .phy_mdio         (),
      .phy_reset_n      (),
      .rx_arst          (rx_reset_request[p]),
      .tx_clk           (sram_clock),
      .tx_clk90         (tx_clock_90),
      .tx_rst           (mac_tx_rst),
      .mac_address      (mac_address[p]),
      .ip_address       (ip_address[p]),
      .settings_ready   (settings_settled),
      .core_clk         (core_clock),
      .core_rst         (mac_core_rst),
      .core_ready       (core_ready),
      .core_in_reset    (core_in_reset),
      .sram_in_reset    (sram_in_reset),
      .msg_word         (mac_message_word),
      .msg_valid        (mac_message_valid),
      .msg_ready        (mac_message_ready),
      .reg_clk          (reg_clock),
      .reg_rst          (reg_board_rst),
      .mgmt_word        (mgmt_word[p]),
      .mgmt_valid       (mgmt_valid[p]),
      .mgmt_ready       (mgmt_ready[p]),
      .mgmt_reply_word  (mgmt_reply_word[p]),
      .mgmt_reply_valid (mgmt_reply_valid[p]),
      .mgmt_reply_ready (mgmt_reply_ready[p]),
      .mgmt_reply_drained (mgmt_reply_drained[p]),
      .mgmt_reply_in_reset (mgmt_reply_in_reset[p]),
      .reply_word       (reply_word[p]),
      .reply_valid      (reply_valid[p]),
      .reply_ready      (reply_ready[p]),
      .rx_in_reset      (rx_in_reset[p]),
      .rx_events        (rx_events[p]),
      .tx_events        (tx_events[p]));

    skid_buffer #(.WIDTH($bits(msg_word_t))) message_stage (
      .clk       (core_clock),
      .rst       (mac_core_rst),
      .in_valid  (mac_message_valid),
      .in_data   (mac_message_word),
      .in_ready  (mac_message_ready),
      .out_valid (message_valid[p]),
      .out_data  (message_word[p]),
      .out_ready (message_ready[p]));

    logic [1:0] job_fifo_in_reset;
    logic       job_path_was_in_reset;
    logic       token_fifo_wr_in_reset;
    job_token_t assembler_token;
    logic       assembler_token_valid;
    logic       assembler_token_ready;

    request_engine #(.PORT(p)) engine (
      .clk            (core_clock),
      .rst            (engine_rst),
      .core_ready     (core_ready),
      .msg_word       (message_word[p]),
      .msg_valid      (message_valid[p]),
      .msg_ready      (message_ready[p]),
      .request        (engine_request[p]),
      .request_valid  (engine_request_valid[p]),
      .request_ready  (engine_request_ready[p]),
      .result         (engine_result[p]),
      .result_valid   (engine_result_valid[p]),
      .done_count     (engine_done_count[p]),
      .job_word       (core_job_word[p]),
      .job_valid      (core_job_valid[p]),
      .job_ready      (core_job_ready[p]),
      .token          (core_token[p]),
      .token_valid    (core_token_valid[p]),
      .token_ready    (core_token_ready[p]),
      .job_path_reset (job_path_reset[p]),
      .job_path_down  (|job_fifo_in_reset),
      .outstanding    (outstanding[p]),
      .events         (port_events[p]));

    // Reply jobs and their completion tokens reset as one path. The engine
    // sees the path go down and is told once both FIFOs have reopened, so
    // every job lost in between counts as completed.
    async_fifo #(.WIDTH($bits(job_word_t)), .DEPTH_LOG2(9)) job_fifo (
      .wr_clk      (core_clock),
      .wr_rst      (fifo_core_rst),
      .wr_valid    (core_job_valid[p]),
      .wr_data     (core_job_word[p]),
      .wr_ready    (core_job_ready[p]),
      .wr_level    (),
      .wr_in_reset (job_fifo_in_reset[0]),
      .rd_clk      (sram_clock),
      .rd_rst      (fifo_sram_rst),
      .rd_valid    (sram_job_valid[p]),
      .rd_data     (sram_job_word[p]),
      .rd_ready    (sram_job_ready[p]),
      .rd_level    (),
      .rd_in_reset ());

    async_fifo #(.WIDTH($bits(job_token_t)), .DEPTH_LOG2(5)) token_fifo (
      .wr_clk      (sram_clock),
      .wr_rst      (fifo_sram_rst),
      .wr_valid    (sram_token_valid[p]),
      .wr_data     (sram_token[p]),
      .wr_ready    (sram_token_ready[p]),
      .wr_level    (),
      .wr_in_reset (token_fifo_wr_in_reset),
      .rd_clk      (core_clock),
      .rd_rst      (fifo_core_rst),
      .rd_valid    (core_token_valid[p]),
      .rd_data     (core_token[p]),
      .rd_ready    (core_token_ready[p]),
      .rd_level    (),
      .rd_in_reset (job_fifo_in_reset[1]));

    always_ff @(posedge core_clock or posedge fifo_core_rst)
      if (fifo_core_rst) begin
        job_path_was_in_reset <= 1'b1;
        job_path_reset[p]     <= 1'b0;
      end else begin
        job_path_was_in_reset <= |job_fifo_in_reset;
        job_path_reset[p]     <= job_path_was_in_reset && !(|job_fifo_in_reset);
      end

    sync_bit #(.STAGES(2)) abort_sync (
      .clk(sram_clock), .rst(assembler_rst), .d(core_in_reset), .q(assembler_abort[p]));

    reply_assembler #(.PORT(p)) assembler (
      .clk             (sram_clock),
      .rst             (assembler_rst),
      .abort           (assembler_abort[p]),
      .idle            (assembler_idle[p]),
      .card_id         (CARD_ID),
      .job_word        (sram_job_word[p]),
      .job_valid       (sram_job_valid[p]),
      .job_ready       (sram_job_ready[p]),
      .token           (assembler_token),
      .token_valid     (assembler_token_valid),
      .token_ready     (assembler_token_ready),
      .rd_cmd          (read_command[p]),
      .rd_cmd_valid    (read_command_valid[p]),
      .rd_cmd_ready    (read_command_ready[p]),
      .rd_data         (read_data),
      .rd_parity_error (read_parity_error),
      .rd_data_valid   (read_data_valid[p]),
      .tx_word         (assembler_word),
      .tx_valid        (assembler_valid),
      .tx_ready        (assembler_ready),
      .datagram_sent   (),
      .late_parity        (late_parity[p]),
      .late_parity_link   (late_parity_link[p]),
      .late_parity_id     (late_parity_id[p]),
      .late_parity_offset (late_parity_offset[p]));

    // The token FIFO is placed towards the core side, so the tokens pass a
    // stage on the way. The stage is cleared with the FIFO's write side, or a
    // token of a job lost in a reset would enter the reopened FIFO.
    skid_buffer #(.WIDTH($bits(job_token_t))) token_stage (
      .clk       (sram_clock),
      .rst       (fifo_sram_rst || token_fifo_wr_in_reset),
      .in_valid  (assembler_token_valid),
      .in_data   (assembler_token),
      .in_ready  (assembler_token_ready),
      .out_valid (sram_token_valid[p]),
      .out_data  (sram_token[p]),
      .out_ready (sram_token_ready[p]));

    // A datagram keeps its valid through the stage, because the assembler
    // starts one only when it is whole.
    skid_buffer #(.WIDTH($bits(msg_word_t))) reply_stage (
      .clk       (sram_clock),
      .rst       (mac_tx_rst),
      .in_valid  (assembler_valid),
      .in_data   (assembler_word),
      .in_ready  (assembler_ready),
      .out_valid (reply_valid[p]),
      .out_data  (reply_word[p]),
      .out_ready (reply_ready[p]));

    sync_bit #(.STAGES(2)) idle_sync (
      .clk(core_clock), .rst(fifo_core_rst), .d(assembler_idle[p]), .q(assembler_idle_core[p]));
  end

  // ==========================================================================
  // Core readiness
  // ==========================================================================
  // Latched once per core reset. The assemblers are busy in normal traffic,
  // so their idle flags only gate the end of a reset.
  always_ff @(posedge core_clock or posedge core_rst)
    if (core_rst)         core_ready <= 1'b0;
    else if (!core_ready) core_ready <= (&sweep_done) && (&init_done) && (&assembler_idle_core);

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [LINKS-1:0] insert_accepted;
  logic [9:0]       domain_in_reset;

  assign insert_accepted = insert_valid & insert_ready;
  assign domain_in_reset = {rx_in_reset, sram_in_reset, core_in_reset, link_in_reset};

  // Events and status from every link and port are registered once before
  // the counter bank, which gathers them from all over the die.
  // The age reports must keep exactly this one stage, because aged_ready
  // counts a report held in it but none further upstream.
  link_events_t [LINKS-1:0] link_events_stage;
  port_events_t [PORTS-1:0] port_events_stage;
  logic [LINKS-1:0]         aged_valid_stage;
  logic [LINKS-1:0][9:0]    aged_page_stage;
  logic [LINKS-1:0][31:0]   aged_id_stage;
  logic [LINKS-1:0][14:0]   aged_age_stage;

  always_ff @(posedge core_clock or posedge core_rst)
    if (core_rst) begin
      link_events_stage <= '0;
      port_events_stage <= '0;
      aged_valid_stage  <= '0;
    end else begin
      link_events_stage <= link_events;
      port_events_stage <= port_events;
      aged_valid_stage  <= aged_valid;
    end

  always_ff @(posedge core_clock) begin
    aged_page_stage <= aged_page;
    aged_id_stage   <= aged_id;
    aged_age_stage  <= aged_age;
  end

  // MDIO pads, driven only while the master sends
  logic [PORTS-1:0] mdio_out;
  logic [PORTS-1:0] mdio_enable;

  for (genvar p = 0; p < PORTS; p++) begin : mdio_pad
    assign phy_mdio[p] = mdio_enable[p] ? mdio_out[p] : 1'bz;
  end

  // The transmit events pass a stage, because the register block's step
  // counters sit far from the MACs. The stage has no reset, because its
  // events leave with closes that the journal has already queued, and an
  // SRAM-domain reset must not lose the count of a frame that left whole.
  logic [PORTS-1:0][3:0] tx_events_stage;

  always_ff @(posedge sram_clock)
    tx_events_stage <= tx_events;

  // ==========================================================================
  // Configuration flash
  // ==========================================================================
  logic                       flash_access_start;
  logic                       flash_access_write;
  logic [7:0]                 flash_access_address;
  logic [31:0]                flash_access_data;
  logic                       flash_access_done;
  logic                       flash_access_refused;
  logic [31:0]                flash_read_data;
  logic                       bus_access;
  flash_pkg::flash_settings_t current_settings;
  flash_pkg::flash_settings_t default_settings;
  flash_pkg::flash_settings_t loaded_settings;
  logic                       settings_load;
  logic                       spi_sck;
  logic                       reload_pulse;

  flash_unit flash (
    .clk                 (reg_clock),
    .rst                 (reg_rst),
    .access_start        (flash_access_start),
    .access_write        (flash_access_write),
    .access_address      (flash_access_address),
    .access_data         (flash_access_data),
    .access_done         (flash_access_done),
    .access_refused      (flash_access_refused),
    .access_read_data    (flash_read_data),
    .bus_access          (bus_access),
    .current_settings    (current_settings),
    .default_settings    (default_settings),
    .loaded_settings     (loaded_settings),
    .settings_load       (settings_load),
    .settings_ready      (settings_ready),
    .settings_from_flash (),
    .geo_address_n       (geo_address_n),
    .geo_parity_n        (geo_parity_n),
    .spi_sck             (spi_sck),
    .spi_cs_n            (flash_cs_n),
    .spi_mosi            (flash_mosi),
    .spi_miso            (flash_miso),
    .reload_pulse        (reload_pulse));

  // SCK leaves on the dedicated MCLK pin, which only USRMCLK reaches after
  // configuration.
  USRMCLK flash_clock (.USRMCLKI(spi_sck), .USRMCLKTS(1'b0));

  assign flash_wp_n     = 1'b1;
  assign flash_hold_n   = 1'b1;
  assign flash_reload_n = reload_pulse ? 1'b0 : 1'bz;

  // The MACs carry their addresses to the receive and transmit sides in two
  // separate bridges, so ready is passed on 64 cycles after the load, when
  // both have delivered the loaded addresses. No ARP, ICMP or management
  // reply then leaves with an old address.
  logic [6:0] settle_count;

  always_ff @(posedge reg_clock or posedge reg_rst)
    if (reg_rst)               settle_count <= '0;
    else if (!settings_ready)  settle_count <= '0;
    else if (!settle_count[6]) settle_count <= settle_count + 1'b1;

  assign settings_settled = settle_count[6];

  // late parity reports, one SRAM-clock stage as for the transmit events
  logic [PORTS-1:0]        late_parity_stage;
  logic [PORTS-1:0][2:0]   late_parity_link_stage;
  logic [PORTS-1:0][31:0]  late_parity_id_stage;
  logic [PORTS-1:0][10:0]  late_parity_offset_stage;

  always_ff @(posedge sram_clock or posedge sram_rst)
    if (sram_rst) late_parity_stage <= '0;
    else          late_parity_stage <= late_parity;

  always_ff @(posedge sram_clock) begin
    late_parity_link_stage   <= late_parity_link;
    late_parity_id_stage     <= late_parity_id;
    late_parity_offset_stage <= late_parity_offset;
  end

  reg_block registers (
    .reg_clk            (reg_clock),
    .reg_rst            (reg_rst),
    .reg_board_rst      (reg_board_rst),
    .mgmt_word          (mgmt_word),
    .mgmt_valid         (mgmt_valid),
    .mgmt_ready         (mgmt_ready),
    .mgmt_reply_word    (mgmt_reply_word),
    .mgmt_reply_valid   (mgmt_reply_valid),
    .mgmt_reply_ready   (mgmt_reply_ready),
    .mgmt_reply_drained   (mgmt_reply_drained),
    .mgmt_reply_in_reset (mgmt_reply_in_reset),
    .reset_request      (reset_request),
    .domain_in_reset    (domain_in_reset),
    .pll_locked         ({pll_1_lock, pll_0_lock}),
    .mac_address        (mac_address),
    .ip_address         (ip_address),
    .flash_access_start (flash_access_start),
    .flash_access_write (flash_access_write),
    .flash_access_address (flash_access_address),
    .flash_access_data  (flash_access_data),
    .flash_access_done  (flash_access_done),
    .flash_access_refused (flash_access_refused),
    .flash_read_data    (flash_read_data),
    .bus_access         (bus_access),
    .current_settings   (current_settings),
    .default_settings   (default_settings),
    .loaded_settings    (loaded_settings),
    .settings_load      (settings_load),
    .settings_ready     (settings_settled),
    .core_clk           (core_clock),
    .core_rst           (core_rst),
    .test_enable        (test_enable),
    .test_length        (test_length),
    .age_out_limit      (age_out_limit),
    .orphan_release     (orphan_release),
    .link_events        (link_events_stage),
    .link_clock_present (clock_present),
    .link_locked        (locked),
    .link_xoff          (xoff),
    .link_in_reset      (link_in_reset),
    .link_training      (training),
    .free_level         (free_level),
    .held_pages         (held_pages),
    .collisions_used    (collisions_used),
    .lane_delays        (lane_delays),
    .aged_valid         (aged_valid_stage),
    .aged_page          (aged_page_stage),
    .aged_id            (aged_id_stage),
    .aged_age           (aged_age_stage),
    .aged_held          (aged_held),
    .aged_ready         (aged_ready),
    .insert             (insert),
    .insert_accepted    (insert_accepted),
    .port_events        (port_events_stage),
    .outstanding        (outstanding),
    .sram_clk           (sram_clock),
    .tx_events          (tx_events_stage),
    .window_read        (window_read),
    .window_address     (window_address),
    .window_done        (window_done),
    .window_word        (window_word),
    .window_parity_error (window_parity_error),
    .late_parity        (late_parity_stage),
    .late_parity_link   (late_parity_link_stage),
    .late_parity_id     (late_parity_id_stage),
    .late_parity_offset (late_parity_offset_stage),
    .rx_clk             (rgmii_rxc),
    .rx_events          (rx_events),
    .phy_reset_n        (phy_reset_n),
    .phy_mdc            (phy_mdc),
    .phy_mdio_out       (mdio_out),
    .phy_mdio_enable    (mdio_enable),
    .phy_mdio_in        (phy_mdio));

endmodule
