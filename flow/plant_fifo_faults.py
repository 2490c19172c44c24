#!/usr/bin/env python3
# ============================================================================
# plant_fifo_faults.py : faulty copies of async_fifo for its testbench
# ============================================================================
import pathlib
import sys

# Each fault replaces one exact fragment of the source. A fragment that is no
# longer found stops the check, so the list cannot drift from the design.
# The early clear is hidden at the ports by the flag stages ahead of each open
# side, so it is caught by the check on the exported Gray pointers.
FAULTS = {
    "full_flag": (
        "assign wr_full_target = {~rd_gray_sync[PTR-1:PTR-2], rd_gray_sync[PTR-3:0]};",
        "assign wr_full_target = {~rd_gray_sync[PTR-1], rd_gray_sync[PTR-2:0]};",
    ),
    "ready_in_reset": (
        "assign wr_ready = wr_open && !wr_full;",
        "assign wr_ready = !wr_full;",
    ),
    "valid_ungated": (
        "assign rd_valid = rd_open && rd_held;",
        "assign rd_valid = rd_held;",
    ),
    "binary_crossing": (
        "    return value ^ (value >> 1);",
        "    return value;",
    ),
    "early_clear": (
        "assign wr_clear = wr_stop && !wr_done && rd_stop_pipe[1];",
        "assign wr_clear = wr_stop || !wr_done && rd_stop_pipe[1];",
    ),
    "no_bridge": (
        "if (rd_stop_pipe[1] && !rd_done_pipe[2]) wr_stop <= 1'b1;",
        "wr_stop <= 1'b0;",
    ),
}

source = pathlib.Path(sys.argv[1]).read_text()
target = pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)

for name, (original, faulty) in FAULTS.items():
    if source.count(original) != 1:
        sys.exit(f"fault {name}: fragment not found exactly once")
    (target / f"fault_{name}.sv").write_text(source.replace(original, faulty))
