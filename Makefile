# ============================================================================
# Makefile : lint, tests, models, synthesis and place and route
# ============================================================================
BUILD ?= build

.PHONY: all test release mutate clean

all: test

include flow/flow.mk
include tb/sim.mk
include tb/unit/unit.mk
include model/model.mk
include tools/pins.mk
include tools/docs.mk
include tools/tools.mk
include flow/checks.mk

# ============================================================================
# Continuous integration
# ============================================================================
test: lint pins docs tools-test unit sim synth pack pins-netlist crossing-check mutate

mutate:
	python3 tools/mutate.py run --jobs 3 --build $(BUILD)/mutants

# ============================================================================
# Release, full size, outside continuous integration
# ============================================================================
# Each target runs as a make of its own in one of three chains, so the rate
# runs and the planted faults start at once instead of when the jobserver
# frees a slot. The card simulator and the netlist are made before any chain
# uses them, so the chains only ever find their hash files unchanged. test
# follows unit-planted, because both build the clean reply and page-age
# testbenches in the same folders. A failed target does not stop its chain,
# and the release fails if any target failed or left no status. images is
# marked failed without a run after a failed pnr, because its prerequisite
# would place and route every seed again.
#
# Chain   Targets, in order                          Cores  Hours
# rates   sim-long                                   5      1.7
# units   unit-planted, test                         4      2.0
# netlist pnr, netlist-smoke, coverage, ooc, model,  4      1.7
#         four-state
RELEASE_DIR      := $(BUILD)/release
RELEASE_PARALLEL ?= 7
RELEASE_UNITS    ?= unit-planted
RELEASE_CI       ?= test
RELEASE_NETLIST  ?= pnr images netlist-smoke coverage ooc model four-state
RELEASE_TARGETS  := sim-build sim-long synth $(RELEASE_UNITS) $(RELEASE_CI) $(RELEASE_NETLIST)

# The chains are started from a line that names $(MAKE), so make -n runs
# them too and each target prints its commands into its log.
release:
	@rm -rf $(RELEASE_DIR); mkdir -p $(RELEASE_DIR); \
	step() { \
	  target=$$1; shift; start=$$(date +%s); echo "release: $$target started"; \
	  $(MAKE) -k --no-print-directory $$target "$$@" > $(RELEASE_DIR)/$$target.log 2>&1; \
	  echo "$$? $$(( $$(date +%s) - start ))" > $(RELEASE_DIR)/$$target.status.new; \
	  mv $(RELEASE_DIR)/$$target.status.new $(RELEASE_DIR)/$$target.status; \
	  echo "release: $$target finished"; \
	}; \
	step sim-build; \
	{ step sim-long TB_PARALLEL=$(RELEASE_PARALLEL); } & \
	{ for target in $(RELEASE_UNITS); do step $$target; done; \
	  until [ -f $(RELEASE_DIR)/synth.status ]; do sleep 10; done; \
	  for target in $(RELEASE_CI); do step $$target -j3; done; } & \
	step synth; \
	{ for target in $(RELEASE_NETLIST); do \
	    if [ $$target = images ] && ! grep -q '^0 ' $(RELEASE_DIR)/pnr.status 2>/dev/null; then \
	      echo "images: not run, because pnr failed" > $(RELEASE_DIR)/images.log; \
	      echo "1 0" > $(RELEASE_DIR)/images.status; continue; \
	    fi; \
	    step $$target; \
	  done; } & \
	wait
	@failed=0; for target in $(RELEASE_TARGETS); do \
	  if [ -f $(RELEASE_DIR)/$$target.status ]; then \
	    read status seconds < $(RELEASE_DIR)/$$target.status; \
	  else status=missing; seconds=0; fi; \
	  if [ "$$status" = 0 ]; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-14s %-5s %4d min  %s\n' $$target $$result $$((seconds / 60)) $(RELEASE_DIR)/$$target.log; \
	done; \
	echo "release: $$failed of $(words $(RELEASE_TARGETS)) targets failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/*
