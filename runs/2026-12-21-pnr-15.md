# Place and route run 15: receiver events registered, free-page blocks floorplanned

Commit 98949db registers the link receiver's events beside their link and
keeps each input handler's free-page block RAM on its link's side of the die
(specification 11.1 and 11.2), the two causes of the core-clock paths of run
14. The netlist was synthesized with `make synth` (52,520 LUT4, 54,600
flip-flops, 75,331 of 83,640 logic cells after packing) and placed and
routed on four seeds with the release options, one nextpnr per seed, outside
`make`. The release run started on the same commit placed seeds 1 and 2
identically (same HPWL after legalisation) before it was stopped for the
change below. Hold was not run. Figures: runs/figures/pnr-15-timing.txt.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 90 | 98.42 | 93.26 | 98.55 | 99.01 |
| SRAM and RGMII transmit | 125 | **119.40** | 133.78 | **124.75** | **122.85** |
| RX 0, RX 1 | 125 | 155.09, 131.51 | 142.53, **124.49** | 153.26, 129.07 | 143.12, 133.12 |
| links 0 to 5 | 150.01 | 167.36 to 182.92 | 162.21 to 195.96 | 157.75 to 190.26 | **132.63** to 186.39 |
| register | 50 | 79.50 | 79.26 | 82.08 | 78.84 |

The core clock now meets on all four seeds, 93.26 to 99.01 MHz (run 14:
83.44 to 97.16). No seed meets every clock: the SRAM clock misses on seeds
1, 3 and 4, receive clock 1 on seed 2 by 0.4 %, and link 0 on seed 4.

Worst SRAM paths:

```
seeds 3 and 4 (8.02 and 8.14 ns, 11 levels, 2.48 ns of logic, all within
  a few tiles): sram[2].controller last owner -> rotation choice through a
  CCU2C carry pair -> window turn -> enable of owner / owner_port
seed 1 (8.38 ns, 4 levels, 7.08 ns of wire): link[4].writer core reset
  synchronizer (113,90) -> sram_hold_next (112,60) -> flush of the SRAM
  skid stage (116,89) -> spare_next (112,60)
seed 4, link 0 (7.54 ns, 6.24 ns of wire): block lock trained -> locked ->
  keep -> strobe, spread between (6,30) and (16,42)
```

The controller path is logic: the wrap test of the round-robin choice was
written as `step > 3 - last_owner` and built as 32-bit arithmetic, a carry
chain that ABC cannot fold into the LUTs around it. Commit 1baecc5 writes it
as `candidate <= last_owner`, the same function (for a last owner L and a
step s of 1 to 4, the candidate (L + s) mod 4 is at most L exactly when
L + s is at least 4), and the SRAM unit testbenches pass on it. The
write-path and link paths are wire on single seeds and were not changed.
The release run of 1baecc5 follows.
