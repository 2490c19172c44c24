// ============================================================================
// reg_block_tb.sv : management messages against the register map
// ============================================================================
`timescale 1ps/1ps
module reg_block_tb;
  import rob_pkg::*;

  typedef logic [35:0] words_t[$];
  typedef logic [31:0] values_t[$];

  localparam logic [47:0] PEER_MAC = 48'h0212_3456_789A;
  localparam logic [31:0] PEER_IP  = 32'h0A00_0063;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic reg_clk  = 1'b0;
  logic core_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic [1:0] rx_clk = '0;
  bit   rx1_running = 1;

  bit   core_running = 1;

  always #10000 reg_clk  = ~reg_clk;
  always #5556  if (core_running) core_clk = ~core_clk;
  always #4000  sram_clk = ~sram_clk;
  always #4001  rx_clk[0] = ~rx_clk[0];
  always #3999  if (rx1_running) rx_clk[1] = ~rx_clk[1];

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                    board_reset = 1'b1;
  logic                    reg_rst;
  logic                    reg_board_rst;
  logic                    core_rst = 1'b1;
  msg_word_t [1:0]         mgmt_word = '0;
  logic [1:0]              mgmt_valid = '0;
  logic [1:0]              mgmt_ready;
  msg_word_t [1:0]         mgmt_reply_word;
  logic [1:0]              mgmt_reply_valid;
  logic [1:0]              mgmt_reply_ready = '1;
  logic [10:0]             reset_request;
  logic [9:0]              domain_in_reset = '0;
  logic [1:0]              pll_locked = 2'b11;
  logic [1:0][47:0]        mac_address;
  logic [1:0][31:0]        ip_address;
  logic                    flash_access_start;
  logic                    flash_access_write;
  logic [7:0]              flash_access_address;
  logic [31:0]             flash_access_data;
  logic                    flash_access_done = 1'b0;
  logic                    flash_access_refused = 1'b0;
  logic [31:0]             flash_read_data = '0;
  logic                    bus_access;
  flash_pkg::flash_settings_t current_settings;
  flash_pkg::flash_settings_t default_settings;
  flash_pkg::flash_settings_t loaded_settings = '0;
  logic                    settings_load = 1'b0;
  logic                    settings_ready = 1'b0;
  logic [5:0]              test_enable;
  logic [11:0]             test_length;
  logic [31:0]             age_out_limit;
  logic [5:0]              orphan_release;
  link_events_t [5:0]      link_events = '0;
  logic [5:0]              link_clock_present = 6'b111111;
  logic [5:0]              link_locked = 6'b101010;
  logic [5:0]              link_xoff = 6'b000100;
  logic [5:0]              link_in_reset = 6'b000000;
  logic [5:0]              link_training = 6'b010101;
  logic [5:0][10:0]        free_level = '0;
  logic [5:0][10:0]        held_pages = '0;
  logic [5:0][9:0]         collisions_used = '0;
  logic [5:0][31:0]        lane_delays = '0;
  logic [5:0]              aged_valid = '0;
  logic [5:0][9:0]         aged_page = '0;
  logic [5:0][31:0]        aged_id = '0;
  logic [5:0][14:0]        aged_age = '0;
  logic [5:0][10:0]        aged_held = '0;
  logic [5:0]              aged_ready;
  dir_insert_t [5:0]       insert = '0;
  logic [5:0]              insert_accepted = '0;
  port_events_t [1:0]      port_events = '0;
  logic [1:0][4:0]         outstanding = '0;
  logic [1:0][3:0]         tx_events = '0;
  logic [1:0][6:0]         rx_events = '0;
  logic [2:0]              window_read;
  logic [19:0]             window_address;
  logic [2:0]              window_done = '0;
  logic [2:0][35:0]        window_word = '0;
  logic [2:0]              window_parity_error = '0;
  logic [1:0]              late_parity = '0;
  logic [1:0][2:0]         late_parity_link = '0;
  logic [1:0][31:0]        late_parity_id = '0;
  logic [1:0][10:0]        late_parity_offset = '0;
  logic [1:0]              phy_reset_n;
  logic [1:0]              phy_mdc;
  logic [1:0]              phy_mdio_out;
  logic [1:0]              phy_mdio_enable;
  logic [1:0]              phy_mdio_in;

  logic [1:0]              mgmt_reply_drained = '1;
  logic [1:0]              mgmt_reply_in_reset = '0;

  reg_block #(.VERSION(32'h0001_0000)) dut (.*);

  // The management-reply FIFOs close a few cycles after an SRAM-domain reset
  // is requested, as in the card top.
  logic [2:0] sram_request_delay = '0;

  always_ff @(posedge reg_clk) begin
    sram_request_delay  <= {sram_request_delay[1:0], reset_request[7]};
    mgmt_reply_in_reset <= {2{sram_request_delay[2]}};
  end

  // register-domain resets built as in the card top
  reset_sync register_reset (
    .clk(reg_clk), .arst(board_reset || reset_request[10]), .rst(reg_rst));

  reset_sync register_board_reset (
    .clk(reg_clk), .arst(board_reset), .rst(reg_board_rst));

  // ==========================================================================
  // Flash unit stand-in
  // ==========================================================================
  // Window accesses end 2 to 6 register cycles after their start. An access
  // to refuse_address is refused, and the others act on a 256-word register
  // file. Every register-domain reset is followed by a settings load of
  // load_value, and settings_ready rises 64 cycles after the strobe, as the
  // card top passes it on.
  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
  } flash_access_t;

  localparam int LOAD_DELAY = 150;

  flash_access_t              flash_log [$];
  logic [31:0]                flash_registers [256];
  logic [7:0]                 refuse_address = 8'h4A;
  flash_pkg::flash_settings_t load_value;
  bit                         load_done = 0;
  realtime                    load_strobe_at = -1;
  realtime                    ready_rose_at = -1;
  int                         loads = 0;

  function automatic flash_pkg::flash_settings_t settings_of(int n);
    flash_pkg::flash_settings_t value;
    for (int p = 0; p < 2; p++) begin
      value.mac[p] = 48'h02C0_FFEE_0000 + 48'(16 * n + p);
      value.ip[p]  = 32'h0A01_0000 + 32'(16 * n + p);
    end
    value.age_limit = 32'd7000 + 32'(n);
    return value;
  endfunction

  initial begin
    foreach (flash_registers[a]) flash_registers[a] = {16'hF1A5, 8'h00, 8'(a)};
    load_value = settings_of(0);
  end

  always @(posedge reg_clk)
    if (flash_access_start) begin
      automatic flash_access_t access = '{flash_access_write, flash_access_address, flash_access_data};
      flash_log.push_back(access);
      fork
        begin
          repeat ($urandom_range(2, 6)) @(negedge reg_clk);
          flash_access_refused = access.address == refuse_address;
          flash_read_data      = flash_access_refused ? 32'hBAD0_BAD0
                                 : access.write ? 32'h0 : flash_registers[access.address];
          if (!flash_access_refused && access.write) flash_registers[access.address] = access.data;
          flash_access_done    = 1'b1;
          @(negedge reg_clk);
          flash_access_done    = 1'b0;
          flash_access_refused = 1'b0;
          flash_read_data      = 32'hX;
        end
      join_none
    end

  initial forever begin
    wait (reg_rst);
    settings_ready = 1'b0;
    load_done      = 0;
    wait (!reg_rst);
    repeat (LOAD_DELAY) @(negedge reg_clk);
    loaded_settings = load_value;
    settings_load   = 1'b1;
    @(posedge reg_clk);
    load_strobe_at = $realtime;
    load_done      = 1;
    loads++;
    @(negedge reg_clk);
    settings_load   = 1'b0;
    loaded_settings = '0;
    repeat (64) @(posedge reg_clk);
    @(negedge reg_clk);
    settings_ready = 1'b1;
    ready_rose_at  = $realtime;
  end

  // bus_access pulses and window starts without one
  int bus_pulses = 0;
  int bus_missing = 0;
  int words_taken_unready = 0;

  always @(posedge reg_clk) begin
    if (bus_access) bus_pulses++;
    if (flash_access_start && !bus_access) bus_missing++;
    if (!settings_ready && !board_reset && (mgmt_valid & mgmt_ready) != 0) words_taken_unready++;
  end

  // ==========================================================================
  // Port addresses on the MAC side
  // ==========================================================================
  // Each MAC copies its addresses into its receive and transmit domains with
  // bridges whose register side takes the board reset only.
  logic [1:0]       rx_side_rst;
  logic             tx_side_rst;
  logic [1:0][79:0] rx_side_address;
  logic [1:0][79:0] tx_side_address;

  reset_sync tx_side_reset (.clk(sram_clk), .arst(board_reset), .rst(tx_side_rst));

  for (genvar p = 0; p < 2; p++) begin : g_mac_side
    reset_sync rx_side_reset (.clk(rx_clk[p]), .arst(board_reset), .rst(rx_side_rst[p]));

    config_bridge #(.WIDTH(80)) rx_side_bridge (
      .src_clk(reg_clk), .src_rst(reg_board_rst), .src_value({mac_address[p], ip_address[p]}),
      .dst_clk(rx_clk[p]), .dst_rst(rx_side_rst[p]), .dst_value(rx_side_address[p]));

    config_bridge #(.WIDTH(80)) tx_side_bridge (
      .src_clk(reg_clk), .src_rst(reg_board_rst), .src_value({mac_address[p], ip_address[p]}),
      .dst_clk(sram_clk), .dst_rst(tx_side_rst), .dst_value(tx_side_address[p]));
  end

  // ==========================================================================
  // Bridged words across a register-domain reset
  // ==========================================================================
  // Words 0 and 1 are the receive-side addresses, 2 and 3 the transmit-side
  // addresses and 4 the core configuration. While the watch is on, no word
  // may change within the reset, and a kept setting (an address or the age
  // limit in bits 31:0 of word 4) may change only after the load strobe.
  // The test generator bits of word 4 take their defaults after the reset,
  // so that word may pass through word_middle before word_final.
  localparam int WATCHED = 5;

  bit          bridge_watch = 0;
  logic [79:0] word_before  [WATCHED];
  logic [79:0] word_middle  [WATCHED];
  logic [79:0] word_final   [WATCHED];
  bit          word_changed [WATCHED];
  realtime     word_changed_at [WATCHED];
  int          bridge_errors = 0;

  function automatic logic [79:0] core_word();
    return 80'({test_enable, test_length, age_out_limit});
  endfunction

  function automatic logic [79:0] kept_part(int index, logic [79:0] value);
    return index == 4 ? 80'(value[31:0]) : value;
  endfunction

  function automatic void watch_word(int index, logic [79:0] value);
    string fault = "";
    if (!bridge_watch) return;
    if (value !== word_before[index] && reg_rst)
      fault = "changed within the reset";
    else if (kept_part(index, value) !== kept_part(index, word_before[index]) && !load_done)
      fault = "changed before the settings load";
    else if (word_changed[index] && value !== word_final[index])
      fault = "left its loaded value";
    else if (value !== word_before[index] && value !== word_middle[index] && value !== word_final[index])
      fault = "left the old, reset and loaded values";
    if (value === word_final[index] && !word_changed[index]) begin
      word_changed[index]    = 1;
      word_changed_at[index] = $realtime;
    end
    if (fault != "") begin
      bridge_errors++;
      if (bridge_errors <= 10)
        $display("FAIL %0t: bridged word %0d %s: %h, before %h, loaded %h", $time, index, fault,
                 value, word_before[index], word_final[index]);
    end
  endfunction

  always @(posedge rx_clk[0]) watch_word(0, rx_side_address[0]);
  always @(posedge rx_clk[1]) watch_word(1, rx_side_address[1]);
  always @(posedge sram_clk) begin
    watch_word(2, tx_side_address[0]);
    watch_word(3, tx_side_address[1]);
  end
  always @(posedge core_clk) watch_word(4, core_word());

  // register-domain reset edges and replies seen within it
  realtime register_reset_rose = -1;
  realtime register_reset_fell = -1;
  int      words_taken_in_reset = 0;

  always @(posedge reg_rst) register_reset_rose = $realtime;
  always @(negedge reg_rst) register_reset_fell = $realtime;
  always @(posedge reg_clk)
    if ((reg_rst || (dut.server_hold && dut.server_idle)) && !board_reset
        && (mgmt_valid & mgmt_ready) != 0)
      words_taken_in_reset++;

  // ==========================================================================
  // PHYs on the management lines
  // ==========================================================================
  // Port 0 has a PHY at address 1 and port 1 one at address 3. A line that
  // nobody drives reads 1, as the pull-up makes it.
  logic [1:0] phy_drive;
  logic [1:0] phy_value;

  for (genvar p = 0; p < 2; p++) begin : g_phy
    assign phy_mdio_in[p] = phy_mdio_enable[p] ? phy_mdio_out[p] : phy_drive[p] ? phy_value[p] : 1'b1;

    mdio_phy_model #(.ADDRESS(p == 0 ? 5'd1 : 5'd3)) phy (
      .mdc(phy_mdc[p]), .line(phy_mdio_in[p]), .master_enable(phy_mdio_enable[p]),
      .drive(phy_drive[p]), .value(phy_value[p]));
  end

  // ==========================================================================
  // SRAM controllers answering window reads
  // ==========================================================================
  // Each answers after 20 to 400 SRAM cycles with a word made from its own
  // number and the address. Address 0x0BAD carries a wrong parity bit, and
  // window_drop makes the controllers ignore reads, as in an SRAM reset.
  bit          window_drop = 0;
  int          window_reads [3];

  function automatic logic [35:0] sram_word(int sram, logic [19:0] address);
    logic [31:0] data;
    logic [3:0]  parity;
    data = {4'(sram), 8'h5C, address};
    for (int lane = 0; lane < 4; lane++) parity[lane] = ^data[8*lane +: 8];
    if (address == 20'h00BAD) parity[2] = !parity[2];
    return {parity, data};
  endfunction

  for (genvar s = 0; s < 3; s++) begin : g_sram
    always @(posedge sram_clk)
      if (window_read[s]) begin
        automatic logic [19:0] address = window_address;
        window_reads[s]++;
        if (!window_drop)
          fork
            begin
              repeat ($urandom_range(20, 400)) @(posedge sram_clk);
              window_word[s]         <= sram_word(s, address);
              window_parity_error[s] <= address == 20'h00BAD;
              window_done[s]         <= 1'b1;
              @(posedge sram_clk);
              window_done[s]         <= 1'b0;
              window_word[s]         <= 'x;
            end
          join_none
      end
  end

  // ==========================================================================
  // Age reports paced by aged_ready
  // ==========================================================================
  // Each link reports as the age unit does, one register stage ahead of the
  // block, and never while its own output still holds a report.
  bit              age_drive;
  bit              age_manual;
  logic [5:0]      age_output = '0;
  logic [5:0]      age_taken = '0;
  logic [5:0][9:0] age_output_page;
  int              age_sent [6];
  int              age_dropped;

  always @(negedge core_clk) if (!age_manual) begin
    for (int n = 0; n < LINKS; n++) begin
      aged_valid[n] = age_output[n];
      aged_page[n]  = age_output_page[n];
      aged_id[n]    = {4'(n), 18'h2_A5A5, age_output_page[n]};
      aged_age[n]   = 15'(1000 * n + int'(age_output_page[n]));
      age_output[n] = age_taken[n];
      age_output_page[n] = 10'(age_sent[n] - 1);
      if (aged_valid[n] && dut.slot_valid[12+n]) age_dropped++;
    end
    #1;
    for (int n = 0; n < LINKS; n++) begin
      age_taken[n] = age_drive && aged_ready[n] && !age_output[n];
      if (age_taken[n]) age_sent[n]++;
    end
  end

  // ==========================================================================
  // Result bookkeeping
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // ==========================================================================
  // Messages and replies
  // ==========================================================================
  function automatic words_t message(logic [31:0] request, values_t data, int extra_bytes = 0,
                                     logic [15:0] source_port = 16'd40001);
    words_t words;
    int bytes = 4 * (3 + data.size()) + extra_bytes;
    words.push_back({1'b1, 1'b0, 2'b00, 16'h0, PEER_MAC[47:32]});
    words.push_back({4'h0, PEER_MAC[31:0]});
    words.push_back({4'h0, PEER_IP});
    words.push_back({4'h0, source_port, 16'(bytes)});
    words.push_back({4'h0, request});
    words.push_back({4'h0, 32'hA000_0001});
    words.push_back({4'h0, 32'hE000_0002});
    foreach (data[i]) words.push_back({4'h0, data[i]});
    words[words.size() - 1][34] = 1'b1;
    return words;
  endfunction

  function automatic words_t read_message(logic [7:0] sequence_number, values_t addresses);
    values_t data;
    data.push_back(32'(addresses.size()));
    foreach (addresses[i]) data.push_back(addresses[i]);
    return message({8'h00, 8'h00, sequence_number, SRV_REG_READ}, data);
  endfunction

  function automatic words_t write_message(logic [7:0] sequence_number, values_t pairs);
    values_t data;
    data.push_back(32'(pairs.size() / 2));
    foreach (pairs[i]) data.push_back(pairs[i]);
    return message({8'h00, 8'h00, sequence_number, SRV_REG_WRITE}, data);
  endfunction

  words_t  replies [2][$];
  words_t  partial [2];
  realtime reply_time [2];
  bit      stall_replies = 0;

  always @(posedge reg_clk)
    for (int p = 0; p < 2; p++) begin
      if (mgmt_reply_valid[p] && mgmt_reply_ready[p]) begin
        partial[p].push_back(mgmt_reply_word[p]);
        if (mgmt_reply_word[p].last) begin
          replies[p].push_back(partial[p]);
          partial[p] = {};
          reply_time[p] = $realtime;
        end
      end
      if (stall_replies) mgmt_reply_ready[p] <= ($urandom % 3) != 0;
    end

  task automatic send(int p, words_t words);
    foreach (words[i]) begin
      @(negedge reg_clk);
      mgmt_word[p]  <= words[i];
      mgmt_valid[p] <= 1'b1;
      #1;
      while (!mgmt_ready[p]) begin
        @(negedge reg_clk);
        #1;
      end
    end
    @(negedge reg_clk);
    mgmt_valid[p] <= 1'b0;
  endtask

  task automatic wait_reply(int p, int timeout_us = 200);
    for (int t = 0; t < timeout_us * 10 && replies[p].size() == 0; t++) #100000;
  endtask

  // Checks descriptor and header of a reply and returns its data words
  function automatic bit check_reply(words_t reply, logic [7:0] service, logic [7:0] status,
                                     logic [7:0] sequence_number, output values_t data);
    int bytes;
    data = {};
    if (reply.size() < 9) return 0;
    if (!reply[0][35] || reply[0][31:0] != {PEER_MAC[47:32], 16'd40001}) return 0;
    if (reply[1][31:0] != PEER_MAC[31:0] || reply[2][31:0] != PEER_IP) return 0;
    bytes = reply[3][15:0];
    if (reply[3][31:16] != 16'd50001 || bytes != 4 * (reply.size() - 4)) return 0;
    if (reply[4][31:0] != {8'h00, status, sequence_number, service | 8'h80}) return 0;
    if (reply[5][31:0] != 32'hA000_0001 || reply[6][31:0] != 32'hE000_0002) return 0;
    if (reply[7][31:0] != 32'h0000_0001) return 0;
    if (reply[8][31:0] != 32'(reply.size() - 9)) return 0;
    for (int i = 9; i < reply.size(); i++) data.push_back(reply[i][31:0]);
    for (int i = 0; i < reply.size(); i++)
      if (reply[i][34] != (i == reply.size() - 1) || (i > 0 && reply[i][35])) return 0;
    return 1;
  endfunction

  task automatic read_registers(int p, values_t addresses, output values_t values, output bit ok);
    values_t data;
    send(p, read_message(8'h11, addresses));
    wait_reply(p);
    ok = 0;
    values = {};
    if (replies[p].size() == 1)
      ok = check_reply(replies[p].pop_front(), SRV_REG_READ, 8'h00, 8'h11, data)
           && data.size() == addresses.size() + 1 && data[0] == 32'(addresses.size());
    for (int i = 1; i < data.size(); i++) values.push_back(data[i]);
  endtask

  task automatic write_registers(int p, values_t pairs, output bit ok);
    values_t data;
    send(p, write_message(8'h22, pairs));
    wait_reply(p);
    ok = 0;
    if (replies[p].size() == 1)
      ok = check_reply(replies[p].pop_front(), SRV_REG_WRITE, 8'h00, 8'h22, data)
           && data.size() == 1 && data[0] == 32'(pairs.size() / 2);
  endtask

  function automatic bit same(values_t got, values_t want);
    if (got.size() != want.size()) return 0;
    foreach (got[i]) if (got[i] !== want[i]) return 0;
    return 1;
  endfunction

  function automatic string show(values_t values);
    string text = "";
    foreach (values[i]) text = {text, $sformatf("%08x ", values[i])};
    return text;
  endfunction

  // ==========================================================================
  // Event pulses
  // ==========================================================================
  task automatic pulse_link(int link, int field, int times);
    repeat (times) begin
      @(negedge core_clk);
      link_events[link][field] = 1'b1;
      @(negedge core_clk);
      link_events[link][field] = 1'b0;
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  int orphan_pulses [6];
  int reset_cycles [11];
  always @(posedge core_clk)
    for (int n = 0; n < 6; n++) if (orphan_release[n]) orphan_pulses[n]++;
  always @(posedge reg_clk)
    for (int d = 0; d < 11; d++) if (reset_request[d]) reset_cycles[d]++;

  // longest register access seen by the server, in register cycles
  int access_cycles = 0;
  int longest_access = 0;
  always @(posedge reg_clk)
    if (dut.access_start) access_cycles = 1;
    else if (access_cycles != 0) begin
      access_cycles++;
      if (dut.access_done) begin
        if (access_cycles > longest_access && dut.access_read_data != 32'hDEAD_DEAD)
          longest_access = access_cycles;
        access_cycles = 0;
      end
    end

  // ==========================================================================
  // PHY reset monitor and polling helpers
  // ==========================================================================
  realtime reg_released = 0;
  int      phy_reset_checked = 0;
  int      phy_reset_falls = 0;
  int      phy_reset_errors = 0;

  always @(negedge reg_board_rst) reg_released = $realtime;

  always @(posedge phy_reset_n[0]) begin
    phy_reset_checked++;
    if ($realtime - reg_released < 10e9 || $realtime - reg_released > 10e9 + 200e3) begin
      phy_reset_errors++;
      $display("FAIL %0t: PHY reset released %0.3f us after the register bus reset", $time,
               ($realtime - reg_released) / 1e6);
    end
  end

  always @(negedge phy_reset_n[0] or negedge phy_reset_n[1]) phy_reset_falls++;

  always @(posedge reg_clk)
    if (reg_board_rst && phy_reset_n != 2'b00) phy_reset_errors++;

  task automatic wait_mdio(output logic [31:0] status);
    values_t values;
    bit      ok;
    for (int t = 0; t < 40; t++) begin
      #2000000;
      read_registers(0, '{32'hE}, values, ok);
      status = values.size() == 1 ? values[0] : 32'hFFFF_FFFF;
      if (ok && !status[31]) return;
    end
    check(0, "MDIO frame did not end");
  endtask

  task automatic wait_window(output logic [31:0] state);
    values_t values;
    bit      ok;
    for (int t = 0; t < 40; t++) begin
      #500000;
      read_registers(1, '{32'h1A}, values, ok);
      state = values.size() == 1 ? values[0] : 32'h0;
      if (ok && state[31]) return;
    end
    check(0, "window read not done");
  endtask

  initial begin : cases
    values_t values;
    bit      ok;

    #100000;
    board_reset = 1'b0;
    #30000;
    core_rst = 1'b0;
    #1000000;

    // kept settings at their defaults until the load
    check(loads == 0 && !settings_ready && mac_address == {48'h0200_0000_0011, 48'h0200_0000_0010}
          && ip_address == {32'h0A00_000B, 32'h0A00_000A} && age_out_limit == 32'h0,
          "address and age limit outputs at their defaults before the settings load");
    check(default_settings.mac == {48'h0200_0000_0011, 48'h0200_0000_0010}
          && default_settings.ip == {32'h0A00_000B, 32'h0A00_000A} && default_settings.age_limit == 0
          && current_settings == default_settings, "default and current settings before the load");

    // identity and loaded settings, served only after settings_ready
    read_registers(0, '{32'h0, 32'h1, 32'h4, 32'h5, 32'h10, 32'h11, 32'h12, 32'h14, 32'h15, 32'h16},
                   values, ok);
    check(ok && same(values, '{32'h524F_4236, 32'h0001_0000, 32'h0100_0000, 32'd7000, 32'h02C0,
                             32'hFFEE_0000, 32'h0A01_0000, 32'h02C0, 32'hFFEE_0001, 32'h0A01_0001}),
          $sformatf("identity and loaded settings: %s", show(values)));
    check(loads == 1 && reply_time[0] > ready_rose_at && ready_rose_at - load_strobe_at >= 64 * 20000
          && words_taken_unready == 0,
          $sformatf("first message served after settings_ready (%0d words taken before)",
                    words_taken_unready));
    check(mac_address == {48'h02C0_FFEE_0001, 48'h02C0_FFEE_0000}
          && ip_address == {32'h0A01_0001, 32'h0A01_0000} && age_out_limit == 32'd7000
          && current_settings == settings_of(0) && default_settings.age_limit == 0,
          "address and age limit outputs at the loaded settings");

    // configuration writes reach their domains
    write_registers(1, '{32'h4, 32'h0800_002A, 32'h5, 32'd5000, 32'h16, 32'hC0A8_0102,
                         32'h14, 32'h0000_1234}, ok);
    check(ok, "write reply");
    #1000000;
    check(test_enable == 6'h2A && test_length == 12'h800 && age_out_limit == 32'd5000,
          "test generator and age limit in the core domain");
    check(ip_address[1] == 32'hC0A8_0102 && mac_address[1] == 48'h1234_FFEE_0001,
          "port 1 addresses");
    read_registers(1, '{32'h4, 32'h5, 32'h16, 32'h14}, values, ok);
    check(ok && same(values, '{32'h0800_002A, 32'd5000, 32'hC0A8_0102, 32'h1234}),
          $sformatf("read back: %s", show(values)));

    // unused and read-only addresses
    write_registers(0, '{32'h0, 32'h1234_5678, 32'h0300, 32'h1}, ok);
    read_registers(0, '{32'h0, 32'h17, 32'h0013, 32'h0114, 32'h01C0, 32'h0240, 32'hFFFF, 32'h0213,
                         32'h0233, 32'h021F},
                   values, ok);
    check(ok && same(values, '{32'h524F_4236, 32'hDEAD_BEEF, 32'hDEAD_BEEF, 32'hDEAD_BEEF,
                             32'hDEAD_BEEF, 32'hDEAD_BEEF, 32'hDEAD_BEEF, 32'hDEAD_BEEF,
                             32'hDEAD_BEEF, 32'hDEAD_BEEF}),
          $sformatf("unused addresses: %s", show(values)));

    // counters in the core, SRAM and receive domains
    fork
      pulse_link(3, 12, 5);   // crc_error
      pulse_link(0, 14, 2);   // fragment
      pulse_link(5, 0, 7);    // insert_stall
      begin
        @(negedge core_clk);
        link_events[2].xoff_cycle = 1'b1;
        repeat (100) @(negedge core_clk);
        link_events[2].xoff_cycle = 1'b0;
      end
      begin
        repeat (3) begin
          @(negedge core_clk);
          port_events[1].busy = 1'b1;
          port_events[0].request = 1'b1;
          @(negedge core_clk);
          port_events[1].busy = 1'b0;
          port_events[0].request = 1'b0;
        end
      end
      begin
        repeat (4) begin
          @(negedge sram_clk);
          tx_events[1][1:0] = 2'b11;
          @(negedge sram_clk);
          tx_events[1][1:0] = 2'b00;
        end
      end
      begin
        // status-4 and status-5 replies, a different count on each bit
        for (int k = 0; k < 3; k++) begin
          @(negedge sram_clk);
          tx_events[1][2] = k < 2;
          tx_events[1][3] = 1'b1;
          tx_events[0][3] = k == 0;
          @(negedge sram_clk);
          tx_events[1][3:2] = 2'b00;
          tx_events[0][3]   = 1'b0;
        end
      end
      begin
        repeat (6) begin
          @(negedge rx_clk[0]);
          rx_events[0] = 7'b1110011;
          @(negedge rx_clk[0]);
          rx_events[0] = 7'b0000000;
        end
      end
      begin
        repeat (4) begin
          @(negedge rx_clk[1]);
          rx_events[1][6] = 1'b1;
          @(negedge rx_clk[1]);
          rx_events[1][6] = 1'b0;
        end
      end
    join
    #500000;
    read_registers(0, '{32'h0163, 32'h0101, 32'h01AF, 32'h0148, 32'h0201, 32'h0226, 32'h022C,
                         32'h022D, 32'h0208, 32'h0209, 32'h020A, 32'h020E, 32'h020F, 32'h0164,
                         32'h0230, 32'h0231, 32'h0210, 32'h0211, 32'h020C, 32'h020D},
                   values, ok);
    check(ok && same(values, '{32'd5, 32'd2, 32'd7, 32'd100, 32'd3, 32'd3, 32'd4, 32'd4,
                             32'd6, 32'd6, 32'd0, 32'd6, 32'd6, 32'd0,
                             32'd2, 32'd3, 32'd0, 32'd1, 32'd0, 32'd0}),
          $sformatf("counters: %s", show(values)));
    read_registers(0, '{32'h0212, 32'h0232, 32'h0228, 32'h0210, 32'h0211}, values, ok);
    check(ok && same(values, '{32'd6, 32'd4, 32'd0, 32'd0, 32'd1}),
          $sformatf("ROOM_BUSY of both ports from rx_events bit 6: %s", show(values)));

    // status words
    free_level[4]      = 11'd1000;
    held_pages[4]      = 11'd24;
    collisions_used[4] = 10'd3;
    lane_delays[4]     = 32'h1122_3344;
    outstanding[1]     = 5'd16;
    #200000;
    read_registers(1, '{32'h0180, 32'h0190, 32'h0191, 32'h0192, 32'h0220, 32'h0181}, values, ok);
    check(ok && same(values, '{{5'h0, 11'd1000, 11'h0, 5'b10001}, 32'd24, 32'd3, 32'h1122_3344,
                             32'd16, 32'd0}),
          $sformatf("status words: %s", show(values)));

    // a stopped receive clock holds its counts, a stopped core clock times out
    rx1_running = 0;
    read_registers(1, '{32'h0228, 32'h0208}, values, ok);
    check(ok && same(values, '{32'd0, 32'd6}), $sformatf("stopped receive clock: %s", show(values)));
    rx1_running = 1;
    core_running = 0;
    read_registers(1, '{32'h0101, 32'h0000}, values, ok);
    check(ok && same(values, '{32'hDEAD_DEAD, 32'h524F_4236}), $sformatf("time-out: %s", show(values)));
    core_running = 1;
    #500000;
    read_registers(1, '{32'h0101}, values, ok);
    check(ok && same(values, '{32'd2}), $sformatf("read after clock returns: %s", show(values)));

    // reset requests, lock and in-reset status
    write_registers(0, '{32'h2, 32'h0000_0241}, ok);
    #3000000;
    check(reset_cycles[0] == 64 && reset_cycles[6] == 64 && reset_cycles[9] == 64
          && reset_cycles[1] == 0 && reset_cycles[7] == 0 && reset_cycles[10] == 0,
          $sformatf("reset request held %0d cycles", reset_cycles[0]));
    pll_locked      = 2'b10;
    domain_in_reset = 10'h281;
    #200000;
    read_registers(0, '{32'h3, 32'h2}, values, ok);
    check(ok && same(values, '{32'h0281_0002, 32'h0}), $sformatf("status: %s", show(values)));

    // orphan release pulses once per link
    write_registers(0, '{32'h8, 32'h05}, ok);
    #500000;
    check(orphan_pulses[0] == 1 && orphan_pulses[1] == 0 && orphan_pulses[2] == 1
          && orphan_pulses[3] + orphan_pulses[4] + orphan_pulses[5] == 0, "orphan release pulses");

    // error log from inserts and link events
    @(negedge core_clk);
    insert[1].id_valid                = 1'b1;
    insert[1].l1id                    = 32'h0012_3456;
    insert[1].flags.length_mismatch   = 1'b1;
    insert_accepted[1]                = 1'b1;
    insert[4].id_valid                = 1'b0;
    insert[4].l1id                    = 32'h4444_4444;
    insert_accepted[4]                = 1'b1;
    insert[3].id_valid                = 1'b1;
    insert[3].l1id                    = 32'h77AB_CDEF;
    insert[3].flags.held_slot         = 1'b1;
    insert[3].flags.link_error        = 1'b1;
    insert_accepted[3]                = 1'b1;
    link_events[2].clock_loss         = 1'b1;
    @(negedge core_clk);
    insert_accepted = '0;
    link_events[2].clock_loss = 1'b0;
    insert[0].id_valid = 1'b1;
    insert[0].l1id     = 32'hAB00_0007;
    insert_accepted[0] = 1'b1;
    @(negedge core_clk);
    insert_accepted = '0;
    #1000000;
    read_registers(0, '{32'h6, 32'h7, 32'h9, 32'hA, 32'h7, 32'h9, 32'h7, 32'h9, 32'h7, 32'h9,
                        32'h6, 32'h7, 32'h9, 32'hA, 32'hB}, values, ok);
    begin
      logic [63:0] entries [$];
      if (values.size() == 15) begin
        entries.push_back({values[1], values[2]});
        entries.push_back({values[4], values[5]});
        entries.push_back({values[6], values[7]});
        entries.push_back({values[8], values[9]});
      end
      entries.sort();
      check(ok && values.size() == 15 && values[0] == 32'd4 && values[3] == 32'd0
            && values[10] == 32'd0 && values[11] == 32'd0 && values[12] == 32'd0
            && values[13] == 32'd0 && values[14] == 32'd0 && entries.size() == 4
            && entries[0] == {4'd3, 4'd3, 24'h0, 32'h77AB_CDEF}
            && entries[1] == {4'd6, 4'd1, 24'h0, 32'h0012_3456}
            && entries[2] == {4'd8, 4'd4, 24'h0, 32'h0}
            && entries[3] == {4'd10, 4'd2, 24'h0, 32'h0},
            $sformatf("error log: %s", show(values)));
    end

    // a write-lost burst on every link gives one entry per link, with the
    // first and the last ID of the burst
    begin
      values_t addresses;
      values_t entries;
      for (int k = 0; k < 40; k++) begin
        @(negedge core_clk);
        for (int n = 0; n < LINKS; n++) begin
          insert[n]                  = '0;
          insert[n].id_valid         = 1'b1;
          insert[n].l1id             = 32'h7000_0000 + 32'(1000 * n + k);
          insert[n].flags.write_lost = 1'b1;
        end
        insert_accepted = '1;
      end
      @(negedge core_clk);
      insert_accepted = '0;
      #1000000;
      for (int i = 0; i < 8; i++) begin
        addresses.push_back(32'h7);
        addresses.push_back(32'h9);
        addresses.push_back(32'hF);
      end
      addresses.push_back(32'hB);
      read_registers(0, addresses, values, ok);
      for (int i = 0; i + 2 < values.size() - 1; i += 3)
        if (values[i] != 0) begin
          entries.push_back(values[i]);
          entries.push_back(values[i + 1]);
          entries.push_back(values[i + 2]);
        end
      begin
        bit right;
        right = ok && entries.size() == 18 && values[24] == 32'd0;
        for (int i = 0; right && i < 18; i += 3) begin
          automatic int n = int'(entries[i][26:24]);
          right = entries[i] == {4'd7, 4'(n), 8'd39, 16'h0}
                  && entries[i + 1] == 32'h7000_0000 + 32'(1000 * n)
                  && entries[i + 2] == 32'h7000_0000 + 32'(1000 * n + 39);
        end
        check(right, $sformatf("write-lost burst: %s", show(values)));
      end
    end

    // a burst past 256 on one link, and a second code, are counted as lost
    begin
      values_t addresses;
      int      logged = 0;
      @(negedge core_clk);
      insert[5].l1id = 32'h0000_0500;
      insert[5].flags.write_lost = 1'b0;
      insert[5].flags.overrun = 1'b1;
      insert_accepted[5] = 1'b1;
      repeat (299) @(negedge core_clk);
      insert[5].flags.overrun = 1'b0;
      insert[5].flags.header_error = 1'b1;
      @(negedge core_clk);
      insert_accepted = '0;
      insert[5].flags.header_error = 1'b0;
      #1000000;
      for (int i = 0; i < 10; i++) addresses.push_back(32'h7);
      addresses.push_back(32'hB);
      read_registers(0, addresses, values, ok);
      for (int i = 0; i < 10; i++)
        if (values[i][31:28] == 4'd1 || values[i][31:28] == 4'd5) logged += int'(values[i][23:16]) + 1;
      check(ok && values[0] == {4'd1, 4'd5, 8'd255, 16'h0} && logged + int'(values[10]) == 300
            && values[10] > 0, $sformatf("saturated burst: %s", show(values)));
    end

    // Late parity reports of both assemblers: one of each, then 40 on port 1
    // in successive SRAM cycles, which overflow the crossing. Every report
    // must be logged with code 13 or counted in ERROR_LOG_LOST.
    begin
      values_t addresses;
      logic [31:0] lost_before;
      int      logged = 0;
      int      previous = -1;
      bit      right = 1;
      read_registers(0, '{32'hB}, values, ok);
      lost_before = values[0];
      @(negedge sram_clk);
      late_parity           = 2'b01;
      late_parity_link[0]   = 3'd4;
      late_parity_id[0]     = 32'hC0DE_0001;
      late_parity_offset[0] = 11'd1500;
      @(negedge sram_clk);
      late_parity           = 2'b00;
      repeat (3) @(negedge sram_clk);
      late_parity           = 2'b10;
      late_parity_link[1]   = 3'd1;
      late_parity_id[1]     = 32'hC0DE_0002;
      late_parity_offset[1] = 11'd2047;
      @(negedge sram_clk);
      late_parity           = 2'b00;
      #2000000;
      for (int i = 0; i < 3; i++) begin
        addresses.push_back(32'h7);
        addresses.push_back(32'h9);
        addresses.push_back(32'hF);
        addresses.push_back(32'hA);
      end
      read_registers(0, addresses, values, ok);
      check(ok && same(values, '{{4'd13, 4'd4, 24'h0}, 32'hC0DE_0001, 32'hC0DE_0001, 32'd1500,
                                 {4'd13, 4'd1, 24'h0}, 32'hC0DE_0002, 32'hC0DE_0002, 32'h800 | 32'd2047,
                                 32'h0, 32'h0, 32'h0, 32'h0}),
            $sformatf("late parity entries: %s", show(values)));

      for (int k = 0; k < 40; k++) begin
        @(negedge sram_clk);
        late_parity           = 2'b10;
        late_parity_link[1]   = 3'(k % 6);
        late_parity_id[1]     = 32'hD000_0000 + 32'(k);
        late_parity_offset[1] = 11'(k);
      end
      @(negedge sram_clk);
      late_parity = 2'b00;
      #2000000;
      addresses.delete();
      for (int i = 0; i < 20; i++) begin
        addresses.push_back(32'h7);
        addresses.push_back(32'h9);
        addresses.push_back(32'hA);
      end
      addresses.push_back(32'hB);
      for (int message = 0; message < 3; message++) begin
        read_registers(0, addresses, values, ok);
        right &= ok;
        for (int i = 0; ok && i + 2 < 60; i += 3)
          if (values[i] != 32'h0) begin
            automatic int k = int'(values[i + 1] - 32'hD000_0000);
            right &= values[i] == {4'd13, 4'(k % 6), 24'h0} && k > previous && k < 40
                     && values[i + 2] == (32'h800 | 32'(k));
            previous = k;
            logged++;
          end
      end
      $display("%0d of 40 late parity reports logged and %0d counted lost", logged,
               values[60] - lost_before);
      check(right && logged >= 16 && logged + int'(values[60] - lost_before) == 40,
            $sformatf("%0d of 40 late parity reports logged, %0d counted lost", logged,
                      values[60] - lost_before));
    end

    // age reports wait while the log is full, and each is logged once
    begin
      values_t addresses;
      values_t entries;
      int      next_page [6];
      bit      in_order = 1;
      int      sent_before;
      int      sent_total;
      int      held_cycles = 0;
      logic [31:0] lost_before;

      // every head page inserted with an ID and no flag, which logs nothing
      for (int page = 0; page < 1024; page++) begin
        @(negedge core_clk);
        for (int n = 0; n < LINKS; n++) begin
          insert[n]           = '0;
          insert[n].id_valid  = 1'b1;
          insert[n].head_page = 10'(page);
        end
        insert_accepted = '1;
      end
      @(negedge core_clk);
      insert_accepted = '0;

      read_registers(0, '{32'hB}, values, ok);
      lost_before = values[0];
      sent_before = age_sent.sum();
      age_drive = 1;
      #(3000 * 11112);
      repeat (100) begin
        @(negedge core_clk);
        if (aged_ready == '0) held_cycles++;
      end
      check(held_cycles == 100, $sformatf("age reports held back by a full log in %0d of 100 cycles",
                                          held_cycles));
      read_registers(0, '{32'h6}, values, ok);
      check(ok && values[0] == 32'd513, $sformatf("log level %0d after the age burst", values[0]));

      // read out while reports keep coming, then drain
      for (int i = 0; i < 21; i++) begin
        addresses.push_back(32'h7);
        addresses.push_back(32'h9);
        addresses.push_back(32'hA);
      end
      for (int round = 0; round < 80; round++) begin
        int found = 0;
        if (round == 20) age_drive = 0;
        read_registers(0, addresses, values, ok);
        for (int i = 0; i + 2 < values.size(); i += 3)
          if (values[i] != 32'h0) begin
            entries.push_back(values[i]);
            entries.push_back(values[i + 1]);
            entries.push_back(values[i + 2]);
            found++;
          end
        if (round > 20 && found == 0) break;
      end
      sent_total = age_sent.sum() - sent_before;
      $display("%0d age reports taken and %0d logged around a full log", sent_total, entries.size() / 3);

      for (int i = 0; i + 2 < entries.size(); i += 3) begin
        automatic int n = int'(entries[i][27:24]);
        if (entries[i][31:28] != 4'd11 || n >= LINKS || entries[i][23:10] != 0
            || int'(entries[i][9:0]) != next_page[n]
            || entries[i + 1] != {4'(n), 18'h2_A5A5, 10'(next_page[n])}
            || entries[i + 2] != 32'(1000 * n + next_page[n])) begin
          if (in_order) $display("age entry %0d is %08x %08x %08x", i / 3, entries[i], entries[i + 1],
                                 entries[i + 2]);
          in_order = 0;
        end else begin
          next_page[n]++;
        end
      end
      check(age_dropped == 0, $sformatf("%0d age reports offered to a full slot", age_dropped));
      check(in_order && entries.size() / 3 == sent_total && sent_total > 513 + 20 * 21 - 60,
            $sformatf("%0d age entries of %0d reports taken, every link in order from page 0",
                      entries.size() / 3, sent_total));
      read_registers(0, '{32'h6, 32'hB}, values, ok);
      check(ok && values[0] == 32'd0, "log empty after the age entries");
      check(ok && values[1] == lost_before,
            $sformatf("%0d entries lost during the age reports", values[1] - lost_before));
    end

    // an orphan's age report has its own code, also beside a real ID 0
    begin
      values_t entries;
      @(negedge core_clk);
      insert = '0;
      insert[2].head_page = 10'd900;
      insert[3].id_valid  = 1'b1;
      insert[3].head_page = 10'd901;
      insert[4].head_page = 10'd902;
      insert_accepted     = 6'b011100;
      @(negedge core_clk);
      insert[4].id_valid  = 1'b1;
      insert[4].l1id      = 32'h55;
      insert_accepted     = 6'b010000;
      @(negedge core_clk);
      insert          = '0;
      insert_accepted = '0;

      age_manual = 1;
      wait (aged_ready[4:2] == 3'b111);
      @(negedge core_clk);
      for (int n = 2; n <= 4; n++) begin
        aged_valid[n] = 1'b1;
        aged_page[n]  = 10'(898 + n);
        aged_id[n]    = n == 4 ? 32'h55 : 32'h0;
        aged_age[n]   = 15'(4000 + n);
      end
      @(negedge core_clk);
      aged_valid = '0;
      age_manual = 0;
      #2000000;
      for (int i = 0; i < 6; i++) begin
        entries.push_back(32'h7);
        entries.push_back(32'h9);
        entries.push_back(32'hA);
      end
      read_registers(0, entries, values, ok);
      begin
        logic [95:0] logged [$];
        for (int i = 0; ok && i + 2 < values.size(); i += 3)
          if (values[i] != 32'h0) logged.push_back({values[i], values[i + 1], values[i + 2]});
        logged.sort();
        check(ok && logged.size() == 5
              && logged[0] == {4'd8, 4'd2, 24'h0, 32'h0, 32'h0}
              && logged[1] == {4'd8, 4'd4, 24'h0, 32'h0, 32'h0}
              && logged[2] == {4'd11, 4'd3, 14'h0, 10'd901, 32'h0, 32'd4003}
              && logged[3] == {4'd11, 4'd4, 14'h0, 10'd902, 32'h55, 32'd4004}
              && logged[4] == {4'd12, 4'd2, 14'h0, 10'd900, 32'h0, 32'd4002},
              $sformatf("orphan age reports: %s", show(values)));
      end
    end

    // PHY resets follow PHY_CONTROL and no domain reset
    begin
      int falls_before;
      wait (phy_reset_checked != 0 || $realtime > 11e9);
      falls_before = phy_reset_falls;
      check(phy_reset_n == 2'b11 && phy_reset_checked == 1,
            $sformatf("PHY resets released 10 ms after the register bus reset (%0d seen)",
                      phy_reset_checked));
      write_registers(0, '{32'h2, 32'h0000_03FF}, ok);
      #3000000;
      check(phy_reset_falls == falls_before && phy_reset_n == 2'b11, "domain resets leave the PHYs alone");
      write_registers(0, '{32'hC, 32'h2}, ok);
      #100000;
      check(phy_reset_n == 2'b01, "PHY_CONTROL holds PHY 1 in reset");
      read_registers(0, '{32'hC}, values, ok);
      check(ok && same(values, '{32'h2}), "PHY_CONTROL reads back");
      write_registers(0, '{32'hC, 32'h0}, ok);
      #100000;
      check(phy_reset_n == 2'b11, "PHY_CONTROL released");
    end

    // MDIO frames against the PHY models
    begin
      logic [31:0] status;
      write_registers(0, '{32'hD, 32'h0024_1234, 32'hD, 32'h0024_5678}, ok);
      read_registers(0, '{32'hE}, values, ok);
      check(ok && values[0][31], "MDIO busy after a command");
      wait_mdio(status);
      check(g_phy[0].phy.registers[4] == 16'h1234 && g_phy[0].phy.writes == 1,
            $sformatf("MDIO write, PHY register 4 is %04x after %0d writes", g_phy[0].phy.registers[4],
                      g_phy[0].phy.writes));
      write_registers(1, '{32'hD, 32'h1024_0000}, ok);
      wait_mdio(status);
      check(status == 32'h0000_1234, $sformatf("MDIO read back: %08x", status));
      write_registers(1, '{32'hD, 32'h3061_0000}, ok);
      wait_mdio(status);
      check(status == 32'h0000_796D && status[2], $sformatf("MDIO read of port 1: %08x", status));
      write_registers(0, '{32'hD, 32'h30E1_0000}, ok);
      wait_mdio(status);
      check(status[31:30] == 2'b01, $sformatf("MDIO read of an absent PHY: %08x", status));
      write_registers(0, '{32'hD, 32'h1024_0000}, ok);
      wait_mdio(status);
      check(status == 32'h0000_1234, $sformatf("no-response bit cleared by the next read: %08x", status));
      check(g_phy[0].phy.reads == 2 && g_phy[1].phy.reads == 1 && g_phy[1].phy.writes == 0,
            "frames reach the PHY of the chosen port only");
      check(g_phy[0].phy.errors + g_phy[1].phy.errors == 0,
            $sformatf("%0d frame or timing errors at the PHYs", g_phy[0].phy.errors + g_phy[1].phy.errors));
      check(g_phy[0].phy.shortest_period == 400000 && g_phy[1].phy.shortest_period == 400000,
            $sformatf("MDC period %0d ps", g_phy[0].phy.shortest_period));
    end

    // SRAM window reads
    begin
      logic [31:0] state;
      int          reads_before;
      realtime     started;
      started = $realtime;
      write_registers(0, '{32'h18, 32'h0011_2345}, ok);
      wait_window(state);
      $display("window read done after %0.1f us", ($realtime - started) / 1e6);
      read_registers(0, '{32'h18, 32'h19, 32'h1A}, values, ok);
      check(ok && ($realtime - started) < 10e6
            && same(values, '{32'h0011_2345, sram_word(1, 20'h12345)[31:0],
                              {1'b1, 27'h0, sram_word(1, 20'h12345)[35:32]}}),
            $sformatf("window read: %s", show(values)));
      write_registers(0, '{32'h18, 32'h0020_0BAD}, ok);
      wait_window(state);
      check(state == {1'b1, 26'h0, 1'b1, sram_word(2, 20'h00BAD)[35:32]},
            $sformatf("window parity error: %08x", state));
      reads_before = window_reads[0] + window_reads[2];
      write_registers(0, '{32'h18, 32'h0000_0001, 32'h18, 32'h0020_0002}, ok);
      read_registers(0, '{32'h1A}, values, ok);
      check(ok && !values[0][31], "done bit cleared by an address write");
      wait_window(state);
      #20000000;
      read_registers(0, '{32'h19, 32'h1A}, values, ok);
      check(ok && window_reads[0] + window_reads[2] == reads_before + 2
            && same(values, '{sram_word(2, 20'h2)[31:0], {1'b1, 27'h0, sram_word(2, 20'h2)[35:32]}}),
            $sformatf("two address writes, the last one reported: %s", show(values)));
      write_registers(0, '{32'h18, 32'h0030_0000}, ok);
      #20000000;
      read_registers(0, '{32'h1A}, values, ok);
      check(ok && !values[0][31], "no SRAM 3");
      window_drop = 1;
      write_registers(0, '{32'h18, 32'h0000_0777}, ok);
      #20000000;
      read_registers(0, '{32'h1A}, values, ok);
      check(ok && !values[0][31], "a dropped read is not done");
      window_drop = 0;
      write_registers(0, '{32'h18, 32'h0000_0778}, ok);
      wait_window(state);
      read_registers(0, '{32'h19}, values, ok);
      check(ok && state[31] && values[0] == sram_word(0, 20'h778)[31:0], "window works after a dropped read");
    end

    // flash window accesses reach the flash unit, other addresses do not
    begin
      int pulses_before;
      int log_before;
      bit right;
      log_before    = flash_log.size();
      pulses_before = bus_pulses;
      write_registers(1, '{32'h0040, 32'h0012_3400, 32'h004F, 32'hAAAA_0001, 32'h0080, 32'h5555_0002,
                           32'h00BF, 32'h0BF0_0003}, ok);
      #200000;
      check(ok && bus_pulses - pulses_before == 5,
            $sformatf("window write: %0d bus_access pulses for 4 accesses and the message end",
                      bus_pulses - pulses_before));
      right = flash_log.size() == log_before + 4;
      for (int i = 0; right && i < 4; i++) begin
        automatic logic [7:0]  address [4] = '{8'h40, 8'h4F, 8'h80, 8'hBF};
        automatic logic [31:0] data    [4] = '{32'h0012_3400, 32'hAAAA_0001, 32'h5555_0002, 32'h0BF0_0003};
        right = flash_log[log_before + i].write && flash_log[log_before + i].address == address[i]
                && flash_log[log_before + i].data == data[i];
      end
      check(right, $sformatf("window writes reach the flash unit in order (%0d accesses)",
                             flash_log.size() - log_before));
      log_before    = flash_log.size();
      pulses_before = bus_pulses;
      read_registers(0, '{32'h0040, 32'h0041, 32'h003F, 32'h0050, 32'h007F, 32'h00C0, 32'h00BF,
                          32'h0080, 32'h004F, 32'h0148}, values, ok);
      #200000;
      check(ok && same(values, '{32'h0012_3400, 32'hF1A5_0041, 32'hDEAD_BEEF, 32'hDEAD_BEEF,
                                 32'hDEAD_BEEF, 32'hDEAD_BEEF, 32'h0BF0_0003, 32'h5555_0002,
                                 32'hAAAA_0001, 32'd100}),
            $sformatf("window reads: %s", show(values)));
      check(flash_log.size() == log_before + 5 && !flash_log[log_before].write
            && flash_log[log_before].address == 8'h40 && flash_log[log_before + 4].address == 8'h4F,
            $sformatf("only the window addresses reach the flash unit (%0d accesses)",
                      flash_log.size() - log_before));
      check(bus_pulses - pulses_before == 11 && bus_missing == 0,
            $sformatf("window read: %0d bus_access pulses for 10 accesses and the message end",
                      bus_pulses - pulses_before));
    end

    // A refused access ends its message with status 6, the accesses before
    // it made and none after it
    begin
      values_t data;
      int      pulses_before;
      int      log_before;
      log_before    = flash_log.size();
      pulses_before = bus_pulses;
      send(0, read_message(8'h41, '{32'h0000, 32'h0040, 32'h004A, 32'h0001, 32'h0041}));
      wait_reply(0);
      #200000;
      ok = replies[0].size() == 1
           && check_reply(replies[0].pop_front(), SRV_REG_READ, 8'h06, 8'h41, data);
      check(ok && same(data, '{32'd2, 32'h524F_4236, 32'h0012_3400}),
            $sformatf("refused read: status 6 with the two reads made before it: %s", show(data)));
      check(flash_log.size() == log_before + 2 && flash_log[log_before + 1].address == 8'h4A,
            $sformatf("refused read: %0d flash accesses, none after the refused one",
                      flash_log.size() - log_before));
      check(bus_pulses - pulses_before == 4,
            $sformatf("refused read: %0d bus_access pulses for 3 accesses and the message end",
                      bus_pulses - pulses_before));

      log_before = flash_log.size();
      send(1, write_message(8'h42, '{32'h0041, 32'h4141_4141, 32'h004A, 32'h1, 32'h0042, 32'h4242_4242,
                                     32'h0005, 32'd123}));
      wait_reply(1);
      ok = replies[1].size() == 1
           && check_reply(replies[1].pop_front(), SRV_REG_WRITE, 8'h06, 8'h42, data);
      check(ok && same(data, '{32'd1}), $sformatf("refused write: status 6 with count 1: %s", show(data)));
      check(flash_log.size() == log_before + 2 && flash_registers[8'h41] == 32'h4141_4141
            && flash_registers[8'h42] == 32'hF1A5_0042,
            "refused write: the write before it made, the ones after it not");
      read_registers(0, '{32'h0005, 32'h0042, 32'h0041}, values, ok);
      check(ok && same(values, '{32'd5000, 32'hF1A5_0042, 32'h4141_4141}),
            $sformatf("a message after the refused one is served: %s", show(values)));
    end

    // bad messages
    begin
      values_t data;
      values_t long_read;
      words_t  bad [6];
      bad[0] = message({8'h00, 8'h00, 8'h31, SRV_GET_FRAGMENT}, '{32'd1});
      bad[1] = message({8'h00, 8'h00, 8'h32, SRV_REG_READ}, '{32'd0});
      bad[2] = message({8'h00, 8'h00, 8'h33, SRV_REG_READ}, '{32'd65});
      bad[3] = message({8'h00, 8'h00, 8'h34, SRV_REG_WRITE}, '{32'd2, 32'h4, 32'h1, 32'h5});
      bad[4] = message({8'h00, 8'h00, 8'h35, SRV_REG_READ}, '{32'd1, 32'h0}, 2);
      long_read.push_back(32'd65);
      for (int i = 0; i < 65; i++) long_read.push_back(32'h0);
      bad[5] = message({8'h00, 8'h00, 8'h36, SRV_REG_READ}, long_read);
      foreach (bad[k]) begin
        send(0, bad[k]);
        wait_reply(0);
        ok = replies[0].size() == 1
             && check_reply(replies[0].pop_front(), bad[k][4][7:0], REPLY_BAD_MESSAGE,
                            bad[k][4][15:8], data)
             && data.size() == 0;
        check(ok, $sformatf("bad message %0d answered", k));
      end
      read_registers(0, '{32'h5}, values, ok);
      check(ok && same(values, '{32'd5000}), "bad write changed nothing");
    end

    // both ports at once, stalled replies
    stall_replies = 1;
    fork
      send(0, read_message(8'h11, '{32'h0, 32'h12}));
      send(1, read_message(8'h11, '{32'h1, 32'h16}));
    join
    wait_reply(0);
    wait_reply(1);
    begin
      values_t data0, data1;
      automatic bit ok0 = replies[0].size() == 1 && check_reply(replies[0].pop_front(), SRV_REG_READ, 8'h0,
                                                     8'h11, data0);
      automatic bit ok1 = replies[1].size() == 1 && check_reply(replies[1].pop_front(), SRV_REG_READ, 8'h0,
                                                     8'h11, data1);
      check(ok0 && ok1 && same(data0, '{32'd2, 32'h524F_4236, 32'h0A01_0000})
            && same(data1, '{32'd2, 32'h0001_0000, 32'hC0A8_0102}), "both ports served");
    end
    stall_replies = 0;
    mgmt_reply_ready = '1;

    // longest read
    begin
      values_t addresses;
      for (int i = 0; i < 64; i++) addresses.push_back(32'h0100 + 32'(i % 4));
      read_registers(1, addresses, values, ok);
      check(ok && values.size() == 64 && values[1] == 32'd2, "64 reads in one message");
    end

    // Register-domain resets through RESET_CONTROL bit 10, each after new
    // configuration and started 13 ns later than the one before, so the
    // bridges meet the reset in different phases of their handshake.
    for (int round = 0; round < 8; round++) begin
      values_t data;
      int      falls_before;
      int      errors_before;
      bit      in_time;
      realtime started;
      write_registers(0, '{32'h4, {4'h0, 12'h400 + 12'(round), 10'h0, 6'h2A ^ 6'(round)},
                           32'h5, 32'd5000 + 32'(round), 32'h10, 32'h0000_0A0B,
                           32'h11, 32'h0C0D_0E00 + 32'(round), 32'h12, 32'hC0A8_0001 + 32'(round),
                           32'h14, 32'h0000_1234, 32'h16, 32'hC0A8_0100 + 32'(round),
                           32'hC, 32'h2}, ok);
      #2000000;
      load_value = settings_of(round + 1);
      for (int p = 0; p < 2; p++) begin
        word_before[p]     = rx_side_address[p];
        word_before[2 + p] = tx_side_address[p];
        word_middle[p]     = word_before[p];
        word_middle[2 + p] = word_before[2 + p];
        word_final[p]      = {load_value.mac[p], load_value.ip[p]};
        word_final[2 + p]  = word_final[p];
      end
      word_before[4] = core_word();
      word_middle[4] = 80'({6'h0, 12'd256, age_out_limit});
      word_final[4]  = 80'({6'h0, 12'd256, load_value.age_limit});
      check(ok && phy_reset_n == 2'b01
            && word_before[0] == {48'h0A0B_0C0D_0E00 + 48'(round), 32'hC0A8_0001 + 32'(round)}
            && word_before[1] == {16'h1234, settings_of(round).mac[1][31:0], 32'hC0A8_0100 + 32'(round)}
            && word_before[2] == word_before[0] && word_before[3] == word_before[1]
            && word_before[4] == 80'({6'h2A ^ 6'(round), 12'h400 + 12'(round), 32'd5000 + 32'(round)}),
            $sformatf("round %0d: bridged words and PHY_CONTROL set before the reset", round));
      word_changed = '{default: 0};
      falls_before  = phy_reset_falls;
      errors_before = bridge_errors;
      #(13000 * round);
      started      = $realtime;
      bridge_watch = 1;

      // The write is answered first. A read offered on port 1 while the
      // write is served waits through the reset.
      send(0, write_message(8'h22, '{32'h2, 32'h0000_0400}));
      send(1, read_message(8'h11, '{32'h4, 32'h5, 32'hC, 32'h10, 32'h11, 32'h12, 32'h16, 32'h0163}));
      wait_reply(0);
      wait_reply(1);
      #2000000;
      bridge_watch = 0;

      ok = replies[0].size() == 1
           && check_reply(replies[0].pop_front(), SRV_REG_WRITE, 8'h00, 8'h22, data)
           && same(data, '{32'd1});
      check(ok && register_reset_rose > started && reply_time[0] < register_reset_rose,
            $sformatf("round %0d: RESET_CONTROL bit 10 answered before the reset", round));
      check(reset_cycles[10] == 64 * (round + 1) && register_reset_fell - register_reset_rose > 64 * 20000,
            $sformatf("round %0d: reset requested for %0d cycles in all, %0.2f us long", round,
                      reset_cycles[10], (register_reset_fell - register_reset_rose) / 1e6));
      check(words_taken_in_reset == 0 && words_taken_unready == 0,
            $sformatf("round %0d: %0d message words taken while the server was held or in reset, %0d before settings_ready",
                      round, words_taken_in_reset, words_taken_unready));
      ok = replies[1].size() == 1
           && check_reply(replies[1].pop_front(), SRV_REG_READ, 8'h00, 8'h11, data);
      check(ok && reply_time[1] > register_reset_fell && reply_time[1] > ready_rose_at
            && ready_rose_at > load_strobe_at && load_strobe_at > register_reset_fell
            && same(data, '{32'd8, 32'h0100_0000, load_value.age_limit, 32'h0,
                            32'(load_value.mac[0][47:32]), load_value.mac[0][31:0], load_value.ip[0],
                            load_value.ip[1], 32'h0}),
            $sformatf("round %0d: read held through the reset and the load sees the loaded settings: %s",
                      round, show(data)));
      check(loads == round + 2 && current_settings == load_value,
            $sformatf("round %0d: one settings load after the reset (%0d in all)", round, loads));
      check(bridge_errors == errors_before,
            $sformatf("round %0d: %0d faults on the bridged words", round, bridge_errors - errors_before));
      in_time = 1;
      for (int k = 0; k < WATCHED; k++)
        if (!word_changed[k] || word_changed_at[k] > load_strobe_at + 1e6) in_time = 0;
      check(in_time, $sformatf("round %0d: every bridged word took its loaded value within 1 us of the load",
                               round));
      check(phy_reset_falls == falls_before && phy_reset_n == 2'b11 && phy_reset_errors == 0,
            $sformatf("round %0d: the reset leaves the PHY resets to PHY_CONTROL", round));
    end

    // board reset clears counters and gives the defaults until the load
    load_value = settings_of(12);
    board_reset = 1'b1;
    #100000;
    check(phy_reset_n == 2'b00 && phy_reset_errors == 0, "PHY resets low in the board reset");
    board_reset = 1'b0;
    #1000000;
    check(!load_done && current_settings == default_settings
          && mac_address == {48'h0200_0000_0011, 48'h0200_0000_0010}
          && ip_address == {32'h0A00_000B, 32'h0A00_000A} && age_out_limit == 32'h0,
          "board reset gives the default settings before the load");
    read_registers(0, '{32'h0163, 32'h5, 32'h16, 32'h022C}, values, ok);
    check(ok && same(values, '{32'd0, 32'd7012, 32'h0A01_00C1, 32'd0}),
          $sformatf("after register bus reset and load: %s", show(values)));

    // resets of either side release no orphans
    write_registers(0, '{32'h8, 32'h20}, ok);
    #500000;
    core_rst = 1'b1;
    #100000;
    core_rst = 1'b0;
    #500000;
    board_reset = 1'b1;
    #100000;
    board_reset = 1'b0;
    #1000000;
    check(orphan_pulses[0] == 1 && orphan_pulses[2] == 1 && orphan_pulses[5] == 1
          && orphan_pulses[1] + orphan_pulses[3] + orphan_pulses[4] == 0,
          $sformatf("no orphan release on reset: %0d %0d %0d %0d %0d %0d", orphan_pulses[0],
                    orphan_pulses[1], orphan_pulses[2], orphan_pulses[3], orphan_pulses[4],
                    orphan_pulses[5]));

    $display("longest answered register access %0d register cycles", longest_access);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "reg_block_tb failed");
    $finish;
  end

  initial begin
    #20_000_000_000;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "reg_block_tb timed out");
  end
endmodule

// ============================================================================
// Clause 22 PHY with 32 registers
// ============================================================================
module mdio_phy_model #(
  parameter logic [4:0] ADDRESS = 5'd1
) (
  input  logic mdc,
  input  logic line,
  input  logic master_enable,
  output logic drive,
  output logic value
);
  // The PHY drives a read 280 ns after each rising MDC edge, close to the
  // 300 ns limit, and checks 10 ns of setup and hold on what the master drives.
  localparam realtime OUTPUT_DELAY = 280000;
  localparam realtime SETUP_HOLD   = 10000;

  logic [15:0] registers [32];
  int          reads = 0;
  int          writes = 0;
  int          errors = 0;
  int          shortest_period = 1_000_000_000;

  initial begin
    foreach (registers[i]) registers[i] = 16'(i * 16'h0101);
    registers[1] = 16'h796D;
    drive = 1'b0;
    value = 1'b1;
  end

  // master timing
  realtime last_rise = -1e12;
  realtime last_change = -1e12;

  always @(line or master_enable) begin
    if (master_enable && $realtime - last_rise < SETUP_HOLD) begin
      errors++;
      $display("FAIL %0t: MDIO changed %0.1f ns after MDC rose", $time, ($realtime - last_rise) / 1e3);
    end
    last_change = $realtime;
  end

  always @(drive or master_enable)
    if (drive && master_enable) begin
      errors++;
      $display("FAIL %0t: master and PHY drive MDIO together", $time);
    end

  // frame decoding on the rising edges
  typedef enum {HUNT, START, COMMAND, TURNAROUND, DATA} state_e;
  state_e      state = HUNT;
  int          ones = 0;
  int          count = 0;
  logic [13:0] command;
  logic [1:0]  turnaround;
  logic [15:0] data;
  bit          answering;

  task automatic drive_later(logic enable, logic bit_value);
    fork
      begin
        #(OUTPUT_DELAY);
        drive = enable;
        value = bit_value;
      end
    join_none
  endtask

  always @(posedge mdc) begin
    if ($realtime - last_rise < shortest_period) shortest_period = int'($realtime - last_rise);
    last_rise = $realtime;
    if (master_enable && $realtime - last_change < SETUP_HOLD) begin
      errors++;
      $display("FAIL %0t: MDIO set up %0.1f ns before MDC rose", $time, ($realtime - last_change) / 1e3);
    end

    case (state)
      HUNT:
        if (line) ones++;
        else begin
          if (ones != 32) begin
            errors++;
            $display("FAIL %0t: preamble of %0d ones", $time, ones);
          end
          state = START;
        end

      START: begin
        if (!line) begin
          errors++;
          $display("FAIL %0t: start bits 00", $time);
        end
        state   = COMMAND;
        count   = 0;
        command = '0;
      end

      COMMAND: begin
        command = {command[12:0], line};
        count++;
        if (count == 12) begin
          state     = TURNAROUND;
          count     = 0;
          answering = command[11:10] == 2'b10 && command[9:5] == ADDRESS;
          if (command[11:10] != 2'b10 && command[11:10] != 2'b01) begin
            errors++;
            $display("FAIL %0t: operation %b", $time, command[11:10]);
          end
        end
      end

      TURNAROUND: begin
        if (command[11:10] == 2'b10 && master_enable) begin
          errors++;
          $display("FAIL %0t: master drives the turnaround of a read", $time);
        end
        turnaround[1 - count] = line;
        count++;
        if (answering) drive_later(1'b1, count == 1 ? 1'b0 : registers[command[4:0]][15]);
        if (count == 2) begin
          state = DATA;
          count = 0;
          if (command[11:10] == 2'b01 && turnaround != 2'b10) begin
            errors++;
            $display("FAIL %0t: write turnaround %b", $time, turnaround);
          end
        end
      end

      DATA: begin
        data = {data[14:0], line};
        count++;
        if (answering) begin
          if (count < 16) drive_later(1'b1, registers[command[4:0]][15 - count]);
          else            drive_later(1'b0, 1'b1);
        end
        if (count == 16) begin
          if (command[11:10] == 2'b01 && command[9:5] == ADDRESS) begin
            registers[command[4:0]] = data;
            writes++;
          end
          if (answering) begin
            reads++;
            if (data != registers[command[4:0]]) begin
              errors++;
              $display("FAIL %0t: read of %04x seen as %04x on the line", $time,
                       registers[command[4:0]], data);
            end
          end
          state = HUNT;
          ones  = 0;
        end
      end
    endcase
  end
endmodule
