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
| `sim` | the top-level testbench, 47 cases in 20 runs on short frames through the pin-level models and a flash model, with known misses listed in tests/cases/top/known_misses.txt |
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
about 2 h 45 min, writes one log and one status a target to
`build/release/`, and fails if any target fails. `build/` is a link to a
folder under /var/cache and is not committed; every stage reruns when the
hash of its inputs changes.

Tools: yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1 and ecppack,
Verilator 5.046 and Icarus 13 from the machine image, and Debian's rumur
(Murphi models), make, g++ and python3 with docutils, which `.ci/run`
installs. `make release` needs the same packages.

## Status

Release 1.1 is the RTL of commit bce0384. It adds the configuration flash
(per-card addresses, settings kept in flash, image update over the network
and a keyed reload) and fixes the findings left open in 1.0. Its place and
route (`make pnr` from a clean clone of bce0384, run 16) meets every clock
on all four seeds, hold included, and `make images` packs the golden and
update images from it.

The current RTL, commit d27a56d, fixes eight defects seen at the card's
pins, each with a top-level case that fails on the RTL before its fix and
passes on the current one: seven of bce0384, fixed in fc60a31
(runs/2026-12-22-pin-defects.md), and one of fc60a31, a RESET_CONTROL
bit-7 write that cut the management reply ahead of it, fixed in d27a56d
(runs/2026-12-23-reply-tail.md). `make release` was run from a clean clone
of f97bc87, which holds the RTL of d27a56d and the top-level list with
`reset_reply_tail` (runs/2026-12-23-release.md). Its place and route
meets every clock with hold on all four seeds, the release seed 4
included, and 11 of its 12 targets pass. The one that fails is `ooc`, where
the link receiver alone misses its aim by 0.8 % (known issue 22). Commits
after f97bc87 change run records and documents only. Each figure names the
commit and the run record it comes from.

| Requirement | Status | Figure | Commit, run |
|---|---|---|---|
| Whole function at full size | built | 6 links, 3 SRAM controllers, 2 Ethernet ports with request journals, directories with collision store, deferred free and age-out scan, error log with last IDs and late parity reports, MDIO, SRAM window, configuration flash with settings, image update and reload | d27a56d |
| Every port has its pin and I/O standard | met | 257 port bits, 27 bad constraint files rejected, netlist port list checked | f97bc87, runs/2026-12-23-release.md |
| Synthesis and packing | met | 52,618 LUT4, 6,257 CCU2C, 54,728 flip-flops, 180 of 208 EBR; 75,457 of 83,640 logic cells after packing (90 %) | f97bc87, runs/2026-12-23-release.md |
| Every clock met with hold on the committed seed and one of three others | met on all four seeds, release seed 4 | seeds 1 to 4: SRAM 131.42, 131.53, 130.36, 128.07 MHz (target 125); core 95.44 to 100.23 (90), RX 133.64 to 146.01 (125), links 162.81 to 193.39 (150.01), register 79.94 to 85.16 (50); hold clean on all four, worst slack +0.263 ns | f97bc87, runs/2026-12-23-release.md (same routed results as run 19 of d27a56d) |
| Core 90 MHz on every seed | met | 95.44 to 100.23 MHz | f97bc87, runs/2026-12-23-release.md |
| Bitstream packs, golden and update images | met | both packed from seed 4 with `--bootaddr 0x400000`, 1,838,037 bytes each, within the 4 MB slot | f97bc87, runs/2026-12-23-release.md |
| One-command release | run on f97bc87: 11 of 12 targets pass; `ooc` fails (known issue 22) | table in the release record | f97bc87, runs/2026-12-23-release.md |
| Every crossing listed, synchronized, bounded | met | 241 crossings and 143 pad captures in 73 rows, none unsafe; every routed crossing delay of seed 4 within its bound (30 clock pairs) | f97bc87, runs/2026-12-23-release.md |
| Units out of context, a third above their clocks | **not met** for one clock | link receiver link clock 198.33 MHz against 200 (known issue 22); every other unit and clock met, the register block at 143.72 (core) and 114.00 (register) against 120 and 67, the MAC transmit clock at 181.03 against 167 | f97bc87, runs/2026-12-23-release.md |
| Protocol models | met for the modelled design | messages 793,283 states, pipeline 3,327,944 states, seven broken variants caught | f97bc87, runs/2026-12-23-release.md |
| Unit testbenches, author and independent | pass | every unit under both, the flash unit and its model included | f97bc87, runs/2026-12-23-release.md |
| Planted faults of the unit testbenches | met | `make unit-planted` passes, every table of the author and independent unit testbenches | f97bc87, runs/2026-12-23-release.md |
| Top-level testbench | 47 of 47 pass | no known miss; the eight cases of the pin defects fail on the RTL before their fix and pass on the current RTL | f97bc87, runs/2026-12-23-release.md; runs/2026-12-22-pin-defects.md, runs/2026-12-23-reply-tail.md |
| Planted faults in CI | met | 4 of 4 active rows caught (constraints, engine, input handler) | f97bc87, runs/2026-12-23-release.md |
| CI from a clean clone, empty HOME | pass | 1212 s beside a place and route run | 245d936, runs/2026-12-23-ci-14.md |
| Line coverage 90 % | met | 96.4 % (4986 of 5171 lines) | f97bc87, runs/2026-12-23-release.md |
| Four-state run shows no unknown control output | met | 2000 samples, 0 unknown control bits | f97bc87, runs/2026-12-23-release.md |
| Netlist smoke test | met | smoke case passes on the synthesized netlist, flash load included | f97bc87, runs/2026-12-23-release.md |
| Rates in long runs | met at the derived limit; **not met** at 9.7 and 10 ms | 8.7 ms: 100.00 kHz without XOFF; 9.1 ms: XOFF at 99.44 kHz; 9.7 ms: 94.58 kHz; 10 ms: 91.90 kHz; 1 ms: 100.00 kHz; no fragment dropped | f97bc87, runs/2026-12-23-release.md |
| Age-out scan (later change) | built | reports carry the level-1 ID, head page and age | f3ce9df |
| Per-card addresses, kept settings, image update | built and tested in simulation | settings load 40.7 us after a reset; derived addresses from the unique ID and slot; refused golden writes with status 6; CRC over 4 MB 2.684 s; reload 1 ms after its keyed write; board behaviour of the configuration engine is assumed (known issue 6) | f3ce9df, runs/2026-12-21-flash.md |
| Review findings of 1.0 | fixed | C24, C26, C16, C20 (last ID), C23, C25, lost marks at their bound, three unspecified behaviours | runs/2026-12-21-findings.md |
| Defects of 1.1 seen at the pins | fixed and laid out | empty datagram, long clear at a reset, bit-7 write reply, second core reset in the sweep, second orphan release, MDC at a register-bus reset, frame counts at an SRAM-domain reset (fc60a31); management reply cut by a later bit-7 write (d27a56d) | d27a56d, runs/2026-12-22-pin-defects.md, runs/2026-12-23-reply-tail.md, runs/2026-12-23-release.md |
| Document corrections | made | link deskew range (13 whole bits), age-out latency of adjacent heads, cut settings store, decoder table, XOFF at a full store, busy in message order, IDLE blocks, partial words, counters around a register-bus reset, WORDS, BUSY, BAD_MESSAGES, TEST_GENERATOR, test fragment words, derived address, replies made by the MAC, clear bound with replies ahead, RX reset, IPv4 identification | 2726657 and later |

## Known issues

Missed targets, failing tests, unbuilt parts and known weaknesses, one list,
each with its reason.

1. **The one-command release ends with one failed target.** `make
   release` from a clean clone of f97bc87 (runs/2026-12-23-release.md)
   passes 11 of its 12 targets and fails `ooc`, because the link receiver
   alone misses its aim (item 22). Every other full-size result of the
   release, place and route on all four seeds included, passes.
2. **Rate runs at 9.7 ms and 10 ms fail their rates** (94.58 and 91.90 kHz
   on f97bc87, runs/2026-12-23-release.md; 94.81 and 93.33 kHz on release
   1.1; 94.09 and 92.87 kHz on release 1.0).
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
   and event wires to the middle of the die. The link receivers' events, the
   one group of them that left its unit through logic, are registered beside
   their link since run 15 (specification 11.2); the others were not
   reduced, because the core clock meets on all four seeds of the release
   run of f97bc87.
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
8. **A settings store cut by a power loss can leave derived addresses**
   until the settings are stored again, because the parameter sector holds
   one record (review F10). A store cut before its erase leaves the old
   record, which is loaded.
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
    directory 16 EBR against 12, counted on unit syntheses with the clears
    on the LSR pin (the card with the clears in LUTs has about 7 % more
    LUT4, item 21). The design is not cut to fit.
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
20. **Thin margins on single seeds** (run 19): the SRAM clock at 128.07 MHz
    on the release seed 4 (2.5 %, item 25), receive clock 1 at 133.64 MHz
    (6.9 %) on seed 4, the core clock at 95.44 MHz (6.0 %) on seed 2 and
    link 3 at 162.81 MHz (8.5 %) on seed 4. The link misses of runs 13 and
    15 came from lock logic placed away from its link. A change that adds
    logic near the links, the SRAM controllers or the MAC transmitters can
    take these margins back.
21. **The synchronous clears now cost about 3,400 LUT4** (specification
    11.2): the card needs 90 % of the logic cells after packing, against
    85 % with the clears on the LSR pin, which did not legalize.
22. **The link receiver misses its out-of-context aim** for the link clock,
    198.33 MHz against 200 (0.8 %, the same on 1baecc5 and in the release
    run of f97bc87). The lane alignment's clear of its expected sequence is
    a LUT level since the synchronous clears left the LSR pin (item 21);
    with them the unit reached 209.91 MHz. On the card the link clocks meet
    on all four seeds of the release run, with 8.5 % to spare on the worst
    (item 20). Splitting that clear from the sequence select was not done.
23. **The testbench leaves some reset outcomes open**: the lost windows of
    `reset_sram`, `written_count` and `phy_management` still allow the reply
    to a RESET_CONTROL bit-7 write to be lost, and only `reset_write_reply`
    requires it. The SRAM-reset cases (`reset_sram`, `written_count`,
    `clear_lost_reply`, `sram_reset_counters`) also allow frames cut at the
    host PHY and lost register replies at the reset, so only
    `reset_reply_tail` requires the management replies ahead of a bit-7
    write. `clear_lost_reply` covers a nine-ID clear at an SRAM-domain
    reset, not the core reset or a 40-ID clear. The MDIO PHY model checks
    MDC only once its reset pin is released, 10 ms after the board reset,
    so in CI only `mdio_reset` measures MDC. The reset cases read the PHY
    and RGMII pins of `card_tb` by hierarchical name from the bench class,
    which Verilator accepts. The `+seed` plusarg seeds the link and PHY
    models but not the bench class, so seeds change the models' clocks and
    data and not the bench's own random choices, and `reset_reply_tail`
    takes its phase from the plusarg itself. The host PHY model prints only
    its first 20 errors a port, though it counts every one.
24. **ORPHANS and the error log can disagree for a short time**: ORPHANS
    counts an orphan when its fragment ends, and its error-log entry is
    written when the directory takes its insert, so a read between the two,
    while an insert waits, shows the count without the entry.
25. **The SRAM clock has thin margins** (run 19: 128.07 MHz on the release
    seed 4, 2.5 % to spare, and 130.36 to 131.53 MHz on seeds 1 to 3). In
    run 18 (fc60a31) seed 1 missed it at 122.04 MHz on a fetch path of 10
    LUT levels in the MAC transmitter of port 0, and in run 17 (ea87c2e) a
    flag in the same fetch logic made the SRAM clock miss on all four seeds
    (107.30 to 117.66 MHz). Run 19 changes no SRAM-clock logic, and against
    run 18 seeds 1 to 3 gain 2.1 % to 7.7 % while seed 4 loses 1.0 %, so
    the spread between placements, not one path, decides the margin. Its worst paths in run 19 are the stop flags
    of FIFO reset bridges feeding the write path's SRAM stage and a reply
    FIFO's empty flag, about 6.1 ns of routing in 7.7 ns, the SRAM arbiter
    and the late-parity report of reply assembler 0. The remedies not yet
    tried are a registered step in the transmitter's fetch (the pop decode
    and the management-length compare) and a second SRAM-side stage of the
    write path placed by its controller.
