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
route on four seeds with the block-RAM floorplan and router1, timing, hold,
the path table, the crossing delays, the bitstream and the placement picture
(`pnr`), every unit out of context (`ooc`), the Murphi models (`model`), the
planted faults of every unit testbench (`unit-planted`), the rate runs
(`sim-long`), line coverage (`coverage`), the netlist smoke test
(`netlist-smoke`) and the four-state run (`four-state`). The release figures
below were made with its targets started side by side after
`make sim-build build/synth/card_top.json`, which takes about two hours;
under one `make -j4 release` the jobserver starts the rate runs late.
`build/` is a link to a folder under /var/cache and is not committed; every
stage reruns when the hash of its inputs changes.

Tools: yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1 and ecppack,
Verilator 5.046 and Icarus 13 from the machine image, and Debian's rumur
(Murphi models), make, g++ and python3 with docutils, which `.ci/run`
installs. `make release` needs the same packages.

## Status

Release 1.0 is not complete: the core and SRAM clocks are not met on any
seed, and the rate runs at the 9.7 ms and 10 ms decision times fall short of
their rates. Each figure names the commit and the run
record it comes from.

| Requirement | Status | Figure | Commit, run |
|---|---|---|---|
| Whole function at full size | built | 6 links, 3 SRAM controllers, 2 Ethernet ports with request journals, directories with collision store, deferred free and age-out scan with level-1 IDs, error log, MDIO, SRAM window | 73d0244 |
| Every port has its pin and I/O standard | met | 245 port bits, 23 bad constraint files rejected, netlist port list checked | 3d9cea8, runs/2026-12-20-ci-5.md |
| Synthesis and packing | met | 62,413 of 83,640 LUT4 (74 %), 49,711 flip-flops, 178 of 208 EBR | 73d0244, runs/2026-12-20-pnr-10.md |
| Bitstream packs | met, no allow-fail option | ecppack of the release seed in `make pnr` | 87ef129, runs/2026-12-20-pnr-9.md |
| Link clocks 150 MHz | met on two seeds | all six on run 9 seeds 1 and 2 (151.75 to 203.38 MHz) | 87ef129, runs/2026-12-20-pnr-9.md |
| Register bus 50 MHz | met on every routed seed | 51.00 to 54.09 MHz (run 9), 79.83 MHz (run 10 seed 2) | runs/2026-12-20-pnr-9.md, pnr-10.md |
| Core 90 MHz | **not met** | best 81.52 MHz | 87ef129, runs/2026-12-20-pnr-9.md |
| SRAM and RGMII transmit 125 MHz | **not met** | best 124.84 MHz | 87ef129, runs/2026-12-20-pnr-9.md |
| RGMII receive 125 MHz | met on two seeds | 138.16 and 140.17 MHz on run 10 seed 2, 137.49 and 140.65 on seed 4 | 73d0244, runs/2026-12-20-pnr-10.md |
| Hold | met on every routed seed | no negative slack, worst +0.317 ns (111,687 checks on each of four seeds of run 9, 118,525 on each of two of run 10) | 87ef129, 73d0244, runs/2026-12-20-pnr-9.md, pnr-10.md |
| Every crossing listed, synchronized, bounded | met | structural check: every crossing of the netlist at a synchronizer, Gray capture, FIFO read or held word, each matched to a row of flow/crossings.tsv, 0 unsafe; routed delays within one period of the faster clock | 3d9cea8, runs/2026-12-20-ci-5.md, runs/2026-12-20-pnr-9.md |
| Units out of context, a third above their clocks | met | every unit and clock on seed 1 of 73d0244; the input handler reached 167.8, 158.8 and 169.0 MHz after its last change against 120 | 73d0244, runs/2026-12-20-ooc-2.md |
| Protocol models | met for the modelled design | messages 793,283 states in 48 s, pipeline 2,972,048 in 102 s, five broken variants caught; the pipeline model has the four-stage directory, not the final five-stage one | 73d0244, runs/2026-12-20-release.md |
| Unit testbenches, author and independent | pass | every unit under both | 3d9cea8, runs/2026-12-20-ci-5.md |
| Top-level testbench | 29 of 30 pass | reset_core fails, listed | 3d9cea8, runs/2026-12-20-ci-5.md |
| Planted faults in CI | met | 4 of 4 caught (M001 constraints, M002, M005, M006); M003 and M004 gone with their lines | 3d9cea8, runs/2026-12-20-ci-5.md |
| CI from a clean clone, empty HOME | passes in 18 min 9 s | | 3d9cea8, runs/2026-12-20-ci-5.md |
| Line coverage 90 % | met | 95.1 % (4268 of 4488 lines) | 73d0244, runs/2026-12-20-release.md |
| Four-state run shows no unknown control output | met | 2000 samples, 0 unknown control bits | 73d0244, runs/2026-12-20-release.md |
| Netlist smoke test | met | smoke case passes on the synthesized netlist (27 min build, 303 s run) | 73d0244, runs/2026-12-20-release.md |
| Rates in long runs | **not met** | 9.7 ms decision: 94.68 kHz with XOFF; 10 ms: 93.70 kHz against 97.5; no fragment dropped, every request answered; 1 ms: 100 kHz without XOFF | 73d0244, runs/2026-12-20-rates.md |
| Age-out scan (later change) | built | reports carry the level-1 ID, head page and age | 73d0244 |

## Known issues

Missed targets, failing tests, unbuilt parts and known weaknesses, one list,
each with its reason.

1. **Core clock misses 90 MHz** (best 81.52 MHz, run 9 seed 2). Attempts:
   register stages at unit boundaries (runs 1 to 3), locked block RAMs (run
   6, router diverged), regions of whole clusters (runs 4 and 7, did not
   legalize), block RAMs kept to row segments (runs 8 to 10), and the unit
   pipelining of runs 7 to 10 (directory address stage, assembler read
   credits, link resets, write-FIFO stages, engine launch stages). The
   remaining worst paths lie in the input handlers (link 2 on run 10) and
   cross 36 tiles with fanouts of 60, at 74 % LUT and 91 % slice use. The
   input handler's last change (167.8 MHz out of context against 148.4) is
   not in a routed run.
2. **SRAM clock misses 125 MHz** (best 124.84 MHz, run 9 seed 2; 117.59 on run
   10 seed 2). The worst paths are inside the assemblers (fanout 32 on a
   frame-buffer write pick) and in the SRAM reset tree's input, 122 tiles.
3. **No seed meets every clock**, so `make pnr` fails and the release
   requirement of the committed seed and one more is not met. Link 0 missed
   on both routed seeds of run 10 (129.60 and 123.35 MHz) on its receive
   FIFO's Gray-to-binary pointer view, a chain of seven LUTs, although all
   six links met on two seeds of run 9. On run 10 two
   of four seeds did not finish routing: their routers diverged and were
   stopped after 35 minutes.
4. **Pad timing is not checked by a tool**: the LVDS, SRAM and RGMII budgets
   are hand budgets with marked assumed figures; nextpnr does not time pads,
   and it takes the IDDRX1F and ODDRX1F hold as zero (verification section,
   hold check).
5. **Hold between clocks is not timed by nextpnr**; tools/hold_report.py
   times same-clock hold from the SDF. Crossings are covered by the
   structural check and the routed-delay bound instead.
6. **Top-level case reset_core fails**: one get-fragment request posted
   about 1 us before a core reset gets neither its reply nor a status-4
   reply, while the request before it gets status 4. Where it is lost (MAC
   journal, message FIFO or engine) is not traced. Listed in
   tests/cases/top/known_misses.txt.
7. **Rate runs at 9.7 ms and 10 ms fail their rates** (94.68 kHz with XOFF
   and 93.70 kHz, runs/2026-12-20-rates.md). No fragment is dropped. The specification's 97.5 kHz
   at 10 ms leaves out the full group of 100 decided fragments that a link
   holds before its clear; counted with it, the page pool sustains about
   93 kHz at 10 ms and holds only about 8.8 ms at 100 kHz (verification
   section, rate runs).
8. **Page pool holds 9.7 ms, not 10 ms** (requirements contradiction, kept
   and recorded in the specification, section 5.2).
9. **Release runs on 73d0244, not on the final commit**: place and route,
   out of context, models, coverage, netlist smoke, four-state and the rate
   runs were made on 73d0244; the input handler's last rework came after it
   and is timed out of context only (runs/2026-12-20-release.md).
10. **Directory pipeline model not updated**: the Murphi pipeline model checks
    the four-stage directory with two reissued operations; the five-stage
    directory with three is tested by the unit testbenches only.
11. **Journal fills when a PHY stops its receive clock** (review C15, High):
    replies whose tag check times out leave their entries open, and after
    enough such events every message to UDP 50000 is dropped until a core
    or SRAM reset. Not fixed.
12. **Journal entry closed before the last FCS byte leaves** (review C16,
    Low): an SRAM reset in that 8 ns gives a cut frame and no status-4 reply.
13. **Beyond 32 unanswered messages on a port, a message is dropped** and
    counted in UDP_DROPS (interface, section 5.3), where the card answered
    busy before the request journal; a farm that keeps more than 32 requests
    open on one port only sees its time-out.
14. **A request whose RX domain is reset goes unanswered** (stated in the
    interface, section 7), and a close lost while the receive clock is
    stopped for over 8 ms leaves an entry open (MAC section 8.10).
15. **Merged error-log entries keep the first ID only** (review C20), and a
    late status 5 does not say which fragment held the bad word (C23).
16. **Sizes above the requirements' estimates**: link receiver 1,937 LUT4
    against 1,100, directory 1,964 against 1,800, registers 5,765 against
    4,000 with 10 EBR against 4, directory 16 EBR against 12. The design is
    not cut to fit.
17. **Unit timing out of context uses fabric stand-ins for the pad
    primitives**, because nextpnr refuses a DDR or delay cell that reaches no
    pin.
18. **The input handler misses its own aim** of 170 MHz out of context on two
    of three seeds (167.8, 158.8, 169.0 against a 120 MHz target that it
    meets).
19. **Repeated code**: the duplicates scan lists port lists and instance
    shapes across units, the two FIFO instances of the MAC and parts of the
    unit testbenches; none was merged.
20. **The engine section was corrected twice after its independent test**
    (completion of jobs held across an SRAM-domain reset); the test checks
    the corrected text.
