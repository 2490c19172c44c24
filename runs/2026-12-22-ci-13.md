# CI dry run 13 (commit f989a8a): passed in 1519 s

`.ci/run` was run from a clean clone of f989a8a, whose RTL is that of
fc60a31 with release seed 4, with `env -i HOME=<empty folder> PATH=$PATH
CI=true`, while the unit testbenches of the MAC and register block ran on
the same machine. It printed `ci: 1 passed, 0 failed` after 1519 s.

| Target | Result |
|---|---|
| `lint`, `pins`, `docs`, `tools-test` | pass; every bad input rejected |
| `unit` | every author and independent unit testbench passes |
| `sim` | 46 passed, 0 failed, the seven cases of the pin defects included |
| `synth`, `pack`, `pins-netlist` | pass |
| `crossing-check` | 241 crossings and 143 pad captures in 73 rows, 0 unsafe, 0 without a row, 0 rows unused |
| `mutate` | 4 of 4 active planted faults caught; M002 found at line 516 |

Commits after f989a8a change run records and documents only.
