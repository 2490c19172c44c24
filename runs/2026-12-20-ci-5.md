# CI run from a clean clone, commit 3d9cea8

`.ci/run` was run in a fresh clone of commit 3d9cea8 with an empty HOME
(`env -i HOME=$(mktemp -d) PATH=$PATH CI=true bash .ci/run`), on a machine
that was also running the two long rate runs and the coverage runs. It
printed `ci: 1 passed, 0 failed` after 18 min 9 s.

| Stage | Result |
|---|---|
| lint, pins, docs, tools-test | pass; the hold report and the crossing check reject every bad input |
| unit | every author and independent unit testbench passes |
| sim | 29 of 30 cases pass; reset_core fails as listed in tests/cases/top/known_misses.txt |
| synth, pack, pins-netlist | pass; 50,443 flip-flops, 81 % of the LUT sites before packing |
| crossing-check | 217 crossings and 142 pad captures in 64 rows, 0 unsafe, 0 without a row |
| mutate | M001 (constraints), M002, M005 and M006 caught |

The run before it, on commit 59c4dc4, failed on the crossing check, which found the twelve crossings of the
MAC's request journal without a row, and on six_links and drift, whose bursts
passed the journal's 32 entries; the crossing table and the bench were
corrected in the commits that followed.
