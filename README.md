# Six-link readout buffer card, production image

The image of a readout buffer card for a collider experiment's data
acquisition, on an LFE5U-85F (speed grade 8, CABGA756), in SystemVerilog. The
card takes event fragments on six LVDS links, stores them in three external
36 Mbit synchronous SRAMs, indexes them by their full level-1 ID, and serves
request and clear messages over two gigabit Ethernet ports (RGMII, UDP/IP).
A management UDP port reaches the register bus, and a configuration flash
keeps each card's addresses and settings and takes new images over the
network.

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
| `pins` | pin checker on the constraints, 27 bad constraint files that must be rejected, pin tables of the pinout document |
| `docs` | parses the documents with their included sections, and two bad documents that must be rejected |
| `tools-test` | the project's own checking scripts on good and bad inputs, the hold report, the crossing check and the planted-fault row finder among them |
| `unit` | every unit testbench, under its author's testbench and under an independent one written from the specification, and the flash model's self-check |
| `sim` | the top-level testbench, 39 cases in 16 runs on short frames through the pin-level models and a flash model, with known misses listed in tests/cases/top/known_misses.txt |
| `synth` | yosys `synth_ecp5 -nowidelut` of the whole card |
| `pack` | nextpnr-ecp5 pack-only run with the constraints |
| `pins-netlist` | pin checker against the synthesized port list |
| `crossing-check` | structural check of every clock crossing of the synthesized netlist against flow/crossings.tsv |
| `mutate` | the planted-fault table tests/mutants.tsv: every fault must be caught by its check |

Full-size runs are one target, outside CI: `make release` from a clean
checkout builds the card simulator and then runs three chains of separate
makes side by side, the seven long rate runs first (`sim-long`), the planted
faults of every unit testbench followed by `test` (`unit-planted`, `test`),
and after synthesis place and route on four seeds with the block-RAM
floorplan and router1, timing, hold, the path table, the crossing delays, the
bitstream and the placement picture (`pnr`), the golden and update images
(`images`), the netlist smoke test (`netlist-smoke`), line coverage
(`coverage`), every unit out of context (`ooc`), the Murphi models (`model`)
and the four-state run (`four-state`). It uses up to about 13 cores for
about two hours, writes one log and one status a target to
`build/release/`, and fails if any target fails. `build/` is a link to a
folder under /var/cache and is not committed; every stage reruns when the
hash of its inputs changes.

Tools: yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1 and ecppack,
Verilator 5.046 and Icarus 13 from the machine image, and Debian's rumur
(Murphi models), make, g++ and python3 with docutils, which `.ci/run`
installs. `make release` needs the same packages.

## Status

Release 1.1 is the RTL of commit f3ce9df. The landing commit changes it in
one place, where the CI crossing check rejected an inverter in front of a
synchronizer of the MAC journal (runs/2026-12-21-ci-8.md); the inverter now
sits behind it, with the same latency and reset value. The other commits
after f3ce9df change testbenches, tools, documents and the order of two hash
rules of the flow only. It adds the configuration flash
(per-card addresses, settings kept in flash, image update over the network
and a keyed reload) and fixes the findings left open in 1.0. **Place and
route of the release 1.1 card does not finish**: at 85.9 % of the logic
sites the placer's final legalisation did not end on any seed (known issue
1), so no clock, hold or crossing-delay figure, and no bitstream, exists for
this RTL. The last routed card is run 13, the 1.0 card with the two-stage
request engine, which met every clock on seeds 1 and 2 and the core clock on
all four seeds. Each figure names the commit and the run record it comes
from.

| Requirement | Status | Figure | Commit, run |
|---|---|---|---|
| Whole function at full size | built | 6 links, 3 SRAM controllers, 2 Ethernet ports with request journals, directories with collision store, deferred free and age-out scan, error log with last IDs and late parity reports, MDIO, SRAM window, configuration flash with settings, image update and reload | f3ce9df |
| Every port has its pin and I/O standard | met | 257 port bits, 27 bad constraint files rejected, netlist port list checked | 8db27f2, runs/2026-12-21-ci-9.md |
| Synthesis and packing | met | 66,278 of 83,640 LUT4 (79 %), 71,847 logic sites after packing (85.9 %), 54,564 flip-flops, 180 of 208 EBR | f3ce9df, runs/2026-12-21-release-1.1.md |
| Every clock met with hold on the committed seed and one of three others | **not met on 1.1**: placement does not finish | run 13 (1.0 card with the new engine): all clocks met on seeds 1 and 2, hold clean on all four | f3ce9df, runs/2026-12-21-release-1.1.md; 6b18e8e, runs/2026-12-21-pnr-13.md |
| Core 90 MHz | met on all four seeds of run 13 | 99.31 to 102.49 MHz (release 1.0: 87.92 to 96.05) | 6b18e8e, runs/2026-12-21-pnr-13.md |
| Bitstream packs, golden and update images | **not produced for 1.1** | `make images` packs both with `--bootaddr 0x400000` once a routed design exists | f3ce9df |
| Every crossing listed, synchronized, bounded | structural check met; routed bound not measured for 1.1 | 241 crossings and 143 pad captures in 73 rows, none unsafe | 8db27f2, runs/2026-12-21-ci-9.md |
| Units out of context, a third above their clocks | met | every unit and clock, MAC receive 181.52 and transmit 182.65 MHz against 167, engine 159.36 against 120, flash unit 96.48 against 67 | 804c1b6, runs/2026-12-21-release-1.1.md |
| Protocol models | met for the modelled design | messages 793,283 states, pipeline 3,327,944 states, seven broken variants caught | 804c1b6, runs/2026-12-21-release-1.1.md |
| Unit testbenches, author and independent | pass | every unit under both, the flash unit and its model included | 8db27f2, runs/2026-12-21-ci-9.md |
| Planted faults of the unit testbenches | met | `make unit-planted` passes, none missed: datapath 16, directory 10, MAC and registers 50, engine and assembler 17, age-out 13, link 9, flash 11, and every row of the independent testbenches | 3f25a88, runs/2026-12-21-release-1.1.md |
| Top-level testbench | 39 of 39 pass | no known miss | 8db27f2, runs/2026-12-21-ci-9.md |
| Planted faults in CI | met | 4 of 4 active rows caught (constraints, engine, input handler) | 8db27f2, runs/2026-12-21-ci-9.md |
| CI from a clean clone, empty HOME | pass | 1012 s | 8db27f2, runs/2026-12-21-ci-9.md |
| Line coverage 90 % | met | 95.5 % (4919 of 5150 lines) | 804c1b6, runs/2026-12-21-release-1.1.md |
| Four-state run shows no unknown control output | met | 2000 samples, 0 unknown control bits | 804c1b6, runs/2026-12-21-release-1.1.md |
| Netlist smoke test | met | smoke case passes on the synthesized netlist, flash load included | 804c1b6, runs/2026-12-21-release-1.1.md |
| Rates in long runs | met at the derived limit; **not met** at 9.7 and 10 ms | 8.7 ms: 100.00 kHz without XOFF; 9.1 ms: XOFF at 99.33 kHz; 9.7 ms: 94.81 kHz; 10 ms: 93.33 kHz; no fragment dropped | f3ce9df, runs/2026-12-21-rates-1.1.md |
| Age-out scan (later change) | built | reports carry the level-1 ID, head page and age | f3ce9df |
| Per-card addresses, kept settings, image update | built and tested in simulation | settings load 40.7 us after a reset; derived addresses from the unique ID and slot; refused golden writes with status 6; CRC over 4 MB 2.684 s; reload 1 ms after its keyed write; board behaviour of the configuration engine is assumed (known issue 6) | f3ce9df, runs/2026-12-21-flash.md |
| Review findings of 1.0 | fixed | C24, C26, C16, C20 (last ID), C23, C25, lost marks at their bound, three unspecified behaviours | runs/2026-12-21-findings.md |

## Known issues

Missed targets, failing tests, unbuilt parts and known weaknesses, one list,
each with its reason.

1. **Place and route of the release 1.1 card does not finish**
   (runs/2026-12-21-release-1.1.md). At 71,847 of 83,640 logic sites
   (85.9 %) the static placer's final legalisation did not end on any of the
   four seeds in 110 minutes, while the same flow legalised run 13
   (69,065 sites) and a one-seed run of the merged card at 69,720. HeAP with
   several settings and a wide-LUT synthesis gave no placement either, and
   HeAP stops at link 4 flip-flops even on the netlist of run 13, which
   static placed and routed. The limit is the logic density: the flash unit
   (1,536 LUT4), the register block's flash window, status-6 replies and
   wider error log, and the MAC and engine changes added about 3,400 sites.
   Reducing it (the register block's more than a thousand status and event
   wires, the flash unit's size) was not done. The best figures are those of
   run 13, on the 1.0 card with the two-stage engine: every clock met on
   seeds 1 and 2, and the core clock met on all four seeds (99.31 to
   102.49 MHz). Without a routed 1.1 design there is no clock, hold or routed
   crossing figure, no bitstream and no golden or update image for 1.1.
2. **Rate runs at 9.7 ms and 10 ms fail their rates** (94.81 and 93.33 kHz
   on release 1.1, runs/2026-12-21-rates-1.1.md; 94.09 and 92.87 kHz on
   release 1.0).
   No fragment is dropped and every request is answered. With 2 kB pages and
   1 kB fragments a link holds 1024 fragments, and besides the fragments
   within their decision time it must hold the spread of their number and the
   whole group of 100 decided fragments that waits for its clear. Counted
   with both, 1024 pages = 870 + 48 + 100 + 6 hold 100 kHz up to a mean
   decision time of 8.7 ms (specification 5.2). The limit runs confirm it
   on both RTLs: 8.7 ms holds 100.00 kHz without XOFF and 9.1 ms shows XOFF
   (runs/2026-12-21-limit.md, runs/2026-12-21-rates-1.1.md). The requirements' "about
   ten milliseconds" of input and their fixed 2 kB pages contradict each
   other at 100 kHz, and both are kept. The drop of 0.6 to 0.8 kHz between
   73d0244 and 5ac02a7 is most likely the divergence of the testbench's
   shared random stream, not a loss of capacity, but a second seed was not
   run to prove it.
3. **Pad timing is not checked by a tool**: the LVDS, SRAM, RGMII and flash
   SPI budgets are hand budgets with marked assumed figures; nextpnr does not
   time pads, and it takes the IDDRX1F and ODDRX1F hold as zero
   (verification section, hold check).
4. **Hold between clocks is not timed by nextpnr**; tools/hold_report.py
   times same-clock hold from the SDF. Crossings are covered by the
   structural check and the routed-delay bound instead.
5. **router2 diverges on this design** (runs 10 and 11), so the flow routes
   with router1. The register block still draws more than a thousand status
   and event wires to the middle of the die; they were not reduced, because
   the core clock now meets on every seed of run 13 without it.
6. **The flash behaviour rests on assumptions to confirm on the board**: the
   part's figures (specification 9.11.1), the fallback of the configuration
   engine to the golden image when the update slot is blank or bad, the place
   of its jump table in the top 64 kB block, WRITEN left undriven by the
   device in master SPI mode (the reload pin), and the reload pin driving
   PROGRAMN (interface section 9.2).
7. **An update image that configures but cannot reach the network needs a
   power cycle** to return to the golden image, and the golden region is
   protected only by the checks of the running image, because the flash's
   own block protection is not set (review F18). Setting the block-protect
   bits of the lowest 4 MB at production is the remedy.
8. **A settings store cut by a power loss leaves derived addresses** until
   the settings are stored again, because the parameter sector holds one
   record (review F10).
9. **A register write during a load command has no test** (review F11), and
   a flash access cut by a register-domain reset, a reset during the load
   delay and the management drops of a long load are not covered in the
   register block testbench.
10. **Beyond 32 unanswered messages on a port, a message is dropped** and
   counted in UDP_DROPS (interface, section 5.3); a farm that keeps more
   than 32 requests open on one port only sees its time-out. A busy reply
   for lack of room has no journal entry, so an SRAM-domain reset that
   clears it from the control FIFO loses it, as it would an ARP reply.
11. **A request whose RX domain is reset, or that is open at a reload of the
    device, goes unanswered** (interface, section 7).
12. **Merged error-log entries keep the first and last IDs only** (review
    C20): the IDs between them are not kept, and an entry that finds the
    waiting entry of its link with another code is only counted in
    ERROR_LOG_LOST.
13. **The close of a reply can still split from its last byte** when an
    SRAM-domain reset lands inside the recovery window of the very edge that
    moves the byte into the pad cell (review C16); no test covers it.
14. **The directory pipeline model leaves parts out**: the free-slot finder
    is taken to offer a slot at once, the collision-store search takes one
    cycle, and the result queue, result room, clear room and the four-cycle
    settling of a new queue head are not modelled (directory section 5.3.6).
15. **Sizes above the requirements' estimates**: link receiver 1,937 LUT4
    against 1,100, directory 1,964 against 1,800, request engine 2,129
    against 2,000, registers 6,534 against 4,000 with 12 EBR against 4,
    directory 16 EBR against 12. The design is not cut to fit.
16. **Unit timing out of context uses fabric stand-ins for the pad
    primitives**, because nextpnr refuses a DDR or delay cell that reaches no
    pin. The MAC meets its aim with 3 % to 5 % to spare on four seeds, while
    seeds differ by up to 7 %.
17. **Repeated code**: the duplicates scan lists the CRC-32 step function in
    both the MAC and flash packages, port lists and instance shapes across
    units, the two mirrored sides of the asynchronous FIFO and parts of the
    unit testbenches; none was merged.
18. **The engine section was corrected twice after its independent test**
    (completion of jobs held across an SRAM-domain reset); the test checks
    the corrected text.
19. **Planted-fault runs count a time-out as a catch**, in the flash and MAC
    tables as in the others, so a fault that only slows a testbench down is
    reported as caught.
20. **`make release` from one clean checkout did not pass as a whole**:
    `pnr` did not finish (item 1), so the targets queued behind it in the
    netlist chain did not start, and the unit chain was stopped because the
    unit testbenches of the register block and the MAC in that commit had
    not yet taken the merged RTL. Those targets were run from clean clones
    of later commits that change no RTL (release record).
