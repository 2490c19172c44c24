# CI dry run 8 (commit d629f6a): failed on the crossing check

`.ci/run` was run from a clean clone with an empty HOME after the hash fix of
run 7. Every unit and top-level run that had finished passed, and the
structural crossing check failed after 930 s:

```
UNSAFE: port[0].mac.journal.core_down_synchronizer.stages[0].DI (sram_clock):
  first stage of sync_bit port[0].mac.journal.core_down_synchronizer is fed
  through logic or from several sources; launched by core_ready (core_clock)
239 crossings and 143 pad captures in 73 rows, 2 unsafe, 0 without a row, 1 rows unused
```

The journal's new reset-start path (change A21) synchronized the inverted
ready level, so an inverter stood between the core-clock register and the
first stage. The level itself is now synchronized and inverted behind the
synchronizer (commit 197dfd2), which keeps the latency and the reset value
of the path. This is the one RTL change after the release commit f3ce9df,
so the long runs, coverage, the netlist smoke test and the out-of-context
runs of the release record are of the RTL before it.
