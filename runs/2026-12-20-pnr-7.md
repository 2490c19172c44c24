# Place and route 7, merged unit changes, and a region floorplan by clusters

The netlist is that of 99fccd9, which merges the register, directory,
engine and assembler changes made after run 6 (44,089 flip-flops, 170 EBR,
59,343 LUT4 before packing of which 11,536 carry). Four jobs ran side by side
with `--detailed-timing-report` and `--timing-allow-fail`: the static placer
and the heap placer, each on seeds 1 and 2. Two more jobs placed the same
netlist with a second floorplan.

## Results

| Job | Placer estimate core / SRAM | Routed | Time |
|---|---|---|---|
| static, seed 1 | 65.89 / 94.33 MHz | router diverged: overuse 1,047 at iteration 20, 5,681 at 51, stopped | stopped at 66 min |
| static, seed 2 | 69.85 / 85.39 MHz | core 62.09, SRAM 103.66, RX 0 122.17, RX 1 110.99, links 0, 2, 3 met (137.25 to 163.24), register 52.07 MHz | 32.3 min |
| heap, seed 1 | 65.36 / 91.40 MHz | router diverged: overuse 205 at iteration 40, 2,319 at 90, stopped | stopped at 66 min |
| heap, seed 2 | 61.49 / 95.74 MHz | router did not converge: overuse between 79 and 3,272 from iteration 40 to 165, stopped | stopped at 66 min |

The heap placer now legalizes both seeds, which it did not on run 5's
netlist. No hold violation was reported on the routed seed.

Against run 6, the SRAM clock gained (103.66 against 90.77 and 91.91 MHz) from
the credit-based read path, while the core clock lost (62.09 against 68.99 and
70.80 MHz). The path table of the routed seed
(runs/figures/pnr-7-seed2-paths.md) shows the reason: all 20 worst core paths
are in directory 2, eight logic levels from the arbitration through the issue
multiplexer into a block RAM read address 32 to 74 tiles away, for example
`directories[2].directory.issue_key[4] (47,27) -> (116,22)`, 5.89 ns of
routing after 10.0 ns. The registered write enables and addresses did not
reach the read side. Four of the ten worst SRAM paths run between assembler
0 and its token FIFO, 63 tiles apart, and three from link 2's write FIFO to
SRAM controller 1 across the die. The receive-clock paths of MAC 1 keep the
fanout-171 hop of 40 tiles. Slices in use stayed at 38,047 and the core
domain's reset and enable pairs rose from 1,244 to 1,281, so the reset
removal in the units did not reduce the packing pressure.

The slack histogram of the routed seed has only a few hundred failing
endpoints out of about 44,000, so the misses are a small set of paths rather
than the whole design.

## Second floorplan, regions by clusters

The first region floorplan (run 4) failed because carry chains were split
between regions. A trial pre-place script (not kept in the flow) joined
every carry chain with the flip-flops its sums
feed and every distributed RAM with its LUTs (all 8,175 flip-flops fed by a
carry sum were seen in the same slice as the sum in run 6), and constrained a
cluster only when all its cells belong to one pin-bound unit: the six link
receivers, both MACs and the three SRAM controllers went into seven regions
by their pins (30,831 cells constrained, 454 mixed clusters left free).

| Placer | Result |
|---|---|
| heap | stopped: "Unable to find legal placement for cell 'sram[1].controller.window_read_..._LUT4_Z_1' of type 'TRELLIS_COMB' after 10001 attempts" |
| static | the global placement converged (overlap 52 % of LUTs at the last report), then "Strict legalising 67561 cells..." made no progress for 28 minutes and the job was stopped |

The heap legalizer fills a small region with unconstrained cells before the
constrained ones arrive, and the static legalizer stalls in the same place as
in run 4, so regions stay out of the flow.

## What follows

The directory gets a register stage between its issue logic and every block
RAM pin, the completion tokens a register stage between assembler and FIFO,
and the MAC and link receivers the changes already under way. Runs are
made with the static placer, because both heap seeds failed to route.
