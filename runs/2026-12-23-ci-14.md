# CI dry run 14 (commit 245d936): passed in 1212 s

`.ci/run` was run from a clean clone of 245d936 with `env -i HOME=<empty
folder> PATH=$PATH CI=true`, while `make pnr` of d27a56d (run 19) ran its
four seeds on the same machine. It printed `ci: 1 passed, 0 failed` after
1212 s.

| Target | Result |
|---|---|
| `lint`, `pins`, `docs`, `tools-test` | pass; every bad input rejected |
| `unit` | every author and independent unit testbench passes |
| `sim` | 47 passed, 0 failed, `reset_reply_tail` included (run `reply_tail`) |
| `synth` | 52,618 LUT4, 6,257 CCU2C, 54,728 flip-flops, 180 DP16KD |
| `pack`, `pins-netlist` | pass; 75,457 of 83,640 logic cells (90 %) |
| `crossing-check` | 241 crossings and 143 pad captures in 73 rows, 0 unsafe, 0 without a row, 0 rows unused |
| `mutate` | 4 of 4 active planted faults caught; M002 found at line 516 |

The register-block change of d27a56d adds 31 LUT4 and 7 flip-flops to the
card against fc60a31 (52,587 LUT4, 54,721 flip-flops).
