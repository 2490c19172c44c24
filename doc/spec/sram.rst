.. ===========================================================================
.. sram.rst : SRAM controller, arbitration and I/O timing budget
.. ===========================================================================

7.1 Design
----------

Each of the three SRAM controllers (``sram_ctrl``) drives one 36 Mbit
pipelined no-turnaround synchronous SRAM of 1M x 36 with 2.5 V I/O. It runs in
the 125 MHz SRAM domain and serves the write streams of links 2s and 2s+1, one
read port for each Ethernet port and a one-word read window for the register
block. The SRAM word address is the link select
bit, the 10-bit page and the 9-bit word offset. Bits 35:32 of every word carry
the even parity of data bytes 3 to 0.

The SRAM takes an address and its controls on every rising edge of its clock.
Write data is taken two edges after its address, and read data is driven
after the next edge and taken by the controller on the edge after that. The
board ties the clock enable, the byte write enables, the advance/load input
and the output enable active, so each selected cycle is one single access and
the SRAM releases its outputs by itself after a read. The controller drives
only the clock, the address, chip enable, write enable and the data bus.

Every pad signal leaves through an ODDRX1F. Address, chip enable, write enable
and write data use D0 = D1, so each ODDRX1F acts as the output register of its
pin. The SRAM clock is forwarded through an ODDRX1F with D0 = 0 and D1 = 1, so
it is the inverted 125 MHz clock and rises in the middle of the output eye.
Read data is taken into the rising-edge register of an IDDRX1F on every data
pin, without an input delay.

7.2 Ports
---------

The ports of ``sram_ctrl`` are listed below. All are in the SRAM domain.

=================== ====== ======================================================
Port                Width  Function
=================== ====== ======================================================
wr_word             2 x 52 Write stream of link 2s (index 0) and 2s+1 (index 1)
wr_valid, wr_ready  2, 2   Stream handshake, a word moves when both are high
last_written        2      Pulse when a word with ``last`` set has been written
rd_cmd              2 x 30 Read burst of 1 to 512 words within one page
rd_cmd_valid/ready  2, 2   Command handshake, index is the Ethernet port
rd_data             32     Read word, shared by both ports
rd_parity_error     1      Parity error on the word in ``rd_data``
rd_data_valid       2      One bit per port, high for each word of that port
window_read         1      Pulse that requests a one-word window read
window_address      20     Word address of the window read, held until done
window_done         1      Pulse when the window word is in ``window_word``
window_word         36     Data and stored parity of the window word, held
window_parity_error 1      Parity error on ``window_word``, held
sram_clk_pad        1      Forwarded SRAM clock
sram_addr_pad       20     Word address
sram_dq_pad         36     Data with parity in bits 35:32
sram_ce_n_pad       1      Chip enable, low for a read or write cycle
sram_we_n_pad       1      Write enable, low for a write cycle
=================== ====== ======================================================

7.3 Operation
-------------

An arbiter grants the SRAM to one requester at a time for a burst. The
requesters are the two write streams, which request while their write FIFO
holds a word, and the two read ports, which request while a read command has
words left. A cycle without a burst owner grants the next requester in
round-robin order and issues no access, so the SRAM sees a deselect cycle
before every burst. A write burst ends after 128 words or when its stream runs
empty. A read burst ends after 64 words or at the end of its command, and a
longer command continues in a later burst.

A write stream's request is its valid flag registered once in the
controller, so a stream that becomes valid is seen one cycle later. A stream
granted on a flag that has dropped since gets a burst that ends in its first
cycle without a write, because the writes and the end of a write burst follow
the live flag. Such a burst is shorter than a full one, so the bounds below
hold. The register keeps the wire from the write paths' output stages, which
may sit across the die, out of the ten LUT levels of the choice, the window
grant and the owner's enable (section 7.6).

A window read is granted like a burst of one word, with its own deselect
cycle before it and after it. It is granted when no other requester is
waiting, or when the round-robin order passes from requester 3 back to 0, so
it takes the place of a fifth requester after the second read port. It waits
for at most one burst of each of the four others, 128 + 128 + 64 + 64 words
and four deselect cycles, and its word returns on ``window_done`` seven
cycles after the grant, 397 cycles or 3.2 us in all. The window word goes to
``window_word`` only, never to ``rd_data_valid``, and the window never
writes.

A write word is taken from its stream in the cycle it is issued. The address
leaves on the next rising edge and the data two edges later. The SRAM takes
the data on the following falling edge of the internal clock, delayed by t_CO
and the trace, up to 1.5 ns after the next rising edge, so ``last_written``
pulses two cycles after the data has left.

A read command is accepted when the port has no command left. Its words are
returned in order, one ``rd_data_valid`` pulse each, with ``rd_parity_error``
set on a word whose stored parity does not match its data. There is no
back-pressure on read data.

The read latency is fixed by the pipeline below. If a command is accepted on
rising edge 0 of an idle controller, the first word is valid on edge 9 and the
following words of the burst on edges 10, 11 and so on.

=============== ==========================================================
Edge            Step
=============== ==========================================================
0               Command accepted
1               Arbiter grants the port
2               Address and controls registered in the fabric
3               Address leaves the ODDRX1F
6               Data taken by the IDDRX1F (third edge after the address)
7               Data at the IDDRX1F output
8               Data and parity check registered, ``rd_data_valid`` set
9               Word taken by the reply assembler
=============== ==========================================================

When the SRAM is busy the first word waits for at most one burst of every
other requester, that is 128 + 128 + 64 words and four deselect cycles, 324
cycles or 2.6 us, and each later burst of a long command waits as long again.

A reset of the SRAM domain stops the arbiter and clears the command stage at
once, and holds ``wr_ready`` and ``rd_cmd_ready`` low until it ends. The write
data stages behind the command stage are not reset and drain within two
cycles, so every write whose address has left gets its data phase and the
SRAM never stores an undriven bus. Read data of accesses still in the pipeline is dropped, and no
``last_written`` pulse is given after the reset is asserted. A fragment whose
last pulse was still pending is then stored with the write-lost flag,
although its data is in the SRAM. The forwarded clock keeps running, so the
SRAM sees deselect cycles for the rest of the reset. Write words taken but not
yet issued are lost with the write FIFO, which is reset with the domain.

7.4 Bandwidth
-------------

The SRAM moves one 32-bit word per cycle, 500 MB/s at 125 MHz. The
requirements budget 350 MB/s of it as usable, and the controller loses only
one deselect cycle per burst and one more when a write stream runs empty.

At link line rate each write stream delivers 35.3 M words/s, a share of
p = 0.282 of the SRAM cycles. With both read ports always requesting, one
round of the arbiter takes T cycles, with two read bursts of 64 words, two
write bursts of b words and six deselect cycles (one per burst and one for
each stream found empty).

    T = 128 + 6 + 2 b, with b = p T, so T = 134 / (1 - 2 p) = 308 cycles and b = 87 words.

Each write FIFO therefore peaks near 87 words in steady state. A stream that
has just missed its turn waits for at most 128 + 64 + 64 words and four
deselect cycles, 2.1 us, in which 74 words arrive. The worst occupancy is
below 128 + 74 = 202 words, so the 512-word FIFO never fills at line rate and
the link is never slowed by the SRAM. The reads then get 128 words in 308
cycles, 208 MB/s for both ports together, against a demand of 250 MB/s for two
replies at the Ethernet rate. The reply assembler builds each datagram whole
before it is sent, so this only stretches the gaps between datagrams. With
both links at the mean rate of 100 MB/s (p = 0.2), a round takes 223 cycles
and the reads get 287 MB/s, so two replies run at the full Ethernet rate.

7.5 I/O timing budget
---------------------

The budget uses the figures below. Figures of the SRAM, of the board and of
the ECP5 I/O cells that are not fixed by a datasheet at hand are assumed and
marked, and must be confirmed against the chosen SRAM, the board layout and
the post-route timing of the pads.

=================================================== ============= ========
Figure                                              Value         Source
=================================================== ============= ========
Clock period T                                      8.0 ns
PLL duty-cycle error on a half period               +-0.2 ns      ASSUMED
Clock to pad of an ODDRX1F, LVCMOS25 (t_CO)         2.5 to 4.5 ns ASSUMED
Skew between two ODDRX1F pins at one moment         +-0.5 ns      ASSUMED
Fabric output enable, delay added to t_CO           up to 2.0 ns  ASSUMED
IDDRX1F setup and hold at the pad, no input delay   0.6, 0.4 ns   ASSUMED
SRAM clock to data valid, tKQ                       3.2 ns max    ASSUMED
SRAM data hold after clock, tKQX                    1.5 ns min    ASSUMED
SRAM clock to output on, tKQLZ                      1.3 ns min    ASSUMED
SRAM clock to output off, tKQHZ                     3.0 ns max    ASSUMED
SRAM setup and hold, tS and tH                      1.4, 0.4 ns   ASSUMED
Board trace, each net, each way                     1.0 ns        ASSUMED
=================================================== ============= ========

**Outputs.** Address, controls, write data and the forwarded clock leave
matched ODDRX1F cells and equal traces, so t_CO and the trace cancel between
them. The SRAM clock rises half a period after each output change, which gives
4.0 - 0.2 - 0.5 = 3.3 ns of setup and of hold at the SRAM pins, margins of
1.9 ns over tS and 2.9 ns over tH. A clock that is not inverted would rise with
the data and fail both.

The data drivers are enabled from fabric flip-flops, because the pad cell has
no register for the enable in this flow. The enable rises on the falling edge
before the first word of a write burst and falls on the rising edge after the
last word. It therefore leads the first data by 4.0 - 0.2 - 2.0 - 0.5 = 1.3 ns
in the worst case and takes nothing from the SRAM setup time. The fabric delay
of the enable must stay below 3.3 ns after routing for this to hold.

**Read capture.** Times are counted from the rising edge that launches the
read address. The SRAM clock edge k reaches the SRAM at 8k + 4 +- 0.2 +
t_CO + 1.0 ns, and the data of the read leaves on edge 1 and is held until
tKQX after edge 2. At the FPGA pads the data is therefore valid from

    8 + 4.2 + t_CO,max + 1.0 + 3.2 + 1.0 = 17.4 + t_CO,max = 21.9 ns

until

    16 + 3.8 + t_CO,min + 1.0 + 1.5 + 1.0 = 23.3 + t_CO,min = 25.8 ns.

The only rising edge inside this window is the third after the address, at
24.0 ns, which leaves 24.0 - 0.6 - 21.9 = 1.5 ns of setup and 25.8 - 24.0 - 0.4
= 1.4 ns of hold. The falling edges at 20 and 28 ns and the rising edges at 16
and 32 ns all fall outside it. The margins differ by 0.1 ns, so no fixed input
delay (DELAYG) is used, since any delay would take from the setup margin. The
capture holds for any t_CO from 1.1 to 6.0 ns.

**Turnaround.** The table below gives, for the worst combination of the
figures, the time on the trace between the last level of the driver that
turns off and the first level of the driver that turns on. It is the time
between the two driver enables less the 1.0 ns trace, and a negative value is
contention.

=============================== ================= ==========================
Switch                          With one deselect Without a deselect
=============================== ================= ==========================
Write to read                   2.6 ns            -5.4 ns, or -2.7 ns with
                                                  nominal figures
Read to write                   2.1 ns            -5.9 ns, or -1.0 ns with
                                                  nominal figures and the
                                                  enable on the rising edge
=============================== ================= ==========================

For a write to read switch the FPGA drives the last write data until
24 + t_CO + 0.5 + 2.0 ns, counted from the last write address, and after one
deselect cycle the SRAM turns on for the read at 24 + 3.8 + t_CO + 1.0 + 1.3 ns,
3.6 ns later. For a read to write switch the SRAM turns off at
16 + 4.2 + t_CO + 1.0 + 3.0 ns, counted from the last read address, and after
one deselect cycle the FPGA enable rises on the falling edge at 28 ns, that is
at 28 - 0.2 + t_CO - 0.5 ns, 3.1 ns later. The inverted clock makes the FPGA
drive half a period ahead of the SRAM edge, so the read to write switch needs
its deselect cycle as much as the write to read switch. The arbiter gives one
to every burst.

The same figures, without the duty-cycle error and skew, are run in the unit
testbench, where the reads stay correct for t_CO from 1.0 to 6.1 ns and
contention appears once the fabric enable delay exceeds 5.3 ns.

7.6 Resources and timing
------------------------

The controller alone was synthesized with ``synth_ecp5 -nowidelut`` and placed
and routed out of context at 167 MHz. The pad cells cannot be placed out of
context, so they were replaced by fabric flip-flops for this run, which adds
about 130 flip-flops to the count below. A second run with the pad cells on
the SRAM 0 pins of the pin plan packs every ODDRX1F and IDDRX1F into the I/O
logic of its pin (59 cells, each data pin holding both), and meets 125 MHz.
nextpnr does not time the pads themselves, so the figures of 7.5 stand until
they are checked against the device timing. The second run was not
repeated after the window read was added. The results of the out-of-context
run before and after the window read are given below.

=========================== ============== ==============
Figure                      Before         With window
=========================== ============== ==============
LUT4                        223            260
CCU2C                       24             24
Logic cells (LUT positions) 293            330
Flip-flops                  396            442
EBR                         0              0
Fmax out of context         239.0 MHz      215.3 MHz
=========================== ============== ==============

The window adds a fifth grant case to the arbiter and a 36-bit held word. The
worst path runs from the burst owner through the round-robin choice to the
window grant, 4.6 ns against 6.0 ns at 167 MHz.

On the card the arbiter met its clock out of context but not in place: in
the release run of 1baecc5 every seed missed the SRAM clock (110.83 to
118.86 MHz) on a path from a write path's output stage, placed up to 51
tiles away, through the choice to the owner's enable. The wrap test of the
rotation had also been built as a carry chain (place and route run 15). With
the wrap test as a plain compare and the writers' flags registered, the SRAM
clock met on all four seeds at 130.16 to 132.35 MHz (place and route run
16).

7.7 Unit testbench
------------------

The testbench ``sram_ctrl_tb`` connects the controller through timed pad
models and board delays to a ZBT model that checks setup and hold at its pins,
drives X outside its data eye and flags contention at either end of the bus.
The IDDRX1F model turns a sample taken inside its setup or hold window into X.
The cases are a lone read (latency), pages written at full rate and read back
while other pages are written, two injected parity errors, writes at full rate
against reads so that write bursts end at their limit, writes at link line
rate against two read ports that always request with a window read every 500
cycles, and a reset in mid-traffic followed by a read command in the first
cycle after it. Each window word, with its stored parity and parity flag, is
compared with the SRAM model, one of them on a word with a parity error, and
no window read may take more than 400 cycles. The run checks every read
word and its parity flag, one ``last_written`` pulse per last word after the
word is in the SRAM, exactly one deselect cycle at the tightest switches in
both directions, no handshake during the reset, no timing violation and no
contention. It prints the peak write queue, 87 words in the line-rate case.
It is run with t_CO of 3.5 ns and again at 2.5 ns and at 4.5 ns with a 2.0 ns
enable delay.
