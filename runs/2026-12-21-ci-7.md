# CI dry run 7 (commit de015a0): failed on the pack hash

`.ci/run` was run from a clean clone of de015a0 with an empty HOME. It failed
after 844 s, before the top-level testbench had finished:

```
sha256sum: build/synth/card_top.json: No such file or directory
make: *** [flow/flow.mk:73: build/pack/inputs.sha256] Error 1
```

The hash rules had been changed to fail on a missing input, which is right,
but the pack and place-and-route hashes read the synthesized netlist and had
no prerequisite on it. Under `make -j4` the pack hash ran while synthesis was
still running. Before the change the missing file only printed an error, and
the hash was written again once the netlist existed.

Both hash rules now depend on the netlist (commit d629f6a). Every unit
testbench that had run by then passed, the flash unit's independent
testbench and the register block and MAC testbenches on the merged RTL among
them. The next dry run is recorded in runs/2026-12-21-ci-8.md.
