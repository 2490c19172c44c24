# Release runs on commit 73d0244

The full-size targets of `make release` were run one by one from clean
worktrees of commit 73d0244, side by side, instead of as one `make release`,
because place and route and the rate runs each take over half an hour. The
input handler's last rework and the bench fixes that followed (tag-free
messages beyond 32 unanswered, a clear answered with status 4 kept open)
came after this commit and are in none of these runs except where named.

| Target | Result | Time |
|---|---|---|
| `pnr` | no seed meets every clock; seeds 1 and 3 did not route (runs/2026-12-20-pnr-10.md) | 35 min |
| `ooc` | every unit meets every clock a third above the card (runs/2026-12-20-ooc-2.md) | 7 min |
| `model` | messages model 793,283 states in 48 s, pipeline model 2,972,048 states in 102 s, no error; the five broken variants each violate | 3 min 17 s |
| `coverage` | 4268 of 4488 RTL lines, 95.1 % (target 90 %) | 20 min 27 s |
| `netlist-smoke` | smoke case passes on the synthesized netlist | 27 min build, 303 s run |
| `four-state` | 2000 samples, 0 unknown control bits | with `ooc` |
| `unit-planted` | not run as one target; the planted faults of each unit testbench were run by their own targets when each unit changed, and CI runs tests/mutants.tsv | |
| `sim-long` | runs/2026-12-20-rates.md | |

The coverage runs use the CI case list on the bench of this commit, in which
six_links and drift still waited for replies to messages beyond the journal's
32 entries; those runs count their lines all the same. The pipeline model
still describes the four-stage directory; the five-stage pipeline of the
final RTL is not modelled.
