# ============================================================================
# spec_tests.mk : specification unit tests of directory, input and engine
# ============================================================================
BUILD          ?= build
UNIT_A_BUILD   := $(BUILD)/unit-a
UNIT_A_TESTS   := directory input_handler request_engine
UNIT_A_SEED    ?= 1
UNIT_A_TIMEOUT ?= 900

UNIT_A_COMMON  := rtl/common/rob_pkg.sv \
                  $(filter-out rtl/common/rob_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
UNIT_A_FLAGS   := --binary --timing --quiet-stats -j 2 -Itb/unit \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTITOP

# Sources of each unit, its own packages first
unit_a_folder   = $(sort $(wildcard rtl/$(1)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/$(1)/*.sv)))
UNIT_A_RTL_directory      = $(call unit_a_folder,dir)
UNIT_A_RTL_input_handler  = $(call unit_a_folder,input)
UNIT_A_RTL_request_engine = $(call unit_a_folder,engine)

# Override to run a testbench on another copy of its unit
UNIT_A_DUT_directory      ?= $(UNIT_A_RTL_directory)
UNIT_A_DUT_input_handler  ?= $(UNIT_A_RTL_input_handler)
UNIT_A_DUT_request_engine ?= $(UNIT_A_RTL_request_engine)

.PHONY: unit-spec-a $(addprefix unit-spec-a-,$(UNIT_A_TESTS))

# ============================================================================
# All three, each run even when another fails
# ============================================================================
unit-spec-a:
	@status=0; \
	for unit in $(UNIT_A_TESTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-spec-a-$$unit || status=1; \
	done; \
	exit $$status

# ============================================================================
# One testbench: build, run, and pass only on a clean summary line
# ============================================================================
$(addprefix unit-spec-a-,$(UNIT_A_TESTS)): unit-spec-a-%:
	@rm -rf $(UNIT_A_BUILD)/$*
	@mkdir -p $(UNIT_A_BUILD)/$*
	@echo "spec_$*_tb: build"
	@verilator $(UNIT_A_FLAGS) --top-module spec_$*_tb -Mdir $(UNIT_A_BUILD)/$* -o sim \
	  $(UNIT_A_COMMON) $(UNIT_A_DUT_$*) tb/unit/spec_$*_tb.sv \
	  > $(UNIT_A_BUILD)/$*/build.log 2>&1 || \
	  { grep -E '%Error|error:' $(UNIT_A_BUILD)/$*/build.log | head -20; echo "spec_$*_tb: build failed"; exit 1; }
	@echo "spec_$*_tb: run, seed $(UNIT_A_SEED)"
	@timeout $(UNIT_A_TIMEOUT) $(UNIT_A_BUILD)/$*/sim +seed=$(UNIT_A_SEED) > $(UNIT_A_BUILD)/$*/run.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL|\[)' $(UNIT_A_BUILD)/$*/run.log | head -80; \
	  summary=$$(tail -n 1 $(UNIT_A_BUILD)/$*/run.log); \
	  echo "spec_$*_tb: $$summary"; \
	  if [ $$status -ne 0 ]; then echo "spec_$*_tb: exit status $$status"; exit 1; fi; \
	  echo "$$summary" | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' || { echo "spec_$*_tb: no clean summary"; exit 1; }

# ============================================================================
# Planted bugs: each wrapper in tests/cases/unit must make its testbench fail
# ============================================================================
UNIT_A_PLANTED := $(sort $(basename $(notdir $(wildcard tests/cases/unit/*.sv))))

unit_a_unit   = $(if $(filter dir_%,$(1)),directory,$(if $(filter ih_%,$(1)),input_handler,request_engine))
unit_a_source = $(if $(filter dir_%,$(1)),dir,$(if $(filter ih_%,$(1)),input,engine))

.PHONY: unit-spec-a-planted $(addprefix unit-spec-a-planted-,$(UNIT_A_PLANTED))

unit-spec-a-planted:
	@status=0; \
	for bug in $(UNIT_A_PLANTED); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-spec-a-planted-$$bug || status=1; \
	done; \
	exit $$status

# The unit is copied and renamed, and the wrapper takes its name and corrupts
# one behaviour. A copy that does not build proves nothing and fails the check.
$(addprefix unit-spec-a-planted-,$(UNIT_A_PLANTED)): unit-spec-a-planted-%:
	@rm -rf $(UNIT_A_BUILD)/planted/$*
	@mkdir -p $(UNIT_A_BUILD)/planted/$*/rtl
	@cp rtl/$(call unit_a_source,$*)/*.sv $(UNIT_A_BUILD)/planted/$*/rtl/
	@sed -i 's/^module $(call unit_a_unit,$*)\b/module $(call unit_a_unit,$*)_original/' \
	  $(UNIT_A_BUILD)/planted/$*/rtl/$(call unit_a_unit,$*).sv
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-spec-a-$(call unit_a_unit,$*) \
	    UNIT_A_BUILD=$(UNIT_A_BUILD)/planted/$* \
	    UNIT_A_DUT_$(call unit_a_unit,$*)="$$(ls $(UNIT_A_BUILD)/planted/$*/rtl/*_pkg.sv 2>/dev/null | tr '\n' ' ') \
	      $$(ls $(UNIT_A_BUILD)/planted/$*/rtl/*.sv | grep -v '_pkg\.sv$$' | tr '\n' ' ') tests/cases/unit/$*.sv" \
	    > $(UNIT_A_BUILD)/planted/$*/make.log 2>&1; then \
	  echo "$*: missed, spec_$(call unit_a_unit,$*)_tb passed"; exit 1; \
	elif grep -q 'build failed' $(UNIT_A_BUILD)/planted/$*/make.log; then \
	  echo "$*: does not build"; exit 1; \
	else \
	  echo "$*: caught, $$(grep -m 1 -E '^\[' $(UNIT_A_BUILD)/planted/$*/make.log)"; \
	fi
