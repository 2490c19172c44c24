# Place and route run 19: RESET_CONTROL bit 7 timed in the register block

Commit d27a56d makes RESET_CONTROL bit 7 wait 64 register cycles after both
management-reply FIFOs read empty, so the transmitters finish the replies
they have already taken (registers specification, section 9.6). The wait is
a 7-bit counter in the register block. No transmitter path changes, unlike
run 17, whose flag in the transmitter's fetch cost the SRAM clock.

`make pnr` was run from a clean clone of d27a56d with the release seed 4.
Synthesis gave 52,618 LUT4, 6,257 CCU2C, 54,728 flip-flops and 180 of 208
EBR (31 LUT4 and 7 flip-flops more than fc60a31), and nextpnr needed 75,457
of 83,640 logic cells (90 %). The target passed: "release seed 4: met,
other seeds met: 1, 2, 3".

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 90 | 96.64 | 95.44 | 100.23 | 98.98 |
| SRAM and RGMII transmit | 125 | 131.42 | 131.53 | 130.36 | 128.07 |
| RX 0, RX 1 | 125 | 142.35, 135.15 | 141.56, 139.14 | 146.01, 137.61 | 145.29, 133.64 |
| links 0 to 5 | 150.01 | 167.42 to 193.39 | 167.34 to 187.27 | 170.56 to 183.99 | 162.81 to 188.25 |
| register | 50 | 80.79 | 81.89 | 85.16 | 79.94 |

Every seed meets every clock. Hold is clean on all four (121,076 checks
each from the SDF, worst slack +0.263 ns), and every routed crossing delay
of seed 4 is within its bound (30 clock pairs).

Against run 18 the SRAM clock gains 2.1 % to 7.7 % on seeds 1 to 3 (seed
1 from 122.04 to 131.42 MHz) and loses 1.0 % on seed 4 (129.35 to 128.07
MHz). The register block's change adds no SRAM-clock logic, so the change
comes from a different placement of the same logic, and the spread between
seeds stays the limit of the SRAM clock. Its worst paths are now the stop
flags of FIFO reset bridges feeding the write path's SRAM stage and a reply
FIFO's empty flag (seeds 1 and 4, 6.1 ns of routing in about 7.7 ns), the
SRAM controller arbiter (seed 2) and reply assembler 0's late-parity report
(seed 3). The transmitter's fetch is no longer the worst path on any seed.

Figures: runs/figures/pnr-19-timing.txt, pnr-19-hold.txt,
pnr-19-crossings.md, pnr-19-seed4-paths.md. The run took 63 minutes
(03:06 to 04:09), beside CI dry run 14 and the start of the release run.
