# ============================================================================
# floorplan.py : block RAMs kept to row segments by their units
# ============================================================================
# Run with --pre-place. Without it the placer spreads a directory's 19 block
# RAMs along a whole RAM row, up to 110 columns, and its issue logic sits far
# from most of them. Each directory's blocks are kept to one segment of one
# row on its link's side of the die, the write FIFOs beside their SRAM
# controller's pins, the receive FIFOs beside their link's pins and the
# reply and MAC buffers beside their PHY's pins, and each input handler's
# free-page block beside its link's receive FIFO (link 3: its directory,
# because row 46 on the right is full). Only block RAMs
# are constrained: they form no clusters, so the legalizer never meets a
# chain split between a region and the rest of the die. The LFE5U-85F has its
# RAM rows at y = 22, 46, 70 and 82, with 28 sites from x = 4 to 64 and 24
# sites from x = 69 to 120 in each row.

import re
import sys

# Row segments (x0, y0, x1, y1) in tiles
SEGMENTS = {
    "upper_left":   (4, 22, 64, 22),
    "upper_right":  (69, 22, 120, 22),
    "middle_left":  (4, 46, 64, 46),
    "middle_right": (69, 46, 120, 46),
    "lower_left":   (4, 70, 64, 70),
    "lower_right":  (69, 70, 120, 70),
    "bottom_left":  (4, 82, 64, 82),
    "bottom_right": (69, 82, 120, 82),
}

# Unit pattern and its segment
UNITS = [
    (r"directories\[1\]\.",      "upper_left"),
    (r"directories\[0\]\.",      "middle_left"),
    (r"directories\[2\]\.",      "lower_left"),
    (r"directories\[3\]\.",      "upper_right"),
    (r"directories\[4\]\.",      "middle_right"),
    (r"directories\[5\]\.",      "lower_right"),
    (r"link\[[01]\]\.writer\.",  "upper_left"),
    (r"link\[[23]\]\.writer\.",  "upper_right"),
    (r"link\[[45]\]\.writer\.",  "bottom_right"),
    (r"port\[0\]\.(assembler|job_fifo)\.", "bottom_left"),
    (r"port\[1\]\.(assembler|job_fifo)\.", "bottom_right"),
    (r"link\[1\]\.receiver\.",   "upper_left"),
    (r"link\[[02]\]\.receiver\.", "middle_left"),
    (r"link\[[34]\]\.receiver\.", "middle_right"),
    (r"link\[5\]\.receiver\.",   "lower_right"),
    (r"link\[1\]\.handler\.",    "upper_left"),
    (r"link\[[02]\]\.handler\.", "middle_left"),
    (r"link\[3\]\.handler\.",    "upper_right"),
    (r"link\[4\]\.handler\.",    "middle_right"),
    (r"link\[5\]\.handler\.",    "lower_right"),
    (r"port\[0\]\.mac\.",        "lower_left"),
    (r"port\[0\]\.engine\.",     "bottom_left"),
    (r"port\[1\]\.engine\.",     "bottom_right"),
    (r"port\[1\]\.mac\.",        "bottom_right"),
]

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        x, y, _ = str(bel).split("/")
        sites[str(bel)] = (int(x[1:]), int(y[1:]))

for name, (x0, y0, x1, y1) in SEGMENTS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

used = {name: 0 for name in SEGMENTS}
matched = {pattern: 0 for pattern, _ in UNITS}
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    for pattern, segment in UNITS:
        if re.match(pattern, name.lstrip("\\")):
            ctx.constrainCellToRegion(name, segment)
            used[segment] += 1
            matched[pattern] += 1
            break

failed = False
for name, (x0, y0, x1, y1) in SEGMENTS.items():
    room = sum(1 for x, y in sites.values() if x0 <= x <= x1 and y0 <= y <= y1)
    print(f"floorplan: {name:13s} {used[name]:3d} block RAMs in {room} sites")
    failed |= used[name] > room
for pattern, count in matched.items():
    if count == 0:
        print(f"floorplan: no block RAM matches {pattern}")
        failed = True

if failed:
    sys.exit(1)
