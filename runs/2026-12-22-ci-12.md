# CI dry run 12 (commit 2726657): passed in 1594 s

`.ci/run` was run from a clean clone of 2726657, whose RTL is that of
ea87c2e, with `env -i HOME=<empty folder> PATH=$PATH CI=true`, while the
place and route of run 17, the coverage and the netlist smoke test shared
the machine. It printed `ci: 1 passed, 0 failed` after 1594 s.

| Target | Result |
|---|---|
| `lint`, `pins`, `docs`, `tools-test` | pass; every bad input rejected |
| `unit` | every author and independent unit testbench passes |
| `sim` | 46 passed, 0 failed, the seven cases of the pin defects included |
| `synth`, `pack`, `pins-netlist` | pass |
| `crossing-check` | 243 crossings and 143 pad captures in 74 rows, 0 unsafe, 0 without a row, 0 rows unused |
| `mutate` | 4 of 4 active planted faults caught; M002 found at line 516 |

The sim list grew by three runs (`messages`, `reset_pairs`,
`reset_counts`); on the loaded machine the whole CI took 1594 s against
1599 s for dry run 10.
