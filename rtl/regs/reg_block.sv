// ============================================================================
// reg_block.sv : register bus, management server and counter banks
// ============================================================================
module reg_block #(
  parameter logic [31:0] VERSION = 32'h0001_0000
) (
  // register bus domain
  input  logic                             reg_clk,
  input  logic                             reg_rst,          // board reset or RESET_CONTROL bit 10
  input  logic                             reg_board_rst,    // board reset only

  // management messages and replies, index = Ethernet port, register domain
  input  rob_pkg::msg_word_t [1:0]         mgmt_word,
  input  logic [1:0]                       mgmt_valid,
  output logic [1:0]                       mgmt_ready,
  output rob_pkg::msg_word_t [1:0]         mgmt_reply_word,
  output logic [1:0]                       mgmt_reply_valid,
  input  logic [1:0]                       mgmt_reply_ready,
  input  logic [1:0]                       mgmt_reply_drained,
  input  logic [1:0]                       mgmt_reply_in_reset,

  // domain resets, bits 5:0 link, 6 core, 7 SRAM, 8 RX 0, 9 RX 1, 10 register
  output logic [10:0]                      reset_request,    // register domain levels
  input  logic [9:0]                       domain_in_reset,  // any domain, synchronized here
  input  logic [1:0]                       pll_locked,       // asynchronous

  // port addresses, register domain, quasi-static
  output logic [1:0][47:0]                 mac_address,
  output logic [1:0][31:0]                 ip_address,

  // flash unit window and kept settings, register domain
  output logic                             flash_access_start,
  output logic                             flash_access_write,
  output logic [7:0]                       flash_access_address,
  output logic [31:0]                      flash_access_data,
  input  logic                             flash_access_done,
  input  logic                             flash_access_refused,
  input  logic [31:0]                      flash_read_data,
  output logic                             bus_access,
  output flash_pkg::flash_settings_t       current_settings,
  output flash_pkg::flash_settings_t       default_settings,
  input  flash_pkg::flash_settings_t       loaded_settings,
  input  logic                             settings_load,
  input  logic                             settings_ready,

  // core domain configuration and release
  input  logic                             core_clk,
  input  logic                             core_rst,
  output logic [5:0]                       test_enable,
  output logic [11:0]                      test_length,
  output logic [31:0]                      age_out_limit,    // microseconds, 0 disables
  output logic [5:0]                       orphan_release,   // pulses, per link

  // core domain link events and status, index = link
  input  rob_pkg::link_events_t [5:0]      link_events,      // receiver and input handler merged
  input  logic [5:0]                       link_clock_present,
  input  logic [5:0]                       link_locked,
  input  logic [5:0]                       link_xoff,
  input  logic [5:0]                       link_in_reset,
  input  logic [5:0]                       link_training,
  input  logic [5:0][10:0]                 free_level,
  input  logic [5:0][10:0]                 held_pages,
  input  logic [5:0][9:0]                  collisions_used,
  input  logic [5:0][31:0]                 lane_delays,
  input  logic [5:0]                       aged_valid,       // age-out reports, per link
  input  logic [5:0][9:0]                  aged_page,
  input  logic [5:0][31:0]                 aged_id,
  input  logic [5:0][14:0]                 aged_age,         // microseconds
  input  logic [5:0][10:0]                 aged_held,
  output logic [5:0]                       aged_ready,       // a report can be taken

  // core domain directory inserts, for the error log
  input  rob_pkg::dir_insert_t [5:0]       insert,
  input  logic [5:0]                       insert_accepted,  // insert_valid and insert_ready

  // core domain port events and status, index = Ethernet port
  input  rob_pkg::port_events_t [1:0]      port_events,
  input  logic [1:0][4:0]                  outstanding,

  // SRAM domain MAC transmit events and window reads, index = SRAM
  input  logic                             sram_clk,
  input  logic [1:0][3:0]                  tx_events,
  output logic [2:0]                       window_read,
  output logic [19:0]                      window_address,
  input  logic [2:0]                       window_done,
  input  logic [2:0][35:0]                 window_word,
  input  logic [2:0]                       window_parity_error,

  // SRAM domain late parity reports of the reply assemblers, index = port
  input  logic [1:0]                       late_parity,
  input  logic [1:0][2:0]                  late_parity_link,
  input  logic [1:0][31:0]                 late_parity_id,
  input  logic [1:0][10:0]                 late_parity_offset,

  // RX domain MAC receive events
  input  logic [1:0]                       rx_clk,
  input  logic [1:0][6:0]                  rx_events,

  // PHY reset and management, register domain, index = Ethernet port
  output logic [1:0]                       phy_reset_n,
  output logic [1:0]                       phy_mdc,
  output logic [1:0]                       phy_mdio_out,
  output logic [1:0]                       phy_mdio_enable,
  input  logic [1:0]                       phy_mdio_in       // asynchronous
);
  import rob_pkg::*;

  localparam logic [31:0] CARD_ID_VALUE    = 32'h524F_4236;
  localparam int          RESET_HOLD       = 64;
  // Register cycles between empty management-reply FIFOs and bit 7, longer
  // than the transmitter can still be sending a reply that has left its
  // FIFO (registers specification, RESET_CONTROL)
  localparam int          REPLY_TAIL_WAIT  = 64;
  localparam int          LINK_COUNTERS    = 15;
  localparam int          PORT_COUNTERS    = 7;
  localparam int          CORE_COUNTERS    = LINKS*LINK_COUNTERS + PORTS*PORT_COUNTERS;
  localparam int          TX_BASE          = CORE_COUNTERS;
  localparam int          RX_BASE          = TX_BASE + PORTS*4;
  localparam int          RX_COUNTERS      = 7;
  localparam int          MAC_COUNTERS     = PORTS*4 + PORTS*RX_COUNTERS;
  localparam int          CORE_STATUS      = LINKS*5 + PORTS;
  localparam int          LINK_STATUS_BASE = CORE_COUNTERS + MAC_COUNTERS;
  localparam int          PORT_STATUS_BASE = LINK_STATUS_BASE + LINKS*5;
  localparam int          PHY_RESET_CYCLES = 500_000;

  localparam logic [1:0][15:0] MAC_HIGH_DEFAULT = {16'h0200, 16'h0200};
  localparam logic [1:0][31:0] MAC_LOW_DEFAULT  = {32'h0000_0011, 32'h0000_0010};
  localparam logic [1:0][31:0] IP_DEFAULT       = {32'h0A00_000B, 32'h0A00_000A};
  localparam logic [31:0]      AGE_DEFAULT      = 32'h0;

  // ==========================================================================
  // Management server
  // ==========================================================================
  logic        access_start;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        access_done;
  logic        access_refused;
  logic [31:0] access_read_data;
  logic        server_hold;
  logic        server_idle;
  logic [1:0]  server_reply_valid;
  logic        reply_hold;

  mgmt_server server (
    .clk              (reg_clk),
    .rst              (reg_rst),
    .hold             (server_hold),
    .idle             (server_idle),
    .mgmt_word        (mgmt_word),
    .mgmt_valid       (mgmt_valid),
    .mgmt_ready       (mgmt_ready),
    .mgmt_reply_word  (mgmt_reply_word),
    .mgmt_reply_valid (server_reply_valid),
    .mgmt_reply_ready (mgmt_reply_ready & ~{2{reply_hold}}),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_refused   (access_refused),
    .access_read_data (access_read_data)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================
  // The bank index is built in two registered steps, a base looked up from
  // the unit and the offset range, then the sum with the offset, so the
  // decode drives no carry chain.
  function automatic logic [7:0][7:0] unit_bases(int first, int step);
    for (int u = 0; u < 8; u++) unit_bases[u] = 8'(first + u * step);
  endfunction

  localparam logic [7:0][7:0] LINK_STATUS_FIRST = unit_bases(LINK_STATUS_BASE, 5);
  localparam logic [7:0][7:0] LINK_COUNTER_BASE = unit_bases(-1, LINK_COUNTERS);
  localparam logic [7:0][7:0] LINK_STATUS_REST  = unit_bases(LINK_STATUS_BASE - 15, 5);
  localparam logic [7:0][7:0] PORT_STATUS_FIRST = unit_bases(PORT_STATUS_BASE, 1);
  localparam logic [7:0][7:0] PORT_COUNTER_BASE = unit_bases(LINKS*LINK_COUNTERS - 1, PORT_COUNTERS);
  localparam logic [7:0][7:0] RX_FIRST_BASE     = unit_bases(RX_BASE - 8, RX_COUNTERS);
  localparam logic [7:0][7:0] TX_FIRST_BASE     = unit_bases(TX_BASE - 12, 4);
  localparam logic [7:0][7:0] RX_REST_BASE      = unit_bases(RX_BASE - 10, RX_COUNTERS);
  localparam logic [7:0][7:0] RX_LAST_BASE      = unit_bases(RX_BASE - 12, RX_COUNTERS);
  localparam logic [7:0][7:0] TX_REST_BASE      = unit_bases(TX_BASE - 14, 4);

  typedef enum logic [1:0] {TARGET_LOCAL, TARGET_CORE, TARGET_FLASH, TARGET_NONE} target_e;

  target_e    target;
  logic [7:0] bank_base;
  logic [2:0] unit;
  logic [4:0] offset;

  assign unit   = access_address[7:5];
  assign offset = access_address[4:0];

  always_comb begin
    target    = TARGET_NONE;
    bank_base = '0;
    case (access_address[15:8])
      8'h00:
        if (access_address[7:4] == 4'h4 || access_address[7:6] == 2'b10) target = TARGET_FLASH;
        else                                                             target = TARGET_LOCAL;

      8'h01:
        if (unit < 3'(LINKS)) begin
          target = TARGET_CORE;
          if (offset == 5'h00)       bank_base = LINK_STATUS_FIRST[unit];
          else if (offset <= 5'h0F)  bank_base = LINK_COUNTER_BASE[unit];
          else if (offset <= 5'h13)  bank_base = LINK_STATUS_REST[unit];
          else                       target    = TARGET_NONE;
        end

      8'h02:
        if (unit < 3'(PORTS)) begin
          target = TARGET_CORE;
          case (offset)
            5'h00:                                    bank_base = PORT_STATUS_FIRST[unit];
            5'h01, 5'h02, 5'h03, 5'h04, 5'h05, 5'h06,
            5'h07:                                    bank_base = PORT_COUNTER_BASE[unit];
            5'h08, 5'h09, 5'h0A, 5'h0B:               bank_base = RX_FIRST_BASE[unit];
            5'h0C, 5'h0D:                             bank_base = TX_FIRST_BASE[unit];
            5'h0E, 5'h0F:                             bank_base = RX_REST_BASE[unit];
            5'h10, 5'h11:                             bank_base = TX_REST_BASE[unit];
            5'h12:                                    bank_base = RX_LAST_BASE[unit];
            default:                                  target    = TARGET_NONE;
          endcase
        end

      default: ;
    endcase
  end

  // ==========================================================================
  // Global registers
  // ==========================================================================
  logic [5:0]        test_enable_reg;
  logic [11:0]       test_length_reg;
  logic [31:0]       age_limit_reg;
  logic [5:0]        orphan_toggle;
  logic [10:0]       reset_pending;
  logic [10:0]       reset_mask;
  logic              register_reset_armed;
  logic              register_reset_start;
  logic              sram_reset_armed;
  logic              sram_reset_start;
  logic              reply_wait;
  logic [1:0]        reply_closed;
  logic              replies_drained;
  logic [6:0]        tail_timer;
  logic [10:0]       reset_bits;
  logic [6:0]        reset_timer;
  logic [9:0]        in_reset_sync;
  logic [1:0]        locked_sync;
  logic [1:0]        phy_control;
  logic [31:0]       local_read;
  logic              local_valid;

  typedef struct packed {
    logic [3:0]  code;
    logic [2:0]  link;
    logic [7:0]  repeats;
    logic [31:0] id;
    logic [31:0] last_id;
    logic [9:0]  page;
    logic [14:0] age;
  } log_entry_t;

  logic              log_pop;
  log_entry_t        log_entry;
  logic              log_entry_valid;
  logic [9:0]        log_level;
  logic [31:0]       log_id_reg;
  logic [31:0]       log_last_id_reg;
  logic [14:0]       log_age_reg;
  logic [31:0]       log_lost;
  logic [31:0]       log_lost_total;

  logic              mdio_busy;
  logic              mdio_no_response;
  logic [15:0]       mdio_read_data;

  logic [21:0]       window_address_reg;
  logic [31:0]       window_data_reg;
  logic [3:0]        window_parity_reg;
  logic              window_parity_error_reg;
  logic              window_complete;

  logic [1:0][15:0]  mac_high;
  logic [1:0][31:0]  mac_low;
  logic [1:0][31:0]  ip_reg;

  for (genvar d = 0; d < 10; d++) begin : g_in_reset
    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) in_reset_sync_bit (
      .clk(reg_clk), .rst(reg_rst), .d(domain_in_reset[d]), .q(in_reset_sync[d]));
  end

  for (genvar k = 0; k < 2; k++) begin : g_lock
    sync_bit #(.STAGES(2)) lock_sync_bit (
      .clk(reg_clk), .rst(reg_rst), .d(pll_locked[k]), .q(locked_sync[k]));
  end

  always_comb begin
    local_valid = 1'b1;
    local_read  = 32'h0;
    case (access_address[7:0])
      8'h00: local_read = CARD_ID_VALUE;
      8'h01: local_read = VERSION;
      8'h02: local_read = 32'h0;
      8'h03: local_read = {6'h0, in_reset_sync, 14'h0, locked_sync};
      8'h04: local_read = {4'h0, test_length_reg, 10'h0, test_enable_reg};
      8'h05: local_read = age_limit_reg;
      8'h06: local_read = {22'h0, log_level};
      8'h07: local_read = log_entry_valid ? {log_entry.code, 1'b0, log_entry.link, log_entry.repeats,
                                             6'h0, log_entry.page} : 32'h0;
      8'h08: local_read = 32'h0;
      8'h09: local_read = log_id_reg;
      8'h0A: local_read = {17'h0, log_age_reg};
      8'h0B: local_read = log_lost_total;
      8'h0C: local_read = {30'h0, phy_control};
      8'h0D: local_read = 32'h0;
      8'h0E: local_read = {mdio_busy, mdio_no_response, 14'h0, mdio_read_data};
      8'h0F: local_read = log_last_id_reg;
      8'h10: local_read = {16'h0, mac_high[0]};
      8'h11: local_read = mac_low[0];
      8'h12: local_read = ip_reg[0];
      8'h14: local_read = {16'h0, mac_high[1]};
      8'h15: local_read = mac_low[1];
      8'h16: local_read = ip_reg[1];
      8'h18: local_read = {10'h0, window_address_reg};
      8'h19: local_read = window_data_reg;
      8'h1A: local_read = {window_complete, 26'h0, window_parity_error_reg, window_parity_reg};
      default: local_valid = 1'b0;
    endcase
  end

  logic local_access;
  logic local_write;
  assign local_access = access_start && target == TARGET_LOCAL;
  assign local_write  = local_access && access_write && local_valid;
  assign log_pop      = local_access && !access_write && access_address[7:0] == 8'h07
                        && log_entry_valid;

  always_ff @(posedge reg_clk or posedge reg_rst)
    if (reg_rst) begin
      test_enable_reg <= '0;
      test_length_reg <= 12'd256;
      orphan_toggle   <= '0;
      phy_control     <= '0;
    end else if (local_write)
      case (access_address[7:0])
        8'h04: begin
          test_enable_reg <= access_data[5:0];
          test_length_reg <= access_data[27:16];
        end
        8'h08: orphan_toggle <= orphan_toggle ^ access_data[5:0];
        8'h0C: phy_control   <= access_data[1:0];
        default: ;
      endcase

  // Kept settings. The MACs take the board reset on their register side, so
  // their address bridges keep running through a register-domain reset. The
  // addresses and the age limit therefore hold through that reset and change
  // only when the flash unit hands over the settings it has loaded.
  always_ff @(posedge reg_clk or posedge reg_board_rst)
    if (reg_board_rst) begin
      mac_high      <= MAC_HIGH_DEFAULT;
      mac_low       <= MAC_LOW_DEFAULT;
      ip_reg        <= IP_DEFAULT;
      age_limit_reg <= AGE_DEFAULT;
    end else if (settings_load) begin
      for (int p = 0; p < 2; p++) begin
        {mac_high[p], mac_low[p]} <= loaded_settings.mac[p];
        ip_reg[p]                 <= loaded_settings.ip[p];
      end
      age_limit_reg <= loaded_settings.age_limit;
    end else if (local_write)
      case (access_address[7:0])
        8'h05: age_limit_reg <= access_data;
        8'h10: mac_high[0]   <= access_data[15:0];
        8'h11: mac_low[0]    <= access_data;
        8'h12: ip_reg[0]     <= access_data;
        8'h14: mac_high[1]   <= access_data[15:0];
        8'h15: mac_low[1]    <= access_data;
        8'h16: ip_reg[1]     <= access_data;
        default: ;
      endcase

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      current_settings.mac[p] = {mac_high[p], mac_low[p]};
      current_settings.ip[p]  = ip_reg[p];
      default_settings.mac[p] = {MAC_HIGH_DEFAULT[p], MAC_LOW_DEFAULT[p]};
      default_settings.ip[p]  = IP_DEFAULT[p];
    end
    current_settings.age_limit = age_limit_reg;
    default_settings.age_limit = AGE_DEFAULT;
  end

  // Reset requests share one hold timer. A write restarts it, so a domain
  // written twice in a row stays requested until the last write has aged.
  // Only the board reset clears the timer, so a register-domain reset cuts
  // no request short. Bit 10 waits until the server has handed the reply of
  // its message to the MAC, and the server then takes no new message until
  // the register domain has left its reset.
  logic reset_write;

  assign reset_write          = local_write && access_address[7:0] == 8'h02;
  assign register_reset_start = register_reset_armed && server_idle;
  assign server_hold          = register_reset_armed || reset_mask[10] || !settings_ready;

  // An SRAM-domain reset empties the management-reply FIFOs of both ports
  // and clears their transmitters. Bit 7 therefore waits until both FIFOs
  // read empty and then for REPLY_TAIL_WAIT cycles more, in which the
  // transmitters send the words they have already taken. No reply enters a
  // FIFO while bit 7 is armed, and the reply of its own message is held
  // until both FIFOs have closed, so it waits in its FIFO and leaves once
  // the SRAM domain is back.
  assign replies_drained  = &(mgmt_reply_drained | mgmt_reply_in_reset);
  assign sram_reset_start = sram_reset_armed && tail_timer == 7'(REPLY_TAIL_WAIT);
  assign reply_hold       = sram_reset_armed || reply_wait;
  assign mgmt_reply_valid = server_reply_valid & ~{2{reply_hold}};

  always_comb begin
    reset_bits = '0;
    if (register_reset_start)                  reset_bits[10]  = 1'b1;
    if (reset_write)                           reset_bits[9:0] = access_data[9:0] & ~10'h080;
    if (sram_reset_start)                      reset_bits[7]   = 1'b1;
  end

  always_ff @(posedge reg_clk or posedge reg_board_rst)
    if (reg_board_rst) begin
      reset_timer          <= '0;
      reset_mask           <= '0;
      reset_pending        <= '0;
      register_reset_armed <= 1'b0;
      sram_reset_armed     <= 1'b0;
      reply_wait           <= 1'b0;
      reply_closed         <= '0;
      tail_timer           <= '0;
    end else begin
      if (register_reset_start)                register_reset_armed <= 1'b0;
      else if (reset_write && access_data[10]) register_reset_armed <= 1'b1;

      if (sram_reset_start)                    sram_reset_armed <= 1'b0;
      else if (reset_write && access_data[7])  sram_reset_armed <= 1'b1;

      if (!sram_reset_armed || !replies_drained || sram_reset_start) tail_timer <= '0;
      else                                                          tail_timer <= tail_timer + 1'b1;

      if (sram_reset_start) begin
        reply_wait   <= 1'b1;
        reply_closed <= '0;
      end else if (reply_wait) begin
        reply_closed <= reply_closed | mgmt_reply_in_reset;
        if (&reply_closed) reply_wait <= 1'b0;
      end

      if (reset_bits != 0) begin
        reset_timer <= 7'(RESET_HOLD);
        reset_mask  <= reset_mask | reset_bits;
      end else if (reset_timer != 0) begin
        reset_timer <= reset_timer - 1'b1;
      end else begin
        reset_mask <= '0;
      end
      reset_pending <= reset_timer != 0 ? reset_mask : '0;
    end

  assign reset_request = reset_pending;

  always_comb
    for (int p = 0; p < 2; p++) begin
      mac_address[p] = {mac_high[p], mac_low[p]};
      ip_address[p]  = ip_reg[p];
    end

  // ==========================================================================
  // PHY reset and MDIO
  // ==========================================================================
  logic [18:0] phy_hold;
  logic        phy_released;

  // board reset only, so RESET_CONTROL bit 10 does not pulse the PHY resets
  always_ff @(posedge reg_clk or posedge reg_board_rst)
    if (reg_board_rst) begin
      phy_hold     <= '0;
      phy_released <= 1'b0;
      phy_reset_n  <= '0;
    end else begin
      if (!phy_released) begin
        phy_hold <= phy_hold + 1'b1;
        if (phy_hold == 19'(PHY_RESET_CYCLES - 1)) phy_released <= 1'b1;
      end
      phy_reset_n <= {2{phy_released}} & ~phy_control;
    end

  mdio_master mdio (
    .clk              (reg_clk),
    .rst              (reg_rst),
    .pin_rst          (reg_board_rst),
    .start            (local_write && access_address[7:0] == 8'h0D),
    .port             (access_data[29]),
    .read             (access_data[28]),
    .phy_address      (access_data[25:21]),
    .register_address (access_data[20:16]),
    .write_data       (access_data[15:0]),
    .busy             (mdio_busy),
    .no_response      (mdio_no_response),
    .read_data        (mdio_read_data),
    .mdc              (phy_mdc),
    .mdio_out         (phy_mdio_out),
    .mdio_enable      (phy_mdio_enable),
    .mdio_in          (phy_mdio_in));

  // ==========================================================================
  // SRAM window
  // ==========================================================================
  // An address write that arrives while a read is in flight waits for it, and
  // only the read of the last address written sets the done bit.
  logic        window_pending;
  logic        window_busy;
  logic        window_request;
  logic        window_answer;
  logic        window_timeout;
  logic [37:0] window_response;

  assign window_request = window_pending && !window_busy;

  always_ff @(posedge reg_clk or posedge reg_rst)
    if (reg_rst) begin
      window_address_reg <= '0;
      window_pending     <= 1'b0;
      window_busy        <= 1'b0;
      window_complete    <= 1'b0;
    end else begin
      if (window_request) begin
        window_pending <= 1'b0;
        window_busy    <= 1'b1;
      end
      if (window_answer || window_timeout) window_busy <= 1'b0;
      if (window_answer && window_response[37] && !window_pending) window_complete <= 1'b1;

      if (local_write && access_address[7:0] == 8'h18) begin
        window_address_reg <= access_data[21:0];
        window_pending     <= 1'b1;
        window_complete    <= 1'b0;
      end
    end

  always_ff @(posedge reg_clk)
    if (window_answer && window_response[37] && !window_pending) begin
      window_parity_error_reg <= window_response[36];
      window_parity_reg       <= window_response[35:32];
      window_data_reg         <= window_response[31:0];
    end

  // SRAM domain side, which answers every request, also one that the
  // controller drops in an SRAM-domain reset, so the handshake never stalls
  localparam int WINDOW_LIMIT = 1024;

  logic        window_rst;
  logic        window_start;
  logic [21:0] window_target;
  logic        window_serving;
  logic [1:0]  window_sram;
  logic [9:0]  window_timer;
  logic        window_finished;
  logic [37:0] window_result;
  logic        window_done_any;
  logic [36:0] window_word_any;

  reset_sync window_reset (.clk(sram_clk), .arst(reg_rst), .rst(window_rst));

  handshake_bridge #(.REQUEST_WIDTH(22), .RESPONSE_WIDTH(38), .TIMEOUT_CYCLES(2048)) window_bridge (
    .src_clk            (reg_clk),
    .src_rst            (reg_rst),
    .src_request        (window_request),
    .src_request_data   (window_address_reg),
    .src_busy           (),
    .src_response_valid (window_answer),
    .src_response_data  (window_response),
    .src_timeout        (window_timeout),
    .dst_clk            (sram_clk),
    .dst_rst            (window_rst),
    .dst_request_valid  (window_start),
    .dst_request_data   (window_target),
    .dst_response_valid (window_finished),
    .dst_response_data  (window_result)
  );

  always_ff @(posedge sram_clk or posedge window_rst)
    if (window_rst) begin
      window_read     <= '0;
      window_serving  <= 1'b0;
      window_timer    <= '0;
      window_finished <= 1'b0;
      window_done_any <= 1'b0;
    end else begin
      window_read     <= '0;
      window_finished <= 1'b0;
      window_done_any <= window_serving && window_done[window_sram];
      if (window_start) begin
        window_serving <= 1'b1;
        window_timer   <= '0;
        if (window_target[21:20] != 2'd3) window_read[window_target[21:20]] <= 1'b1;
      end else if (window_serving) begin
        window_timer <= window_timer + 1'b1;
        if (window_done_any || window_sram == 2'd3 || window_timer == 10'(WINDOW_LIMIT - 1)) begin
          window_serving  <= 1'b0;
          window_finished <= 1'b1;
        end
      end
    end

  always_ff @(posedge sram_clk) begin
    if (window_start) begin
      window_sram    <= window_target[21:20];
      window_address <= window_target[19:0];
    end
    window_word_any <= {window_parity_error[window_sram], window_word[window_sram]};
    window_result   <= {window_done_any, window_word_any};
  end

  // ==========================================================================
  // Core domain configuration
  // ==========================================================================
  logic [49:0] core_config;

  config_bridge #(.WIDTH(50), .RESET_VALUE({6'h0, 12'd256, 32'h0})) core_config_bridge (
    .src_clk   (reg_clk),
    .src_rst   (reg_rst),
    .src_value ({test_enable_reg, test_length_reg, age_limit_reg}),
    .dst_clk   (core_clk),
    .dst_rst   (core_rst),
    .dst_value (core_config)
  );

  assign {test_enable, test_length, age_out_limit} = core_config;

  // one toggle per link, so a release is never merged with a neighbour's
  logic [5:0] orphan_at_core;
  logic [5:0] orphan_seen;
  logic       reg_rst_at_core;
  logic [1:0] orphan_settle;

  for (genvar n = 0; n < LINKS; n++) begin : g_orphan
    sync_bit #(.STAGES(2)) orphan_sync (
      .clk(core_clk), .rst(core_rst), .d(orphan_toggle[n]), .q(orphan_at_core[n]));
  end

  reset_sync orphan_guard (.clk(core_clk), .arst(reg_rst), .rst(reg_rst_at_core));

  // A reset of either side moves the toggles without a write, so the core
  // side takes their level as the new baseline until the synchronizers have
  // settled, and no orphan is released by a reset.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      orphan_seen    <= '0;
      orphan_release <= '0;
      orphan_settle  <= 2'd3;
    end else begin
      orphan_seen    <= orphan_at_core;
      orphan_release <= orphan_settle == 0 ? orphan_at_core ^ orphan_seen : '0;
      if (reg_rst_at_core)         orphan_settle <= 2'd3;
      else if (orphan_settle != 0) orphan_settle <= orphan_settle - 1'b1;
    end

  // ==========================================================================
  // Counter bank
  // ==========================================================================
  // The MAC counters step 8-bit Gray counts in their own domains, which the
  // core bank reads as step counts of its own.
  logic [CORE_COUNTERS-1:0]       core_events;
  logic [CORE_STATUS-1:0][31:0]   core_status;
  logic [MAC_COUNTERS-1:0][7:0]   mac_steps;
  logic                           log_rst;
  logic                           sram_count_rst;
  logic [1:0]                     rx_count_rst;
  logic                           decode_start;
  logic [7:0]                     decode_base;
  logic [4:0]                     decode_offset;
  logic                           bank_start;
  logic [7:0]                     bank_request;
  logic                           bank_done;
  logic [31:0]                    bank_data;

  reset_sync sram_count_reset (.clk(sram_clk), .arst(reg_rst), .rst(sram_count_rst));

  for (genvar k = 0; k < PORTS*4; k++) begin : g_tx_steps
    gray_count_sync #(.WIDTH(8)) tx_step (
      .src_clk(sram_clk), .src_rst(sram_count_rst), .src_increment(tx_events[k/4][k%4]),
      .dst_clk(core_clk), .dst_rst(log_rst), .dst_count(mac_steps[k]));
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_rx
    reset_sync rx_count_reset (.clk(rx_clk[p]), .arst(reg_rst), .rst(rx_count_rst[p]));

    for (genvar k = 0; k < RX_COUNTERS; k++) begin : g_rx_steps
      gray_count_sync #(.WIDTH(8)) rx_step (
        .src_clk(rx_clk[p]), .src_rst(rx_count_rst[p]), .src_increment(rx_events[p][k]),
        .dst_clk(core_clk), .dst_rst(log_rst), .dst_count(mac_steps[PORTS*4 + RX_COUNTERS*p + k]));
    end
  end

  always_comb begin
    for (int n = 0; n < LINKS; n++) begin
      for (int e = 0; e < LINK_COUNTERS; e++)
        core_events[n*LINK_COUNTERS + e] = link_events[n][LINK_COUNTERS-1-e];
      core_status[n*5 + 0] = {5'h0, free_level[n], 11'h0, link_training[n], link_in_reset[n],
                              link_xoff[n], link_locked[n], link_clock_present[n]};
      core_status[n*5 + 1] = {21'h0, held_pages[n]};
      core_status[n*5 + 2] = {22'h0, collisions_used[n]};
      core_status[n*5 + 3] = lane_delays[n];
      core_status[n*5 + 4] = {21'h0, aged_held[n]};
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < PORT_COUNTERS; e++)
        core_events[LINKS*LINK_COUNTERS + p*PORT_COUNTERS + e] = port_events[p][PORT_COUNTERS-1-e];
      core_status[LINKS*5 + p] = {27'h0, outstanding[p]};
    end
  end

  // bank request, two cycles after the access
  always_ff @(posedge reg_clk or posedge reg_rst)
    if (reg_rst) begin
      decode_start <= 1'b0;
      bank_start   <= 1'b0;
    end else begin
      decode_start <= access_start && !access_write && target == TARGET_CORE;
      bank_start   <= decode_start;
    end

  always_ff @(posedge reg_clk) begin
    decode_base   <= bank_base;
    decode_offset <= offset;
    bank_request  <= decode_base + 8'(decode_offset);
  end

  counter_bank #(.COUNTERS(CORE_COUNTERS), .REMOTE_COUNTERS(MAC_COUNTERS),
                 .STATUS_WORDS(CORE_STATUS)) core_bank (
    .clk(core_clk), .events(core_events), .remote_steps(mac_steps), .status(core_status),
    .reg_clk(reg_clk), .reg_rst(reg_rst), .read_start(bank_start), .read_index(bank_request),
    .read_done(bank_done), .read_data(bank_data));

  // ==========================================================================
  // Flash unit window
  // ==========================================================================
  assign flash_access_start   = access_start && target == TARGET_FLASH;
  assign flash_access_write   = access_write;
  assign flash_access_address = access_address[7:0];
  assign flash_access_data    = access_data;

  // The end of a message counts as an access, so a reload key written last
  // in its message arms nothing.
  logic server_was_idle;

  always_ff @(posedge reg_clk or posedge reg_rst)
    if (reg_rst) server_was_idle <= 1'b1;
    else         server_was_idle <= server_idle;

  assign bus_access = access_start || (server_idle && !server_was_idle);

  // ==========================================================================
  // Access completion
  // ==========================================================================
  logic bank_wait;
  logic flash_wait;

  always_ff @(posedge reg_clk or posedge reg_rst)
    if (reg_rst) begin
      access_done    <= 1'b0;
      access_refused <= 1'b0;
      bank_wait      <= 1'b0;
      flash_wait     <= 1'b0;
    end else begin
      access_done    <= 1'b0;
      access_refused <= 1'b0;
      if (access_start) begin
        if (target == TARGET_FLASH)                     flash_wait  <= 1'b1;
        else if (target != TARGET_CORE || access_write) access_done <= 1'b1;
        else                                            bank_wait   <= 1'b1;
      end else if (bank_wait && bank_done) begin
        bank_wait   <= 1'b0;
        access_done <= 1'b1;
      end else if (flash_wait && flash_access_done) begin
        flash_wait     <= 1'b0;
        access_done    <= 1'b1;
        access_refused <= flash_access_refused;
      end
    end

  always_ff @(posedge reg_clk)
    if (access_start) begin
      if (target == TARGET_LOCAL)     access_read_data <= local_valid ? local_read : 32'hDEAD_BEEF;
      else if (target == TARGET_NONE) access_read_data <= 32'hDEAD_BEEF;
      else if (access_write)          access_read_data <= 32'h0;
    end else if (bank_wait && bank_done) begin
      access_read_data <= bank_data;
    end else if (flash_wait && flash_access_done) begin
      access_read_data <= flash_read_data;
    end

  // ==========================================================================
  // Error log, core domain
  // ==========================================================================
  // Each link has an insert slot, an event slot and an age slot, visited in
  // turn. An insert or link event whose slot waits with the same code is
  // merged into it, and one that can be neither stored nor merged is counted
  // as lost. An insert or event slot is passed over while it has taken an
  // entry since the last visit, so a burst leaves as one entry once it has
  // paused for a whole turn or its repeat count is full. The slots and the
  // loss count are cleared only by a register bus reset, so a core reset
  // loses nothing that has reached them.
  logic [5:0]        insert_hit;
  logic [5:0][3:0]   insert_code;
  logic [5:0][31:0]  insert_id;

  logic [5:0]        insert_slot_valid;
  logic [5:0][3:0]   insert_slot_code;
  logic [5:0][31:0]  insert_slot_id;
  logic [5:0][31:0]  insert_slot_last_id;
  logic [5:0][7:0]   insert_slot_repeats;
  logic [5:0]        event_slot_valid;
  logic [5:0]        event_slot_clock;
  logic [5:0][7:0]   event_slot_repeats;
  logic [5:0]        age_slot_valid;
  logic [5:0][31:0]  age_slot_id;
  logic [5:0][9:0]   age_slot_page;
  logic [5:0][14:0]  age_slot_age;
  logic [5:0]        age_slot_orphan;
  logic [5:0]        age_slot_fresh;
  logic [5:0]        orphan_write;
  logic [5:0][9:0]   orphan_page;
  logic [5:0]        orphan_value;
  logic [5:0]        orphan_read;

  logic [17:0]       slot_valid;
  logic [17:0]       slot_held;
  logic [17:0]       slot_recent;
  logic [17:0]       slot_arrival;
  logic              slot_advance;
  logic [17:0]       slot_taken;
  logic [4:0]        slot_turn;
  logic [17:0]       turn_select;
  logic [2:0]        turn_link;
  logic              slot_take;
  log_entry_t        turn_entry;
  logic              core_log_valid;
  log_entry_t        core_log_entry;
  logic              core_log_ready;
  logic [11:0]       lost;
  logic [11:0]       lost_stage;
  logic [31:0]       lost_total;

  reset_sync log_reset (.clk(core_clk), .arst(reg_rst), .rst(log_rst));

  // An age report is taken only into an empty slot, so a full log holds
  // the reports back in the age units, which offer them again on a later
  // pass. The ready signals therefore depend on flip-flops of this block
  // only and never on the crossing.
  always_comb
    for (int n = 0; n < LINKS; n++)
      aged_ready[n] = !age_slot_valid[n] && !aged_valid[n];

  // orphan head pages, to tell an orphan's age report from one of ID 0
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) orphan_write <= '0;
    else          orphan_write <= insert_accepted;

  always_ff @(posedge core_clk)
    for (int n = 0; n < LINKS; n++) begin
      orphan_page[n]  <= insert[n].head_page;
      orphan_value[n] <= !insert[n].id_valid;
    end

  for (genvar n = 0; n < LINKS; n++) begin : g_orphan_map
    logic orphan_map [1024];

    always_ff @(posedge core_clk) begin
      if (orphan_write[n]) orphan_map[orphan_page[n]] <= orphan_value[n];
      orphan_read[n] <= orphan_map[aged_page[n]];
    end
  end

  function automatic logic [3:0] error_code(dir_insert_t entry);
    if (!entry.id_valid)                  return 4'd8;
    else if (entry.flags.link_error)      return 4'd3;
    else if (entry.flags.write_lost)      return 4'd7;
    else if (entry.flags.overrun)         return 4'd1;
    else if (entry.flags.missing_trailer) return 4'd2;
    else if (entry.flags.header_error)    return 4'd5;
    else if (entry.flags.length_mismatch) return 4'd6;
    else                                  return 4'd0;
  endfunction

  // inserts registered on entry, the directory being far away
  always_ff @(posedge core_clk or posedge log_rst)
    if (log_rst) insert_hit <= '0;
    else
      for (int n = 0; n < LINKS; n++)
        insert_hit[n] <= insert_accepted[n] && error_code(insert[n]) != 4'd0;

  always_ff @(posedge core_clk)
    for (int n = 0; n < LINKS; n++) begin
      insert_code[n] <= error_code(insert[n]);
      insert_id[n]   <= insert[n].l1id;
    end

  // turn, 2n insert slot, 2n+1 event slot, 12+n age slot, with a one-hot
  // copy of the turn that keeps the slot controls off the entry multiplexer.
  // The turn moves only while the entry register is empty, which keeps the
  // crossing's ready signal off the slot controls at the cost of one entry
  // in two cycles.
  always_comb begin
    for (int n = 0; n < LINKS; n++) begin
      slot_valid[2*n]   = insert_slot_valid[n];
      slot_valid[2*n+1] = event_slot_valid[n];
      slot_valid[12+n]  = age_slot_valid[n];
      slot_held[2*n]    = slot_recent[2*n] && insert_slot_repeats[n] != 8'hFF;
      slot_held[2*n+1]  = slot_recent[2*n+1] && event_slot_repeats[n] != 8'hFF;
      slot_held[12+n]   = age_slot_fresh[n];
    end

    turn_link  = slot_turn >= 5'd12 ? 3'(slot_turn - 5'd12) : slot_turn[3:1];
    turn_entry = '0;
    turn_entry.link = turn_link;
    if (slot_turn >= 5'd12) begin
      turn_entry.code = age_slot_orphan[turn_link] ? 4'd12 : 4'd11;
      turn_entry.id      = age_slot_id[turn_link];
      turn_entry.last_id = age_slot_id[turn_link];
      turn_entry.page    = age_slot_page[turn_link];
      turn_entry.age     = age_slot_age[turn_link];
    end else if (slot_turn[0]) begin
      turn_entry.code    = event_slot_clock[turn_link] ? 4'd10 : 4'd9;
      turn_entry.repeats = event_slot_repeats[turn_link];
    end else begin
      turn_entry.code    = insert_slot_code[turn_link];
      turn_entry.repeats = insert_slot_repeats[turn_link];
      turn_entry.id      = turn_entry.code == 4'd8 ? 32'h0 : insert_slot_id[turn_link];
      turn_entry.last_id = turn_entry.code == 4'd8 ? 32'h0 : insert_slot_last_id[turn_link];
    end

    slot_advance = !core_log_valid;
    slot_taken   = {18{slot_advance}} & turn_select & slot_valid & ~slot_held;
    slot_take    = |slot_taken;
  end

  always_ff @(posedge core_clk or posedge log_rst)
    if (log_rst) begin
      slot_turn      <= '0;
      turn_select    <= 18'd1;
      slot_recent    <= '0;
      core_log_valid <= 1'b0;
    end else begin
      if (core_log_valid && core_log_ready) core_log_valid <= 1'b0;
      if (slot_take) core_log_valid <= 1'b1;
      if (slot_advance) begin
        slot_turn   <= slot_turn == 5'd17 ? 5'd0 : slot_turn + 1'b1;
        turn_select <= {turn_select[16:0], turn_select[17]};
        slot_recent <= slot_recent & ~turn_select;
      end
      for (int k = 0; k < 12; k++)
        if (slot_arrival[k]) slot_recent[k] <= 1'b1;
    end

  always_ff @(posedge core_clk)
    if (slot_take) core_log_entry <= turn_entry;

  // store in an empty or emptied slot, merge into a waiting one, else lose
  logic [5:0] link_event;
  logic [5:0] insert_store;
  logic [5:0] insert_merge;
  logic [5:0] event_store;
  logic [5:0] event_merge;
  logic [5:0] age_store;

  always_comb begin
    slot_arrival = '0;
    for (int n = 0; n < LINKS; n++) begin
      link_event[n]   = link_events[n].lock_loss || link_events[n].clock_loss;
      insert_store[n] = insert_hit[n] && (!insert_slot_valid[n] || slot_taken[2*n]);
      insert_merge[n] = insert_hit[n] && !insert_store[n]
                        && insert_slot_code[n] == insert_code[n] && insert_slot_repeats[n] != 8'hFF;
      event_store[n]  = link_event[n] && (!event_slot_valid[n] || slot_taken[2*n+1]);
      event_merge[n]  = link_event[n] && !event_store[n]
                        && event_slot_clock[n] == link_events[n].clock_loss
                        && event_slot_repeats[n] != 8'hFF;
      age_store[n]    = aged_valid[n] && (!age_slot_valid[n] || slot_taken[12+n]);
      slot_arrival[2*n]   = insert_store[n] || insert_merge[n];
      slot_arrival[2*n+1] = event_store[n] || event_merge[n];
    end
  end

  always_ff @(posedge core_clk or posedge log_rst)
    if (log_rst) begin
      insert_slot_valid   <= '0;
      insert_slot_repeats <= '0;
      event_slot_valid    <= '0;
      event_slot_repeats  <= '0;
      age_slot_valid      <= '0;
      age_slot_fresh      <= '0;
      lost                <= '0;
    end else
      for (int n = 0; n < LINKS; n++) begin
        if (slot_taken[2*n])   insert_slot_valid[n] <= 1'b0;
        if (slot_taken[2*n+1]) event_slot_valid[n]  <= 1'b0;
        if (slot_taken[12+n])  age_slot_valid[n]    <= 1'b0;

        if (insert_store[n]) begin
          insert_slot_valid[n]   <= 1'b1;
          insert_slot_repeats[n] <= '0;
        end
        if (insert_merge[n]) insert_slot_repeats[n] <= insert_slot_repeats[n] + 1'b1;

        if (event_store[n]) begin
          event_slot_valid[n]   <= 1'b1;
          event_slot_repeats[n] <= '0;
        end
        if (event_merge[n]) event_slot_repeats[n] <= event_slot_repeats[n] + 1'b1;

        if (age_store[n]) age_slot_valid[n] <= 1'b1;
        age_slot_fresh[n] <= age_store[n];

        lost[2*n]   <= insert_hit[n] && !insert_store[n] && !insert_merge[n];
        lost[2*n+1] <= link_event[n] && !event_store[n] && !event_merge[n];
      end

  always_ff @(posedge core_clk)
    for (int n = 0; n < LINKS; n++) begin
      if (insert_store[n]) begin
        insert_slot_code[n]    <= insert_code[n];
        insert_slot_id[n]      <= insert_id[n];
        insert_slot_last_id[n] <= insert_id[n];
      end
      if (insert_merge[n]) insert_slot_last_id[n] <= insert_id[n];
      if (event_store[n]) event_slot_clock[n] <= link_events[n].clock_loss;
      if (age_store[n]) begin
        age_slot_id[n]   <= aged_id[n];
        age_slot_page[n] <= aged_page[n];
        age_slot_age[n]  <= aged_age[n];
      end
      if (age_slot_fresh[n]) age_slot_orphan[n] <= orphan_read[n];
    end

  // losses, counted one stage after the slots
  always_ff @(posedge core_clk or posedge log_rst)
    if (log_rst) begin
      lost_stage <= '0;
      lost_total <= '0;
    end else begin
      lost_stage <= lost;
      lost_total <= lost_total + 32'($countones(lost_stage));
    end

  config_bridge #(.WIDTH(32)) lost_bridge (
    .src_clk   (core_clk),
    .src_rst   (log_rst),
    .src_value (lost_total),
    .dst_clk   (reg_clk),
    .dst_rst   (reg_rst),
    .dst_value (log_lost)
  );

  // ==========================================================================
  // Error log, late parity reports
  // ==========================================================================
  // Each reply assembler has its own crossing into the register domain. A
  // report that finds it full or in reset is counted as lost through a
  // Gray-coded step count.
  localparam logic [3:0] CODE_LATE_PARITY = 4'd13;

  typedef struct packed {
    logic [2:0]  link;
    logic [10:0] offset;
    logic [31:0] id;
  } parity_report_t;

  parity_report_t [1:0] parity_report;
  logic [1:0]           parity_valid;
  logic [1:0]           parity_take;
  logic [1:0][7:0]      parity_drops;
  logic [1:0][7:0]      parity_drops_seen;
  logic [31:0]          parity_lost;

  for (genvar p = 0; p < PORTS; p++) begin : g_parity
    logic room;

    async_fifo #(.WIDTH($bits(parity_report_t)), .DEPTH_LOG2(4)) parity_crossing (
      .wr_clk(sram_clk), .wr_rst(sram_count_rst), .wr_valid(late_parity[p]),
      .wr_data({late_parity_link[p], late_parity_offset[p], late_parity_id[p]}),
      .wr_ready(room), .wr_level(), .wr_in_reset(),
      .rd_clk(reg_clk), .rd_rst(reg_rst), .rd_valid(parity_valid[p]), .rd_data(parity_report[p]),
      .rd_ready(parity_take[p]), .rd_level(), .rd_in_reset());

    gray_count_sync #(.WIDTH(8)) drop_step (
      .src_clk(sram_clk), .src_rst(sram_count_rst), .src_increment(late_parity[p] && !room),
      .dst_clk(reg_clk), .dst_rst(reg_rst), .dst_count(parity_drops[p]));
  end

  always_ff @(posedge reg_clk or posedge reg_rst)
    if (reg_rst) begin
      parity_drops_seen <= '0;
      parity_lost       <= '0;
      log_lost_total    <= '0;
    end else begin
      parity_drops_seen <= parity_drops;
      parity_lost       <= parity_lost + 32'(parity_drops[0] - parity_drops_seen[0])
                                       + 32'(parity_drops[1] - parity_drops_seen[1]);
      log_lost_total    <= log_lost + parity_lost;
    end

  // ==========================================================================
  // Error log, register domain
  // ==========================================================================
  logic        log_cross_valid;
  log_entry_t  log_cross_data;
  logic        log_cross_ready;
  logic        store_valid;
  log_entry_t  store_entry;
  logic        store_ready;

  async_fifo #(.WIDTH($bits(log_entry_t)), .DEPTH_LOG2(4)) log_crossing (
    .wr_clk(core_clk), .wr_rst(log_rst), .wr_valid(core_log_valid), .wr_data(core_log_entry),
    .wr_ready(core_log_ready), .wr_level(), .wr_in_reset(),
    .rd_clk(reg_clk), .rd_rst(reg_rst), .rd_valid(log_cross_valid), .rd_data(log_cross_data),
    .rd_ready(log_cross_ready), .rd_level(), .rd_in_reset());

  // core entries first, then the reports of port 0 and port 1
  logic           parity_port;
  parity_report_t parity_next;

  always_comb begin
    parity_port     = !parity_valid[0];
    parity_next     = parity_report[parity_port];
    log_cross_ready = store_ready;
    parity_take[0]  = store_ready && !log_cross_valid && parity_valid[0];
    parity_take[1]  = store_ready && !log_cross_valid && !parity_valid[0] && parity_valid[1];
    store_valid     = log_cross_valid || (parity_valid != '0);

    store_entry = log_cross_data;
    if (!log_cross_valid) begin
      store_entry         = '0;
      store_entry.code    = CODE_LATE_PARITY;
      store_entry.link    = parity_next.link;
      store_entry.id      = parity_next.id;
      store_entry.last_id = parity_next.id;
      store_entry.age     = {3'b0, parity_port, parity_next.offset};
    end
  end

  sync_fifo #(.WIDTH($bits(log_entry_t)), .DEPTH_LOG2(9)) log_store (
    .clk(reg_clk), .rst(reg_rst),
    .wr_valid(store_valid), .wr_data(store_entry), .wr_ready(store_ready),
    .rd_valid(log_entry_valid), .rd_data(log_entry), .rd_ready(log_pop),
    .level(log_level));

  // ID, last ID and age of the entry popped last, cleared by a pop of the
  // empty log
  always_ff @(posedge reg_clk or posedge reg_rst)
    if (reg_rst) begin
      log_id_reg      <= '0;
      log_last_id_reg <= '0;
      log_age_reg     <= '0;
    end else if (local_access && !access_write && access_address[7:0] == 8'h07) begin
      log_id_reg <= log_entry_valid ? log_entry.id : 32'h0;
      log_last_id_reg <= log_entry_valid ? log_entry.last_id : 32'h0;
      log_age_reg <= log_entry_valid ? log_entry[14:0]  : 15'h0;
    end
endmodule
