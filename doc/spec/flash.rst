.. ===========================================================================
.. flash.rst : configuration flash unit, settings and image update
.. ===========================================================================

9.11 Configuration flash
------------------------

The flash unit (``flash_unit``) drives the configuration flash of the card
on the 50 MHz register bus clock. The same flash holds the golden image that
the device loads at power-up, an update image slot and a parameter sector
with the settings that a farm keeps per card. The unit loads the settings
after every register-domain reset, stores them on command, writes and reads
the update slot in pages, computes a CRC over any range, and pulses the
device's PROGRAMN pin through a user pin on a keyed command. The flash map,
the registers and the host's update procedure are given in the interface
document (sections 8.4 and 9).

The unit contains an SPI byte engine, a command sequencer, a 64-word page
buffer in distributed RAM, a CRC-32 generator, the settings record logic and
the reload timer. Commands run in the background, so no register access
waits for the flash. A command written while the unit is busy is refused.

9.11.1 Assumed flash figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The board carries a 128 Mbit 3.3 V quad-SPI NOR flash with the common
25-series command set. The design relies on the figures below, taken from
the datasheet of such a part. They are assumptions, marked (A), to be checked
against the part that the board uses.

=================================== ================ =====
Figure                              Value            Mark
=================================== ================ =====
Capacity                            16 MB, 24-bit    (A)
                                    addresses
Page size (program unit)            256 bytes        (A)
Erase sector                        4 kB             (A)
Erase block                         64 kB            (A)
Page program time, typical and max  0.4 ms, 3 ms     (A)
Sector erase time, typical and max  45 ms, 400 ms    (A)
Block erase time, typical and max   150 ms, 2 s      (A)
Read command 03h clock, max         50 MHz           (A)
Clock low to output valid (tCLQV)   7 ns max         (A)
Output hold (tCLQX)                 1.5 ns min       (A)
Data in setup, hold (tDVCH, tCHDX)  2 ns, 5 ns       (A)
Select setup, hold (tSLCH, tCHSH)   5 ns, 5 ns       (A)
Deselect time (tSHSL)               50 ns min        (A)
Read ID 9Fh                         3 bytes:         (A)
                                    manufacturer,
                                    type, capacity
Read unique ID 4Bh                  4 dummy bytes,   (A)
                                    then 64 bits
Status register 1 (05h)             bit 0 busy,      (A)
                                    bit 1 write
                                    enable latch
=================================== ================ =====

The unit uses these commands: write enable (06h), read status register 1
(05h), read ID (9Fh), read unique ID (4Bh), read (03h), page program (02h),
sector erase (20h) and block erase (D8h). Every program and erase is preceded
by its own write enable, and the unit polls the busy bit until it clears.
D2 and D3 are held high as the write-protect and hold inputs, because the
unit uses single-bit transfers.

9.11.2 SPI timing
~~~~~~~~~~~~~~~~~

SCK is the register clock divided by four (12.5 MHz, SPI mode 0) and leaves
through the USRMCLK cell to the dedicated MCLK pin. The unit changes MOSI
and CS at the register edge that takes SCK low, and it samples MISO at the
register edge that takes SCK high again, two register cycles (40 ns) after
the falling edge. The budget of this return path is given below.

=================================== ===========
Step                                Delay
=================================== ===========
Register edge to MCLK pin (A)       12 ns
Flash tCLQV (A)                     7 ns
Board trace, both ways (A)          2 ns
MISO pin to capture register (A)    6 ns
Capture setup                       0.5 ns
Total                               27.5 ns
Available                           40 ns
Margin                              12.5 ns
=================================== ===========

MOSI is valid 40 ns less the skew between the MOSI pad path and the USRMCLK
path (at most 12 ns, A) before the rising edge, against a setup time of
2 ns, and it holds 40 ns after it, against 5 ns. CS falls two register
cycles before the first rising edge and rises two cycles after the last one,
and it stays high at least four register cycles (80 ns) between commands.
The MISO capture is timed inside the register domain by this budget and is
no clock crossing.

9.11.3 Settings load
~~~~~~~~~~~~~~~~~~~~

After every register-domain reset, and on the load command, the unit reads
the ID, the unique ID and the settings record of the parameter sector
(interface section 9.1). A flash still busy from a program or erase that a
reset cut is polled until it is ready, for at most 3 s. The whole load takes
about 41 us with a ready flash (63 bytes at 12.5 MHz), and at most the
flash's longest erase time after a reset during an erase. A record whose
marker, version or CRC does not match is not used, and the unit derives
addresses that differ between the cards of a crate instead. The result is
handed to the register block with a one-cycle strobe, the register block
takes it into its address and age-limit registers, and ``settings_ready``
rises in the next cycle. Until then the management server holds its
messages and the MACs answer no ARP or ICMP request. The ready bit crosses
to each MAC in the same configuration word as the addresses, so the loaded
addresses are in place before the first ARP or management reply.

The derived addresses are formed as follows. The 64-bit unique ID is folded
into 40 bits *f* by an exclusive-or of bits 39:0 with bits 63:40 placed at
bits 23:0. The MAC
address of port *p* is 0x02 (locally administered, unicast), then bits 39:1
of *f*, then *p* in the last bit. The IP address of port *p* is 10.*a*.*s*.(10
+ *p*), where *a* is bits 7:0 of *f* and *s* is the slot number from the
geographic address pins, or bits 15:8 of *f* when their parity is wrong. The
age limit takes its default. Two cards in one crate differ in slot, and two
crates differ in *a* in all but one case in 256.

9.11.4 Protection and interrupted updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The page program and both erase commands are checked before anything is
sent to the flash, on copies of FLASH_ADDRESS and FLASH_LENGTH taken at the
command write. A page program needs a page-aligned address inside the
update slot, a sector erase a sector-aligned one and a block erase a
block-aligned one. The golden region, the parameter sector and the reserved
top block are never written by these commands, and only the settings store
writes the parameter sector. Every program, erase and store is also refused
unless the capacity byte of the flash ID read at the load is 0x18 (16 MB),
because a smaller part would wrap the update slot onto the golden image. A
refused command is answered with status 6 and counted in FLASH_REFUSED.

A page program needs all 64 buffer words written since the last program,
read page or reset (a 64-bit written mask), and a read page is refused while
written words wait for their program. The load and the store never use the
page buffer. The store builds its record from the kept registers copied at
the command write.

A register-domain reset returns CS high at once. A program or erase whose
command and address had not been sent whole is ignored by the flash, a page
program cut on a byte boundary after its address programs the bytes sent,
and an erase already started runs to its end. Either way only the update
slot or the parameter sector can be left partly written. A power loss is the
same case. The golden image is never touched, so the card can always boot,
and an update is repeated from its first erase. The reset clears bit 26 of
FLASH_STATUS, so the host sees that its command did not end normally.

9.11.5 Reload
~~~~~~~~~~~~~

A write of RELOAD arms only when the register access just before it, in the
same message, wrote the key to RELOAD_KEY. Any other access in between and
the end of a message disarm the key (``bus_access`` pulses at every access
and at every message end). An armed reload keeps the unit busy, so every
command is refused during its wait. It waits 1 ms, so the reply to its
message leaves the MAC, then polls the flash until it is not busy, and then
drives the reload pin for 10 us. The board ties this pin to PROGRAMN, and
the device reconfigures (interface section 9.2). A reload is refused while a
flash command runs. The device cannot read a flash that is erasing, so a
reload into a busy flash would find neither image. A reload whose poll
times out ends without a pulse and with bit 25 of FLASH_STATUS set.
