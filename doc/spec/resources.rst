.. ===========================================================================
.. resources.rst : resource budget against the synthesized design
.. ===========================================================================

The whole design was synthesized with ``synth_ecp5 -nowidelut``, with the
flip-flops legalized without synchronous clears (section 11.2), by
the release run of commit f97bc87 (RTL of d27a56d), and the totals are the
count of that netlist. Its cells are listed below against the
device.

================== ======== ========= ======
Resource           Used     Available Share
================== ======== ========= ======
Logic LUT4         52,618
Carry LUT4         12,514
RAM LUT4           4,752
Total LUT4         69,884   83,640    84 %
Flip-flops         54,728   83,640    65 %
EBR (DP16KD)       180      208       87 %
PLL                2        4
I/O pins           257      365       70 %
================== ======== ========= ======

The totals count before packing, in which a carry cell takes
two LUT4 and a distributed RAM cell takes LUT4 for its storage and its write
port. After packing nextpnr needs 75,457 of the 83,640 logic cells (90 %).
The synchronous clears that now sit in LUTs account for about 3,400 LUT4;
with them on the LSR pin the same card took 49,079 LUT4 and 71,890 logic
cells but did not legalize (place and route run 14).

Each unit was also synthesized alone and placed out of context (runs
recorded in runs/2026-12-20-ooc.md). Its size is compared with the budget of
the requirements below. LUT figures are LUT4 cells with carry cells counted
twice where the run reported them so. EBR figures are per instance.

========================= ===== ========== ========== ======= =======
Unit                      Count LUT budget LUT actual EBR     EBR
                                per unit   per unit   budget  actual
========================= ===== ========== ========== ======= =======
Link receiver             6     1,100      1,937      2       2
Input handler, write path 6     1,200      1,030      2       3
Directory                 6     1,800      1,964      12      16
Age-out scan              6     none       567        1       3
SRAM controller           3     1,500      270        2       0
Request and clear engine  2     2,000      2,129      4       3
Reply assembler           2     2,500      1,980      8       2
Gigabit MAC with UDP/IP   2     3,000      2,779      6       5
Registers                 1     4,000      6,534      4       12
Configuration flash       1     none       1,536      none    0
========================= ===== ========== ========== ======= =======

The link receivers, directories, request engines and register block are
larger than their budgets, and the SRAM controllers and reply assemblers
smaller. The design is not padded or cut to match the estimate. The
directory takes 16 EBR blocks instead of 12, because its chain table,
deferred-free queue and collision store need four blocks beside the twelve
entry blocks. The write FIFO of 512 words of 52 bits takes two blocks, so the
input path takes three per link.
The age-out scan holds the level-1 ID of every head page in a table of
1024 x 32 bits, two blocks beside its arrival table, so that an age report
names the fragment, and the register block keeps a 1024 x 1 map of pages
that hold an ID for every link, so that an orphan's age report gets its own
code. The register block therefore takes 10 blocks against 4. Release 1.1
adds one block for the read buffer of the management server and one for the
wider error-log entries that keep the last merged ID, so the register block
takes 12 blocks with the flash window (its page buffer is distributed RAM)
and the card 180 of 208. The flash unit has no budget in the requirements,
because it was added for operation in a crate (change A20). Its figure and
those of the request engine and register block are from the unit syntheses
of release 1.1 (the register block's LUT figure before the server's read
buffer was added), and the other rows are from release 1.0.
The directory and age-out figures are nextpnr's logic cells of the unit
placed alone (sections 5.3.9 and 5.5.9).
