# ============================================================================
# floorplan.py : directory block RAMs kept to one row segment each
# ============================================================================
# Run with --pre-place. Without it the placer spreads a directory's 19 block
# RAMs along a whole RAM row, up to 110 columns, and its issue logic sits far
# from most of them. Each directory's blocks are kept to one segment of one
# row on its link's side of the die, with room for about a third more blocks
# than it has. Only block RAMs are constrained: they form no clusters, so the
# legalizer never meets a chain split between a region and the rest of the
# die. The LFE5U-85F has its RAM rows at y = 22, 46, 70 and 82.

import re
import sys

# Directory, RAM row segment (x0, y0, x1, y1) in tiles
SEGMENTS = {
    1: (4, 22, 64, 22),
    0: (4, 46, 64, 46),
    2: (4, 70, 64, 70),
    4: (69, 22, 120, 22),
    3: (69, 46, 120, 46),
    5: (69, 70, 120, 70),
}

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        x, y, _ = str(bel).split("/")
        sites[str(bel)] = (int(x[1:]), int(y[1:]))

members = {link: [] for link in SEGMENTS}
for name, cell in ctx.cells:
    match = re.match(r"directories\[(\d)\]\.", name.lstrip("\\"))
    if cell.type == "DP16KD" and match:
        members[int(match.group(1))].append(name)

failed = False
for link, (x0, y0, x1, y1) in SEGMENTS.items():
    region = f"directory_{link}_rams"
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    room = sum(1 for x, y in sites.values() if x0 <= x <= x1 and y0 <= y <= y1)
    for name in members[link]:
        ctx.constrainCellToRegion(name, region)
    print(f"floorplan: directory {link}, {len(members[link])} block RAMs in {room} sites")
    if not members[link] or len(members[link]) > room:
        failed = True

if failed:
    print("floorplan: a directory has no block RAM or more than its segment holds")
    sys.exit(1)
