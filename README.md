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

Release 1.0 is on commit 5ac02a7 (the RTL of 12fa572). `make pnr` passes on
it from a clean clone: every clock is met, hold included, on the committed
seed 1 and on seed 4, and seeds 2 and 3 miss the core clock by 1 % to 2 %.
The rate runs at the 9.7 ms and 10 ms decision times fall short of their
rates, because the page pool cannot hold a full clear group at those
decision times (known issue 1). Each figure names the commit and the run
record it comes from.

| Requirement | Status | Figure | Commit, run |
|---|---|---|---|
| Whole function at full size | built | 6 links, 3 SRAM controllers, 2 Ethernet ports with request journals, directories with collision store, deferred free and age-out scan with level-1 IDs, error log, MDIO, SRAM window | 5ac02a7 |
| Every port has its pin and I/O standard | met | 245 port bits, 23 bad constraint files rejected, netlist port list checked | 48545ff, runs/2026-12-21-ci-6.md |
| Synthesis and packing | met | 63,122 of 83,640 LUT4 (75 %), 52,021 flip-flops, 178 of 208 EBR | 5ac02a7, runs/2026-12-21-release.md |
| Bitstream packs | met, no allow-fail option | ecppack of seed 1 in `make pnr` | 5ac02a7, runs/2026-12-21-release.md |
| Core 90 MHz | met on seeds 1 and 4 | 92.62 and 96.05 MHz; seeds 2 and 3 87.92 and 88.81 | 5ac02a7, runs/2026-12-21-release.md |
| SRAM and RGMII transmit 125 MHz | met on every seed | 132.91 to 138.95 MHz | 5ac02a7, runs/2026-12-21-release.md |
| RGMII receive 125 MHz | met on every seed | 138.68 to 145.29 MHz | 5ac02a7, runs/2026-12-21-release.md |
| Link clocks 150 MHz | met on every seed | 156.57 to 208.59 MHz | 5ac02a7, runs/2026-12-21-release.md |
| Register bus 50 MHz | met on every seed | 85.01 to 89.70 MHz | 5ac02a7, runs/2026-12-21-release.md |
| Hold | met on every seed | no negative slack, worst +0.263 ns (121,339 checks per seed) | 5ac02a7, runs/2026-12-21-release.md |
| Committed seed and one of three others meet every clock | met | seed 1 and seed 4 | 5ac02a7, runs/2026-12-21-release.md |
| Every crossing listed, synchronized, bounded | met | structural check: every crossing at a synchronizer, Gray capture, FIFO read or held word, matched to flow/crossings.tsv; 30 of 30 routed crossing delays within one period of the faster clock | 48545ff, runs/2026-12-21-ci-6.md; 5ac02a7, runs/2026-12-21-release.md |
| Units out of context, a third above their clocks | met but for the MAC receive clock | MAC receive 166.92 MHz against 167 (seed 1); every other unit and clock met | 5ac02a7, runs/2026-12-21-release.md |
| Protocol models | met for the modelled design | messages 793,283 states in 51 s, five-stage pipeline 3,327,944 states in 169 s, seven broken variants caught | 5ac02a7, runs/2026-12-21-release.md |
| Unit testbenches, author and independent | pass | every unit under both | 48545ff, runs/2026-12-21-ci-6.md |
| Planted faults of the unit testbenches | met | 127 planted faults over every unit testbench, author and independent, each caught | 5ac02a7, runs/2026-12-21-release.md |
| Top-level testbench | 30 of 30 pass | no known miss | 48545ff, runs/2026-12-21-ci-6.md |
| Planted faults in CI | met | 4 of 4 caught (M001 constraints, M002, M006, M007); M003, M004 and M005 gone with their lines | 48545ff, runs/2026-12-21-ci-6.md |
| CI from a clean clone, empty HOME | passes | 17 min 36 s | 48545ff, runs/2026-12-21-ci-6.md |
| Line coverage 90 % | met | 95.2 % (4341 of 4559 lines) | 5ac02a7, runs/2026-12-21-release.md |
| Four-state run shows no unknown control output | met | 2000 samples, 0 unknown control bits | 5ac02a7, runs/2026-12-21-release.md |
| Netlist smoke test | met | smoke case passes on the synthesized netlist (27 min build) | 5ac02a7, runs/2026-12-21-release.md |
| Rates in long runs | **not met** | 9.7 ms decision: 94.09 kHz with XOFF; 10 ms: 92.87 kHz against 97.5; no fragment dropped, every request answered; 1 ms: 100 kHz without XOFF | 5ac02a7, runs/2026-12-21-rates.md |
| Age-out scan (later change) | built | reports carry the level-1 ID, head page and age | 5ac02a7 |

## Known issues

Missed targets, failing tests, unbuilt parts and known weaknesses, one list,
each with its reason.

1. **Rate runs at 9.7 ms and 10 ms fail their rates** (94.09 kHz with XOFF and 92.87 kHz,
   runs/2026-12-21-rates.md). No fragment is dropped and every request is
   answered. With 2 kB pages and 1 kB fragments a link holds 1024
   fragments, and besides the fragments within their decision time it must
   hold the whole group of 100 decided fragments that waits for its clear.
   Counted with it, the pool sustains about 93 kHz at a 10 ms decision
   time and holds only about 9.2 ms of mean decision time at 100 kHz, less
   the spread of the decision times. The specification's 97.5 kHz at 10 ms
   left the group out (section 5.2 now counts it). The requirements' "about
   ten milliseconds" of input and their fixed 2 kB pages contradict each
   other at 100 kHz, and both are kept.
2. **Seeds 2 and 3 miss the core clock** (87.92 and 88.81 MHz on the release
   run) inside the request engines: 11 to 18 logic levels from the head of
   the job or token FIFO through the engine's decision logic, with two hops
   of 29 to 53 tiles. The release requirement (committed seed and one more)
   is met by seeds 1 and 4.
3. **The MAC misses its out-of-context aim of a third above 125 MHz** on
   the receive clock (166.92 MHz against 167 on seed 1; 173.16 on seed 2,
   where the transmit clock reached 161.68). The card meets both clocks
   with 11 % margin or more on every seed.
4. **Pad timing is not checked by a tool**: the LVDS, SRAM and RGMII budgets
   are hand budgets with marked assumed figures; nextpnr does not time pads,
   and it takes the IDDRX1F and ODDRX1F hold as zero (verification section,
   hold check).
5. **Hold between clocks is not timed by nextpnr**; tools/hold_report.py
   times same-clock hold from the SDF. Crossings are covered by the
   structural check and the routed-delay bound instead.
6. **router2 diverges on this design** (runs 10 and 11: overuse settles at
   130 to 717 wires in the middle of the die, around the register block,
   and then grows without bound), so the flow routes with router1. The
   register block draws more than a thousand status and event wires to the
   middle of the die; they were not reduced.
7. **A reset that begins and ends while a port's receive clock is stopped is
   not seen by its journal** (review C24, Medium): requests whose jobs it
   ended stay open with neither a reply nor status 4, and after two such
   events the port holds at most four requests until a reset is seen with
   the clock running. Not fixed.
8. **Far-side resets of a MAC FIFO during a stopped receive clock are not
   specified** (review C25, Low), and **a third large clear can be dropped
   for lack of room in the message FIFO** while fewer than 32 messages are
   held (review C26, Low). Neither is fixed or tested.
9. **Journal entry closed before the last FCS byte leaves** (review C16,
   Low): an SRAM reset in that 8 ns gives a cut frame and no status-4 reply.
10. **Beyond 32 unanswered messages on a port, a message is dropped** and
    counted in UDP_DROPS (interface, section 5.3); a farm that keeps more
    than 32 requests open on one port only sees its time-out.
11. **A request whose RX domain is reset goes unanswered** (stated in the
    interface, section 7).
12. **The journal's lost marks are not tested at their bound**: the 600 us
    bound of a loaded port with 32 marked entries has no case, only the
    idle 16-entry case is measured, and the mark order ahead of checks has
    no planted fault. A single generation bit lets a mark hit a slot that
    was reused twice, the same limit that checks and closes have.
13. **Merged error-log entries keep the first ID only** (review C20), and a
    late status 5 does not say which fragment held the bad word (C23).
14. **The directory pipeline model leaves parts out**: the free-slot finder
    is taken to offer a slot at once (a version with its delay as a free
    choice reached about 18 million states and its liveness check did not
    finish in 15 minutes), the collision-store search takes one cycle, and
    the result queue, result room, clear room and the four-cycle settling
    of a new queue head are not modelled (directory section 5.3.6).
15. **Sizes above the requirements' estimates**: link receiver 1,937 LUT4
    against 1,100, directory 1,964 against 1,800, registers 5,765 against
    4,000 with 10 EBR against 4, directory 16 EBR against 12. The design is
    not cut to fit.
16. **Unit timing out of context uses fabric stand-ins for the pad
    primitives**, because nextpnr refuses a DDR or delay cell that reaches no
    pin.
17. **The input handler misses its own aim** of 170 MHz out of context
    (167.84 MHz on the release run against a 120 MHz target that it meets).
18. **Repeated code**: the duplicates scan lists port lists and instance
    shapes across units, the two mirrored sides of the asynchronous FIFO,
    the two FIFO instances of the MAC and parts of the unit testbenches;
    none was merged.
19. **The engine section was corrected twice after its independent test**
    (completion of jobs held across an SRAM-domain reset); the test checks
    the corrected text.
20. **`make release` as one command starts the rate runs late** under
    `make -j`, and two make invocations that hash the synthesis inputs at
    the same moment can collide on the hash file, so the release stages are
    started side by side after the simulator and synthesis builds.
