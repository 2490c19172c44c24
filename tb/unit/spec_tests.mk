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
UNIT_A_TB_directory       ?= tb/unit/spec_directory_tb.sv
UNIT_A_TB_input_handler   ?= tb/unit/spec_input_handler_tb.sv
UNIT_A_TB_request_engine  ?= tb/unit/spec_request_engine_tb.sv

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
	  $(UNIT_A_COMMON) $(UNIT_A_DUT_$*) $(UNIT_A_TB_$*) \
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
# Planted bugs
# ============================================================================
# A wrapper in tests/cases/unit takes the name of a renamed copy of its unit
# and corrupts one behaviour. An edited fault is a sed expression applied to
# a copy of one RTL or testbench file. Either is caught when its run reports
# a failure that the clean run of the same testbench does not, compared with
# the numbers masked. A fault that does not build or whose edit changes
# nothing fails the check.
UNIT_A_PLANTED := $(sort $(basename $(notdir $(wildcard tests/cases/unit/*.sv))))
UNIT_A_EDITED  := re_drop_while_offering re_dropped_not_counted re_token_ready_late \
                  re_offered_while_down dir_held_slot_never ih_first_edge_late
UNIT_A_FAULTS  := $(UNIT_A_PLANTED) $(UNIT_A_EDITED)

unit_a_unit   = $(if $(filter dir_%,$(1)),directory,$(if $(filter ih_%,$(1)),input_handler,request_engine))
unit_a_source = $(if $(filter dir_%,$(1)),dir,$(if $(filter ih_%,$(1)),input,engine))

UNIT_A_FILE_re_drop_while_offering := rtl/engine/request_engine.sv
UNIT_A_EDIT_re_drop_while_offering := s/job_dropped <= (emit_state == EMIT_IDLE) \&\& head_valid/job_dropped <= head_valid/
UNIT_A_FILE_re_dropped_not_counted := rtl/engine/request_engine.sv
UNIT_A_EDIT_re_dropped_not_counted := s/+ 8'(dropped_pulse \&\& dropped_mask\[link\]);/+ 8'(1'b0);/
UNIT_A_FILE_re_token_ready_late    := rtl/engine/request_engine.sv
UNIT_A_EDIT_re_token_ready_late    := s/assign token_ready = !rst;/logic rst_held; always_ff @(posedge clk) rst_held <= rst; assign token_ready = !rst \&\& !rst_held;/
UNIT_A_FILE_re_offered_while_down  := rtl/engine/request_engine.sv
UNIT_A_EDIT_re_offered_while_down  := s/assign job_valid = (out_count != 3'd0) \&\& !path_closed;/assign job_valid = (out_count != 3'd0);/
UNIT_A_FILE_dir_held_slot_never    := rtl/dir/directory.sv
UNIT_A_EDIT_dir_held_slot_never    := s/held_slot   <= slot_take .*;/held_slot   <= 1'b0;/
UNIT_A_FILE_ih_first_edge_late     := tb/unit/spec_input_handler_tb.sv
UNIT_A_EDIT_ih_first_edge_late     := /Release half a cycle before/,/rst              = 1'b0;/s/\#1;/\#6;/

UNIT_A_FAILS = grep -E '^(\[|FAIL)' $(1) | sed -E 's/^\[[0-9]+\] //; s/[0-9]+/N/g' | sort -u

.PHONY: unit-spec-a-planted $(addprefix unit-spec-a-planted-,$(UNIT_A_FAULTS))

unit-spec-a-planted:
	@status=0; \
	for bug in $(UNIT_A_FAULTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-spec-a-planted-$$bug || status=1; \
	done; \
	exit $$status

# Clean run of a testbench, the reference for its faults, repeated only when
# its sources change
define UNIT_A_CLEAN_RULE
$(UNIT_A_BUILD)/planted/clean_$(1)/fails: $(UNIT_A_COMMON) $(UNIT_A_RTL_$(1)) $(UNIT_A_TB_$(1)) tb/unit/spec_harness.svh
	@mkdir -p $(UNIT_A_BUILD)/planted/clean_$(1)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-spec-a-$(1) \
	  UNIT_A_BUILD=$(UNIT_A_BUILD)/planted/clean_$(1) > $(UNIT_A_BUILD)/planted/clean_$(1)/make.log 2>&1; true
	@grep -Eq 'spec_$(1)_tb: [0-9]+ passed, [0-9]+ failed' $(UNIT_A_BUILD)/planted/clean_$(1)/make.log || \
	  { echo "spec_$(1)_tb: clean run ended without a summary"; exit 1; }
	@$(call UNIT_A_FAILS,$(UNIT_A_BUILD)/planted/clean_$(1)/make.log) > $(UNIT_A_BUILD)/planted/clean_$(1)/fails
endef

# Verdict of one fault from its make log
define UNIT_A_VERDICT
	@$(call UNIT_A_FAILS,$(UNIT_A_BUILD)/planted/$(1)/make.log) > $(UNIT_A_BUILD)/planted/$(1)/fails
	@if grep -q 'build failed' $(UNIT_A_BUILD)/planted/$(1)/make.log; then \
	  echo "$(1): does not build"; exit 1; \
	elif ! grep -Eq 'spec_$(2)_tb: [0-9]+ passed, [0-9]+ failed' $(UNIT_A_BUILD)/planted/$(1)/make.log; then \
	  echo "$(1): no summary line"; exit 1; \
	elif comm -23 $(UNIT_A_BUILD)/planted/$(1)/fails $(UNIT_A_BUILD)/planted/clean_$(2)/fails | grep -q .; then \
	  echo "$(1): caught, $$$$(comm -23 $(UNIT_A_BUILD)/planted/$(1)/fails $(UNIT_A_BUILD)/planted/clean_$(2)/fails | head -1)"; \
	else \
	  echo "$(1): missed, spec_$(2)_tb reports nothing beyond its clean run"; exit 1; \
	fi
endef

# The unit is copied and renamed, and the wrapper takes its name
define UNIT_A_WRAPPED_RULE
unit-spec-a-planted-$(1): $(UNIT_A_BUILD)/planted/clean_$(2)/fails
	@rm -rf $(UNIT_A_BUILD)/planted/$(1)
	@mkdir -p $(UNIT_A_BUILD)/planted/$(1)/rtl
	@cp rtl/$(3)/*.sv $(UNIT_A_BUILD)/planted/$(1)/rtl/
	@sed -i 's/^module $(2)\b/module $(2)_original/' $(UNIT_A_BUILD)/planted/$(1)/rtl/$(2).sv
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-spec-a-$(2) \
	  UNIT_A_BUILD=$(UNIT_A_BUILD)/planted/$(1) \
	  UNIT_A_DUT_$(2)="$$$$(ls $(UNIT_A_BUILD)/planted/$(1)/rtl/*_pkg.sv 2>/dev/null | tr '\n' ' ') \
	    $$$$(ls $(UNIT_A_BUILD)/planted/$(1)/rtl/*.sv | grep -v '_pkg\.sv$$$$' | tr '\n' ' ') tests/cases/unit/$(1).sv" \
	  > $(UNIT_A_BUILD)/planted/$(1)/make.log 2>&1; true
$(call UNIT_A_VERDICT,$(1),$(2))
endef

# One file of the unit or its testbench is copied and edited
define UNIT_A_EDITED_RULE
unit-spec-a-planted-$(1): $(UNIT_A_BUILD)/planted/clean_$(2)/fails
	@rm -rf $(UNIT_A_BUILD)/planted/$(1)
	@mkdir -p $(UNIT_A_BUILD)/planted/$(1)/copy
	@cp $(UNIT_A_FILE_$(1)) $(UNIT_A_BUILD)/planted/$(1)/copy/
	@sed -i "$(UNIT_A_EDIT_$(1))" $(UNIT_A_BUILD)/planted/$(1)/copy/$(notdir $(UNIT_A_FILE_$(1)))
	@if cmp -s $(UNIT_A_FILE_$(1)) $(UNIT_A_BUILD)/planted/$(1)/copy/$(notdir $(UNIT_A_FILE_$(1))); then \
	  echo "$(1): edit changed nothing"; exit 1; fi
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-spec-a-$(2) \
	  UNIT_A_BUILD=$(UNIT_A_BUILD)/planted/$(1) \
	  UNIT_A_DUT_$(2)="$(patsubst $(UNIT_A_FILE_$(1)),$(UNIT_A_BUILD)/planted/$(1)/copy/$(notdir $(UNIT_A_FILE_$(1))),$(UNIT_A_RTL_$(2)))" \
	  UNIT_A_TB_$(2)="$(patsubst $(UNIT_A_FILE_$(1)),$(UNIT_A_BUILD)/planted/$(1)/copy/$(notdir $(UNIT_A_FILE_$(1))),tb/unit/spec_$(2)_tb.sv)" \
	  > $(UNIT_A_BUILD)/planted/$(1)/make.log 2>&1; true
$(call UNIT_A_VERDICT,$(1),$(2))
endef

$(foreach unit,$(UNIT_A_TESTS),$(eval $(call UNIT_A_CLEAN_RULE,$(unit))))
$(foreach bug,$(UNIT_A_PLANTED),$(eval $(call UNIT_A_WRAPPED_RULE,$(bug),$(call unit_a_unit,$(bug)),$(call unit_a_source,$(bug)))))
$(foreach bug,$(UNIT_A_EDITED),$(eval $(call UNIT_A_EDITED_RULE,$(bug),$(call unit_a_unit,$(bug)))))
