# CI from a clean clone, commit 48545ff

The landing's test command was run as CI runs it: a fresh `git clone` of
commit 48545ff (RTL of the release commit 5ac02a7, later commits are
documents and run records only), `env -i HOME=<empty folder> CI=true bash
.ci/run`, which updates apt, installs its packages and calls `make -j4
test`. It passed in 17 min 36 s of wall time ("ci: 1 passed, 0 failed") on
a machine that ran the release targets beside it.

| Step | Result |
|---|---|
| `sim` | 30 of 30 top-level cases pass, no known miss listed |
| `unit` | every author and independent unit testbench passes (for example gmac_tb 112, reg_block_tb 122, both also with CDC_JITTER, the FIFO test 218,325 checks and its six planted faults) |
| `crossing-check` | 217 crossings and 142 pad captures in 64 rows of flow/crossings.tsv, 0 unsafe, 0 without a row, 0 rows unused |
| `mutate` | 4 of 4 planted faults caught: M001 (constraints), M002, M006 and M007 |
| `pins`, `pins-netlist` | 245 port bits placed, 23 bad constraint files rejected |
| `synth`, `pack` | pass |

Against the previous CI record (runs/2026-12-20-ci-5.md) the top-level case
`reset_core` now passes, and the planted-fault table has M005 marked gone,
because its line moved with the pointer-view change, and M007 drawn in the
input handler.
