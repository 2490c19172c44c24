# Configuration flash unit: unit, card and pin runs

The flash unit (change A20) was checked by the runs below on the RTL of
commit f3ce9df. The flash model's busy times are divided by 100 in the unit
testbenches and by 1000 in the card testbench.

| Run | Command | Result |
|---|---|---|
| Model self-check | `make flash-model` | 39 passed, 0 failed; program or erase without write enable, read and write enable while busy, a program cut mid-byte, 03h at 62.5 MHz, MOSI setup and hold, a short deselect and an unknown command are each flagged |
| Author testbench | `make flash-unit` | 26,253 passed, 0 failed (every register access is a check), 25 ms simulated |
| Independent testbench | `make unit-spec-flash` | 36 passed, 0 failed on seeds 1, 2 and 3 |
| Independent testbench, long | `make unit-spec-flash FLASH_SPEC_ARGS=+long` | 38 passed, 0 failed: CRC over 4 MB in 2.684 s, command and load time-outs at 3.000 s |
| Planted faults | `make flash-planted` | 11 of 11 caught; the first (write enable replaced by a status read) fails with "command 02h without write enable" from the model |
| Card cases | `make sim` | settings_load, settings_derived (two parts and slots), settings_store, flash_refused, flash_reload, image_update, update_cut and register_first pass |
| Out of context | `make ooc` (flash_unit, 67 MHz aim) | see the release record |

Figures from these runs: the settings load ends 40.7 us after the reset with
a good record and 41.2 us with a bad one, a reload pulses 50,066 register
cycles (1.0013 ms) after its write for 500 cycles (10 us), a reload into a
flash held busy for 2 ms pulses 2000.9 us after its write, and a load after a
reset during a block erase ends 40.6 us after the erase. The image CRC of
the card case (e0986f5b over a 640-byte image) equals the testbench's.

The independent testbench, run once against a do-nothing stand-in, gave 0
passed and 32 failed, and 19 of 20 single edits planted in copies of the RTL
were caught. The miss removed the disarm of the key at a message end in the
unit, which the unit's own access counter hides. The register block
testbench catches the same fault at the block level (`bus_access` without
its message-end pulse fails three checks).

The unit synthesizes alone to 1,370 LUT4, 83 CCU2C, 756 flip-flops and 32
distributed-RAM cells (the page buffer), with no EBR. Its first out-of-context
run reached 102.47 MHz against 67.

The four-state run failed once on the merged card: 1057 of 2000 samples
showed ``flash_mosi`` unknown, 939 of them with CS low, because the read
phases shifted out page-buffer bytes that were never written. The engine now
shifts zeros in every phase but a program, and the run passes (2000 samples,
no unknown control bit). The flash model reads MISO as 0 where the device
would float it, because Verilator has two states.

Not covered by any run: the SPI and USRMCLK pad timing (the budget of the
specification, section 9.11.2, is by hand), the fallback of the
configuration engine to the golden image, the reload pin driving PROGRAMN,
and a register write during a load command.
