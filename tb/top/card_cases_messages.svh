// ============================================================================
// card_cases_messages.svh : top-level cases, messages at the port pins: empty datagrams, long clears at a reset, replies of reset writes
// ============================================================================
// Included in the bench class after card_cases.svh.

    // ==========================================================================
    // Case selection
    // ==========================================================================
    task run_message_case(string name, output bit known);
      known = 1;
      case (name)
        default: known = 0;
      endcase
    endtask
