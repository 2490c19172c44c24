# Place and route 8, block RAMs kept to row segments

Run 7's netlist (99fccd9) was placed and routed again on seed 2, the one
seed of run 7 that routed, with a third floorplan: each directory's 19 block
RAMs constrained to one segment of one RAM row (28 sites on the left half,
24 on the right), on its link's side of the die. No other cell was
constrained. Block RAMs form no clusters, so the legalizer placed them at
once, unlike the regions of runs 4 and 7. The options were those of the
release flow plus `--timing-allow-fail`, to keep the routed design.

| Clock | Run 7, seed 2 | Run 8, seed 2 | Target |
|---|---|---|---|
| core | 62.09 MHz | 71.58 MHz | 90 |
| SRAM | 103.66 MHz | 97.83 MHz | 125 |
| RX 0 | 122.17 MHz | 111.50 MHz | 125 |
| RX 1 | 110.99 MHz | 125.71 MHz | 125 |
| links met | 3 of 6 | 4 of 6 (144.34 and 147.99 MHz missed) | 150 |
| register | 52.07 MHz | 49.07 MHz | 50 |
| time | 32.3 min | 17.8 min | |

The router converged in 52 iterations against 122. Hold was timed from the
SDF of the routed design (tools/hold_report.py): 113,871 checks, none
negative, worst slack +0.317 ns, no hold line in the nextpnr log.

The directory paths left the top of the core list. The 20 worst core paths
now run from the clamp of the test generator's length, which synthesis had
merged into one cell for all six links, to the far links (86 to 103 tiles),
and from the assemblers' read stage to their issue logic 35 tiles away.
The register clock misses on a 19-level carry chain in the register
block's bank request. The SRAM clock's next paths run from link 3's write
FIFO block RAM, 63 tiles from SRAM controller 1. Slices and control sets
were as in run 7.

## What follows

The floorplan joins the release flow (flow/floorplan.py, `--pre-place`),
extended to keep the write FIFOs beside their SRAM controller's pins and the
assemblers' buffers beside their MAC. Each link's test generator now keeps
its own registered, clamped copy of the length.
