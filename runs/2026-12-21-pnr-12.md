# Place and route 12, router1

`make synth pnr` on commit 4e1fe93 from a clean worktree: the release flow
with router1 in place of router2, four seeds side by side, the block-RAM
floorplan, hold from the SDF of every seed, the path table, the bitstream
and the placement picture. The netlist adds to run 11 the two-half pointer
view of the asynchronous FIFO and the assembler's pick register per byte
lane. Synthesis gave 46,220 LUT4, 5,986 CCU2C, 728 distributed-RAM cells,
50,915 flip-flops and 178 EBR; nextpnr used 67,884 of 83,640 LUT sites
(81 %) and 39,055 slices. The target passed in 42 min 56 s:
"release seed 1: met, other seeds met: 3, 4".

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 90 | 93.39 | 99.26 | 94.48 | 93.91 |
| SRAM | 125 | 126.76 | 145.10 | 127.76 | 134.34 |
| RX 0 | 125 | 170.21 | 177.24 | 163.08 | 164.02 |
| RX 1 | 125 | 159.57 | 159.36 | 150.04 | 141.82 |
| link 0 | 150.01 | 177.05 | **145.71** | 174.46 | 181.65 |
| links 1 to 5 | 150.01 | 182.42 to 205.63 | 175.72 to 199.68 | 170.85 to 214.09 | 170.24 to 205.89 |
| register | 50 | 90.88 | 88.36 | 91.79 | 92.34 |
| hold, worst slack | 0 | +0.317 ns | +0.317 ns | +0.263 ns | +0.263 ns |

Hold was timed on 120,071 checks per seed with none negative, and nextpnr
printed no hold violation. All 30 crossing paths of seed 1 lie within their
bounds (runs/figures/pnr-12-crossings.md). Every seed routed, in 9 to 13
minutes of router1.

Seed 2 missed link 0 on the receive FIFO's write-side view of the read
pointer: the upper half of the two-half conversion had again been mapped as
a chain of five LUTs, with hops of 1.3 ns between x 5 and x 10:

    routing  1.34  1.74 Net link[0].receiver.receive_fifo.rd_gray_sync[9] (7,37) -> (5,54)
    routing  1.29  3.21 Net ...rd_upper_view_TRELLIS_FF_Q_5_DI[1] (5,54) -> (10,43)
    routing  1.34  4.73 Net ...rd_upper_view_TRELLIS_FF_Q_4_DI[1] (10,43) -> (5,54)
    routing  1.31  6.22 Net ...rd_upper_view_TRELLIS_FF_Q_3_DI[1] (5,54) -> (10,44)
    1.29 ns logic, 5.57 ns routing

Synthesis maps paths below the deepest logic of the whole card for area,
and it cannot see that the link clocks are the fastest, so any split that
leaves several bits in one step can become a chain again. The conversion
now takes two bits per registered step (commit 12fa572), which bounds it to
two LUTs whatever the mapping.
