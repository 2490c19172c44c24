# CI dry run 10 (commit bce0384): passed in 1599 s

`.ci/run` was run from a clean clone of bce0384, the release 1.1 RTL, with
`env -i HOME=$(mktemp -d) PATH=$PATH CI=true`, while the release run of
1baecc5 and other runs shared the machine; it printed
`ci: 1 passed, 0 failed` after 1599 s (CI dry run 9 took 1012 s on an idle
machine).

| Target | Result |
|---|---|
| `lint`, `pins`, `docs`, `tools-test` | pass; every bad input rejected |
| `unit` | every author and independent unit testbench passes, the SRAM controller with its registered writer flags included |
| `sim` | 39 passed, 0 failed |
| `synth`, `pack`, `pins-netlist` | pass, synchronous clears in LUTs |
| `crossing-check` | 241 crossings and 143 pad captures in 73 rows, 0 unsafe, 0 without a row, 0 rows unused |
| `mutate` | 4 of 4 active planted faults caught; M002 found at line 512 after the engine rework moved it from 392 |

The same command passed again from a clean clone of d94989f, which adds
only documents and run records to bce0384, in 1306 s on an idle machine.
