# CI dry run 9 (commit 8db27f2): passed in 1012 s

`.ci/run` was run from a clean clone of 8db27f2 on a freshly installed
machine (rumur and python3-docutils installed by the script), with
`env -i HOME=$(mktemp -d) PATH=$PATH CI=true`. It passed in 1012 s and
printed `ci: 1 passed, 0 failed`. This is the first run on the RTL with the
journal synchronizer fix of 197dfd2 (runs/2026-12-21-ci-8.md).

| Target | Result |
|---|---|
| `lint`, `pins`, `docs` | pass; 257 port bits placed, every bad constraint file rejected |
| `tools-test` | every bad input of every project check rejected |
| `unit` | every author and independent unit testbench passes: gmac_tb 143 and reg_block_tb 148 (both also with CDC jitter), flash_unit_tb 26,253, spec_flash_unit_tb 36, flash model 39, link receiver 76 runs |
| `sim` | 39 passed, 0 failed, no known miss listed |
| `synth`, `pack` | 49,079 LUT4, 6,245 CCU2C, 792 distributed-RAM cells, 54,564 flip-flops, 180 EBR; 71,890 of 83,640 logic cells after packing |
| `pins-netlist` | 257 port bits of the synthesized netlist placed |
| `crossing-check` | 241 crossings and 143 pad captures in 73 rows, 0 unsafe, 0 without a row, 0 rows unused |
| `mutate` | 4 of 4 active planted faults caught (M001 in the constraints, M002 engine, M006 and M007 input handler); the clean run of each check passes first |

The synthesis figures differ from those of the release record (49,036 LUT4,
71,847 logic cells on f3ce9df) by the journal fix and by the ABC run.
