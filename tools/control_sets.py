#!/usr/bin/env python3
# ============================================================================
# control_sets.py : flip-flop control sets of a synthesized netlist
# ============================================================================
"""Count the flip-flops of a yosys JSON netlist by control set.

The eight flip-flops of an ECP5 logic tile share one clock and one LSR net
with one LSR mode, and the two of a slice one clock enable. This script
counts the (clock, LSR net, mode) sets and the (clock, enable) sets of the
TRELLIS_FF cells, and the fewest tiles and slices that hold them. It reports
figures only; it passes or fails nothing.
"""

import collections
import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: control_sets.py netlist.json")
    with open(sys.argv[1]) as handle:
        modules = json.load(handle)["modules"]
    top = next(m for m in modules.values() if m.get("attributes", {}).get("top"))
    tile_sets = collections.Counter()
    slice_sets = collections.Counter()
    for cell in top["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        pins = cell["connections"]
        clock = str(pins["CLK"])
        # A constant LSR arrives as a string bit: no reset net at all
        lsr = [bit for bit in pins.get("LSR", []) if isinstance(bit, int)]
        mode = cell["parameters"].get("SRMODE", "LSR_OVER_CE") if lsr else "none"
        tile_sets[(clock, str(lsr), mode)] += 1
        slice_sets[(clock, str(pins.get("CE")))] += 1
    if not tile_sets:
        sys.exit("control_sets.py: no TRELLIS_FF in the netlist")
    by_mode = collections.Counter()
    sets_by_mode = collections.Counter()
    for (_, _, mode), count in tile_sets.items():
        by_mode[mode] += count
        sets_by_mode[mode] += 1
    print(f"flip-flops                  {sum(tile_sets.values())}")
    print(f"clock and LSR sets          {len(tile_sets)}")
    for mode in sorted(by_mode):
        label = {"none": "no LSR", "ASYNC": "asynchronous reset",
                 "LSR_OVER_CE": "synchronous clear"}.get(mode, mode)
        print(f"  {label:25s} {sets_by_mode[mode]} sets, {by_mode[mode]} flip-flops")
    print(f"sets below 8 flip-flops     {sum(1 for n in tile_sets.values() if n < 8)}")
    print(f"fewest tiles                {sum((n + 7) // 8 for n in tile_sets.values())}")
    print(f"clock and enable sets       {len(slice_sets)}")
    print(f"fewest slices               {sum((n + 1) // 2 for n in slice_sets.values())}")


if __name__ == "__main__":
    main()
