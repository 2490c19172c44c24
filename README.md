# Six-link readout buffer card, production image

The image of a readout buffer card for a collider experiment's data
acquisition, on an LFE5U-85F (speed grade 8, CABGA756), in SystemVerilog. The
card takes event fragments on six LVDS links, stores them in three external
36 Mbit synchronous SRAMs, indexes them by their full level-1 ID, and serves
request and clear messages over two gigabit Ethernet ports (RGMII, UDP/IP).
A management UDP port reaches the register bus.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Design, clocks and resets, every unit, derived sizes and margins, rate and resource budgets, I/O timing budgets, changes to the architecture |
| [doc/interface.rst](doc/interface.rst) | Pins, link protocol, fragment format, messages and replies, outcomes where requests meet, registers |
| [doc/pinout.rst](doc/pinout.rst) | Pin and bank plan (constraints in constraints/card.lpf, checked by tools/check_pins.py) |
| [doc/design_review.rst](doc/design_review.rst) | Every review finding with its fix and the test or run that covers it |
| [runs/](runs/) | Records of the runs that decided something, with the tools' figures |

## Test command

```
make test
```

This is what `.ci/run` calls (with `-j4`) after installing its packages. It
runs, in order of the Makefile:

| Target | What it does |
|---|---|
| `lint` | Verilator `-Wall` lint of the whole design |
| `pins` | pin checker on the constraints, 23 bad constraint files that must be rejected, pin tables of the pinout document |
| `docs` | parses the documents with their included sections, and two bad documents that must be rejected |
| `tools-test` | the project's own checking scripts on good and bad inputs, the hold report and the crossing check among them |
| `unit` | every unit testbench, under its author's testbench and under an independent one written from the specification |
| `sim` | the top-level testbench, 30 cases in 11 runs on short frames through the pin-level models, with known misses listed in tests/cases/top/known_misses.txt |
| `synth` | yosys `synth_ecp5 -nowidelut` of the whole card |
| `pack` | nextpnr-ecp5 pack-only run with the constraints |
| `pins-netlist` | pin checker against the synthesized port list |
| `crossing-check` | structural check of every clock crossing of the synthesized netlist against flow/crossings.tsv |
| `mutate` | the planted-fault table tests/mutants.tsv: every fault must be caught by its check |

Full-size runs are one target, outside CI: `make release` adds place and
route on four seeds with the block-RAM floorplan, timing, hold, the path
table, the crossing delays, the bitstream and the placement picture (`pnr`),
every unit out of context (`ooc`), the Murphi models (`model`), the planted
faults of every unit testbench (`unit-planted`), the rate runs (`sim-long`),
line coverage (`coverage`), the netlist smoke test (`netlist-smoke`) and the
four-state run (`four-state`). `build/` is a link to a folder under
/var/cache and is not committed; every stage reruns when the hash of its
inputs changes.

Tools: yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1 and ecppack,
Verilator 5.046 and Icarus 13 from the machine image, and Debian's rumur
(Murphi models), make, g++ and python3 with docutils, which `.ci/run`
installs. `make release` needs the same packages.

## Status

Each figure names the commit and the run record it comes from.

| Requirement | Status | Figure | Commit, run |
|---|---|---|---|
| Whole function at full size | built | 6 links, 3 SRAM controllers, 2 Ethernet ports, directories with collision store, deferred free and age-out scan | 2062676 |
| Every port has its pin and I/O standard | met | 245 port bits, 23 bad constraint files rejected, netlist port list checked | 01ebdfa, runs/2026-12-20-ci-1.md |
| Synthesis and packing | met | 59,200 of 83,640 LUT4 (70 %), 157 of 208 EBR, packs | cf2541b, runs/2026-12-20-pnr-2.md |
| Bitstream packs | met, from an allow-fail run | ecppack of the run-2 netlist routed with `--timing-allow-fail` | cf2541b, runs/2026-12-20-pnr-2.md |
| Link clocks 150 MHz | met on one seed | all six met on run 3 seed 1 (151.4 to 185.6 MHz) | 2062676, runs/2026-12-20-pnr-3.md |
| Register bus 50 MHz | met on every seed | 56.5 to 60.9 MHz | 2062676, runs/2026-12-20-pnr-3.md |
| Core 90 MHz | **not met** | best 83.23 MHz | 2062676, runs/2026-12-20-pnr-3.md |
| SRAM and RGMII transmit 125 MHz | **not met** | best 97.58 MHz (heap placer), 90.49 with the release flow's static placer | 2062676, runs/2026-12-20-pnr-5.md, pnr-1.md |
| RGMII receive 125 MHz | **not met on one seed for both ports** | port 0 met on run 3 seed 1 (125.16); port 1 best 122.41 (heap placer) | runs/2026-12-20-pnr-3.md, pnr-5.md |
| Hold | **not checked** | nextpnr-ecp5 reports no hold analysis | |
| Every crossing listed, synchronized, bounded | listed and bounded; synchronizers by design, not by a tool | 30 of 30 crossings inside one period of the faster clock | runs/2026-12-20-pnr-3.md |
| Units out of context, a third above their clocks | met, two marginal | every unit; the reply assembler with under 1 % margin, and the MAC receive clock 168.0 MHz on one of two seeds after the last MAC change (159.3 on the other) | runs/2026-12-20-ooc.md |
| Protocol models | met | messages 793,283 states in 49 s, pipeline 2,972,048 in 117 s, five broken variants caught | runs/2026-12-20-models.md |
| Unit testbenches, author and independent | pass | every unit under both; planted faults of every unit testbench caught in the units' own runs | f31423c, runs/2026-12-20-ci-3.md |
| Top-level testbench | 22 of 23 pass | reset_core fails, listed | f31423c, runs/2026-12-20-ci-3.md |
| Planted faults in CI | met | 4 of 4 caught, one in the constraints | f31423c, runs/2026-12-20-ci-3.md |
| CI from a clean clone, empty HOME | passes | 16 min 16 s | f31423c, runs/2026-12-20-ci-3.md |
| Line coverage 90 % | met | 94.2 % (3626 of 3848 lines) | 56ffdde, doc/spec/verification.rst |
| Four-state run shows no unknown control output | met | 2000 samples over 100 us | 56ffdde |
| Netlist smoke test | met | smoke case passes on the synthesized netlist of the RTL of 2062676, 263 s run after a 31 min build | runs/2026-12-20-netlist.md |
| Rates in long runs | partly | 100 kHz held on every link with no XOFF over 4 ms at a 1 ms mean decision time; the 10 ms decision time was not run | 56ffdde |
| Age-out scan (later change) | built, closed out of context | 163.2 MHz alone against 120 | runs/2026-12-20-ooc.md |


## Known issues

Missed targets, failing tests, unbuilt parts and known weaknesses, one list,
each with its reason.

1. **Core clock misses 90 MHz** (best 83.23 MHz, run 3 seed 2). Three
   attempts (runs 1 to 3: reset leaves, pin-side stages, unit-boundary
   registers) each moved the worst path, and the remaining worst paths lie
   inside single units with about 10 ns of routing. The static placer spreads
   every unit thinly at 70 % use. A region floorplan (run 4) did not place:
   the heap placer stops on carry chains inside regions and the static
   placer's strict legalizer did not finish.
2. **SRAM clock misses 125 MHz** (best 97.58 MHz with the heap placer, run 5;
   90.49 MHz with the static placer of the release flow, run 1), for the same
   cause, on paths inside the reply assembler. The heap placer does not
   legalize every seed at this use and gave the worst core figure (73.50 MHz).
3. **RGMII receive clock of port 1 misses 125 MHz** (best 122.41 MHz, run 5),
   port 0 met on one seed only. The parser's fanout from the received byte is spread
   by the placer.
4. **No seed meets every clock**, so the release requirement of the committed
   seed and one more meeting timing is not met, and `make pnr` fails.
5. **Hold is not checked**: nextpnr-ecp5 0.11.1 reports no hold analysis.
6. **Pad timing is not checked by a tool**: the LVDS, SRAM and RGMII budgets
   are hand budgets with marked assumed figures (specification, link, SRAM and
   MAC sections); nextpnr does not time the pads.
7. **Top-level case reset_core fails**: a request accepted just before a core
   reset loses its job with the reset and gets no reply. The interface now
   states this, and the case still expects a reply; it stays listed in
   tests/cases/top/known_misses.txt.
8. **Netlist smoke test not repeated on the last RTL**: it passes on the
   netlist of 2062676; the later age-unit change was not run on a netlist.
9. **Long case store_full fails**: its end-of-case cleanup waits 1 ms for a
   clear of 200 IDs, which takes about 1.14 ms on a full collision store
   (one 5.7 us search per ID, specification section 6.4). Every request of
   the case is answered within 11 us; the interface sets no bound on a clear
   reply, so the testbench limit is wrong and stays to be corrected.
10. **Page pool holds 9.7 ms, not 10 ms**: 1024 pages of 2 kB hold 10.24 ms at
    100 kHz less 0.5 ms of clear grouping (specification 5.2). At a 10 ms mean
    decision time the card falls to about 97.5 kHz with XOFF, dropping nothing.
11. **Rate run at the 10 ms decision time not run**: it needs over 40 minutes
    of simulation; the run done covers 4 ms at a 1 ms mean.
12. **Write-lost inserts after an SRAM reset overflow the error log** (review
    C11): most of their log entries are lost, although the flag reaches every
    ROB status word. Age-out reports no longer overflow it (C9, fixed).
13. **Age-out reports name a page, not a level-1 ID** (review C10), so the farm
    cannot clear from the report alone.
14. **HELD_SLOTS always reads 0**: the directory has no event output for the
    held-slot flag; the flag itself reaches the ROB status word.
15. **Parity error after the first datagram**: a parity error found after the
    datagram holding the ROB status word has left cannot set status bit 24.
16. **SRAM register read window not built**; MDIO is not driven (the pins are
    inputs), and an SRAM-domain reset also resets the PHYs through phy_reset_n.
17. **Sizes above the requirements' estimates**: link receiver 1,937 LUT4
    against 1,100, directory 2,100 against 1,800, registers 5,156 against
    4,000, and the directory takes 16 EBR, not 12. The design is not cut to fit.
18. **Crossings are bounded but their synchronizers are not checked
    structurally**: the routed-delay check covers every crossing, but no tool
    proves that each crossing passes through a synchronizer cell.
19. **Unit timing out of context uses fabric stand-ins for the pad
    primitives**, because nextpnr refuses a DDR or delay cell that reaches no
    pin. The MAC receive clock met its 167 MHz out-of-context target on one of
    two seeds after the last MAC change (168.0 and 159.3 MHz).
20. **Repeated code**: the duplicates scan finds the independent unit
    testbenches sharing their check and clock harness line for line, and two
    parser branches of the MAC of the same shape. They were left as they are.

