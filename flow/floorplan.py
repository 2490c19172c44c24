# ============================================================================
# floorplan.py : block RAM anchors for nextpnr
# ============================================================================
# Run with --pre-place. The static placer scatters the block RAMs of one
# unit along a whole RAM row (a directory's 17 blocks over 100 columns), and
# the unit's logic follows them. Each unit's blocks are therefore locked to
# the free sites nearest to its anchor, and the logic is left free to gather
# around them. Anchors are tile coordinates of the LFE5U-85F, whose block RAM
# rows lie at y = 22, 46, 70 and 82.

import re
import sys

# Unit name pattern and anchor (x, y), in the order units are served
ANCHORS = [
    (r"link\[1\]\.receiver\.",  (4, 22)),
    (r"link\[0\]\.receiver\.",  (4, 46)),
    (r"link\[2\]\.receiver\.",  (4, 46)),
    (r"link\[4\]\.receiver\.",  (120, 22)),
    (r"link\[3\]\.receiver\.",  (120, 46)),
    (r"link\[5\]\.receiver\.",  (120, 46)),
    (r"port\[0\]\.mac\.",       (4, 70)),
    (r"port\[1\]\.mac\.",       (120, 70)),
    (r"directories\[1\]\.",     (26, 22)),
    (r"directories\[0\]\.",     (30, 46)),
    (r"directories\[2\]\.",     (32, 70)),
    (r"directories\[4\]\.",     (100, 22)),
    (r"directories\[3\]\.",     (94, 46)),
    (r"directories\[5\]\.",     (94, 70)),
    (r"link\[0\]\.writer\.",    (53, 22)),
    (r"link\[0\]\.handler\.",   (53, 22)),
    (r"link\[1\]\.writer\.",    (53, 22)),
    (r"link\[1\]\.handler\.",   (53, 22)),
    (r"link\[2\]\.writer\.",    (69, 22)),
    (r"link\[2\]\.handler\.",   (55, 70)),
    (r"link\[3\]\.writer\.",    (75, 22)),
    (r"link\[3\]\.handler\.",   (75, 22)),
    (r"link\[4\]\.writer\.",    (118, 82)),
    (r"link\[4\]\.handler\.",   (118, 82)),
    (r"link\[5\]\.writer\.",    (118, 82)),
    (r"link\[5\]\.handler\.",   (118, 82)),
    (r"port\[0\]\.assembler\.", (6, 82)),
    (r"port\[0\]\.job_fifo\.",  (12, 82)),
    (r"port\[0\]\.engine\.",    (24, 82)),
    (r"port\[1\]\.assembler\.", (102, 82)),
    (r"port\[1\]\.job_fifo\.",  (96, 82)),
    (r"port\[1\]\.engine\.",    (88, 82)),
    (r"registers\.",            (62, 82)),
]

# A site one row away counts as this many columns
ROW_WEIGHT = 4

# Free block RAM sites
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        x, y, _ = str(bel).split("/")
        sites[str(bel)] = (int(x[1:]), int(y[1:]))
rows = sorted({y for _, y in sites.values()})

# Block RAM cells by unit
rams = []
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        rams.append(name)

assigned = {}
unmatched_patterns = []
for pattern, (anchor_x, anchor_y) in ANCHORS:
    members = sorted(name for name in rams
                     if re.match(pattern, name.lstrip("\\")) and name not in assigned)
    if not members:
        unmatched_patterns.append(pattern)
        continue

    # Nearest free sites, the anchor row first
    free = [bel for bel in sites if bel not in assigned.values()]
    free.sort(key=lambda bel: (abs(sites[bel][0] - anchor_x)
                               + ROW_WEIGHT * abs(rows.index(sites[bel][1])
                                                  - rows.index(anchor_y)) * 24,
                               sites[bel][0]))
    chosen = sorted(free[:len(members)], key=lambda bel: sites[bel])
    for name, bel in zip(members, chosen):
        assigned[name] = bel

for name, bel in assigned.items():
    ctx.cells[name].setAttr("BEL", bel)

left_free = [name for name in rams if name not in assigned]
print(f"floorplan: {len(assigned)} of {len(rams)} block RAMs anchored")
for name in left_free:
    print(f"floorplan: not anchored {name}")
if unmatched_patterns or left_free:
    for pattern in unmatched_patterns:
        print(f"floorplan: no block RAM matches {pattern}")
    sys.exit(1)
