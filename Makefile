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
release: sim-long pnr test ooc model unit-planted coverage netlist-smoke four-state

clean:
	rm -rf $(BUILD)/*
