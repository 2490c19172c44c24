// ============================================================================
// flash_unit.sv : configuration flash commands, settings and reload
// ============================================================================
module flash_unit
  import flash_pkg::*;
#(
  parameter int SCK_DIVIDE   = 4,
  parameter int RELOAD_DELAY = 50_000,
  parameter int RELOAD_PULSE = 500,
  parameter int BUSY_TIMEOUT = 150_000_000
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        access_start,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_data,
  output logic        access_done,
  output logic        access_refused,
  output logic [31:0] access_read_data,
  input  logic        bus_access,

  input  flash_pkg::flash_settings_t current_settings,
  input  flash_pkg::flash_settings_t default_settings,
  output flash_pkg::flash_settings_t loaded_settings,
  output logic        settings_load,
  output logic        settings_ready,
  output logic        settings_from_flash,

  input  logic [4:0]  geo_address_n,
  input  logic        geo_parity_n,

  output logic        spi_sck,
  output logic        spi_cs_n,
  output logic        spi_mosi,
  input  logic        spi_miso,
  output logic        reload_pulse
);
  localparam int         TIMER_WAIT    = BUSY_TIMEOUT > RELOAD_DELAY ? BUSY_TIMEOUT : RELOAD_DELAY;
  localparam int         TIMER_LONGEST = TIMER_WAIT > RELOAD_PULSE ? TIMER_WAIT : RELOAD_PULSE;
  localparam int         TIMER_BITS    = $clog2(TIMER_LONGEST + 1);
  localparam logic [3:0] JOB_RELOAD    = 4'd0;

  typedef enum logic [3:0] {
    S_IDLE, S_POLL, S_ENABLE, S_ERASE, S_PROGRAM, S_READ_ID, S_READ_UID, S_READ_RECORD,
    S_READ_PAGE, S_READ_CRC, S_SETTLE, S_RELOAD_WAIT, S_RELOAD_PULSE
  } state_t;

  state_t      state;
  logic [3:0]  job;
  logic        from_command;
  logic        record_erased;
  logic [23:0] command_address;
  logic [24:0] command_length;
  logic        busy;

  logic [TIMER_BITS-1:0] timer;

  logic [23:0] flash_address;
  logic [24:0] flash_length;
  logic [31:0] flash_crc;
  logic [23:0] flash_id;
  logic [63:0] unique_id;
  logic [7:0]  status_register;
  logic [31:0] refused_count;
  logic        last_refused;
  logic [3:0]  last_command;
  logic        ended_normally;
  logic        timed_out;
  logic        capacity_ok;
  logic        reloading;

  assign busy        = state != S_IDLE;
  assign capacity_ok = flash_id[7:0] == CAPACITY_16MB;
  assign reloading   = busy && job == JOB_RELOAD;

  // ==========================================================================
  // Slot pins
  // ==========================================================================
  logic [5:0] geo_pins;
  logic [5:0] geo_sync;
  logic [4:0] slot;
  logic       parity_good;

  assign geo_pins = {geo_parity_n, geo_address_n};

  for (genvar i = 0; i < 6; i++) begin : g_geo
    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) geo_sync_bit (
      .clk(clk), .rst(rst), .d(geo_pins[i]), .q(geo_sync[i]));
  end

  assign slot        = ~geo_sync[4:0];
  assign parity_good = ^geo_sync;

  // ==========================================================================
  // SPI engine
  // ==========================================================================
  logic        frame_start;
  logic [7:0]  frame_opcode;
  logic        frame_with_address;
  logic [23:0] frame_address;
  logic [2:0]  frame_dummy_bytes;
  logic [24:0] frame_data_bytes;
  logic        engine_ready;
  logic        engine_done;
  logic        data_take;
  logic [7:0]  data_index;
  logic [7:0]  write_data;
  logic        read_valid;
  logic [7:0]  read_data;

  always_comb begin
    frame_opcode       = OPCODE_READ;
    frame_with_address = 1'b0;
    frame_address      = job == COMMAND_STORE || job == COMMAND_LOAD ? PARAMETER_BASE : command_address;
    frame_dummy_bytes  = 3'd0;
    frame_data_bytes   = '0;
    case (state)
      S_POLL: begin
        frame_opcode     = OPCODE_READ_STATUS;
        frame_data_bytes = 25'd1;
      end
      S_ENABLE:
        frame_opcode = OPCODE_WRITE_ENABLE;
      S_ERASE: begin
        frame_opcode       = job == COMMAND_ERASE_BLOCK ? OPCODE_ERASE_BLOCK : OPCODE_ERASE_SECTOR;
        frame_with_address = 1'b1;
      end
      S_PROGRAM: begin
        frame_opcode       = OPCODE_PROGRAM;
        frame_with_address = 1'b1;
        frame_data_bytes   = job == COMMAND_STORE ? 25'(RECORD_BYTES) : 25'd256;
      end
      S_READ_ID: begin
        frame_opcode     = OPCODE_READ_ID;
        frame_data_bytes = 25'd3;
      end
      S_READ_UID: begin
        frame_opcode      = OPCODE_READ_UID;
        frame_dummy_bytes = 3'd4;
        frame_data_bytes  = 25'd8;
      end
      S_READ_RECORD: begin
        frame_with_address = 1'b1;
        frame_data_bytes   = 25'(RECORD_BYTES);
      end
      S_READ_PAGE: begin
        frame_with_address = 1'b1;
        frame_data_bytes   = 25'd256;
      end
      S_READ_CRC: begin
        frame_with_address = 1'b1;
        frame_data_bytes   = command_length;
      end
      default: ;
    endcase
  end

  assign frame_start = state inside {S_POLL, S_ENABLE, S_ERASE, S_PROGRAM, S_READ_ID, S_READ_UID,
                                     S_READ_RECORD, S_READ_PAGE, S_READ_CRC} && engine_ready;

  spi_engine #(.SCK_DIVIDE(SCK_DIVIDE)) engine (
    .clk(clk), .rst(rst),
    .start(frame_start), .opcode(frame_opcode), .with_address(frame_with_address),
    .address(frame_address), .dummy_bytes(frame_dummy_bytes), .data_bytes(frame_data_bytes),
    .ready(engine_ready), .done(engine_done),
    .data_take(data_take), .data_index(data_index), .write_data(write_data),
    .read_valid(read_valid), .read_data(read_data),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso));

  // ==========================================================================
  // Register access decode
  // ==========================================================================
  logic       buffer_access;
  logic       address_write;
  logic       length_write;
  logic       command_write;
  logic [3:0] command_code;
  logic       command_allowed;
  logic       key_write;
  logic       reload_write;
  logic       reload_armed;
  logic       reload_allowed;
  logic       refuse;

  assign buffer_access = access_start && access_address[7:6] == 2'b10;
  assign address_write = access_start && access_write && access_address == REG_ADDRESS;
  assign length_write  = access_start && access_write && access_address == REG_LENGTH;
  assign command_write = access_start && access_write && access_address == REG_COMMAND;
  assign command_code  = access_data[3:0];
  assign key_write     = access_start && access_write && access_address == REG_RELOAD_KEY
                         && access_data == RELOAD_KEY;
  assign reload_write  = access_start && access_write && access_address == REG_RELOAD;

  // Program and erase stay inside the update slot and on their own boundary,
  // and no write goes to a part whose size would wrap the slot onto the
  // golden image.
  logic        in_update_slot;
  logic        writable;
  logic [63:0] buffer_written;

  assign in_update_slot = flash_address >= UPDATE_FIRST && flash_address <= UPDATE_LAST;
  assign writable       = !busy && capacity_ok;

  always_comb
    case (command_code)
      COMMAND_READ_PAGE:
        command_allowed = !busy && buffer_written == '0;
      COMMAND_PROGRAM:
        command_allowed = writable && in_update_slot && flash_address[7:0] == 0 && &buffer_written;
      COMMAND_ERASE_SECTOR:
        command_allowed = writable && in_update_slot && flash_address[11:0] == 0;
      COMMAND_ERASE_BLOCK:
        command_allowed = writable && in_update_slot && flash_address[15:0] == 0;
      COMMAND_STORE:
        command_allowed = writable;
      COMMAND_CRC, COMMAND_LOAD:
        command_allowed = !busy;
      default:
        command_allowed = 1'b0;
    endcase

  assign reload_allowed = reload_armed && !busy;
  assign refuse = (command_write && !command_allowed) || (reload_write && !reload_allowed)
                  || (busy && (address_write || length_write || buffer_access));

  // ==========================================================================
  // Reload key
  // ==========================================================================
  // The bus access of a register write can come with its window access or
  // ahead of it. Counting bus accesses from the key write, this cycle's
  // included, the RELOAD write finds exactly its own one when nothing came
  // in between.
  logic       key_armed;
  logic [1:0] key_accesses;
  logic [1:0] accesses_now;

  assign accesses_now = key_accesses == 2'd2 ? 2'd2 : key_accesses + 2'(bus_access);
  assign reload_armed = key_armed && accesses_now == 2'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      key_armed    <= 1'b0;
      key_accesses <= '0;
    end else if (key_write) begin
      key_armed    <= 1'b1;
      key_accesses <= '0;
    end else begin
      key_accesses <= accesses_now;
      if (access_start) key_armed <= 1'b0;
    end

  // ==========================================================================
  // Page buffer
  // ==========================================================================
  logic [31:0] buffer [64];
  logic [5:0]  buffer_read_address;
  logic [31:0] buffer_word;
  logic        buffer_fill;
  logic [7:0]  received_count;
  logic [23:0] received_shift;
  logic [31:0] received_word;

  assign received_word       = {received_shift, read_data};
  assign buffer_fill         = read_valid && state == S_READ_PAGE && received_count[1:0] == 2'd3;
  assign buffer_read_address = busy ? data_index[7:2] : access_address[5:0];
  assign buffer_word         = buffer[buffer_read_address];

  always_ff @(posedge clk)
    if (buffer_fill)
      buffer[received_count[7:2]] <= received_word;
    else if (buffer_access && access_write && !busy)
      buffer[access_address[5:0]] <= access_data;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      buffer_written <= '0;
    else if (command_write && command_allowed && command_code == COMMAND_PROGRAM)
      buffer_written <= '0;
    else if (buffer_access && access_write && !busy)
      buffer_written[access_address[5:0]] <= 1'b1;

  // ==========================================================================
  // Settings record
  // ==========================================================================
  // The kept settings sit in record order in one register, which a store
  // loads at its command write and shifts out, and a load shifts in. After a
  // bad record the derived values are shifted in the same way, one byte a
  // cycle. Only bytes 10 to 19 and 22 to 35 of the record are held, the
  // others are constant or the CRC.
  localparam int SETTINGS_BITS = 192;

  logic [SETTINGS_BITS-1:0] record_data;
  logic [SETTINGS_BITS-1:0] derived_data;
  logic [31:0]              crc_state;
  logic [7:0]               record_byte;
  logic                     tx_held;
  logic                     rx_held;
  logic                     record_shift;
  logic                     crc_take;
  logic [7:0]               crc_input;

  function automatic logic record_held(logic [7:0] index);
    return (index >= 8'd10 && index < 8'd20) || (index >= 8'd22 && index < 8'(RECORD_CRC_AT));
  endfunction

  always_comb begin
    loaded_settings.mac[0]    = record_data[191:144];
    loaded_settings.ip[0]     = record_data[143:112];
    loaded_settings.mac[1]    = record_data[111:64];
    loaded_settings.ip[1]     = record_data[63:32];
    loaded_settings.age_limit = record_data[31:0];
  end

  assign tx_held = record_held(data_index);
  assign rx_held = record_held(received_count);

  always_comb
    if (data_index < 8'd4)                  record_byte = RECORD_MARKER[{~data_index[1:0], 3'b000} +: 8];
    else if (data_index < 8'd8)             record_byte = RECORD_VERSION[{~data_index[1:0], 3'b000} +: 8];
    else if (tx_held)                       record_byte = record_data[SETTINGS_BITS-1 -: 8];
    else if (data_index < 8'(RECORD_CRC_AT)) record_byte = 8'h00;
    else                                    record_byte = ~crc_state[{~data_index[1:0], 3'b000} +: 8];

  // Read phases shift zeros, so MOSI never carries stale buffer bytes.
  always_comb
    if (state != S_PROGRAM)         write_data = 8'h00;
    else if (job == COMMAND_STORE)  write_data = record_byte;
    else                            write_data = buffer_word[{~data_index[1:0], 3'b000} +: 8];

  // One CRC generator serves the CRC command, the record read and the record
  // program, each over the bytes in flash order.
  always_comb begin
    crc_take     = 1'b0;
    crc_input    = read_data;
    record_shift = 1'b0;
    if (state == S_PROGRAM) begin
      crc_take     = data_take && job == COMMAND_STORE && data_index < 8'(RECORD_CRC_AT);
      crc_input    = write_data;
      record_shift = data_take && job == COMMAND_STORE && tx_held;
    end else if (state == S_READ_CRC) begin
      crc_take     = read_valid;
    end else if (state == S_READ_RECORD) begin
      crc_take     = read_valid && received_count < 8'(RECORD_CRC_AT);
      record_shift = read_valid && rx_held;
    end
  end

  always_ff @(posedge clk)
    if (frame_start)   crc_state <= '1;
    else if (crc_take) crc_state <= crc_step(crc_state, crc_input);

  // ==========================================================================
  // Received bytes and kept settings
  // ==========================================================================
  logic        poll_ready;
  logic        poll_timeout;
  logic        record_good;
  logic        deriving;
  logic [4:0]  derived_index;
  logic [7:0]  derived_byte;
  logic [39:0] unique_fold;
  logic [7:0]  derived_slot;

  assign poll_ready   = state == S_POLL && engine_done && !status_register[0];
  assign poll_timeout = state == S_POLL && engine_done && status_register[0] && timer == 0;
  assign unique_fold  = unique_id[39:0] ^ {16'h0, unique_id[63:40]};
  assign derived_slot = parity_good ? {3'b000, slot} : unique_fold[15:8];
  assign derived_data = {8'h02, unique_fold[39:1], 1'b0, 8'd10, unique_fold[7:0], derived_slot, 8'd10,
                         8'h02, unique_fold[39:1], 1'b1, 8'd10, unique_fold[7:0], derived_slot, 8'd11,
                         default_settings.age_limit};
  assign derived_byte = derived_data[SETTINGS_BITS - 1 - 8 * derived_index -: 8];
  assign deriving     = state == S_SETTLE && !record_good;

  always_ff @(posedge clk) begin
    if (frame_start) received_count <= '0;
    else if (read_valid) received_count <= received_count + 1'b1;
    if (read_valid) received_shift <= received_word[23:0];

    if (command_write && command_allowed && command_code == COMMAND_STORE)
      record_data <= {current_settings.mac[0], current_settings.ip[0], current_settings.mac[1],
                      current_settings.ip[1], current_settings.age_limit};
    else if (record_shift || deriving)
      record_data <= {record_data[SETTINGS_BITS-9:0], deriving ? derived_byte : read_data};
    derived_index <= deriving ? derived_index + 1'b1 : '0;

    if (read_valid && state == S_READ_RECORD && received_count[1:0] == 2'd3)
      case (received_count[5:2])
        4'd0:    record_good <= received_word == RECORD_MARKER;
        4'd1:    record_good <= record_good && received_word == RECORD_VERSION;
        4'd9:    record_good <= record_good && received_word == ~crc_state;
        default: ;
      endcase
    if (poll_timeout) record_good <= 1'b0;
  end

  // identity of the part, cleared so that a load that times out allows no write
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flash_id  <= '0;
      unique_id <= '0;
    end else begin
      if (read_valid && state == S_READ_ID)  flash_id  <= {flash_id[15:0], read_data};
      if (read_valid && state == S_READ_UID) unique_id <= {unique_id[55:0], read_data};
    end

  // ==========================================================================
  // Command sequencer
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state               <= S_POLL;
      job                 <= COMMAND_LOAD;
      from_command        <= 1'b0;
      record_erased       <= 1'b0;
      command_address     <= '0;
      command_length      <= '0;
      status_register     <= '0;
      flash_crc           <= '0;
      timer               <= TIMER_BITS'(BUSY_TIMEOUT - 1);
      reload_pulse        <= 1'b0;
      ended_normally      <= 1'b0;
      timed_out           <= 1'b0;
      settings_load       <= 1'b0;
      settings_ready      <= 1'b0;
      settings_from_flash <= 1'b0;
    end else begin
      settings_load <= 1'b0;
      if (settings_load) settings_ready <= 1'b1;
      if (read_valid && state == S_POLL) status_register <= read_data;

      case (state)
        S_IDLE:
          if (command_write && command_allowed) begin
            job             <= command_code;
            from_command    <= 1'b1;
            command_address <= flash_address;
            command_length  <= flash_length;
            record_erased   <= 1'b0;
            ended_normally  <= 1'b0;
            timed_out       <= 1'b0;
            timer           <= TIMER_BITS'(BUSY_TIMEOUT - 1);
            case (command_code)
              COMMAND_READ_PAGE: state <= S_READ_PAGE;
              COMMAND_CRC:       state <= S_READ_CRC;
              COMMAND_LOAD: begin
                settings_ready <= 1'b0;
                state          <= S_POLL;
              end
              default:           state <= S_ENABLE;
            endcase
          end else if (reload_write && reload_allowed) begin
            job            <= JOB_RELOAD;
            ended_normally <= 1'b0;
            timed_out      <= 1'b0;
            timer          <= TIMER_BITS'(RELOAD_DELAY - 1);
            state          <= S_RELOAD_WAIT;
          end

        S_POLL: begin
          if (timer != 0) timer <= timer - 1'b1;
          if (poll_ready) begin
            if (job == COMMAND_LOAD) begin
              state <= S_READ_ID;
            end else if (job == COMMAND_STORE && !record_erased) begin
              record_erased <= 1'b1;
              state         <= S_ENABLE;
            end else if (job == JOB_RELOAD) begin
              timer        <= TIMER_BITS'(RELOAD_PULSE - 1);
              reload_pulse <= 1'b1;
              state        <= S_RELOAD_PULSE;
            end else begin
              ended_normally <= 1'b1;
              state          <= S_IDLE;
            end
          end else if (poll_timeout) begin
            timed_out <= 1'b1;
            state     <= job == COMMAND_LOAD ? S_SETTLE : S_IDLE;
          end
        end

        S_ENABLE:
          if (engine_done)
            state <= job == COMMAND_PROGRAM || record_erased ? S_PROGRAM : S_ERASE;

        S_ERASE, S_PROGRAM:
          if (engine_done) begin
            timer <= TIMER_BITS'(BUSY_TIMEOUT - 1);
            state <= S_POLL;
          end

        S_READ_ID:
          if (engine_done) state <= S_READ_UID;

        S_READ_UID:
          if (engine_done) state <= S_READ_RECORD;

        S_READ_RECORD:
          if (engine_done) state <= S_SETTLE;

        S_SETTLE:
          if (record_good || derived_index == 5'(SETTINGS_BITS / 8 - 1)) begin
            settings_load       <= 1'b1;
            settings_from_flash <= record_good;
            ended_normally      <= from_command && !timed_out;
            state               <= S_IDLE;
          end

        S_READ_PAGE:
          if (engine_done) begin
            ended_normally <= 1'b1;
            state          <= S_IDLE;
          end

        S_READ_CRC:
          if (engine_done) begin
            flash_crc      <= ~crc_state;
            ended_normally <= 1'b1;
            state          <= S_IDLE;
          end

        S_RELOAD_WAIT:
          if (timer == 0) begin
            timer <= TIMER_BITS'(BUSY_TIMEOUT - 1);
            state <= S_POLL;
          end else begin
            timer <= timer - 1'b1;
          end

        S_RELOAD_PULSE:
          if (timer == 0) begin
            reload_pulse   <= 1'b0;
            ended_normally <= 1'b1;
            state          <= S_IDLE;
          end else begin
            timer <= timer - 1'b1;
          end

        default:
          state <= S_IDLE;
      endcase
    end

  // ==========================================================================
  // Registers
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flash_address  <= '0;
      flash_length   <= '0;
      refused_count  <= '0;
      last_refused   <= 1'b0;
      last_command   <= '0;
      access_done    <= 1'b0;
      access_refused <= 1'b0;
    end else begin
      access_done    <= access_start;
      access_refused <= refuse;
      if (access_start) last_refused <= refuse;
      if (refuse) refused_count <= refused_count + 1'b1;
      if (command_write && command_allowed) last_command <= command_code;
      if (address_write && !busy) flash_address <= access_data[23:0];
      if (length_write && !busy)  flash_length  <= access_data[24:0];
    end

  always_ff @(posedge clk)
    if (access_start) begin
      access_read_data <= 32'h0;
      if (!access_write)
        if (buffer_access)
          access_read_data <= busy ? 32'h0 : buffer_word;
        else
          case (access_address)
            REG_ADDRESS:   access_read_data <= {8'h0, flash_address};
            REG_LENGTH:    access_read_data <= {7'h0, flash_length};
            REG_STATUS:    access_read_data <= {busy, last_refused, settings_ready, settings_from_flash,
                                                parity_good, ended_normally, timed_out, !capacity_ok,
                                                reloading, 3'h0, last_command, 8'h0, status_register};
            REG_CRC:       access_read_data <= flash_crc;
            REG_ID:        access_read_data <= {8'h0, flash_id};
            REG_UID_HIGH:  access_read_data <= unique_id[63:32];
            REG_UID_LOW:   access_read_data <= unique_id[31:0];
            REG_REFUSED:   access_read_data <= refused_count;
            REG_SLOT:      access_read_data <= {23'h0, parity_good, 2'b00, geo_sync[5], slot};
            REG_COMMAND, REG_RELOAD_KEY, REG_RELOAD: ;
            default:       access_read_data <= 32'hDEAD_BEEF;
          endcase
    end

endmodule
