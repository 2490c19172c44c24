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

  // Register-domain reset driven by the bench, because RESET_CONTROL has no
  // bit for the register bus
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

endpackage
