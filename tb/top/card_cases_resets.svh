// ============================================================================
// card_cases_resets.svh : top-level cases, resets that meet traffic: repeated core resets, orphan releases, MDIO frames, frame counters
// ============================================================================
// Included in the bench class after card_cases.svh.

    // ==========================================================================
    // Case selection
    // ==========================================================================
    task run_reset_case(string name, output bit known);
      known = 1;
      case (name)
        default: known = 0;
      endcase
    endtask
