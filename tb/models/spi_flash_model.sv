// ============================================================================
// spi_flash_model.sv : 128 Mbit 25-series SPI NOR flash
// ============================================================================
`timescale 1ns/1ps
module spi_flash_model #(
  parameter logic [63:0] UNIQUE_ID          = 64'hD5A1_3C7E_0B94_6F28,
  parameter logic [23:0] JEDEC_ID           = 24'hEF4018,
  parameter real         TIME_SCALE         = 1.0,        // divides the busy times
  parameter real         PROGRAM_NS         = 400_000.0,  // page program, typical
  parameter real         SECTOR_ERASE_NS    = 45.0e6,
  parameter real         BLOCK_ERASE_NS     = 150.0e6,
  parameter real         TCLQV_NS           = 7.0,
  parameter real         TCLQX_NS           = 1.5,
  parameter real         TDVCH_NS           = 2.0,
  parameter real         TCHDX_NS           = 5.0,
  parameter real         TSLCH_NS           = 5.0,
  parameter real         TCHSH_NS           = 5.0,
  parameter real         TSHSL_WRITE_NS     = 50.0,       // after program or erase
  parameter real         TSHSL_NS           = 10.0,       // after any other command
  parameter real         READ_PERIOD_MIN_NS = 20.0        // 03h at 50 MHz
) (
  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  output wire  miso,
  input  logic wp_n,
  input  logic hold_n
);

  localparam logic [7:0] WRITE_ENABLE  = 8'h06;
  localparam logic [7:0] WRITE_DISABLE = 8'h04;
  localparam logic [7:0] READ_STATUS   = 8'h05;
  localparam logic [7:0] READ_ID       = 8'h9F;
  localparam logic [7:0] READ_UNIQUE   = 8'h4B;
  localparam logic [7:0] READ_DATA     = 8'h03;
  localparam logic [7:0] PAGE_PROGRAM  = 8'h02;
  localparam logic [7:0] SECTOR_ERASE  = 8'h20;
  localparam logic [7:0] BLOCK_ERASE   = 8'hD8;

  // ==========================================================================
  // Storage and status
  // ==========================================================================
  logic [7:0] memory [int unsigned];

  typedef struct {
    logic [7:0]  command;
    logic [23:0] address;
    int          length;
    realtime     time_started;
  } operation_t;

  // Results for the testbench
  int         errors;
  int         cut_commands;
  int         programs;
  int         sector_erases;
  int         block_erases;
  operation_t operations [$];

  // A deselect inside the first byte, or one that ends a write enable, program
  // or erase early, is what a register-domain reset of the unit can produce.
  // It is an error unless the testbench sets allow_cut around such a reset,
  // and it is counted in cut_commands either way.
  bit allow_cut = 1'b0;

  bit      busy;
  bit      write_enable_latch;
  realtime busy_until;
  int      busy_epoch;

  function automatic void flag(string what);
    errors++;
    if (errors <= 40) $display("%t flash model ERROR: %s", $realtime, what);
  endfunction

  // ==========================================================================
  // Testbench access
  // ==========================================================================
  function automatic void preload_byte(logic [23:0] address, logic [7:0] value);
    if (value == 8'hFF) memory.delete(address);
    else memory[address] = value;
  endfunction

  function automatic logic [7:0] peek_byte(logic [23:0] address);
    return memory.exists(address) ? memory[address] : 8'hFF;
  endfunction

  function automatic void preload_words(logic [23:0] address, logic [31:0] words [$]);
    foreach (words[i])
      for (int b = 0; b < 4; b++)
        preload_byte(address + 24'(4 * i + b), words[i][31 - 8 * b -: 8]);
  endfunction

  function automatic logic [31:0] peek_word(logic [23:0] address);
    return {peek_byte(address), peek_byte(address + 24'd1),
            peek_byte(address + 24'd2), peek_byte(address + 24'd3)};
  endfunction

  function automatic void erase_range(logic [23:0] first, int unsigned length);
    for (int unsigned i = 0; i < length; i++) memory.delete(first + 24'(i));
  endfunction

  function automatic void erase_all();
    memory.delete();
  endfunction

  function automatic bit range_blank(logic [23:0] first, int unsigned length);
    for (int unsigned i = 0; i < length; i++)
      if (memory.exists(first + 24'(i))) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Select and transfer state
  // ==========================================================================
  logic        selected;
  int          bits_in;
  logic [7:0]  shift_in;
  logic [7:0]  command;
  int          bytes_in;
  logic [23:0] address;
  bit          ignored;
  bit          reading;
  logic [7:0]  shift_out;
  int          bytes_out;
  logic [23:0] read_address;
  logic [7:0]  page_data [256];
  bit          page_written [256];
  int          data_bytes;

  realtime select_fall;
  realtime select_rise;
  realtime last_rise;
  realtime last_fall;
  realtime mosi_change;
  bit      last_rise_consumed;
  bit      any_rise;
  bit      period_flagged;
  realtime deselect_needed;

  logic    miso_enable;
  logic    miso_value;
  int      miso_epoch;

  assign miso = miso_enable ? miso_value : 1'bz;

  initial begin
    busy               = 1'b0;
    busy_until         = 0.0;
    busy_epoch         = 0;
    write_enable_latch = 1'b0;
    selected           = 1'b0;
    miso_enable        = 1'b0;
    miso_value         = 1'b0;
    miso_epoch         = 0;
    select_rise        = -1.0e9;
    select_fall        = -1.0e9;
    last_rise          = -1.0e9;
    last_fall          = -1.0e9;
    mosi_change        = -1.0e9;
    deselect_needed    = TSHSL_NS;
  end

  function automatic bit is_write_command(logic [7:0] value);
    return value inside {PAGE_PROGRAM, SECTOR_ERASE, BLOCK_ERASE};
  endfunction

  // bytes of command and address before the flash drives MISO
  function automatic int output_start(logic [7:0] value);
    case (value)
      READ_STATUS: return 1;
      READ_ID:     return 1;
      READ_UNIQUE: return 5;
      READ_DATA:   return 4;
      default:     return -1;
    endcase
  endfunction

  // MOSI is sampled on command, address and program data only
  function automatic bit consumes_mosi();
    if (bytes_in == 0) return 1'b1;
    if (ignored) return 1'b0;
    case (command)
      READ_DATA, SECTOR_ERASE, BLOCK_ERASE: return bytes_in < 4;
      PAGE_PROGRAM:                         return 1'b1;
      default:                              return 1'b0;
    endcase
  endfunction

  // ==========================================================================
  // Select edges
  // ==========================================================================
  always @(negedge cs_n) begin
    if ($realtime - select_rise < deselect_needed)
      flag($sformatf("deselect time %0t below %0.1f ns", $realtime - select_rise, deselect_needed));
    if (sck !== 1'b0) flag("SCK not low at select, SPI mode 0 expected");
    if (hold_n !== 1'b1 || wp_n !== 1'b1) flag("HOLD or WP low at select, not modelled");
    selected       = 1'b1;
    select_fall    = $realtime;
    bits_in        = 0;
    bytes_in       = 0;
    shift_in       = 8'h00;
    command        = 8'h00;
    address        = '0;
    ignored        = 1'b0;
    reading        = 1'b0;
    bytes_out      = 0;
    data_bytes     = 0;
    any_rise       = 1'b0;
    period_flagged = 1'b0;
    foreach (page_written[i]) page_written[i] = 1'b0;
  end

  always @(posedge cs_n) begin
    if (selected) begin
      selected    = 1'b0;
      select_rise = $realtime;
      miso_epoch++;
      miso_enable = 1'b0;
      if (any_rise && $realtime - last_rise < TCHSH_NS)
        flag($sformatf("select hold %0t below %0.1f ns", $realtime - last_rise, TCHSH_NS));
      deselect_needed = (bits_in >= 8 && is_write_command(command)) ? TSHSL_WRITE_NS : TSHSL_NS;
      end_of_select();
    end
  end

  // A program or erase starts at the deselect, and only on a byte boundary
  // after a complete command, as the datasheets of such parts specify.
  task automatic end_of_select();
    bit complete;
    if (bits_in < 8 || ignored) begin
      if (bits_in > 0 && bits_in < 8) cut("select ended inside the command byte");
      return;
    end
    complete = bits_in % 8 == 0;
    case (command)
      WRITE_ENABLE, WRITE_DISABLE: begin
        if (!complete) cut($sformatf("%02hh ended after %0d bits", command, bits_in));
        else if (bytes_in != 1) flag($sformatf("%02hh followed by %0d bytes", command, bytes_in - 1));
        else write_enable_latch = command == WRITE_ENABLE;
      end
      SECTOR_ERASE, BLOCK_ERASE: begin
        if (!complete || bytes_in < 4) cut($sformatf("%02hh ended after %0d bits", command, bits_in));
        else if (bytes_in > 4) flag($sformatf("%02hh followed by %0d extra bytes, ignored", command, bytes_in - 4));
        else start_erase();
      end
      PAGE_PROGRAM: begin
        if (!complete || bytes_in < 5) cut($sformatf("02h ended after %0d bits", bits_in));
        else start_program();
      end
      default: ;
    endcase
  endtask

  function automatic void cut(string what);
    cut_commands++;
    if (allow_cut) $display("%t flash model: %s, ignored", $realtime, what);
    else flag({what, ", ignored"});
  endfunction

  // ==========================================================================
  // Clock edges
  // ==========================================================================
  always @(posedge sck) begin
    if (selected) begin
      bit consumed;
      consumed = consumes_mosi();
      if (!any_rise && $realtime - select_fall < TSLCH_NS)
        flag($sformatf("select setup %0t below %0.1f ns", $realtime - select_fall, TSLCH_NS));
      if (any_rise && command == READ_DATA && bytes_in >= 1 && !period_flagged &&
          $realtime - last_rise < READ_PERIOD_MIN_NS) begin
        flag($sformatf("03h clock period %0t below %0.1f ns", $realtime - last_rise, READ_PERIOD_MIN_NS));
        period_flagged = 1'b1;
      end
      if (consumed && $realtime - mosi_change < TDVCH_NS)
        flag($sformatf("MOSI setup %0t below %0.1f ns", $realtime - mosi_change, TDVCH_NS));
      if (consumed && $isunknown(mosi))
        flag("MOSI unknown at a sampled edge");
      any_rise           = 1'b1;
      last_rise          = $realtime;
      last_rise_consumed = consumed;
      shift_in           = {shift_in[6:0], mosi};
      bits_in++;
      if (bits_in % 8 == 0) take_byte(shift_in);
    end
  end

  always @(mosi) begin
    if (selected && last_rise_consumed && $realtime - last_rise < TCHDX_NS)
      flag($sformatf("MOSI hold %0t below %0.1f ns", $realtime - last_rise, TCHDX_NS));
    mosi_change = $realtime;
  end

  always @(negedge sck) begin
    if (selected) begin
      last_fall = $realtime;
      if (reading) begin
        if (bits_in % 8 == 0) begin
          shift_out = next_output();
          bytes_out++;
        end
        miso_epoch++;
        begin
          automatic int   epoch = miso_epoch;
          automatic logic value = shift_out[7 - bits_in % 8];
          fork
            drive_bit(epoch, value);
          join_none
        end
      end
    end
  end

  // The output is invalid from tCLQX to tCLQV, and the complement of the new
  // bit is driven then so that a sample taken too early reads wrong data.
  task automatic drive_bit(int epoch, logic value);
    #(TCLQX_NS);
    if (epoch != miso_epoch) return;
    miso_enable = 1'b1;
    miso_value  = ~value;
    #(TCLQV_NS - TCLQX_NS);
    if (epoch != miso_epoch) return;
    miso_value = value;
  endtask

  // ==========================================================================
  // Command decoding
  // ==========================================================================
  task automatic take_byte(logic [7:0] value);
    bytes_in++;
    if (bytes_in == 1) begin
      command = value;
      if (busy && value != READ_STATUS) begin
        flag($sformatf("command %02hh while busy, ignored", value));
        ignored = 1'b1;
      end else if (!(value inside {WRITE_ENABLE, WRITE_DISABLE, READ_STATUS, READ_ID, READ_UNIQUE,
                                   READ_DATA, PAGE_PROGRAM, SECTOR_ERASE, BLOCK_ERASE})) begin
        flag($sformatf("unknown command %02hh", value));
        ignored = 1'b1;
      end else if (is_write_command(value) && !write_enable_latch) begin
        flag($sformatf("command %02hh without write enable, ignored", value));
        ignored = 1'b1;
      end
    end else if (!ignored) begin
      case (command)
        READ_DATA, PAGE_PROGRAM, SECTOR_ERASE, BLOCK_ERASE:
          if (bytes_in <= 4) address = {address[15:0], value};
        default: ;
      endcase
      if (command == READ_DATA && bytes_in == 4) read_address = address;
      if (command == PAGE_PROGRAM && bytes_in > 4) begin
        automatic int offset = (int'(address[7:0]) + data_bytes) % 256;
        page_data[offset]    = value;
        page_written[offset] = 1'b1;
        data_bytes++;
      end
    end
    if (!ignored && bytes_in == output_start(command)) reading = 1'b1;
  endtask

  function automatic logic [7:0] next_output();
    logic [7:0] value;
    case (command)
      READ_STATUS: value = {6'b0, write_enable_latch, busy};
      READ_ID:     value = bytes_out < 3 ? JEDEC_ID[23 - 8 * bytes_out -: 8] : 8'hxx;
      READ_UNIQUE: value = bytes_out < 8 ? UNIQUE_ID[63 - 8 * bytes_out -: 8] : 8'hxx;
      READ_DATA: begin
        value        = peek_byte(read_address);
        read_address = read_address + 24'd1;
      end
      default:     value = 8'hxx;
    endcase
    return value;
  endfunction

  // ==========================================================================
  // Program and erase
  // ==========================================================================
  // The array changes at the start of the busy time, because nothing can
  // read it before the busy bit clears.
  task automatic start_program();
    for (int i = 0; i < 256; i++)
      if (page_written[i]) begin
        automatic logic [23:0] target = {address[23:8], 8'(i)};
        preload_byte(target, peek_byte(target) & page_data[i]);
      end
    programs++;
    operations.push_back('{PAGE_PROGRAM, address, data_bytes, $realtime});
    start_busy(PROGRAM_NS);
  endtask

  task automatic start_erase();
    int unsigned size;
    logic [23:0] first;
    size  = command == SECTOR_ERASE ? 4096 : 65536;
    first = address & ~24'(size - 1);
    erase_range(first, size);
    if (command == SECTOR_ERASE) sector_erases++;
    else block_erases++;
    operations.push_back('{command, address, int'(size), $realtime});
    start_busy(command == SECTOR_ERASE ? SECTOR_ERASE_NS : BLOCK_ERASE_NS);
  endtask

  task automatic start_busy(real typical_ns);
    extend_busy(typical_ns / TIME_SCALE);
  endtask

  // Busy ends at the latest end asked for, so a testbench can hold it longer.
  task automatic extend_busy(real duration);
    busy = 1'b1;
    if (!(busy_epoch > 0 && $realtime + duration <= busy_until)) begin
      automatic int epoch = ++busy_epoch;
      busy_until = $realtime + duration;
      fork
        end_busy(duration, epoch);
      join_none
    end
  endtask

  task automatic end_busy(real duration, int epoch);
    #(duration);
    if (epoch == busy_epoch) begin
      busy               = 1'b0;
      write_enable_latch = 1'b0;
    end
  endtask

  // a flash that stays busy, as after an operation the model did not see
  task automatic hold_busy(realtime duration);
    extend_busy(duration);
  endtask

endmodule
