// ============================================================================
// card_probe_pkg.sv : state shared by the probes, models and cases
// ============================================================================
`timescale 1ps/1ps
package card_probe_pkg;

  // ==========================================================================
  // Domain resets seen at the probes
  // ==========================================================================
  typedef struct {
    realtime asserted;
    realtime released;
  } reset_window_t;

  // core and SRAM resets, the ones that can end a reply job
  reset_window_t job_resets [$];
  realtime       register_released = -1.0;

  // Register-domain reset forced by the bench at its synchronizer, which
  // places it at any time, also inside a message that is being served
  bit            register_reset_forced;

  // ==========================================================================
  // First cycle after a release
  // ==========================================================================
  // An armed receive port starts its next frame on the first receive clock
  // edge after its RX reset is released. The probe counts whether the frame
  // was at the pins on that edge.
  bit rx_first_armed    [2];
  bit rx_reset_level    [2];
  int rx_first_hits     [2];
  int rx_first_misses   [2];
  bit link_first_armed  [6];
  int link_first_hits   [6];
  int link_first_misses [6];

  // ==========================================================================
  // PHY pins
  // ==========================================================================
  realtime board_released = -1.0;
  logic [1:0] phy_reset_pins;
  int      phy_reset_falls      [2];
  realtime phy_reset_first_rise [2] = '{-1.0, -1.0};
  int      mdio_reads           [2];
  int      mdio_writes          [2];
  int      mdio_ignored         [2];
  int      mdio_errors          [2];
  logic [15:0] mdio_registers   [2][32];

  function automatic void mdio_flag(int port, string what);
    mdio_errors[port]++;
    if (mdio_errors[port] <= 20) $display("%t mdio %0d: %s", $realtime, port, what);
  endfunction

  // ==========================================================================
  // Register-domain reset and settings load
  // ==========================================================================
  bit      settings_ready_level;
  realtime settings_ready_rise = -1.0;
  int      settings_ready_rises;

  // A management word is at the read side of the management FIFO of an armed
  // port on the first register clock edge after the register-domain reset.
  bit mgmt_valid_level  [2];
  bit mgmt_first_armed  [2];
  int mgmt_first_hits   [2];
  int mgmt_first_misses [2];

  // ==========================================================================
  // Configuration flash
  // ==========================================================================
  // Slot pins, inverted, and parity pin, odd over all six
  logic [4:0] geo_address_pins = ~5'd5;
  logic       geo_parity_pin   = 1'b0;

  // Flash model on the pins, 0 or 1, each with its own unique ID
  int         flash_select;

  // Requests served by card_tb, because a class cannot reach a module
  typedef enum int {
    FLASH_IDLE,
    FLASH_WRITE,      // flash_bytes from flash_address, 0xFF erases
    FLASH_READ,       // flash_length bytes from flash_address into flash_bytes
    FLASH_ERASE,      // flash_length bytes from flash_address
    FLASH_SNAPSHOT    // every programmed byte into flash_snapshot
  } flash_request_e;

  flash_request_e flash_request = FLASH_IDLE;
  logic [23:0]    flash_address;
  int             flash_length;
  logic [7:0]     flash_bytes [$];
  logic [7:0]     flash_snapshot [int unsigned];
  bit             flash_allow_cut;

  // copies of the model's results
  int flash_errors;
  int flash_cut_commands;
  int flash_programs;
  int flash_sector_erases;
  int flash_block_erases;
  bit flash_busy;

  // reload pin, low edges and high edges
  realtime reload_falls [$];
  realtime reload_rises [$];

endpackage
