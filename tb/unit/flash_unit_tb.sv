// ============================================================================
// flash_unit_tb.sv : flash unit against the SPI flash model
// ============================================================================
`timescale 1ns/1ps
module flash_unit_tb;
  import flash_pkg::*;

  // Busy times of the model are divided by TIME_SCALE, so a page program
  // takes 4 us, a sector erase 450 us and a block erase 1.5 ms. The busy
  // time-out of 2 ms lies above all of them.
  localparam real         TIME_SCALE   = 100.0;
  localparam int          SCK_DIVIDE   = 4;
  localparam int          RELOAD_DELAY = 300;
  localparam int          RELOAD_PULSE = 40;
  localparam int          BUSY_TIMEOUT = 100_000;
  localparam logic [23:0] JEDEC_ID_A   = 24'hEF4018;
  localparam logic [23:0] JEDEC_ID_B   = 24'hEF4017;
  localparam logic [63:0] UID_A        = 64'hD5A1_3C7E_0B94_6F28;
  localparam logic [63:0] UID_B        = 64'h1234_5678_9ABC_DEF0;

  typedef logic [7:0]  bytes_t[$];
  typedef logic [31:0] words_t[$];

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
  // Clock and resets
  // ==========================================================================
  logic clk = 1'b0;
  always #10 clk = ~clk;

  logic reset_a = 1'b1;
  logic reset_b = 1'b1;
  logic rst_a;
  logic rst_b;

  reset_sync reset_sync_a (.clk(clk), .arst(reset_a), .rst(rst_a));
  reset_sync reset_sync_b (.clk(clk), .arst(reset_b), .rst(rst_b));

  // ==========================================================================
  // Card A, the card under test
  // ==========================================================================
  // Card B differs in unique ID, slot and flash size. The register accesses
  // go to card B while target_b is set.
  bit              target_b = 1'b0;
  logic            access_start = 1'b0;
  logic            access_write = 1'b0;
  logic [7:0]      access_address = '0;
  logic [31:0]     access_data = '0;
  logic            access_done;
  logic            access_refused;
  logic [31:0]     access_read_data;
  logic            bus_access = 1'b0;
  flash_settings_t current_settings;
  flash_settings_t default_settings;

  logic            done_a;
  logic            refused_a;
  logic [31:0]     read_data_a;
  flash_settings_t loaded_a;
  logic            settings_load_a;
  logic            settings_ready_a;
  logic            from_flash_a;
  logic [4:0]      geo_address_a;
  logic            geo_parity_a;
  logic            sck_a;
  logic            cs_n_a;
  logic            mosi_a;
  logic            miso_a;
  logic            reload_a;

  flash_unit #(.SCK_DIVIDE(SCK_DIVIDE), .RELOAD_DELAY(RELOAD_DELAY), .RELOAD_PULSE(RELOAD_PULSE),
               .BUSY_TIMEOUT(BUSY_TIMEOUT)) dut_a (
    .clk(clk), .rst(rst_a),
    .access_start(access_start && !target_b), .access_write, .access_address, .access_data,
    .access_done(done_a), .access_refused(refused_a), .access_read_data(read_data_a), .bus_access,
    .current_settings, .default_settings, .loaded_settings(loaded_a), .settings_load(settings_load_a),
    .settings_ready(settings_ready_a), .settings_from_flash(from_flash_a),
    .geo_address_n(geo_address_a), .geo_parity_n(geo_parity_a),
    .spi_sck(sck_a), .spi_cs_n(cs_n_a), .spi_mosi(mosi_a), .spi_miso(miso_a), .reload_pulse(reload_a));

  // Board delays of the timing budget: 12 ns from the register edge to the
  // MCLK pin, 4 ns on CS and MOSI, 8 ns back from the flash to the capture
  // register. The model drives wrong data until tCLQV, so a sample taken a
  // cycle early fails.
  wire pin_sck_a;
  wire pin_cs_n_a;
  wire pin_mosi_a;
  wire pin_miso_a;

  assign #12 pin_sck_a  = sck_a;
  assign #4  pin_cs_n_a = cs_n_a;
  assign #4  pin_mosi_a = mosi_a;
  assign #8  miso_a     = pin_miso_a === 1'bz ? 1'b1 : pin_miso_a;

  spi_flash_model #(.UNIQUE_ID(UID_A), .JEDEC_ID(JEDEC_ID_A), .TIME_SCALE(TIME_SCALE)) flash_a (
    .sck(pin_sck_a), .cs_n(pin_cs_n_a), .mosi(pin_mosi_a), .miso(pin_miso_a),
    .wp_n(1'b1), .hold_n(1'b1));

  // ==========================================================================
  // Card B
  // ==========================================================================
  logic            done_b;
  logic            refused_b;
  logic [31:0]     read_data_b;
  flash_settings_t loaded_b;
  logic            settings_load_b;
  logic            settings_ready_b;
  logic            from_flash_b;
  logic [4:0]      geo_address_b;
  logic            geo_parity_b;
  logic            sck_b;
  logic            cs_n_b;
  logic            mosi_b;
  logic            miso_b;
  wire             pin_miso_b;

  flash_unit #(.SCK_DIVIDE(SCK_DIVIDE), .RELOAD_DELAY(RELOAD_DELAY), .RELOAD_PULSE(RELOAD_PULSE),
               .BUSY_TIMEOUT(BUSY_TIMEOUT)) dut_b (
    .clk(clk), .rst(rst_b),
    .access_start(access_start && target_b), .access_write, .access_address, .access_data,
    .access_done(done_b), .access_refused(refused_b), .access_read_data(read_data_b),
    .bus_access(bus_access && target_b),
    .current_settings, .default_settings, .loaded_settings(loaded_b), .settings_load(settings_load_b),
    .settings_ready(settings_ready_b), .settings_from_flash(from_flash_b),
    .geo_address_n(geo_address_b), .geo_parity_n(geo_parity_b),
    .spi_sck(sck_b), .spi_cs_n(cs_n_b), .spi_mosi(mosi_b), .spi_miso(miso_b), .reload_pulse());

  assign miso_b = pin_miso_b === 1'bz ? 1'b1 : pin_miso_b;

  spi_flash_model #(.UNIQUE_ID(UID_B), .JEDEC_ID(JEDEC_ID_B), .TIME_SCALE(TIME_SCALE)) flash_b (
    .sck(sck_b), .cs_n(cs_n_b), .mosi(mosi_b), .miso(pin_miso_b), .wp_n(1'b1), .hold_n(1'b1));

  assign access_done      = target_b ? done_b : done_a;
  assign access_refused   = target_b ? refused_b : refused_a;
  assign access_read_data = target_b ? read_data_b : read_data_a;

  // ==========================================================================
  // Slot pins
  // ==========================================================================
  // The pins carry the inverted slot, and the parity pin makes the count of
  // ones over all six odd.
  function automatic logic [5:0] geo_pins(int slot, bit good_parity);
    logic [4:0] pins;
    pins = ~5'(slot);
    return {(^pins) ^ good_parity, pins};
  endfunction

  // ==========================================================================
  // Strobes and the SPI frames seen at card A
  // ==========================================================================
  int strobes_a = 0;
  int strobes_b = 0;

  always @(posedge clk) begin
    if (settings_load_a) strobes_a++;
    if (settings_load_b) strobes_b++;
  end

  typedef struct {
    logic [7:0]  opcode;
    logic [23:0] address;
    int          bytes;
    realtime     start;
  } frame_t;

  frame_t     frames [$];
  bytes_t     frame_bytes;
  logic [7:0] frame_shift;
  int         frame_bits;
  realtime    frame_start;

  always @(negedge pin_cs_n_a) begin
    frame_bytes.delete();
    frame_bits  = 0;
    frame_start = $realtime;
  end

  always @(posedge pin_sck_a)
    if (!pin_cs_n_a) begin
      frame_shift = {frame_shift[6:0], pin_mosi_a};
      frame_bits++;
      if (frame_bits % 8 == 0) frame_bytes.push_back(frame_shift);
    end

  always @(posedge pin_cs_n_a)
    if (frame_bytes.size() > 0)
      frames.push_back('{frame_bytes[0],
                         frame_bytes.size() >= 4 ? {frame_bytes[1], frame_bytes[2], frame_bytes[3]} : 24'h0,
                         frame_bytes.size(), frame_start});

  // SPI timing in register cycles, sampled just after each edge: CS high at
  // least four cycles, each SCK level exactly half the divide while
  // selected, which also gives two cycles from CS fall to the first rise and
  // from the last rise to CS rise, and SCK low while deselected.
  int   timing_errors    = 0;
  int   cs_high_cycles   = 100;
  int   sck_level_cycles = 0;
  logic last_sck         = 1'b0;
  logic last_cs_n        = 1'b1;

  always @(posedge clk) begin
    #1;
    if (!rst_a) begin
      if (last_cs_n && !cs_n_a && cs_high_cycles < 4) begin
        timing_errors++;
        $display("FAIL %0t: CS high only %0d cycles", $time, cs_high_cycles);
      end
      if ((!cs_n_a || !last_cs_n) && sck_a != last_sck && sck_level_cycles != SCK_DIVIDE / 2) begin
        timing_errors++;
        $display("FAIL %0t: SCK level held %0d cycles", $time, sck_level_cycles);
      end
      if (cs_n_a && !last_cs_n && !(last_sck && !sck_a)) begin
        timing_errors++;
        $display("FAIL %0t: CS rise away from an SCK falling edge", $time);
      end
      if (!cs_n_a && sck_level_cycles >= SCK_DIVIDE / 2 && sck_a == last_sck && sck_a) begin
        timing_errors++;
        $display("FAIL %0t: SCK high for more than half a period", $time);
      end
      if (cs_n_a && sck_a) begin
        timing_errors++;
        $display("FAIL %0t: SCK high while deselected", $time);
      end
    end
    cs_high_cycles   = cs_n_a ? cs_high_cycles + 1 : 0;
    sck_level_cycles = sck_a == last_sck && cs_n_a == last_cs_n ? sck_level_cycles + 1 : 1;
    last_sck         = sck_a;
    last_cs_n        = cs_n_a;
  end

  // reload pulses, sampled a cycle after the register changes
  int pulses       = 0;
  int pulse_cycles = 0;
  int write_cycle  = 0;
  int pulse_cycle  = 0;
  int cycle        = 0;
  bit pulse_seen   = 0;

  always @(posedge clk) begin
    cycle++;
    if (access_start && access_write && access_address == REG_RELOAD) write_cycle = cycle;
    if (reload_a && !pulse_seen) begin
      pulses++;
      pulse_cycle = cycle;
    end
    if (reload_a) pulse_cycles++;
    pulse_seen = reload_a;
  end

  // ==========================================================================
  // Register accesses
  // ==========================================================================
  // Inputs change at the falling clock edge and outputs are read there.
  // bus_lead moves the bus access pulse that many cycles ahead of the
  // window access.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value, output bit refused, input int bus_lead = 0);
    if (bus_lead > 0) begin
      @(negedge clk);
      bus_access = 1'b1;
      @(negedge clk);
      bus_access = 1'b0;
      repeat (bus_lead - 1) @(negedge clk);
    end
    @(negedge clk);
    access_start   = 1'b1;
    access_write   = write;
    access_address = address;
    access_data    = data;
    bus_access     = bus_lead == 0;
    @(negedge clk);
    access_start = 1'b0;
    bus_access   = 1'b0;
    while (!access_done) @(negedge clk);
    value   = access_read_data;
    refused = access_refused;
  endtask

  // refusals expected at card A, for FLASH_REFUSED
  int expected_refused = 0;

  task automatic write_reg(logic [7:0] address, logic [31:0] data, bit expect_refused = 0);
    logic [31:0] value;
    bit          refused;
    if (expect_refused && !target_b) expected_refused++;
    access(1, address, data, value, refused);
    if (refused) check(expect_refused, $sformatf("write of %02h with %08h refused", address, data));
    else         check(!expect_refused, $sformatf("write of %02h with %08h taken", address, data));
  endtask

  task automatic read_reg(logic [7:0] address, output logic [31:0] value, input bit expect_refused = 0);
    bit refused;
    if (expect_refused && !target_b) expected_refused++;
    access(0, address, 32'h0, value, refused);
    if (refused) check(expect_refused, $sformatf("read of %02h refused", address));
    else         check(!expect_refused, $sformatf("read of %02h taken", address));
  endtask

  // another register access outside the window, or the end of a message
  task automatic other_access();
    @(negedge clk);
    bus_access = 1'b1;
    @(negedge clk);
    bus_access = 1'b0;
  endtask

  // polls FLASH_STATUS as the host does, returns the last value
  task automatic wait_idle(output logic [31:0] status, input realtime limit = 5ms);
    realtime started = $realtime;
    do begin
      read_reg(REG_STATUS, status);
      if (status[31]) repeat (20) @(posedge clk);
    end while (status[31] && $realtime - started < limit);
    check(!status[31], "command ended in time");
  endtask

  task automatic run_command(logic [3:0] command, logic [23:0] address, int length = 0);
    logic [31:0] status;
    write_reg(REG_ADDRESS, 32'(address));
    write_reg(REG_LENGTH, 32'(length));
    write_reg(REG_COMMAND, 32'(command));
    wait_idle(status);
    check(status[30] == 0 && status[26:25] == 2'b10 && status[19:16] == command,
          $sformatf("status %08h after command %0d", status, command));
    check(!flash_a.busy, $sformatf("flash ready when command %0d ends", command));
  endtask

  // ==========================================================================
  // Reference CRC and records
  // ==========================================================================
  function automatic logic [31:0] crc32(bytes_t data);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic bytes_t flash_bytes(logic [23:0] address, int length);
    bytes_t data;
    for (int i = 0; i < length; i++) data.push_back(flash_a.peek_byte(address + 24'(i)));
    return data;
  endfunction

  function automatic words_t record(flash_settings_t settings);
    words_t words;
    bytes_t data;
    words = '{RECORD_MARKER, 32'd1,
              {16'h0, settings.mac[0][47:32]}, settings.mac[0][31:0], settings.ip[0],
              {16'h0, settings.mac[1][47:32]}, settings.mac[1][31:0], settings.ip[1],
              settings.age_limit};
    foreach (words[i]) for (int b = 3; b >= 0; b--) data.push_back(words[i][8*b +: 8]);
    words.push_back(crc32(data));
    return words;
  endfunction

  function automatic flash_settings_t derived(logic [63:0] uid, int slot, bit good_parity);
    flash_settings_t settings;
    logic [39:0]     fold = uid[39:0] ^ 40'(uid[63:40]);
    for (int p = 0; p < 2; p++) begin
      settings.mac[p] = {8'h02, fold[39:1], 1'(p)};
      settings.ip[p]  = {8'd10, fold[7:0], good_parity ? 8'(slot) : fold[15:8], 8'(10 + p)};
    end
    settings.age_limit = default_settings.age_limit;
    return settings;
  endfunction

  // ==========================================================================
  // Resets and loads
  // ==========================================================================
  // A load ends with exactly one strobe, loaded_settings valid in its cycle.
  flash_settings_t strobed_a;

  realtime reset_end;
  realtime load_time;

  always @(negedge rst_a) reset_end = $realtime;

  always @(posedge clk)
    if (settings_load_a) begin
      strobed_a = loaded_a;
      load_time = $realtime - reset_end;
    end

  // settings_ready rises only in the cycle after a strobe
  int   ready_errors = 0;
  logic last_ready   = 1'b0;
  logic last_strobe  = 1'b0;

  always @(posedge clk) begin
    if (settings_ready_a && !last_ready && !last_strobe) ready_errors++;
    if (settings_load_a && settings_ready_a) ready_errors++;
    last_ready  = settings_ready_a;
    last_strobe = settings_load_a;
  end

  task automatic reset_card(bit allow_cut = 0);
    flash_a.allow_cut = allow_cut;
    expected_refused  = 0;
    @(posedge clk);
    #3;
    reset_a = 1'b1;
    #1;
    check(cs_n_a === 1'b1 && sck_a === 1'b0, "CS high and SCK low at once on reset");
    repeat (4) @(negedge clk);
    reset_a = 1'b0;
  endtask

  task automatic wait_load(int strobes_before, string what, realtime limit = 5ms);
    realtime started = $realtime;
    while (!settings_ready_a && $realtime - started < limit) @(posedge clk);
    repeat (50) @(posedge clk);
    check(settings_ready_a && strobes_a == strobes_before + 1,
          $sformatf("%s: one strobe (%0d) and ready", what, strobes_a - strobes_before));
  endtask

  task automatic reset_and_load(string what);
    int strobes_before = strobes_a;
    reset_card();
    check(!settings_ready_a, $sformatf("%s: not ready in reset", what));
    wait_load(strobes_before, what);
    flash_a.allow_cut = 0;
  endtask


  task automatic check_refused_count(string where);
    logic [31:0] value;
    read_reg(REG_REFUSED, value);
    check(value == expected_refused,
          $sformatf("FLASH_REFUSED %0d %s, expected %0d", value, where, expected_refused));
  endtask

  task automatic fill_buffer(logic [31:0] seed, int words = 64);
    for (int w = 0; w < words; w++) write_reg(8'h80 + 8'(w), pattern(seed, w));
  endtask

  function automatic logic [31:0] pattern(logic [31:0] seed, int w);
    return seed ^ (32'h1000_0001 * 32'(w + 1));
  endfunction

  function automatic int page_differs(logic [23:0] address, logic [31:0] seed);
    int count = 0;
    for (int w = 0; w < 64; w++)
      if (flash_a.peek_word(address + 24'(4 * w)) != pattern(seed, w)) count++;
    return count;
  endfunction

  function automatic bit write_enable_before_writes();
    for (int i = 0; i < frames.size(); i++)
      if (frames[i].opcode inside {OPCODE_PROGRAM, OPCODE_ERASE_SECTOR, OPCODE_ERASE_BLOCK})
        if (i == 0 || frames[i-1].opcode != OPCODE_WRITE_ENABLE || frames[i-1].bytes != 1) return 0;
    return 1;
  endfunction

  function automatic flash_settings_t record_settings(words_t words);
    flash_settings_t settings;
    settings.mac[0]    = {words[2][15:0], words[3]};
    settings.ip[0]     = words[4];
    settings.mac[1]    = {words[5][15:0], words[6]};
    settings.ip[1]     = words[7];
    settings.age_limit = words[8];
    return settings;
  endfunction

  function automatic logic [31:0] record_crc(words_t words);
    bytes_t data;
    for (int i = 0; i < 9; i++) for (int b = 3; b >= 0; b--) data.push_back(words[i][8*b +: 8]);
    return crc32(data);
  endfunction

  function automatic bytes_t golden_bytes();
    bytes_t data = flash_bytes(0, 4096);
    bytes_t top  = flash_bytes(24'h3F_F000, 4096);
    foreach (top[i]) data.push_back(top[i]);
    return data;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
  logic [31:0]     value;
  logic [31:0]     status;
  bit              refused;
  bytes_t          golden;
  bytes_t          data;
  words_t          words;
  int              count;
  int              frame_mark;
  realtime         started;
  flash_settings_t stored;

  initial begin
    default_settings = '{mac: '{48'h0200_0000_0011, 48'h0200_0000_0010},
                         ip: '{32'h0A00_000B, 32'h0A00_000A}, age_limit: 32'd1000};
    current_settings = default_settings;
    {geo_parity_a, geo_address_a} = geo_pins(5, 1);
    {geo_parity_b, geo_address_b} = geo_pins(12, 1);

    // golden region at both ends, blank parameter sector
    for (int i = 0; i < 4096; i++) begin
      flash_a.preload_byte(24'(i), 8'($urandom));
      flash_a.preload_byte(24'h3F_F000 + 24'(i), 8'($urandom));
    end
    golden = golden_bytes();

    data = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    check(crc32(data) == 32'hCBF4_3926, "reference CRC of 123456789");

    // ------------------------------------------------------------------------
    // Load after the first reset, blank record
    // ------------------------------------------------------------------------
    repeat (5) @(negedge clk);
    reset_a = 1'b0;
    reset_b = 1'b0;
    wait_load(0, "first load, blank record");
    check(!from_flash_a && strobed_a == derived(UID_A, 5, 1),
          $sformatf("blank record gives derived settings: %h", strobed_a));
    check(frames.size() == 4 && frames[0].opcode == OPCODE_READ_STATUS && frames[0].bytes == 2
          && frames[1].opcode == OPCODE_READ_ID && frames[1].bytes == 4
          && frames[2].opcode == OPCODE_READ_UID && frames[2].bytes == 13
          && frames[3].opcode == OPCODE_READ && frames[3].address == PARAMETER_BASE && frames[3].bytes == 44,
          "load frames: status, ID, unique ID, record");
    $display("load from reset release to strobe: %0.2f us", load_time / 1us);
    read_reg(REG_ID, value);
    check(value == {8'h0, JEDEC_ID_A}, $sformatf("FLASH_ID %08h", value));
    read_reg(REG_UID_HIGH, value);
    check(value == UID_A[63:32], $sformatf("FLASH_UID_HIGH %08h", value));
    read_reg(REG_UID_LOW, value);
    check(value == UID_A[31:0], $sformatf("FLASH_UID_LOW %08h", value));
    read_reg(REG_STATUS, value);
    check(value[31:23] == 9'b0_0101_0000 && value[19:16] == 0 && value[7:0] == 0,
          $sformatf("FLASH_STATUS after the first load %08h", value));
    read_reg(REG_SLOT, value);
    check(value == {23'h0, 1'b1, 2'b00, geo_parity_a, 5'd5}, $sformatf("SLOT %08h", value));

    // ------------------------------------------------------------------------
    // Card B: other unique ID and slot, 8 MB part
    // ------------------------------------------------------------------------
    while (!settings_ready_b) @(posedge clk);
    repeat (10) @(posedge clk);
    check(strobes_b == 1 && !from_flash_b && loaded_b == derived(UID_B, 12, 1),
          $sformatf("card B derived settings: %h", loaded_b));
    check(loaded_b.mac[0] != strobed_a.mac[0] && loaded_b.mac[1] != strobed_a.mac[1]
          && loaded_b.ip[0] != strobed_a.ip[0] && loaded_b.ip[1] != strobed_a.ip[1]
          && strobed_a.mac[0] != strobed_a.mac[1] && strobed_a.ip[0] != strobed_a.ip[1],
          "derived addresses differ between the two cards and the two ports");
    target_b = 1'b1;
    read_reg(REG_STATUS, value);
    check(value[24] == 1, $sformatf("card B status shows the other capacity: %08h", value));
    fill_buffer(32'h0B0B_0B0B);
    write_reg(REG_ADDRESS, 32'h40_0000);
    write_reg(REG_COMMAND, 32'(COMMAND_PROGRAM), 1);
    write_reg(REG_COMMAND, 32'(COMMAND_ERASE_SECTOR), 1);
    write_reg(REG_COMMAND, 32'(COMMAND_ERASE_BLOCK), 1);
    write_reg(REG_COMMAND, 32'(COMMAND_STORE), 1);
    read_reg(REG_REFUSED, value);
    check(value == 4, $sformatf("card B refused %0d writes", value));
    write_reg(REG_LENGTH, 32'd16);
    write_reg(REG_COMMAND, 32'(COMMAND_CRC));
    do read_reg(REG_STATUS, value); while (value[31]);
    check(value[26] == 1, "card B runs a CRC");
    target_b = 1'b0;
    check(flash_b.programs == 0 && flash_b.sector_erases == 0 && flash_b.block_erases == 0,
          "card B flash never written");
    check(flash_b.errors == 0, "card B flash model saw no sequence error");

    // ------------------------------------------------------------------------
    // Plain registers
    // ------------------------------------------------------------------------
    write_reg(REG_ADDRESS, 32'hFFFF_FFFF);
    read_reg(REG_ADDRESS, value);
    check(value == 32'h00FF_FFFF, $sformatf("FLASH_ADDRESS holds 24 bits: %08h", value));
    write_reg(REG_LENGTH, 32'hFFFF_FFFF);
    read_reg(REG_LENGTH, value);
    check(value == 32'h01FF_FFFF, $sformatf("FLASH_LENGTH holds 25 bits: %08h", value));
    read_reg(REG_COMMAND, value);
    check(value == 0, "FLASH_COMMAND reads 0");
    read_reg(REG_RELOAD_KEY, value);
    check(value == 0, "RELOAD_KEY reads 0");
    read_reg(REG_RELOAD, value);
    check(value == 0, "RELOAD reads 0");
    for (int a = 8'h4C; a <= 8'h4F; a++) begin
      read_reg(8'(a), value);
      check(value == 32'hDEAD_BEEF, $sformatf("unused %02h reads %08h", a, value));
    end
    count = frames.size();
    fill_buffer(32'hA5C3_0F96);
    for (int w = 0; w < 64; w++) begin
      read_reg(8'h80 + 8'(w), value);
      check(value == pattern(32'hA5C3_0F96, w), $sformatf("buffer word %0d %08h", w, value));
    end
    check(frames.size() == count, "register accesses send nothing to the flash");

    // ------------------------------------------------------------------------
    // Program page and read page with the written mask
    // ------------------------------------------------------------------------
    write_reg(REG_ADDRESS, 32'h40_0A03);
    write_reg(REG_COMMAND, 32'(COMMAND_READ_PAGE), 1);
    frame_mark = frames.size();
    run_command(COMMAND_PROGRAM, 24'h40_0100);
    check(page_differs(24'h40_0100, 32'hA5C3_0F96) == 0, "program page writes the buffer");
    check(frames.size() > frame_mark + 2 && frames[frame_mark].opcode == OPCODE_WRITE_ENABLE
          && frames[frame_mark+1].opcode == OPCODE_PROGRAM && frames[frame_mark+1].address == 24'h40_0100
          && frames[frame_mark+1].bytes == 260 && frames[frames.size()-1].opcode == OPCODE_READ_STATUS,
          "program frames: write enable, 02h with 256 bytes, status polls");
    write_reg(REG_ADDRESS, 32'h40_0200);
    write_reg(REG_COMMAND, 32'(COMMAND_PROGRAM), 1);

    for (int i = 0; i < 256; i++) flash_a.preload_byte(24'h40_0A03 + 24'(i), 8'(i * 7 + 3));
    run_command(COMMAND_READ_PAGE, 24'h40_0A03);
    count = 0;
    for (int w = 0; w < 64; w++) begin
      read_reg(8'h80 + 8'(w), value);
      if (value != flash_a.peek_word(24'h40_0A03 + 24'(4 * w))) count++;
    end
    check(count == 0, $sformatf("read page from an unaligned address: %0d words differ", count));

    fill_buffer(32'h3C3C_5A5A, 63);
    write_reg(REG_ADDRESS, 32'h40_0300);
    write_reg(REG_COMMAND, 32'(COMMAND_PROGRAM), 1);
    write_reg(REG_COMMAND, 32'(COMMAND_READ_PAGE), 1);
    write_reg(8'hBF, pattern(32'h3C3C_5A5A, 63));
    write_reg(8'h80, pattern(32'h3C3C_5A5A, 0));
    check_refused_count("after the written-mask refusals");

    // ------------------------------------------------------------------------
    // Accesses while a program, a read page and an erase run
    // ------------------------------------------------------------------------
    write_reg(REG_COMMAND, 32'(COMMAND_PROGRAM));
    write_reg(REG_COMMAND, 32'(COMMAND_CRC), 1);
    write_reg(REG_ADDRESS, 32'h40_0400, 1);
    write_reg(REG_LENGTH, 32'h10, 1);
    write_reg(8'h85, 32'hDEAD_0000, 1);
    read_reg(8'h85, value, 1);
    check(value == 0, "buffer read refused during a program returns 0");
    write_reg(REG_RELOAD_KEY, RELOAD_KEY);
    write_reg(REG_RELOAD, 32'h1, 1);
    read_reg(REG_STATUS, value);
    check(value[31:30] == 2'b11 && value[26] == 0 && value[23] == 0,
          $sformatf("status during a program after a refusal %08h", value));
    read_reg(REG_STATUS, value);
    check(value[30] == 0, "refused bit follows the last access");
    wait_idle(status);
    check(status[26:25] == 2'b10 && status[19:16] == COMMAND_PROGRAM, $sformatf("program ends %08h", status));
    check(page_differs(24'h40_0300, 32'h3C3C_5A5A) == 0, "program used the buffer, not the refused write");
    read_reg(REG_ADDRESS, value);
    check(value == 32'h40_0300, "address write refused while busy");

    write_reg(REG_COMMAND, 32'(COMMAND_READ_PAGE));
    write_reg(8'h90, 32'hDEAD_0000, 1);
    read_reg(8'h90, value, 1);
    check(value == 0, "buffer read refused during a read page returns 0");
    write_reg(REG_COMMAND, 32'(COMMAND_READ_PAGE), 1);
    wait_idle(status);

    write_reg(REG_ADDRESS, 32'h40_3000);
    write_reg(REG_COMMAND, 32'(COMMAND_ERASE_SECTOR));
    write_reg(8'h90, 32'h1234_5678, 1);
    read_reg(8'h90, value, 1);
    write_reg(REG_COMMAND, 32'(COMMAND_LOAD), 1);
    write_reg(REG_COMMAND, 32'(COMMAND_STORE), 1);
    wait_idle(status);
    read_reg(8'h90, value);
    check(value == pattern(32'h3C3C_5A5A, 16), $sformatf("buffer kept during the refusals: %08h", value));
    check_refused_count("after the refusals while busy");

    // ------------------------------------------------------------------------
    // Erase sector and block
    // ------------------------------------------------------------------------
    for (int i = 0; i < 4; i++) begin
      flash_a.preload_byte(24'h40_0FFF + 24'(i) * 24'h1000, 8'h5A);
      flash_a.preload_byte(24'h40_1000 + 24'(i) * 24'h0400, 8'h5A);
    end
    run_command(COMMAND_ERASE_SECTOR, 24'h40_1000);
    check(flash_a.range_blank(24'h40_1000, 4096) && flash_a.peek_byte(24'h40_0FFF) == 8'h5A
          && flash_a.peek_byte(24'h40_2FFF) == 8'h5A, "sector erase clears its 4 kB only");
    for (int i = 0; i < 16; i++) flash_a.preload_byte(24'h41_0000 + 24'(i) * 24'h1000, 8'h3C);
    flash_a.preload_byte(24'h42_0000, 8'h3C);
    flash_a.preload_byte(24'h40_FFFF, 8'h3C);
    started = $realtime;
    run_command(COMMAND_ERASE_BLOCK, 24'h41_0000);
    check(flash_a.range_blank(24'h41_0000, 65536) && flash_a.peek_byte(24'h42_0000) == 8'h3C
          && flash_a.peek_byte(24'h40_FFFF) == 8'h3C, "block erase clears its 64 kB only");
    check($realtime - started > 150.0e6 / TIME_SCALE, "block erase waits for the busy time");

    // ------------------------------------------------------------------------
    // Command numbers and addresses refused
    // ------------------------------------------------------------------------
    fill_buffer(32'h7777_1111);
    frame_mark = frames.size();
    begin
      logic [3:0]  commands  [$] = '{4'd0, 4'd8, 4'd9, 4'd15,
                                     COMMAND_PROGRAM, COMMAND_PROGRAM, COMMAND_PROGRAM, COMMAND_PROGRAM,
                                     COMMAND_PROGRAM, COMMAND_PROGRAM, COMMAND_PROGRAM,
                                     COMMAND_ERASE_SECTOR, COMMAND_ERASE_SECTOR, COMMAND_ERASE_SECTOR,
                                     COMMAND_ERASE_SECTOR, COMMAND_ERASE_SECTOR,
                                     COMMAND_ERASE_BLOCK, COMMAND_ERASE_BLOCK, COMMAND_ERASE_BLOCK,
                                     COMMAND_ERASE_BLOCK, COMMAND_ERASE_BLOCK};
      logic [23:0] addresses [$] = '{24'h40_0000, 24'h40_0000, 24'h40_0000, 24'h40_0000,
                                     24'h40_0001, 24'h40_0080, 24'h00_0000, 24'h3F_FF00,
                                     24'h80_0000, 24'hFE_F000, 24'hFF_FF00,
                                     24'h40_0800, 24'h3F_F000, 24'h80_0000, 24'hFE_F000, 24'hFF_F000,
                                     24'h40_1000, 24'h3F_0000, 24'h80_0000, 24'hFE_0000, 24'hFF_0000};
      foreach (commands[i]) begin
        write_reg(REG_ADDRESS, 32'(addresses[i]));
        write_reg(REG_COMMAND, 32'(commands[i]), 1);
        read_reg(REG_STATUS, value);
        check(value[31] == 0 && value[30] == 1,
              $sformatf("command %0d at %06h refused, status %08h", commands[i], addresses[i], value));
      end
    end
    repeat (100) @(posedge clk);
    check(frames.size() == frame_mark, "refused commands send nothing to the flash");
    check_refused_count("after the address refusals");
    run_command(COMMAND_CRC, 24'h40_0000, 0);
    read_reg(REG_CRC, value);
    check(value == 32'h0, $sformatf("CRC over no bytes %08h", value));

    // ------------------------------------------------------------------------
    // CRC command
    // ------------------------------------------------------------------------
    for (int i = 0; i < 6000; i++) flash_a.preload_byte(24'h50_0000 + 24'(i), 8'($urandom));
    run_command(COMMAND_CRC, 24'h50_0003, 4099);
    read_reg(REG_CRC, value);
    check(value == crc32(flash_bytes(24'h50_0003, 4099)), $sformatf("CRC over 4099 bytes: %08h", value));
    check(frames[frames.size()-1].opcode == OPCODE_READ && frames[frames.size()-1].bytes == 4 + 4099
          && frames[frames.size()-1].address == 24'h50_0003, "CRC streams one read command");
    run_command(COMMAND_CRC, 24'h3F_FF80, 300);
    read_reg(REG_CRC, value);
    check(value == crc32(flash_bytes(24'h3F_FF80, 300)), $sformatf("CRC across golden and update: %08h", value));
    run_command(COMMAND_CRC, 24'h40_0100, 1);
    read_reg(REG_CRC, value);
    check(value == crc32(flash_bytes(24'h40_0100, 1)), $sformatf("CRC over one byte: %08h", value));

    // ------------------------------------------------------------------------
    // Store then load
    // ------------------------------------------------------------------------
    // The kept registers change right after the store command, and the
    // record keeps the values of the command write.
    stored = '{mac: '{48'h0200_AABB_CC02, 48'h0200_AABB_CC01},
               ip: '{32'hC0A8_0A02, 32'hC0A8_0A01}, age_limit: 32'd2500};
    current_settings = stored;
    count = strobes_a;
    write_reg(REG_COMMAND, 32'(COMMAND_STORE));
    current_settings = default_settings;
    wait_idle(status);
    check(status[26:25] == 2'b10 && status[19:16] == COMMAND_STORE, $sformatf("store ends %08h", status));
    words = record(stored);
    foreach (words[i])
      check(flash_a.peek_word(PARAMETER_BASE + 24'(4 * i)) == words[i],
            $sformatf("record word %0d %08h, expected %08h", i,
                      flash_a.peek_word(PARAMETER_BASE + 24'(4 * i)), words[i]));
    check(flash_a.range_blank(PARAMETER_BASE + 24'd40, 4096 - 40), "rest of the parameter sector blank");
    check(strobes_a == count, "store gives no strobe");

    write_reg(REG_COMMAND, 32'(COMMAND_LOAD));
    check(!settings_ready_a, "ready falls with the load command");
    wait_idle(status);
    check(strobes_a == count + 1 && settings_ready_a && from_flash_a && strobed_a == stored,
          $sformatf("load after store: %h", strobed_a));
    check(status[29:25] == 5'b11110 && status[19:16] == COMMAND_LOAD,
          $sformatf("status after the load command %08h", status));
    count = 0;
    for (int w = 0; w < 64; w += 9) begin
      read_reg(8'h80 + 8'(w), value);
      if (value != pattern(32'h7777_1111, w)) count++;
    end
    check(count == 0, "store and load leave the page buffer alone");
    reset_and_load("reset after store");
    check(from_flash_a && strobed_a == stored, "record loaded after reset");
    read_reg(REG_STATUS, value);
    check(value[29:25] == 5'b11100, $sformatf("reset clears the normal-end bit: %08h", value));

    // ------------------------------------------------------------------------
    // Corrupt records and slot parity
    // ------------------------------------------------------------------------
    for (int fault = 0; fault < 4; fault++) begin
      words_t bad = words;
      case (fault)
        0: bad[0] = 32'h524F_4254;
        1: bad[1] = 32'd2;
        2: bad[4] = bad[4] ^ 32'h0000_0100;
        3: bad[9] = bad[9] ^ 32'h8000_0000;
      endcase
      if (fault < 2) bad[9] = record_crc(bad);
      flash_a.preload_words(PARAMETER_BASE, bad);
      reset_and_load($sformatf("corrupt record %0d", fault));
      check(!from_flash_a && strobed_a == derived(UID_A, 5, 1),
            $sformatf("corrupt record %0d gives derived settings", fault));
    end
    flash_a.preload_words(PARAMETER_BASE, words);
    reset_and_load("good record again");
    check(from_flash_a && strobed_a == stored, "good record loaded");

    {geo_parity_a, geo_address_a} = geo_pins(9, 0);
    flash_a.erase_range(PARAMETER_BASE, 4096);
    reset_and_load("bad parity");
    check(!from_flash_a && strobed_a == derived(UID_A, 9, 0), "fold byte replaces the slot with a wrong parity");
    read_reg(REG_SLOT, value);
    check(value == {23'h0, 1'b0, 2'b00, geo_parity_a, 5'd9}, $sformatf("SLOT with a wrong parity %08h", value));
    read_reg(REG_STATUS, value);
    check(value[27] == 0, "status parity bit clear");
    {geo_parity_a, geo_address_a} = geo_pins(5, 1);
    flash_a.preload_words(PARAMETER_BASE, words);

    // ------------------------------------------------------------------------
    // Busy time-outs
    // ------------------------------------------------------------------------
    // command: the erase keeps the flash busy past the time-out
    write_reg(REG_ADDRESS, 32'h40_6000);
    write_reg(REG_COMMAND, 32'(COMMAND_ERASE_SECTOR));
    wait (flash_a.busy);
    started = $realtime;
    flash_a.hold_busy(2.5 * BUSY_TIMEOUT * 20.0);
    wait_idle(status);
    check(status[26:25] == 2'b01 && flash_a.busy, $sformatf("erase times out: %08h", status));
    check($realtime - started > BUSY_TIMEOUT * 20.0 && $realtime - started < 1.2 * BUSY_TIMEOUT * 20.0,
          $sformatf("time-out after %0.1f us", ($realtime - started) / 1us));
    while (flash_a.busy) @(posedge clk);

    // load: derived from a unique ID never read, and no write allowed
    flash_a.hold_busy(2.5 * BUSY_TIMEOUT * 20.0);
    reset_and_load("load times out");
    check(!from_flash_a && strobed_a == derived(64'h0, 5, 1), $sformatf("load time-out derives: %h", strobed_a));
    read_reg(REG_STATUS, value);
    check(value[26:24] == 3'b011, $sformatf("status after the load time-out %08h", value));
    write_reg(REG_ADDRESS, 32'h40_7000);
    write_reg(REG_COMMAND, 32'(COMMAND_ERASE_SECTOR), 1);
    while (flash_a.busy) @(posedge clk);
    run_command(COMMAND_LOAD, 24'h0);
    check(from_flash_a && strobed_a == stored, "load command after the time-out");
    read_reg(REG_STATUS, value);
    check(value[26:24] == 3'b100, $sformatf("status after the load command %08h", value));

    // ------------------------------------------------------------------------
    // Reload
    // ------------------------------------------------------------------------
    // key, then reload with the bus access on the same cycle
    pulses = 0;
    pulse_cycles = 0;
    write_reg(REG_RELOAD_KEY, RELOAD_KEY);
    write_reg(REG_RELOAD, 32'h1);
    read_reg(REG_STATUS, value);
    check(value[31] && value[23], $sformatf("busy and armed during the reload wait: %08h", value));
    write_reg(REG_COMMAND, 32'(COMMAND_CRC), 1);
    write_reg(REG_ADDRESS, 32'h0, 1);
    read_reg(8'h80, value, 1);
    repeat (RELOAD_DELAY + RELOAD_PULSE + 200) @(posedge clk);
    check(pulses == 1 && pulse_cycles == RELOAD_PULSE,
          $sformatf("%0d reload pulse of %0d cycles", pulses, pulse_cycles));
    // the watch samples registers a cycle after they change, and the status
    // poll after the wait takes 2 SCK bytes and a deselect gap
    check(pulse_cycle - write_cycle - 1 >= RELOAD_DELAY && pulse_cycle - write_cycle - 1 <= RELOAD_DELAY + 80,
          $sformatf("reload pulse %0d cycles after the write", pulse_cycle - write_cycle - 1));
    check(frames[frames.size()-1].opcode == OPCODE_READ_STATUS, "flash polled before the pulse");
    read_reg(REG_STATUS, value);
    check(!value[31] && !value[23], "idle after the reload pulse");

    // reload into a busy flash waits for it
    pulses = 0;
    flash_a.hold_busy(400us);
    started = $realtime;
    write_reg(REG_RELOAD_KEY, RELOAD_KEY);
    write_reg(REG_RELOAD, 32'h1);
    while (pulses == 0 && $realtime - started < 1ms) @(posedge clk);
    check(pulses == 1 && $realtime - started > 400us, "reload pulses once the flash is ready");
    repeat (RELOAD_PULSE + 10) @(posedge clk);

    // reload into a flash that stays busy gives up
    pulses = 0;
    flash_a.hold_busy(2.5 * BUSY_TIMEOUT * 20.0);
    write_reg(REG_RELOAD_KEY, RELOAD_KEY);
    write_reg(REG_RELOAD, 32'h1);
    wait_idle(status);
    check(pulses == 0 && status[26:25] == 2'b01, $sformatf("reload times out without a pulse: %08h", status));
    while (flash_a.busy) @(posedge clk);

    // key, then reload with its bus access two cycles ahead
    write_reg(REG_RELOAD_KEY, RELOAD_KEY);
    access(1, REG_RELOAD, 32'h0, value, refused, 2);
    check(!refused, "reload armed with its bus access ahead of the window access");
    repeat (RELOAD_DELAY + RELOAD_PULSE + 200) @(posedge clk);
    check(pulses == 1, "reload with the bus access ahead pulses");

    // refused: no key, wrong key, accesses or a message end between, a
    // second write while the first reload waits
    pulses = 0;
    write_reg(REG_RELOAD, 32'h1, 1);
    write_reg(REG_RELOAD_KEY, RELOAD_KEY ^ 32'h1);
    write_reg(REG_RELOAD, 32'h1, 1);
    write_reg(REG_RELOAD_KEY, RELOAD_KEY);
    other_access();
    write_reg(REG_RELOAD, 32'h1, 1);
    write_reg(REG_RELOAD_KEY, RELOAD_KEY);
    read_reg(REG_STATUS, value);
    write_reg(REG_RELOAD, 32'h1, 1);
    write_reg(REG_RELOAD_KEY, RELOAD_KEY);
    other_access();
    access(1, REG_RELOAD, 32'h0, value, refused, 1);
    expected_refused++;
    check(refused, "reload refused when another bus access lies between");
    write_reg(REG_RELOAD_KEY, RELOAD_KEY);
    write_reg(REG_RELOAD, 32'h1);
    write_reg(REG_RELOAD, 32'h1, 1);
    repeat (RELOAD_DELAY + RELOAD_PULSE + 200) @(posedge clk);
    check(pulses == 1, $sformatf("%0d reload pulses, only the armed write pulses", pulses));
    check_refused_count("after the reloads");

    // a reset cancels an armed reload
    pulses = 0;
    write_reg(REG_RELOAD_KEY, RELOAD_KEY);
    write_reg(REG_RELOAD, 32'h1);
    repeat (RELOAD_DELAY / 2) @(posedge clk);
    reset_and_load("reset during the reload wait");
    repeat (RELOAD_DELAY + RELOAD_PULSE) @(posedge clk);
    check(pulses == 0, "reset cancels the reload");

    // ------------------------------------------------------------------------
    // Resets in the middle of a program and an erase
    // ------------------------------------------------------------------------
    // program cut inside its data bytes
    fill_buffer(32'h0);
    write_reg(REG_ADDRESS, 32'h40_0400);
    write_reg(REG_COMMAND, 32'(COMMAND_PROGRAM));
    count = strobes_a;
    wait (!pin_cs_n_a && frame_bits == 8 && frame_bytes.size() == 1 && frame_bytes[0] == OPCODE_PROGRAM);
    repeat (8 * 100 + 3) @(posedge pin_sck_a);
    reset_card(1);
    wait_load(count, "reset inside a program");
    check(flash_a.range_blank(24'h40_0400, 256), "cut program leaves its page blank");
    read_reg(REG_STATUS, value);
    check(value[26] == 0, "status shows the program did not end normally");
    write_reg(REG_ADDRESS, 32'h40_0400);
    write_reg(REG_COMMAND, 32'(COMMAND_PROGRAM), 1);
    flash_a.allow_cut = 0;

    // erase cut inside its address
    write_reg(REG_ADDRESS, 32'h40_5000);
    write_reg(REG_COMMAND, 32'(COMMAND_ERASE_SECTOR));
    flash_a.preload_byte(24'h40_5010, 8'h11);
    count = strobes_a;
    wait (!pin_cs_n_a && frame_bytes.size() == 1 && frame_bytes[0] == OPCODE_ERASE_SECTOR);
    repeat (12) @(posedge pin_sck_a);
    reset_card(1);
    wait_load(count, "reset inside an erase command");
    check(flash_a.peek_byte(24'h40_5010) == 8'h11, "cut erase command erases nothing");
    flash_a.allow_cut = 0;

    // block erase running in the flash, the load waits for it
    write_reg(REG_ADDRESS, 32'h42_0000);
    write_reg(REG_COMMAND, 32'(COMMAND_ERASE_BLOCK));
    count = strobes_a;
    wait (flash_a.busy);
    started = $realtime;
    repeat (20) @(posedge clk);
    reset_card(1);
    wait_load(count, "reset during a block erase");
    check($realtime - started > 0.9 * 150.0e6 / TIME_SCALE, "load waited for the erase");
    check(from_flash_a && strobed_a == stored, "record loaded after the erase");
    flash_a.allow_cut = 0;

    // store cut during its erase leaves a blank sector and derived settings
    write_reg(REG_COMMAND, 32'(COMMAND_STORE));
    count = strobes_a;
    wait (flash_a.busy);
    reset_card(1);
    wait_load(count, "reset during a store");
    check(!from_flash_a && strobed_a == derived(UID_A, 5, 1), "cut store gives derived settings");
    flash_a.allow_cut = 0;

    // ------------------------------------------------------------------------
    // Golden region, model and SPI timing
    // ------------------------------------------------------------------------
    check(golden_bytes() == golden, "golden region unchanged");
    check(flash_a.range_blank(24'hFF_0000, 65536), "reserved top block never written");
    check(write_enable_before_writes(), "a write enable right before every program and erase");
    check(flash_a.errors == 0, $sformatf("flash model saw %0d sequence errors", flash_a.errors));
    check(flash_b.errors == 0, $sformatf("card B flash model saw %0d sequence errors", flash_b.errors));
    check(timing_errors == 0, $sformatf("%0d SPI timing errors", timing_errors));
    check(ready_errors == 0, $sformatf("settings_ready rose %0d times away from a strobe", ready_errors));
    $display("flash frames %0d, programs %0d, sector erases %0d, block erases %0d, cut commands %0d",
             frames.size(), flash_a.programs, flash_a.sector_erases, flash_a.block_erases,
             flash_a.cut_commands);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "flash_unit_tb failed");
    $finish;
  end

  initial begin
    #80ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "flash_unit_tb timeout");
  end

endmodule
