// ============================================================================
// flash_pkg.sv : flash map, settings record and commands
// ============================================================================
package flash_pkg;

  typedef struct packed {
    logic [1:0][47:0] mac;
    logic [1:0][31:0] ip;
    logic [31:0]      age_limit;
  } flash_settings_t;

  // ==========================================================================
  // Flash map
  // ==========================================================================
  localparam logic [23:0] UPDATE_FIRST   = 24'h40_0000;
  localparam logic [23:0] UPDATE_LAST    = 24'h7F_FFFF;
  localparam logic [23:0] PARAMETER_BASE = 24'hFE_F000;
  localparam logic [7:0]  CAPACITY_16MB  = 8'h18;

  // ==========================================================================
  // Settings record and reload key
  // ==========================================================================
  localparam logic [31:0] RECORD_MARKER  = 32'h524F_4253;
  localparam logic [31:0] RECORD_VERSION = 32'd1;
  localparam int          RECORD_BYTES   = 40;
  localparam int          RECORD_CRC_AT  = 36;
  localparam logic [31:0] RELOAD_KEY     = 32'h5245_4C44;

  // ==========================================================================
  // Register addresses, low byte
  // ==========================================================================
  localparam logic [7:0] REG_ADDRESS          = 8'h40;
  localparam logic [7:0] REG_LENGTH           = 8'h41;
  localparam logic [7:0] REG_COMMAND          = 8'h42;
  localparam logic [7:0] REG_STATUS           = 8'h43;
  localparam logic [7:0] REG_CRC              = 8'h44;
  localparam logic [7:0] REG_ID               = 8'h45;
  localparam logic [7:0] REG_UID_HIGH         = 8'h46;
  localparam logic [7:0] REG_UID_LOW          = 8'h47;
  localparam logic [7:0] REG_REFUSED          = 8'h48;
  localparam logic [7:0] REG_RELOAD_KEY       = 8'h49;
  localparam logic [7:0] REG_RELOAD           = 8'h4A;
  localparam logic [7:0] REG_SLOT             = 8'h4B;

  // ==========================================================================
  // FLASH_COMMAND values
  // ==========================================================================
  localparam logic [3:0] COMMAND_READ_PAGE    = 4'd1;
  localparam logic [3:0] COMMAND_PROGRAM      = 4'd2;
  localparam logic [3:0] COMMAND_ERASE_SECTOR = 4'd3;
  localparam logic [3:0] COMMAND_ERASE_BLOCK  = 4'd4;
  localparam logic [3:0] COMMAND_CRC          = 4'd5;
  localparam logic [3:0] COMMAND_STORE        = 4'd6;
  localparam logic [3:0] COMMAND_LOAD         = 4'd7;

  // ==========================================================================
  // SPI opcodes
  // ==========================================================================
  localparam logic [7:0] OPCODE_WRITE_ENABLE = 8'h06;
  localparam logic [7:0] OPCODE_READ_STATUS  = 8'h05;
  localparam logic [7:0] OPCODE_READ_ID      = 8'h9F;
  localparam logic [7:0] OPCODE_READ_UID     = 8'h4B;
  localparam logic [7:0] OPCODE_READ         = 8'h03;
  localparam logic [7:0] OPCODE_PROGRAM      = 8'h02;
  localparam logic [7:0] OPCODE_ERASE_SECTOR = 8'h20;
  localparam logic [7:0] OPCODE_ERASE_BLOCK  = 8'hD8;

  // reflected CRC-32 of IEEE 802.3, one byte per step
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int b = 0; b < 8; b++)
      next = (next >> 1) ^ ((next[0] ^ data[b]) ? 32'hEDB8_8320 : 32'h0);
    return next;
  endfunction

endpackage
