# Place and route run 17: RTL with the seven pin defects fixed

`make pnr` was run from a clean clone of commit ea87c2e with an empty build
folder. ea87c2e differs from bce0384 (run 16) by the fixes of the seven
defects seen at the card's pins (runs/2026-12-22-pin-defects.md): the
request engine's tag, the forwarder's record index, the journal's reset
start, the directory's insert turn during an orphan release, the MDC timer,
the bit-7 reset hold with its two reply-FIFO flags and the transmitter's
management flag, and the transmit event stage without reset. A first start
on 4a17b1b stopped in synthesis, because read_slang rejected two nets of
reg_block declared after their use, which Verilator had accepted.

Synthesis gave 52,681 LUT4, 6,252 CCU2C, 54,719 flip-flops and 180 of 208
EBR (run 16: 52,532 LUT4, 54,606 flip-flops), and nextpnr needed 75,506 of
83,640 logic cells (90 %). The target failed: "release seed 1: MISSED,
other seeds met: none".

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 90 | 99.95 | 104.33 | 95.31 | 97.22 |
| SRAM and RGMII transmit | 125 | **110.22** | **113.84** | **107.30** | **117.66** |
| RX 0, RX 1 | 125 | 150.13, 135.10 | 147.78, 140.19 | 153.37, 136.76 | 153.78, 142.47 |
| links 0 to 5 | 150.01 | 152.02 to 197.16 | 167.95 to 203.25 | 162.07 to 189.83 | 157.73 to 179.37 |
| register | 50 | 74.91 | 78.77 | 77.62 | 80.27 |

Every clock but the SRAM clock meets on all four seeds. Hold is clean on
all four (121,068 checks each from the SDF, worst slack +0.263 ns), and
every routed crossing delay of seed 1 is within its bound (30 clock
pairs). The run took 79 minutes (4736 s) for synthesis and the four seeds,
beside the coverage, netlist and CI runs on the same machine.

## Cause of the SRAM-clock miss

Two paths limit the SRAM clock, and neither passes through the changed
logic except the transmitter of the MACs.

- Seeds 2, 3 and 4: a path of 11 or 12 LUT levels inside the transmitter
  of port 1 (8.50 to 9.32 ns, 2.38 ns of it logic), from the output
  registers of its three source slices through the fetch's pop and push
  to the registers loaded while a fetched frame settles. Port 0 has the
  same paths at 10 levels (8.68 ns on seed 3). None crosses more than 9
  tiles, so the depth, not the distance, limits them. The transmitter
  gained one registered flag (`mgmt_sending`), which reads the fetch state
  and the source; the path table names no register of it, but ABC maps
  the whole transmitter anew, and in run 16 no transmitter path was the
  limit at 130 MHz.
- Seed 1: the write path of link 1, from the SRAM arbiter's owner register
  (sram_ctrl, at tile 87,52), whose decode is the writer's `wr_ready`, to
  the `advance` term of the write path's SRAM stage (22,21), which
  enables the stage's data registers beside the write FIFO, and back to
  the stage's spare flag (68,15): 7.96 ns of routing in 9.07 ns. The same
  path is at 7.97 ns on seed 3, at the edge of the 8 ns period. It is the
  family of the miss of the release run on 1baecc5, which bce0384 cut at
  the arbiter's valid flags; the ready side of the stage still crosses.

Both are placement-sensitive paths that run 16 met with 4 % to 6 % to
spare. The MAC's transmit clock out of context fell from 181.62 MHz
(1baecc5) to 164.20 MHz, below its 167 MHz aim, on a different path of 7
levels in the frame logic, so the transmitter's mapping has become deeper
or its placement less lucky; one out-of-context seed does not tell which. A
fix for each path is named in the README's known issues; neither was
tried.

## Other sign-off targets on ea87c2e

| Target | Result |
|---|---|
| crossing check | 243 crossings and 143 pad captures in 74 rows, none unsafe, none without a row, no row unused |
| `coverage` | 4979 of 5172 RTL lines, 96.3 % (target 90 %); the 46 cases of the CI list pass on the coverage build |
| `netlist-smoke` | smoke case passes on the synthesized netlist of ea87c2e |
| `four-state` | 2000 samples, 0 unknown control bits |
| out of context, changed units | directory 148.37 MHz (aim 120), request engine 159.11 (120), register block core 127.75 (120), register 116.65 (67), SRAM 230.84 (167), receive 321.23 and 322.58 (167); MAC core 216.92, register 208.38, receive 183.39 and transmit **164.20** against 167 |
| CI dry run 12 | passes from a clean clone of 2726657 (RTL of ea87c2e) with an empty HOME in 1594 s, beside the place and route; 46 top-level cases, 4 of 4 planted faults caught |

Figures: runs/figures/pnr-17-timing.txt, runs/figures/pnr-17-hold.txt
and runs/figures/pnr-17-seed3-paths.md. No images were packed, because the
routed design misses the SRAM clock. runs/placement.png stays the picture
of run 16, seed 1, the last layout that met every clock.
