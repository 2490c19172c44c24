// ============================================================================
// spec_flash_unit_tb.sv : flash unit registers, settings and reload
// ============================================================================
`timescale 1ns/1ps

module spec_flash_unit_tb;
  import flash_pkg::flash_settings_t;

  // ==========================================================================
  // Figures
  // ==========================================================================
  // Busy times of the flash model are divided by 100, so a page program takes
  // 4 us, a sector erase 450 us and a block erase 1.5 ms.
  localparam real TIME_SCALE   = 100.0;
  localparam int  RELOAD_DELAY = 50_000;
  localparam int  RELOAD_PULSE = 500;
  localparam int  DONE_LIMIT   = 32;       // access_start to access_done, cycles
  localparam real LOAD_LIMIT   = 90_000.0; // reset release to settings strobe, ns
  localparam real STORE_LIMIT  = 4.2e6;    // 410 ms scaled, ns
  localparam int  RELOAD_POLL  = 250;      // cycles allowed for the busy poll before the pulse

  // Board paths of the SPI budget
  localparam real T_SCK_PIN  = 13.0;   // register edge to MCLK pin and trace
  localparam real T_OUT_PIN  = 4.0;    // MOSI and CS pads and trace
  localparam real T_MISO_PIN = 7.0;    // trace and MISO pin to the capture register

  // Card 1 reports an 8 MB part, on which every write is refused.
  localparam logic [63:0] UNIQUE_ID [2] = '{64'h8E31_5C07_A2D4_69FB, 64'h17C6_F0A9_3B58_E214};
  localparam logic [23:0] JEDEC_ID  [2] = '{24'hEF4018, 24'hEF4017};
  localparam logic [4:0]  SLOT      [2] = '{5'd3, 5'd20};

  // Flash map and keys
  localparam logic [23:0] UPDATE_FIRST     = 24'h40_0000;
  localparam logic [23:0] UPDATE_LAST      = 24'h7F_FFFF;
  localparam logic [23:0] PARAMETER_SECTOR = 24'hFE_F000;
  localparam logic [23:0] RESERVED_BLOCK   = 24'hFF_0000;
  localparam logic [31:0] RECORD_MARKER    = 32'h524F_4253;
  localparam logic [31:0] RELOAD_KEY       = 32'h5245_4C44;

  localparam logic [7:0] FLASH_ADDRESS  = 8'h40;
  localparam logic [7:0] FLASH_LENGTH   = 8'h41;
  localparam logic [7:0] FLASH_COMMAND  = 8'h42;
  localparam logic [7:0] FLASH_STATUS   = 8'h43;
  localparam logic [7:0] FLASH_CRC      = 8'h44;
  localparam logic [7:0] FLASH_ID       = 8'h45;
  localparam logic [7:0] FLASH_UID_HIGH = 8'h46;
  localparam logic [7:0] FLASH_UID_LOW  = 8'h47;
  localparam logic [7:0] FLASH_REFUSED  = 8'h48;
  localparam logic [7:0] RELOAD_KEY_REG = 8'h49;
  localparam logic [7:0] RELOAD         = 8'h4A;
  localparam logic [7:0] SLOT_REG       = 8'h4B;
  localparam logic [7:0] FLASH_BUFFER   = 8'h80;

  localparam int READ_PAGE      = 1;
  localparam int PROGRAM_PAGE   = 2;
  localparam int ERASE_SECTOR   = 3;
  localparam int ERASE_BLOCK    = 4;
  localparam int CRC            = 5;
  localparam int STORE_SETTINGS = 6;
  localparam int LOAD_SETTINGS  = 7;

  typedef logic [31:0] words_t [$];

  // ==========================================================================
  // Results
  // ==========================================================================
  `include "spec_harness.svh"

  // ==========================================================================
  // Two units, each with its own flash
  // ==========================================================================
  logic clk = 1'b0;
  always #10 clk = ~clk;
  always @(posedge clk) cycle++;

  logic            rst              [2];
  logic            access_start     [2];
  logic            access_write     [2];
  logic [7:0]      access_address   [2];
  logic [31:0]     access_data      [2];
  logic            access_done      [2];
  logic            access_refused   [2];
  logic [31:0]     access_read_data [2];
  logic            bus_access       [2];
  flash_settings_t current_settings [2];
  flash_settings_t default_settings [2];
  flash_settings_t loaded_settings  [2];
  logic            settings_load    [2];
  logic            settings_ready   [2];
  logic            settings_from_flash [2];
  logic [4:0]      geo_address_n    [2];
  logic            geo_parity_n     [2];
  logic            spi_sck          [2];
  logic            spi_cs_n         [2];
  logic            spi_mosi         [2];
  logic            spi_miso         [2];
  logic            reload_pulse     [2];

  for (genvar u = 0; u < 2; u++) begin : card
    flash_unit #(.SCK_DIVIDE(4), .RELOAD_DELAY(RELOAD_DELAY), .RELOAD_PULSE(RELOAD_PULSE)) dut (
      .clk, .rst(rst[u]),
      .access_start(access_start[u]), .access_write(access_write[u]),
      .access_address(access_address[u]), .access_data(access_data[u]),
      .access_done(access_done[u]), .access_refused(access_refused[u]),
      .access_read_data(access_read_data[u]), .bus_access(bus_access[u]),
      .current_settings(current_settings[u]), .default_settings(default_settings[u]),
      .loaded_settings(loaded_settings[u]), .settings_load(settings_load[u]),
      .settings_ready(settings_ready[u]), .settings_from_flash(settings_from_flash[u]),
      .geo_address_n(geo_address_n[u]), .geo_parity_n(geo_parity_n[u]),
      .spi_sck(spi_sck[u]), .spi_cs_n(spi_cs_n[u]), .spi_mosi(spi_mosi[u]),
      .spi_miso(spi_miso[u]), .reload_pulse(reload_pulse[u])
    );

    // Board paths, replayed as transport delays
    logic sck_pin  = 1'b0;
    logic cs_n_pin = 1'b1;
    logic mosi_pin = 1'b0;
    wire  miso_pin;

    task automatic to_sck(logic value);   #(T_SCK_PIN)  sck_pin = value;     endtask
    task automatic to_cs_n(logic value);  #(T_OUT_PIN)  cs_n_pin = value;    endtask
    task automatic to_mosi(logic value);  #(T_OUT_PIN)  mosi_pin = value;    endtask
    task automatic to_miso(logic value);  #(T_MISO_PIN) spi_miso[u] = value; endtask

    initial forever begin @(spi_sck[u]);  fork to_sck(spi_sck[u]);   join_none end
    initial forever begin @(spi_cs_n[u]); fork to_cs_n(spi_cs_n[u]); join_none end
    initial forever begin @(spi_mosi[u]); fork to_mosi(spi_mosi[u]); join_none end
    initial forever begin @(miso_pin);    fork to_miso(miso_pin);    join_none end

    spi_flash_model #(.UNIQUE_ID(UNIQUE_ID[u]), .JEDEC_ID(JEDEC_ID[u]), .TIME_SCALE(TIME_SCALE)) flash (
      .sck(sck_pin), .cs_n(cs_n_pin), .mosi(mosi_pin), .miso(miso_pin),
      .wp_n(1'b1), .hold_n(1'b1)
    );
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================
  int              load_strobes    [2] = '{0, 0};
  flash_settings_t strobe_settings [2];
  bit              strobe_from_flash [2];
  realtime         strobe_time     [2];
  realtime         release_time    [2];
  int              selects         [2] = '{0, 0};
  int              reload_pulses   [2] = '{0, 0};
  realtime         reload_rise     [2] = '{-1.0, -1.0};
  realtime         reload_fall     [2] = '{-1.0, -1.0};
  realtime         start_time      [2];
  logic [7:0]      select_command  [2];
  int              select_bits     [2] = '{0, 0};
  bit              access_pending  [2] = '{0, 0};
  int              stray_done      [2] = '{0, 0};
  int              ready_drops     [2] = '{0, 0};
  bit              ready_seen      [2] = '{0, 0};
  bit              load_command    [2] = '{0, 0};
  bit              ready_before    [2] = '{0, 0};
  int              pin_errors      [2] = '{0, 0};
  realtime         sck_rise        [2] = '{-1.0e9, -1.0e9};
  realtime         sck_fall        [2] = '{-1.0e9, -1.0e9};
  realtime         cs_rise         [2] = '{-1.0e9, -1.0e9};
  realtime         cs_fall         [2] = '{-1.0e9, -1.0e9};
  bit              first_rise      [2] = '{0, 0};

  function automatic void pin_error(input int u, input string what);
    pin_errors[u]++;
    if (pin_errors[u] <= 10) $display("%t card %0d pins: %s", $realtime, u, what);
  endfunction

  for (genvar u = 0; u < 2; u++) begin : monitor
    always @(posedge clk) begin
      if (settings_load[u] === 1'b1) begin
        load_strobes[u]++;
        strobe_settings[u]   = loaded_settings[u];
        strobe_from_flash[u] = settings_from_flash[u];
        strobe_time[u]       = $realtime;
      end
      if (access_done[u] === 1'b1 && !access_pending[u]) stray_done[u]++;
      if (settings_ready[u] === 1'b1) begin
        if (!ready_before[u]) load_command[u] = 1'b0;
        ready_seen[u] = 1'b1;
      end
      else if (ready_seen[u] && rst[u] === 1'b0 && !load_command[u]) ready_drops[u]++;
      ready_before[u] = settings_ready[u] === 1'b1;
    end

    always @(posedge reload_pulse[u]) if (reload_rise[u] < 0) reload_rise[u] = $realtime;
    always @(negedge reload_pulse[u]) begin
      reload_fall[u] = $realtime;
      reload_pulses[u]++;
    end

    // SPI pins at the unit, before the board paths. Every pin leaves a
    // register, so it changes only at a rising clock edge outside reset.
    function automatic void at_clock_edge(input string pin);
      if (rst[u] === 1'b0 && $realtime - release_time[u] > 0.0 && $realtime - 20.0 * $floor($realtime / 20.0) != 10.0)
        pin_error(u, $sformatf("%s changed between clock edges", pin));
    endfunction

    always @(spi_sck[u] or spi_cs_n[u] or spi_mosi[u] or reload_pulse[u]) at_clock_edge("SPI or reload pin");

    always @(negedge spi_cs_n[u]) begin
      if (rst[u] === 1'b0 && $realtime - cs_rise[u] < 80.0)
        pin_error(u, $sformatf("CS high for %0t between commands", $realtime - cs_rise[u]));
      if (spi_sck[u] !== 1'b0) pin_error(u, "SCK high at select");
      cs_fall[u]    = $realtime;
      first_rise[u] = 1'b1;
    end
    always @(posedge spi_cs_n[u]) begin
      if (rst[u] === 1'b0 && !first_rise[u] && $realtime - sck_rise[u] < 40.0)
        pin_error(u, $sformatf("CS rose %0t after the last SCK rise", $realtime - sck_rise[u]));
      cs_rise[u] = $realtime;
    end
    always @(posedge spi_sck[u]) if (spi_cs_n[u] === 1'b0) begin
      if (first_rise[u] && $realtime - cs_fall[u] < 40.0)
        pin_error(u, $sformatf("first SCK rise %0t after CS fell", $realtime - cs_fall[u]));
      if (!first_rise[u] && $realtime - sck_rise[u] != 80.0)
        pin_error(u, $sformatf("SCK period %0t", $realtime - sck_rise[u]));
      if (!first_rise[u] && $realtime - sck_fall[u] != 40.0)
        pin_error(u, $sformatf("SCK low for %0t", $realtime - sck_fall[u]));
      first_rise[u] = 1'b0;
      sck_rise[u]   = $realtime;
    end
    always @(negedge spi_sck[u]) begin
      if (spi_cs_n[u] === 1'b0 && $realtime - sck_rise[u] != 40.0)
        pin_error(u, $sformatf("SCK high for %0t", $realtime - sck_rise[u]));
      sck_fall[u] = $realtime;
    end
    // checked after the time step, when both edge monitors have run
    always @(spi_mosi[u]) begin
      automatic realtime changed = $realtime;
      #0.1;
      if (spi_cs_n[u] === 1'b0 && changed != sck_fall[u] && changed != cs_fall[u])
        pin_error(u, "MOSI changed away from a falling SCK edge");
    end

    // first byte and bit count of each select
    always @(negedge spi_cs_n[u]) begin
      selects[u]++;
      select_bits[u]    = 0;
      select_command[u] = 8'h00;
    end
    always @(posedge spi_sck[u]) if (spi_cs_n[u] === 1'b0) begin
      if (select_bits[u] < 8) select_command[u] = {select_command[u][6:0], spi_mosi[u]};
      select_bits[u]++;
    end
  end

  // ==========================================================================
  // Register window, driven as the register block drives it
  // ==========================================================================
  // The bus access pulse comes with the window access or up to two cycles
  // ahead of it, at random.
  task automatic access(input int u, input bit write, input logic [7:0] address,
                        input logic [31:0] data, output logic [31:0] read_data, output bit refused);
    int waited;
    int lead;
    @(posedge clk);
    #1;
    lead = $urandom_range(2);
    if (lead > 0) begin
      bus_access[u] = 1'b1;
      @(posedge clk);
      #1;
      bus_access[u] = 1'b0;
      repeat (lead - 1) begin
        @(posedge clk);
        #1;
      end
    end
    access_start[u]   = 1'b1;
    bus_access[u]     = lead == 0;
    access_write[u]   = write;
    access_address[u] = address;
    access_data[u]    = data;
    access_pending[u] = 1'b1;
    @(posedge clk);
    start_time[u] = $realtime;
    #1;
    access_start[u] = 1'b0;
    bus_access[u]   = 1'b0;
    waited = 1;
    while (access_done[u] !== 1'b1 && waited < DONE_LIMIT) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (access_done[u] !== 1'b1) begin
      error($sformatf("card %0d: no access_done for %s %02h", u, write ? "write" : "read", address));
      read_data = 'x;
      refused   = 1'b0;
    end else begin
      read_data = access_read_data[u];
      refused   = access_refused[u];
    end
    @(posedge clk);
    #1;
    access_pending[u] = 1'b0;
    if (access_done[u] === 1'b1) error($sformatf("card %0d: access_done longer than a cycle", u));
    repeat (2) @(posedge clk);
  endtask

  // a register access outside the window
  task automatic other_access(input int u);
    @(posedge clk);
    #1;
    bus_access[u] = 1'b1;
    @(posedge clk);
    #1;
    bus_access[u] = 1'b0;
    repeat (3) @(posedge clk);
  endtask

  task automatic write_reg(input int u, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          refused;
    access(u, 1'b1, address, data, ignored, refused);
    if (refused) error($sformatf("card %0d: write %02h = %08h refused", u, address, data));
  endtask

  task automatic read_reg(input int u, input logic [7:0] address, output logic [31:0] data);
    bit refused;
    access(u, 1'b0, address, 32'h0, data, refused);
    if (refused) error($sformatf("card %0d: read %02h refused", u, address));
  endtask

  task automatic write_refused(input int u, input logic [7:0] address, input logic [31:0] data,
                               input string what);
    logic [31:0] ignored;
    bit          refused;
    access(u, 1'b1, address, data, ignored, refused);
    if (!refused) error($sformatf("%s: not refused", what));
  endtask

  task automatic read_status(input int u, output logic [31:0] status);
    read_reg(u, FLASH_STATUS, status);
  endtask

  task automatic wait_idle(input int u, input realtime limit);
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    do begin
      read_status(u, status);
      if (status[31]) repeat (50) @(posedge clk);
    end while (status[31] && $realtime - start < limit);
    if (status[31]) error($sformatf("card %0d: still busy after %0t", u, limit));
  endtask

  task automatic command(input int u, input int number, input realtime limit);
    logic [31:0] status;
    if (number == LOAD_SETTINGS) load_command[u] = 1'b1;
    write_reg(u, FLASH_COMMAND, 32'(number));
    read_status(u, status);
    if (!status[31]) error($sformatf("command %0d: busy not shown after the write", number));
    if (status[30]) error($sformatf("command %0d: refused bit set after an accepted command", number));
    wait_idle(u, limit);
    check_ended(u, number);
  endtask

  task automatic write_buffer(input int u, input words_t words);
    foreach (words[i]) write_reg(u, FLASH_BUFFER + 8'(i), words[i]);
  endtask

  task automatic read_buffer(input int u, output words_t words);
    logic [31:0] value;
    words = {};
    for (int i = 0; i < 64; i++) begin
      read_reg(u, FLASH_BUFFER + 8'(i), value);
      words.push_back(value);
    end
  endtask

  function automatic words_t random_words();
    words_t words;
    repeat (64) words.push_back($urandom());
    return words;
  endfunction

  function automatic words_t fill_words(input logic [31:0] value);
    words_t words;
    repeat (64) words.push_back(value);
    return words;
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================
  // Assertion lands between clock edges, release follows a clock edge.
  task automatic assert_reset(input int u);
    #7;
    rst[u] = 1'b1;
    #1;
    if (spi_cs_n[u] !== 1'b1) error($sformatf("card %0d: CS low 1 ns into reset", u));
    if (reload_pulse[u] !== 1'b0) error($sformatf("card %0d: reload pulse in reset", u));
    repeat (4) @(posedge clk);
    if (settings_ready[u] !== 1'b0) error($sformatf("card %0d: settings_ready high in reset", u));
  endtask

  task automatic release_reset(input int u);
    @(posedge clk);
    #1;
    rst[u]          = 1'b0;
    release_time[u] = $realtime;
    load_strobes[u] = 0;
    ready_seen[u]   = 1'b0;
  endtask

  // waits for the settings strobe after a reset or a load command
  task automatic wait_load(input int u, input realtime limit);
    realtime start;
    start = $realtime;
    while (load_strobes[u] == 0 && $realtime - start < limit) @(posedge clk);
    repeat (3) @(posedge clk);
    if (load_strobes[u] == 0) error($sformatf("card %0d: no settings strobe within %0t", u, limit));
    else if (load_strobes[u] > 1) error($sformatf("card %0d: %0d settings strobes", u, load_strobes[u]));
    if (settings_ready[u] !== 1'b1) error($sformatf("card %0d: settings_ready low after the strobe", u));
  endtask

  task automatic reset_and_load(input int u, input realtime limit);
    assert_reset(u);
    release_reset(u);
    wait_load(u, limit);
  endtask

  // ==========================================================================
  // Expected values
  // ==========================================================================
  function automatic logic [31:0] crc32(input logic [7:0] data [$]);
    logic [31:0] value = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      value ^= 32'(data[i]);
      for (int b = 0; b < 8; b++) value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    end
    return ~value;
  endfunction

  function automatic logic [7:0] peek(input int u, input logic [23:0] address);
    return u == 0 ? card[0].flash.peek_byte(address) : card[1].flash.peek_byte(address);
  endfunction

  function automatic logic [31:0] flash_crc(input int u, input logic [23:0] address, input int length);
    logic [7:0] data [$];
    for (int i = 0; i < length; i++) data.push_back(peek(u, address + 24'(i)));
    return crc32(data);
  endfunction

  function automatic words_t record_words(input flash_settings_t settings, input logic [31:0] marker,
                                          input logic [31:0] version);
    logic [7:0] data [$];
    words_t     words;
    words = '{marker, version,
              {16'h0, settings.mac[0][47:32]}, settings.mac[0][31:0], settings.ip[0],
              {16'h0, settings.mac[1][47:32]}, settings.mac[1][31:0], settings.ip[1],
              settings.age_limit};
    foreach (words[i]) for (int b = 3; b >= 0; b--) data.push_back(words[i][8 * b +: 8]);
    words.push_back(crc32(data));
    return words;
  endfunction

  function automatic void preload_record(input int u, input words_t words);
    if (u == 0) begin
      card[0].flash.erase_range(PARAMETER_SECTOR, 4096);
      card[0].flash.preload_words(PARAMETER_SECTOR, words);
    end else begin
      card[1].flash.erase_range(PARAMETER_SECTOR, 4096);
      card[1].flash.preload_words(PARAMETER_SECTOR, words);
    end
  endfunction

  // A load that times out cannot read the unique ID and derives from zero.
  function automatic flash_settings_t derived(input int u, input bit parity_good,
                                              input bit id_unread = 1'b0);
    flash_settings_t settings;
    logic [39:0]     fold;
    logic [7:0]      slot;
    logic [63:0]     unique_id;
    unique_id = id_unread ? 64'h0 : UNIQUE_ID[u];
    fold = unique_id[39:0] ^ {16'h0, unique_id[63:40]};
    slot = parity_good ? {3'b0, SLOT[u]} : fold[15:8];
    for (int p = 0; p < 2; p++) begin
      settings.mac[p] = {8'h02, fold[39:1], 1'(p)};
      settings.ip[p]  = {8'd10, fold[7:0], slot, 8'(10 + p)};
    end
    settings.age_limit = default_settings[u].age_limit;
    return settings;
  endfunction

  function automatic string show(input flash_settings_t settings);
    return $sformatf("mac %012h %012h ip %08h %08h age %0d", settings.mac[0], settings.mac[1],
                     settings.ip[0], settings.ip[1], settings.age_limit);
  endfunction

  function automatic int model_errors(input int u);
    return u == 0 ? card[0].flash.errors : card[1].flash.errors;
  endfunction

  function automatic int model_operations(input int u);
    return u == 0 ? card[0].flash.operations.size() : card[1].flash.operations.size();
  endfunction

  // checks what the last strobe carried against the expected settings
  task automatic check_loaded(input int u, input flash_settings_t expected, input bit from_flash);
    logic [31:0] status;
    if (strobe_settings[u] !== expected)
      error($sformatf("card %0d loaded %s, expected %s", u, show(strobe_settings[u]), show(expected)));
    if (strobe_from_flash[u] !== from_flash)
      error($sformatf("card %0d: settings_from_flash %b, expected %b", u, strobe_from_flash[u], from_flash));
    if (settings_from_flash[u] !== from_flash)
      error($sformatf("card %0d: settings_from_flash %b after the strobe", u, settings_from_flash[u]));
    read_status(u, status);
    if (!status[29]) error($sformatf("card %0d: status bit 29 clear after the load", u));
    if (status[28] !== from_flash) error($sformatf("card %0d: status bit 28 is %b", u, status[28]));
  endtask

  // ==========================================================================
  // Fixed flash contents outside the update slot
  // ==========================================================================
  logic [31:0] golden_crc;
  logic [31:0] unused_crc;
  logic [31:0] reserved_crc;

  function automatic void preload_fixed_regions();
    for (int i = 0; i < 4096; i++) begin
      card[0].flash.preload_byte(24'(i), 8'(i * 7 + 3));
      card[0].flash.preload_byte(24'h3F_F000 + 24'(i), 8'(i * 13 + 5));
      card[0].flash.preload_byte(24'h80_0000 + 24'(i), 8'(i * 3 + 1));
      card[0].flash.preload_byte(24'hFE_E000 + 24'(i), 8'(i * 5 + 2));
      card[0].flash.preload_byte(24'hFF_F000 + 24'(i), 8'(i * 11 + 9));
    end
  endfunction

  function automatic logic [31:0] fixed_crc(input logic [23:0] first);
    return flash_crc(0, first, 4096);
  endfunction

  // ==========================================================================
  // Settings
  // ==========================================================================
  flash_settings_t record_settings;
  flash_settings_t stored_settings;

  initial begin
    for (int u = 0; u < 2; u++) begin
      rst[u]           = 1'b1;
      access_start[u]  = 1'b0;
      access_write[u]  = 1'b0;
      access_address[u] = '0;
      access_data[u]   = '0;
      bus_access[u]    = 1'b0;
      geo_address_n[u] = ~SLOT[u];
      geo_parity_n[u]  = parity_pin(~SLOT[u]);
      default_settings[u].mac[0]    = 48'h0200_0000_0010;
      default_settings[u].mac[1]    = 48'h0200_0000_0011;
      default_settings[u].ip[0]     = {8'd10, 8'd0, 8'd0, 8'd10};
      default_settings[u].ip[1]     = {8'd10, 8'd0, 8'd0, 8'd11};
      default_settings[u].age_limit = 32'd250_000 + 32'(u);
      current_settings[u] = default_settings[u];
    end
    record_settings.mac[0]    = 48'h0A00_2718_2818;
    record_settings.mac[1]    = 48'h0A00_3141_5926;
    record_settings.ip[0]     = {8'd192, 8'd168, 8'd40, 8'd17};
    record_settings.ip[1]     = {8'd192, 8'd168, 8'd41, 8'd17};
    record_settings.age_limit = 32'd1_000_000;
    stored_settings.mac[0]    = 48'h0AFE_0102_0304;
    stored_settings.mac[1]    = 48'h0AFE_0506_0708;
    stored_settings.ip[0]     = {8'd172, 8'd16, 8'd5, 8'd200};
    stored_settings.ip[1]     = {8'd172, 8'd17, 8'd5, 8'd201};
    stored_settings.age_limit = 32'd0;
  end

  // odd parity over the five address pins and the parity pin
  function automatic logic parity_pin(input logic [4:0] address_n);
    return ~^address_n;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
  initial begin
    logic [31:0]     value;
    logic [31:0]     status;
    logic [31:0]     refused_before;
    words_t          words;
    words_t          readback;
    int              operations_before;
    bit              refused;
    realtime         write_time;
    int              delay_cycles;
    int              pulse_cycles;

    take_seed();
    preload_fixed_regions();
    golden_crc   = fixed_crc(24'h00_0000) ^ fixed_crc(24'h3F_F000);
    unused_crc   = fixed_crc(24'h80_0000) ^ fixed_crc(24'hFE_E000);
    reserved_crc = fixed_crc(24'hFF_F000);
    preload_record(0, record_words(record_settings, RECORD_MARKER, 32'd1));
    repeat (10) @(posedge clk);
    if (spi_cs_n[0] !== 1'b1 || spi_cs_n[1] !== 1'b1) check(1'b0, "CS low in reset at power-up");
    release_reset(0);
    release_reset(1);

    // ========================================================================
    // Settings load
    // ========================================================================
    begin_test("load at reset, good record");
    wait_load(0, LOAD_LIMIT);
    $display("settings load after reset: %0.1f us", (strobe_time[0] - release_time[0]) / 1000.0);
    if (strobe_time[0] - release_time[0] > LOAD_LIMIT)
      error($sformatf("load took %0t", strobe_time[0] - release_time[0]));
    check_loaded(0, record_settings, 1'b1);
    read_reg(0, FLASH_ID, value);
    if (value[23:0] != JEDEC_ID[0]) error($sformatf("FLASH_ID %08h", value));
    read_reg(0, FLASH_UID_HIGH, value);
    if (value != UNIQUE_ID[0][63:32]) error($sformatf("FLASH_UID_HIGH %08h", value));
    read_reg(0, FLASH_UID_LOW, value);
    if (value != UNIQUE_ID[0][31:0]) error($sformatf("FLASH_UID_LOW %08h", value));
    read_reg(0, SLOT_REG, value);
    if (value[4:0] != SLOT[0] || value[5] != geo_parity_n[0] || !value[8])
      error($sformatf("SLOT %08h for slot %0d, parity pin %b", value, SLOT[0], geo_parity_n[0]));
    read_status(0, status);
    if (!status[27]) error("status bit 27 clear with good parity");
    if (status[31]) error("busy after the load");
    if (status[24]) error("status bit 24 set for a 16 MB part");
    if (status[25]) error("status bit 25 set after a normal load");
    read_reg(0, FLASH_REFUSED, value);
    if (value != 0) error($sformatf("FLASH_REFUSED %0d after reset", value));
    end_test();

    begin_test("load at reset, blank parameter sector");
    wait_load(1, LOAD_LIMIT);
    check_loaded(1, derived(1, 1'b1), 1'b0);
    read_reg(1, FLASH_UID_LOW, value);
    if (value != UNIQUE_ID[1][31:0]) error($sformatf("card 1 FLASH_UID_LOW %08h", value));
    read_status(1, status);
    if (!status[24]) error("status bit 24 clear for an 8 MB part");
    end_test();

    begin_test("derived addresses differ between two cards");
    for (int p = 0; p < 2; p++) begin
      if (derived(0, 1'b1).mac[p] == derived(1, 1'b1).mac[p]) error("test set-up gives equal MACs");
      if (derived(0, 1'b1).ip[p] == derived(1, 1'b1).ip[p]) error("test set-up gives equal IPs");
    end
    if (strobe_settings[1].mac[0] == strobe_settings[1].mac[1]) error("ports of card 1 share a MAC");
    if (strobe_settings[1].mac[0][47:40] != 8'h02) error("derived MAC not locally administered unicast");
    end_test();

    begin_test("load at reset, bad CRC");
    words = record_words(record_settings, RECORD_MARKER, 32'd1);
    words[9] ^= 32'h0000_0100;
    preload_record(0, words);
    reset_and_load(0, LOAD_LIMIT);
    check_loaded(0, derived(0, 1'b1), 1'b0);
    if (strobe_settings[0].mac[0] == strobe_settings[1].mac[0] || strobe_settings[0].ip[0] == strobe_settings[1].ip[0])
      error("cards 0 and 1 derived equal addresses");
    end_test();

    begin_test("load at reset, wrong marker");
    preload_record(0, record_words(record_settings, RECORD_MARKER ^ 32'h0000_0001, 32'd1));
    reset_and_load(0, LOAD_LIMIT);
    check_loaded(0, derived(0, 1'b1), 1'b0);
    end_test();

    begin_test("load at reset, wrong layout version");
    preload_record(0, record_words(record_settings, RECORD_MARKER, 32'd2));
    reset_and_load(0, LOAD_LIMIT);
    check_loaded(0, derived(0, 1'b1), 1'b0);
    end_test();

    begin_test("load at reset, record at the old parameter address");
    preload_record(0, fill_words(32'hFFFF_FFFF));
    card[0].flash.preload_words(24'hFF_F000, record_words(record_settings, RECORD_MARKER, 32'd1));
    reset_and_load(0, LOAD_LIMIT);
    check_loaded(0, derived(0, 1'b1), 1'b0);
    card[0].flash.erase_range(24'hFF_F000, 4096);
    preload_fixed_regions();
    end_test();

    begin_test("load at reset, wrong geographic parity");
    geo_parity_n[1] = ~geo_parity_n[1];
    reset_and_load(1, LOAD_LIMIT);
    check_loaded(1, derived(1, 1'b0), 1'b0);
    read_reg(1, SLOT_REG, value);
    if (value[4:0] != SLOT[1] || value[5] != geo_parity_n[1] || value[8])
      error($sformatf("SLOT %08h with bad parity", value));
    read_status(1, status);
    if (status[27]) error("status bit 27 set with bad parity");
    geo_parity_n[1] = ~geo_parity_n[1];
    reset_and_load(1, LOAD_LIMIT);
    check_loaded(1, derived(1, 1'b1), 1'b0);
    end_test();

    begin_test("good record again after a bad one");
    preload_record(0, record_words(record_settings, RECORD_MARKER, 32'd1));
    reset_and_load(0, LOAD_LIMIT);
    check_loaded(0, record_settings, 1'b1);
    end_test();

    // ========================================================================
    // Registers and buffer
    // ========================================================================
    begin_test("unused window addresses");
    for (int a = 8'h4C; a <= 8'h4F; a++) begin
      read_reg(0, 8'(a), value);
      if (value != 32'hDEAD_BEEF) error($sformatf("read of %02h returns %08h", a, value));
    end
    end_test();

    begin_test("address and length registers");
    write_reg(0, FLASH_ADDRESS, 32'h00A5_5A3C);
    read_reg(0, FLASH_ADDRESS, value);
    if (value[23:0] != 24'hA5_5A3C) error($sformatf("FLASH_ADDRESS reads %08h", value));
    write_reg(0, FLASH_LENGTH, 32'h01C3_0F11);
    read_reg(0, FLASH_LENGTH, value);
    if (value[24:0] != 25'h1C3_0F11) error($sformatf("FLASH_LENGTH reads %08h", value));
    end_test();

    begin_test("buffer write and read");
    words = random_words();
    write_buffer(0, words);
    read_buffer(0, readback);
    foreach (words[i]) if (readback[i] != words[i])
      error($sformatf("buffer word %0d reads %08h, wrote %08h", i, readback[i], words[i]));
    end_test();

    // ========================================================================
    // Commands
    // ========================================================================
    begin_test("store settings copied at the command write, then load them");
    current_settings[0] = stored_settings;
    operations_before   = model_operations(0);
    write_reg(0, FLASH_COMMAND, STORE_SETTINGS);
    current_settings[0] = default_settings[0];
    wait_idle(0, STORE_LIMIT);
    check_ended(0, STORE_SETTINGS);
    words = record_words(stored_settings, RECORD_MARKER, 32'd1);
    foreach (words[i])
      if (card[0].flash.peek_word(PARAMETER_SECTOR + 24'(4 * i)) != words[i])
        error($sformatf("record word %0d is %08h, expected %08h", i,
                        card[0].flash.peek_word(PARAMETER_SECTOR + 24'(4 * i)), words[i]));
    if (!card[0].flash.range_blank(PARAMETER_SECTOR + 24'd40, 4096 - 40))
      error("parameter sector not blank after the record");
    if (model_operations(0) != operations_before + 2)
      error($sformatf("store made %0d flash operations", model_operations(0) - operations_before));
    load_strobes[0] = 0;
    command(0, LOAD_SETTINGS, 200us);
    wait_load(0, 10us);
    check_loaded(0, stored_settings, 1'b1);
    reset_and_load(0, LOAD_LIMIT);
    check_loaded(0, stored_settings, 1'b1);
    end_test();

    begin_test("store and load leave the buffer alone");
    words = random_words();
    write_buffer(0, words);
    current_settings[0] = stored_settings;
    command(0, STORE_SETTINGS, STORE_LIMIT);
    current_settings[0] = default_settings[0];
    command(0, LOAD_SETTINGS, 200us);
    read_buffer(0, readback);
    foreach (words[i]) if (readback[i] != words[i])
      error($sformatf("buffer word %0d changed to %08h", i, readback[i]));
    end_test();

    begin_test("block erase, page program, read back and CRC");
    card[0].flash.preload_byte(24'h40_0000, 8'h00);
    card[0].flash.preload_byte(24'h40_FFFF, 8'h00);
    card[0].flash.preload_byte(24'h41_0000, 8'h5A);
    write_reg(0, FLASH_ADDRESS, 32'h0040_0000);
    command(0, ERASE_BLOCK, 2ms);
    if (!card[0].flash.range_blank(24'h40_0000, 65536)) error("block not blank after erase");
    if (peek(0, 24'h41_0000) != 8'h5A) error("erase reached the next block");
    words = random_words();
    write_buffer(0, words);
    write_reg(0, FLASH_ADDRESS, 32'h0040_0100);
    command(0, PROGRAM_PAGE, 250us);
    foreach (words[i])
      if (card[0].flash.peek_word(24'h40_0100 + 24'(4 * i)) != words[i])
        error($sformatf("flash word %0d is %08h, expected %08h", i,
                        card[0].flash.peek_word(24'h40_0100 + 24'(4 * i)), words[i]));
    if (!card[0].flash.range_blank(24'h40_0000, 256) || !card[0].flash.range_blank(24'h40_0200, 256))
      error("program reached a neighbouring page");
    write_reg(0, FLASH_ADDRESS, 32'h003F_F100);
    command(0, READ_PAGE, 250us);
    read_buffer(0, readback);
    foreach (readback[i]) if (readback[i] != card[0].flash.peek_word(24'h3F_F100 + 24'(4 * i)))
      error($sformatf("golden word %0d reads %08h", i, readback[i]));
    write_reg(0, FLASH_ADDRESS, 32'h0040_0100);
    command(0, READ_PAGE, 250us);
    read_buffer(0, readback);
    foreach (words[i]) if (readback[i] != words[i])
      error($sformatf("read page word %0d is %08h, expected %08h", i, readback[i], words[i]));
    write_reg(0, FLASH_LENGTH, 32'd256);
    command(0, CRC, 250us);
    read_reg(0, FLASH_CRC, value);
    if (value != flash_crc(0, 24'h40_0100, 256))
      error($sformatf("FLASH_CRC %08h, expected %08h", value, flash_crc(0, 24'h40_0100, 256)));
    read_status(0, status);
    if (status[7:0] != 8'h00) error($sformatf("status register 1 shows %02h when idle", status[7:0]));
    end_test();

    begin_test("sector erase");
    card[0].flash.preload_byte(24'h40_0FFF, 8'h11);
    card[0].flash.preload_byte(24'h40_1000, 8'h22);
    card[0].flash.preload_byte(24'h40_1FFF, 8'h33);
    card[0].flash.preload_byte(24'h40_2000, 8'h44);
    write_reg(0, FLASH_ADDRESS, 32'h0040_1000);
    command(0, ERASE_SECTOR, 600us);
    if (!card[0].flash.range_blank(24'h40_1000, 4096)) error("sector not blank after erase");
    if (peek(0, 24'h40_0FFF) != 8'h11 || peek(0, 24'h40_2000) != 8'h44) error("erase left its sector");
    end_test();

    begin_test("CRC over unaligned ranges and the golden region");
    write_reg(0, FLASH_ADDRESS, 32'h0040_00F3);
    write_reg(0, FLASH_LENGTH, 32'd1001);
    command(0, CRC, 1ms);
    read_reg(0, FLASH_CRC, value);
    if (value != flash_crc(0, 24'h40_00F3, 1001))
      error($sformatf("CRC of 1001 bytes %08h, expected %08h", value, flash_crc(0, 24'h40_00F3, 1001)));
    write_reg(0, FLASH_ADDRESS, 32'h0000_0000);
    write_reg(0, FLASH_LENGTH, 32'd4096);
    command(0, CRC, 4ms);
    read_reg(0, FLASH_CRC, value);
    if (value != flash_crc(0, 24'h00_0000, 4096))
      error($sformatf("CRC of golden bytes %08h, expected %08h", value, flash_crc(0, 24'h00_0000, 4096)));
    write_reg(0, FLASH_ADDRESS, 32'h0040_0100);
    write_reg(0, FLASH_LENGTH, 32'd1);
    command(0, CRC, 100us);
    read_reg(0, FLASH_CRC, value);
    if (value != flash_crc(0, 24'h40_0100, 1))
      error($sformatf("CRC of one byte %08h, expected %08h", value, flash_crc(0, 24'h40_0100, 1)));
    end_test();

    begin_test("CRC over zero bytes");
    write_reg(0, FLASH_LENGTH, 32'd0);
    command(0, CRC, 100us);
    read_reg(0, FLASH_CRC, value);
    if (value != 32'h0000_0000) error($sformatf("CRC of no bytes %08h, expected 00000000", value));
    end_test();

    begin_test("accepted at the slot limits");
    write_reg(0, FLASH_ADDRESS, 32'h007F_FF00);
    write_buffer(0, fill_words(32'hFFFF_FFFF));
    command(0, PROGRAM_PAGE, 250us);
    write_reg(0, FLASH_ADDRESS, 32'h007F_F000);
    command(0, ERASE_SECTOR, 600us);
    write_reg(0, FLASH_ADDRESS, 32'h007F_0000);
    command(0, ERASE_BLOCK, 2ms);
    write_reg(0, FLASH_ADDRESS, 32'h0040_0000);
    command(0, ERASE_BLOCK, 2ms);
    end_test();

    // ========================================================================
    // Refusals
    // ========================================================================
    // Every program below has its 64 buffer words written, so that only the
    // address can refuse it.
    begin_test("refused: golden region program and erase");
    write_buffer(0, fill_words(32'h0));
    refuse_command(0, PROGRAM_PAGE, 24'h00_0000, "program at 000000");
    refuse_command(0, PROGRAM_PAGE, 24'h3F_FF00, "program at 3FFF00");
    refuse_command(0, ERASE_SECTOR, 24'h00_0000, "sector erase at 000000");
    refuse_command(0, ERASE_SECTOR, 24'h3F_F000, "sector erase at 3FF000");
    refuse_command(0, ERASE_BLOCK,  24'h00_0000, "block erase at 000000");
    refuse_command(0, ERASE_BLOCK,  24'h3F_0000, "block erase at 3F0000");
    end_test();

    begin_test("refused: parameter sector, reserved block and unused region");
    refuse_command(0, PROGRAM_PAGE, PARAMETER_SECTOR, "program at FEF000");
    refuse_command(0, ERASE_SECTOR, PARAMETER_SECTOR, "sector erase at FEF000");
    refuse_command(0, ERASE_BLOCK,  24'hFE_0000, "block erase at FE0000");
    refuse_command(0, PROGRAM_PAGE, RESERVED_BLOCK, "program at FF0000");
    refuse_command(0, PROGRAM_PAGE, 24'hFF_FF00, "program at FFFF00");
    refuse_command(0, ERASE_SECTOR, 24'hFF_F000, "sector erase at FFF000");
    refuse_command(0, ERASE_BLOCK,  RESERVED_BLOCK, "block erase at FF0000");
    refuse_command(0, PROGRAM_PAGE, 24'h80_0000, "program at 800000");
    refuse_command(0, ERASE_SECTOR, 24'h80_0000, "sector erase at 800000");
    refuse_command(0, ERASE_BLOCK,  24'h80_0000, "block erase at 800000");
    end_test();

    begin_test("refused: unaligned addresses");
    refuse_command(0, PROGRAM_PAGE, 24'h40_0080, "program at 400080");
    refuse_command(0, PROGRAM_PAGE, 24'h7F_FFFF, "program at 7FFFFF");
    refuse_command(0, ERASE_SECTOR, 24'h40_0100, "sector erase at 400100");
    refuse_command(0, ERASE_BLOCK,  24'h40_1000, "block erase at 401000");
    end_test();

    begin_test("refused: other command numbers");
    refuse_command(0, 0,  24'h40_0000, "command 0");
    refuse_command(0, 8,  24'h40_0000, "command 8");
    refuse_command(0, 15, 24'h40_0000, "command 15");
    end_test();

    begin_test("refused: writes to a part of another capacity");
    write_reg(1, FLASH_ADDRESS, 32'h0040_0000);
    command(1, READ_PAGE, 250us);
    write_reg(1, FLASH_LENGTH, 32'd16);
    command(1, CRC, 100us);
    read_reg(1, FLASH_CRC, value);
    if (value != flash_crc(1, 24'h40_0000, 16)) error($sformatf("CRC on an 8 MB part %08h", value));
    write_buffer(1, fill_words(32'h0));
    refuse_command(1, PROGRAM_PAGE, 24'h40_0000, "program on an 8 MB part");
    refuse_command(1, ERASE_SECTOR, 24'h40_0000, "sector erase on an 8 MB part");
    refuse_command(1, ERASE_BLOCK,  24'h40_0000, "block erase on an 8 MB part");
    refuse_command(1, STORE_SETTINGS, 24'h40_0000, "store on an 8 MB part");
    end_test();

    // The buffer words written for the refusals above still wait for a
    // program, and only a reset clears them without writing the flash.
    begin_test("refused: program without 64 written buffer words");
    refuse_command(0, READ_PAGE, 24'h40_0000, "read page with 64 written words waiting");
    reset_and_load(0, LOAD_LIMIT);
    write_reg(0, FLASH_ADDRESS, 32'h0040_0000);
    command(0, READ_PAGE, 250us);
    words = random_words();
    for (int i = 0; i < 63; i++) write_reg(0, FLASH_BUFFER + 8'(i), words[i]);
    refuse_command(0, PROGRAM_PAGE, 24'h40_0000, "program with 63 words written");
    refuse_command(0, READ_PAGE, 24'h40_0000, "read page with written words waiting");
    write_reg(0, FLASH_BUFFER + 8'd63, words[63]);
    write_reg(0, FLASH_BUFFER + 8'd7, words[7]);
    command(0, PROGRAM_PAGE, 250us);
    foreach (words[i]) if (card[0].flash.peek_word(24'h40_0000 + 24'(4 * i)) != words[i])
      error($sformatf("flash word %0d is %08h after a full buffer", i, card[0].flash.peek_word(24'h40_0000 + 24'(4 * i))));
    refuse_command(0, PROGRAM_PAGE, 24'h40_0100, "second program of one buffer");
    write_buffer(0, fill_words(32'h0));
    assert_reset(0);
    release_reset(0);
    wait_load(0, LOAD_LIMIT);
    refuse_command(0, PROGRAM_PAGE, 24'h40_0100, "program after a reset");
    command(0, READ_PAGE, 250us);
    end_test();

    begin_test("refused: accesses while a command runs");
    write_buffer(0, fill_words(32'h0));
    write_reg(0, FLASH_ADDRESS, 32'h0041_0000);
    write_reg(0, FLASH_COMMAND, ERASE_SECTOR);
    read_reg(0, FLASH_REFUSED, refused_before);
    write_refused(0, FLASH_COMMAND, READ_PAGE, "read page while erasing");
    check_refused_bit(0, "read page while erasing");
    write_refused(0, FLASH_COMMAND, CRC, "CRC while erasing");
    write_refused(0, FLASH_ADDRESS, 32'h0040_0000, "address write while erasing");
    write_refused(0, FLASH_LENGTH, 32'd4, "length write while erasing");
    access(0, 1'b0, FLASH_BUFFER + 8'd5, 32'h0, value, refused);
    if (!refused) error("buffer read while erasing not refused");
    if (value != 0) error($sformatf("refused buffer read returned %08h", value));
    write_refused(0, FLASH_BUFFER + 8'd5, 32'h1234_5678, "buffer write while erasing");
    write_reg(0, RELOAD_KEY_REG, RELOAD_KEY);
    write_refused(0, RELOAD, 32'h1, "armed reload while erasing");
    read_reg(0, FLASH_REFUSED, value);
    if (value != refused_before + 7)
      error($sformatf("FLASH_REFUSED rose by %0d for 7 refusals", value - refused_before));
    read_reg(0, FLASH_ADDRESS, value);
    if (value[23:0] != 24'h41_0000) error($sformatf("FLASH_ADDRESS %08h after a refused write", value));
    read_status(0, status);
    if (!status[31]) error("erase no longer busy");
    if (status[19:16] != 4'(ERASE_SECTOR)) error($sformatf("last command %0d while erasing", status[19:16]));
    wait_idle(0, 1ms);
    check_ended(0, ERASE_SECTOR);
    read_reg(0, FLASH_BUFFER + 8'd5, value);
    if (value != 0) error("refused buffer write changed the buffer");
    if (!card[0].flash.range_blank(24'h41_0000, 4096)) error("running erase disturbed by refusals");
    end_test();

    begin_test("refused: buffer access during program, read page and CRC");
    words = random_words();
    write_buffer(0, words);
    write_reg(0, FLASH_ADDRESS, 32'h0041_0000);
    write_reg(0, FLASH_COMMAND, PROGRAM_PAGE);
    read_reg(0, FLASH_REFUSED, refused_before);
    access(0, 1'b0, FLASH_BUFFER + 8'd1, 32'h0, value, refused);
    if (!refused) error("buffer read during program not refused");
    if (value != 0) error($sformatf("refused buffer read returned %08h", value));
    write_refused(0, FLASH_BUFFER + 8'd63, 32'h0, "buffer write during program");
    read_reg(0, FLASH_REFUSED, value);
    if (value != refused_before + 2) error($sformatf("FLASH_REFUSED rose by %0d for 2 refusals", value - refused_before));
    wait_idle(0, 250us);
    foreach (words[i])
      if (card[0].flash.peek_word(24'h41_0000 + 24'(4 * i)) != words[i])
        error($sformatf("programmed word %0d is %08h, expected %08h", i,
                        card[0].flash.peek_word(24'h41_0000 + 24'(4 * i)), words[i]));
    write_reg(0, FLASH_ADDRESS, 32'h003F_F000);
    write_reg(0, FLASH_COMMAND, READ_PAGE);
    access(0, 1'b0, FLASH_BUFFER, 32'h0, value, refused);
    if (!refused) error("buffer read during read page not refused");
    write_refused(0, FLASH_BUFFER + 8'd2, 32'h0, "buffer write during read page");
    wait_idle(0, 250us);
    read_buffer(0, readback);
    foreach (readback[i]) if (readback[i] != card[0].flash.peek_word(24'h3F_F000 + 24'(4 * i)))
      error($sformatf("read page word %0d reads %08h", i, readback[i]));
    write_reg(0, FLASH_LENGTH, 32'd512);
    write_reg(0, FLASH_COMMAND, CRC);
    access(0, 1'b0, FLASH_BUFFER, 32'h0, value, refused);
    if (!refused) error("buffer read during CRC not refused");
    wait_idle(0, 1ms);
    read_reg(0, FLASH_CRC, value);
    if (value != flash_crc(0, 24'h3F_F000, 512)) error($sformatf("CRC after refusals %08h", value));
    end_test();

    begin_test("command takes the address written before it");
    write_reg(0, FLASH_ADDRESS, 32'h0042_0000);
    card[0].flash.preload_byte(24'h42_0000, 8'h00);
    card[0].flash.preload_byte(24'h43_0000, 8'h00);
    write_reg(0, FLASH_COMMAND, ERASE_BLOCK);
    write_refused(0, FLASH_ADDRESS, 32'h0043_0000, "address write during block erase");
    wait_idle(0, 2ms);
    if (peek(0, 24'h42_0000) != 8'hFF || peek(0, 24'h43_0000) != 8'h00) error("erase used another address");
    card[0].flash.preload_byte(24'h43_0000, 8'hFF);
    end_test();

    // ========================================================================
    // Reload
    // ========================================================================
    begin_test("refused: reload without the key");
    read_reg(0, FLASH_REFUSED, refused_before);
    write_refused(0, RELOAD, 32'h1, "reload without key");
    check_refused_bit(0, "reload without key");
    write_reg(0, RELOAD_KEY_REG, 32'h5245_4C45);
    write_refused(0, RELOAD, 32'h1, "reload after a wrong key");
    write_reg(0, RELOAD_KEY_REG, RELOAD_KEY);
    other_access(0);
    write_refused(0, RELOAD, 32'h1, "reload after key and a message end");
    write_reg(0, RELOAD_KEY_REG, RELOAD_KEY);
    read_status(0, status);
    write_refused(0, RELOAD, 32'h1, "reload after key and a status read");
    read_reg(0, FLASH_REFUSED, value);
    if (value != refused_before + 4)
      error($sformatf("FLASH_REFUSED rose by %0d for 4 refused reloads", value - refused_before));
    repeat (RELOAD_DELAY + RELOAD_PULSE + 500) @(posedge clk);
    if (reload_rise[0] >= 0) error("reload pulse after refused reloads");
    read_status(0, status);
    if (status[31]) error("busy after refused reloads");
    end_test();

    begin_test("reload: delay, pulse length and busy");
    write_reg(0, RELOAD_KEY_REG, RELOAD_KEY);
    write_reg(0, RELOAD, 32'h1);
    write_time = start_time[0];
    read_status(0, status);
    if (!status[31]) error("not busy during the reload wait");
    if (!status[23]) error("status bit 23 clear during the reload wait");
    write_refused(0, FLASH_COMMAND, CRC, "command during the reload wait");
    write_reg(0, RELOAD_KEY_REG, RELOAD_KEY);
    write_refused(0, RELOAD, 32'h1, "second reload during the wait");
    wait_reload(0);
    if (reload_rise[0] < 0 || reload_fall[0] < reload_rise[0]) error("no reload pulse");
    else begin
      delay_cycles = int'((reload_rise[0] - write_time) / 20.0);
      pulse_cycles = int'((reload_fall[0] - reload_rise[0]) / 20.0);
      $display("reload: pulse %0d cycles after the write edge, %0d cycles long", delay_cycles, pulse_cycles);
      if (delay_cycles < RELOAD_DELAY || delay_cycles > RELOAD_DELAY + RELOAD_POLL)
        error($sformatf("reload pulse %0d cycles after the write", delay_cycles));
      if (pulse_cycles != RELOAD_PULSE) error($sformatf("reload pulse %0d cycles long", pulse_cycles));
      if (reload_pulses[0] != 1) error($sformatf("%0d reload pulses", reload_pulses[0]));
    end
    read_status(0, status);
    if (status[31] || status[23]) error($sformatf("status %08h after the reload pulse", status));
    end_test();

    begin_test("reload waits for a busy flash");
    reload_rise[0] = -1.0;
    reload_fall[0] = -1.0;
    write_reg(0, RELOAD_KEY_REG, RELOAD_KEY);
    write_reg(0, RELOAD, 32'h1);
    write_time = start_time[0];
    card[0].flash.hold_busy(2ms);
    wait_reload(0);
    if (reload_rise[0] < 0) error("no reload pulse");
    else begin
      $display("reload into a flash busy for 2 ms: pulse %0.1f us after the write",
               (reload_rise[0] - write_time) / 1000.0);
      if (reload_rise[0] - write_time < 2ms) error("reload pulse while the flash was busy");
      if (reload_rise[0] - write_time > 2ms + RELOAD_POLL * 20.0) error("reload pulse long after the flash became ready");
    end
    wait (!card[0].flash.busy);
    end_test();

    begin_test("reload cancelled by a reset during its wait");
    reload_rise[0] = -1.0;
    write_reg(0, RELOAD_KEY_REG, RELOAD_KEY);
    write_reg(0, RELOAD, 32'h1);
    repeat (RELOAD_DELAY / 2) @(posedge clk);
    reset_and_load(0, LOAD_LIMIT);
    repeat (RELOAD_DELAY + RELOAD_PULSE + 500) @(posedge clk);
    if (reload_rise[0] >= 0) error("reload pulse after a reset cancelled it");
    end_test();

    // ========================================================================
    // Register-domain reset during writes
    // ========================================================================
    begin_test("reset during a page program");
    card[0].flash.allow_cut = 1'b1;
    write_reg(0, FLASH_ADDRESS, 32'h0040_0000);
    command(0, ERASE_SECTOR, 600us);
    write_buffer(0, fill_words(32'h0));
    write_reg(0, FLASH_COMMAND, PROGRAM_PAGE);
    wait_select(0, 8'h02, 8 * 104 + 3, 1'b0);
    reset_and_load(0, 200us);
    check_loaded(0, stored_settings, 1'b1);
    read_status(0, status);
    if (status[26]) error("status bit 26 set after a reset cut the program");
    write_buffer(0, fill_words(32'h0));
    write_reg(0, FLASH_ADDRESS, 32'h0040_0000);
    write_reg(0, FLASH_COMMAND, PROGRAM_PAGE);
    wait_select(0, 8'h02, 8, 1'b1);
    repeat (5) @(posedge clk);
    reset_and_load(0, 200us);
    check_loaded(0, stored_settings, 1'b1);
    if (!card[0].flash.range_blank(24'h40_1000, 4096)) error("program reached the next sector");
    card[0].flash.allow_cut = 1'b0;
    end_test();

    begin_test("reset during an erase");
    card[0].flash.allow_cut = 1'b1;
    write_reg(0, FLASH_ADDRESS, 32'h0040_0000);
    write_reg(0, FLASH_COMMAND, ERASE_BLOCK);
    wait_select(0, 8'hD8, 8 + 13, 1'b0);
    reset_and_load(0, 200us);
    check_loaded(0, stored_settings, 1'b1);
    if (card[0].flash.range_blank(24'h40_0000, 256)) error("an erase cut in its address ran");
    write_reg(0, FLASH_ADDRESS, 32'h0040_0000);
    write_reg(0, FLASH_COMMAND, ERASE_BLOCK);
    repeat (5000) @(posedge clk);
    read_status(0, status);
    if (!status[31]) error("block erase not busy 100 us after the command");
    reset_and_load(0, 2ms);
    check_loaded(0, stored_settings, 1'b1);
    $display("load after a reset during a block erase: %0.1f us", (strobe_time[0] - release_time[0]) / 1000.0);
    if (strobe_time[0] - release_time[0] < 1ms)
      error($sformatf("load ended %0t after the reset, before the erase could end", strobe_time[0] - release_time[0]));
    if (!card[0].flash.range_blank(24'h40_0000, 65536)) error("block not blank after the erase");
    card[0].flash.allow_cut = 1'b0;
    $display("commands cut at the flash by resets: %0d", card[0].flash.cut_commands);
    end_test();

    // ========================================================================
    // Whole run
    // ========================================================================
    begin_test("golden region, parameter sector and reserved block kept");
    if ((fixed_crc(24'h00_0000) ^ fixed_crc(24'h3F_F000)) != golden_crc) error("golden bytes changed");
    if ((fixed_crc(24'h80_0000) ^ fixed_crc(24'hFE_E000)) != unused_crc) error("unused region bytes changed");
    if (fixed_crc(24'hFF_F000) != reserved_crc) error("reserved block bytes changed");
    foreach (card[0].flash.operations[i]) begin
      automatic logic [23:0] address = card[0].flash.operations[i].address;
      automatic logic [7:0]  opcode  = card[0].flash.operations[i].command;
      if (!(address inside {[UPDATE_FIRST : UPDATE_LAST]}) &&
          !(address == PARAMETER_SECTOR && opcode inside {8'h02, 8'h20}))
        error($sformatf("flash command %02h at %06h", opcode, address));
    end
    if (card[1].flash.operations.size() != 0) error("the 8 MB part was written");
    end_test();

    begin_test("no flash model errors and no stray access_done");
    for (int u = 0; u < 2; u++) begin
      if (model_errors(u) != 0) error($sformatf("card %0d: %0d flash model errors", u, model_errors(u)));
      if (stray_done[u] != 0) error($sformatf("card %0d: %0d stray access_done pulses", u, stray_done[u]));
      if (ready_drops[u] != 0)
        error($sformatf("card %0d: settings_ready low for %0d cycles outside reset and load commands", u, ready_drops[u]));
      if (pin_errors[u] != 0) error($sformatf("card %0d: %0d SPI pin timing errors", u, pin_errors[u]));
    end
    end_test();

    // ========================================================================
    // Long runs, with +long
    // ========================================================================
    if ($test$plusargs("long")) begin
      begin_test("CRC over the update slot");
      write_reg(0, FLASH_ADDRESS, 32'h0040_0000);
      write_reg(0, FLASH_LENGTH, 32'h0040_0000);
      write_reg(0, FLASH_COMMAND, CRC);
      write_time = start_time[0];
      wait_idle(0, 3s);
      $display("CRC over 4 MB: %0.3f s", ($realtime - write_time) / 1.0e9);
      if ($realtime - write_time < 2.6s || $realtime - write_time > 2.9s) error("CRC over 4 MB not about 2.7 s");
      read_reg(0, FLASH_CRC, value);
      if (value != flash_crc(0, 24'h40_0000, 32'h0040_0000)) error($sformatf("CRC over 4 MB %08h", value));
      end_test();

      begin_test("busy time-out of a command and of a load");
      card[0].flash.allow_cut = 1'b1;
      write_reg(0, FLASH_ADDRESS, 32'h0040_0000);
      write_reg(0, FLASH_COMMAND, ERASE_SECTOR);
      wait_select(0, 8'h20, 32, 1'b1);
      card[0].flash.hold_busy(3.5s);
      write_time = $realtime;
      wait_idle(0, 3.2s);
      $display("command time-out after %0.3f s", ($realtime - write_time) / 1.0e9);
      read_status(0, status);
      if (!status[25] || status[26]) error($sformatf("status %08h after a time-out", status));
      card[0].flash.hold_busy(3.5s);
      reset_and_load(0, 3.2s);
      $display("load time-out after %0.3f s", (strobe_time[0] - release_time[0]) / 1.0e9);
      if (strobe_time[0] - release_time[0] < 3s) error("load ended while the flash was busy");
      check_loaded(0, derived(0, 1'b1, 1'b1), 1'b0);
      read_status(0, status);
      if (!status[25]) error("status bit 25 clear after a load time-out");
      end_test();
    end

    finish_run();
  end

  // waits for a flash command to reach a bit count, or for its select to end
  task automatic wait_select(input int u, input logic [7:0] opcode, input int bits, input bit until_end);
    realtime start;
    start = $realtime;
    while (!(select_command[u] == opcode && select_bits[u] >= bits) && $realtime - start < 1ms) @(posedge clk);
    while (until_end && spi_cs_n[u] !== 1'b1 && $realtime - start < 1ms) @(posedge clk);
    if ($realtime - start >= 1ms) error($sformatf("card %0d: flash command %02h not seen", u, opcode));
  endtask

  // the reload pulse must have ended by then
  task automatic wait_reload(input int u);
    realtime start;
    start = $realtime;
    while (reload_fall[u] < 0 && $realtime - start < 3ms) @(posedge clk);
    repeat (10) @(posedge clk);
  endtask

  task automatic check_refused_bit(input int u, input string what);
    logic [31:0] status;
    read_status(u, status);
    if (!status[30]) error($sformatf("%s: status bit 30 clear", what));
  endtask

  task automatic check_ended(input int u, input int number);
    logic [31:0] status;
    read_status(u, status);
    if (status[19:16] != 4'(number)) error($sformatf("command %0d: last command shows %0d", number, status[19:16]));
    if (!status[26]) error($sformatf("command %0d: status bit 26 clear after a normal end", number));
    if (status[25]) error($sformatf("command %0d: status bit 25 set", number));
  endtask

  // refused command: no SPI select, counter and status bit 30
  task automatic refuse_command(input int u, input int number, input logic [23:0] address, input string what);
    logic [31:0] refused_before;
    logic [31:0] refused_after;
    logic [31:0] status;
    int          selects_before;
    write_reg(u, FLASH_ADDRESS, 32'(address));
    read_reg(u, FLASH_REFUSED, refused_before);
    selects_before = selects[u];
    write_refused(u, FLASH_COMMAND, 32'(number), what);
    read_status(u, status);
    if (!status[30]) error($sformatf("%s: status bit 30 clear", what));
    if (status[31]) error($sformatf("%s: busy after refusal", what));
    read_reg(u, FLASH_REFUSED, refused_after);
    if (refused_after != refused_before + 1)
      error($sformatf("%s: FLASH_REFUSED %0d then %0d", what, refused_before, refused_after));
    repeat (200) @(posedge clk);
    if (selects[u] != selects_before) error($sformatf("%s: flash selected", what));
  endtask

  initial time_out($test$plusargs("long") ? 12s : 40ms);

endmodule
