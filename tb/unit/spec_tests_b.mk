# ============================================================================
# spec_tests_b.mk : link, SRAM, reply and MAC tests from the specification
# ============================================================================
BUILD         ?= build
SPEC_B_BUILD  := $(BUILD)/unit-b
SPEC_B_SIM    := verilator --binary --timing --timescale 1ns/1ps -j 4 -Itb/unit -Wno-fatal -Wno-lint -Wno-style
SPEC_B_COMMON := rtl/common/rob_pkg.sv $(filter-out rtl/common/rob_pkg.sv,$(wildcard rtl/common/*.sv)) \
                 tb/models/ecp5_models.sv
SPEC_B_RTL_link_receiver   := $(wildcard rtl/link/*.sv)
SPEC_B_RTL_sram_ctrl       := rtl/sram/sram_ctrl.sv
SPEC_B_RTL_reply_assembler := rtl/reply/reply_assembler.sv
SPEC_B_RTL_gmac            := rtl/mac/mac_pkg.sv $(filter-out rtl/mac/mac_pkg.sv,$(wildcard rtl/mac/*.sv)) \
                              rtl/regs/config_bridge.sv
SPEC_B_UNITS  := link_receiver sram_ctrl reply_assembler gmac
$(foreach unit,$(SPEC_B_UNITS),$(eval SPEC_B_TB_$(unit) ?= tb/unit/spec_$(unit)_tb.sv))

.PHONY: unit-spec-b $(addprefix unit-spec-b-,$(SPEC_B_UNITS))

# Every unit is built and run even after a failure, and the target fails at
# the end if any did not build, timed out or reported a failed check.
unit-spec-b:
	@rm -f $(SPEC_B_BUILD)/failed; mkdir -p $(SPEC_B_BUILD)
	@for unit in $(SPEC_B_UNITS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-spec-b-$$unit || echo $$unit >> $(SPEC_B_BUILD)/failed; \
	done
	@if [ -s $(SPEC_B_BUILD)/failed ]; then echo "failed: $$(cat $(SPEC_B_BUILD)/failed | tr '\n' ' ')"; exit 1; fi

# Build and run one testbench, once per argument set
SPEC_B_RUNS_sram_ctrl := +t_co=3.5 +t_co=2.5 +t_co=4.5 +t_co=1.1 +t_co=6.0

# Verilator can split the long initial block of the MAC testbench between a
# fork and the declaration of its join counter, which does not compile, so
# that testbench is built with its functions kept whole.
SPEC_B_FLAGS_gmac := --output-split-cfuncs 0

define SPEC_B_RULE
unit-spec-b-$(1):
	mkdir -p $(SPEC_B_BUILD)/$(1)
	$(SPEC_B_SIM) $(SPEC_B_FLAGS_$(1)) --top-module spec_$(1)_tb -Mdir $(SPEC_B_BUILD)/$(1) -o spec_$(1)_tb \
	  $(SPEC_B_COMMON) $(SPEC_B_RTL_$(1)) $(SPEC_B_TB_$(1))
	for args in $(or $(SPEC_B_RUNS_$(1)),+none); do \
	  timeout 900 $(SPEC_B_BUILD)/$(1)/spec_$(1)_tb $$$$args || exit 1; \
	done
endef

$(foreach unit,$(SPEC_B_UNITS),$(eval $(call SPEC_B_RULE,$(unit))))

# ============================================================================
# Planted bugs
# ============================================================================
# Each mutant is a private copy of the unit's sources, either renamed behind
# a faulty wrapper from tests/cases/unit-b or built with one file edited by a
# sed expression, the package unless another file is named. A named
# testbench file is edited in a copy as well. A mutant is caught when it fails
# a check that the clean unit passes, compared by message with the numbers
# masked. The target fails if any mutant is not caught, does not build or
# has an edit that changes nothing.
SPEC_B_PLANTED := $(SPEC_B_BUILD)/planted
SPEC_B_CASES   := tests/cases/unit-b
SPEC_B_MUTANTS := link_crc_ignored link_xoff_level sram_wrong_select sram_lost_pulse \
                  reply_parity_ignored reply_datagram_size gmac_first_lost gmac_management_port \
                  reply_first_edge_readies gmac_tag_not_written gmac_check_ignored gmac_lost_before_core \
                  gmac_lost_before_sram gmac_lost_stale_words gmac_gap_13 gmac_data_port_from_descriptor

SPEC_B_UNIT_link_crc_ignored     := link_receiver
SPEC_B_UNIT_link_xoff_level      := link_receiver
SPEC_B_UNIT_sram_wrong_select    := sram_ctrl
SPEC_B_UNIT_sram_lost_pulse      := sram_ctrl
SPEC_B_UNIT_reply_parity_ignored := reply_assembler
SPEC_B_UNIT_reply_datagram_size  := reply_assembler
SPEC_B_UNIT_gmac_first_lost      := gmac
SPEC_B_UNIT_gmac_management_port := gmac
SPEC_B_UNIT_reply_first_edge_readies := reply_assembler
SPEC_B_UNIT_gmac_tag_not_written     := gmac
SPEC_B_UNIT_gmac_check_ignored       := gmac
SPEC_B_UNIT_gmac_lost_before_core    := gmac
SPEC_B_UNIT_gmac_lost_before_sram    := gmac
SPEC_B_UNIT_gmac_lost_stale_words    := gmac
SPEC_B_UNIT_gmac_gap_13              := gmac
SPEC_B_UNIT_gmac_data_port_from_descriptor := gmac

SPEC_B_EDIT_link_xoff_level      := s/XOFF_ON_LEVEL  = 896/XOFF_ON_LEVEL  = 960/
SPEC_B_EDIT_reply_datagram_size  := s/DATAGRAM_WORDS     = 368/DATAGRAM_WORDS     = 369/
SPEC_B_EDIT_gmac_management_port := s/UDP_MANAGEMENT_PORT = 16'd50001/UDP_MANAGEMENT_PORT = 16'd50003/

SPEC_B_FILE_reply_first_edge_readies := tb/unit/spec_reply_assembler_tb.sv
SPEC_B_EDIT_reply_first_edge_readies := s/token_ready      = 1'b1;/token_ready      = 1'b0;/; s/rd_data_valid    = 3'b010;/rd_data_valid    = 3'b000;/
SPEC_B_FILE_gmac_tag_not_written     := rtl/mac/mac_rx.sv
SPEC_B_EDIT_gmac_tag_not_written     := s/{ring_stage.data\[31:23\], tag, ring_stage.data\[15:0\]}/{ring_stage.data[31:23], 7'h0, ring_stage.data[15:0]}/
SPEC_B_FILE_gmac_check_ignored       := rtl/mac/mac_tx.sv
SPEC_B_EDIT_gmac_check_ignored       := s/check <= answer_accept && !closed ? CHECK_PASS : CHECK_FAIL;/check <= CHECK_PASS;/
SPEC_B_FILE_gmac_lost_before_core    := rtl/mac/mac_journal.sv
SPEC_B_EDIT_gmac_lost_before_core    := s/path_back   <= core_ready_sync && !sram_reset_sync;/path_back   <= !sram_reset_sync;/
SPEC_B_FILE_gmac_lost_before_sram    := rtl/mac/mac_journal.sv
SPEC_B_EDIT_gmac_lost_before_sram    := s/path_back   <= core_ready_sync && !sram_reset_sync;/path_back   <= core_ready_sync;/
SPEC_B_FILE_gmac_lost_stale_words    := rtl/mac/mac_rx.sv
SPEC_B_EDIT_gmac_lost_stale_words    := s/&& !present\[word_index\[1:0\]\]/\&\& 1'b0/
SPEC_B_FILE_gmac_gap_13              := rtl/mac/mac_tx.sv
SPEC_B_EDIT_gmac_gap_13              := s/GAP_BYTES    = 12;/GAP_BYTES    = 13;/
SPEC_B_FILE_gmac_data_port_from_descriptor := rtl/mac/mac_tx.sv
SPEC_B_EDIT_gmac_data_port_from_descriptor := s/? ahead\[3\]\[31:16\] : UDP_DATA_PORT;/? ahead[3][31:16] : ahead[3][31:16];/

SPEC_B_FAILS = grep -E '^FAIL' $(1) | sed -E 's/^FAIL +[0-9.]+ ns: //; s/[0-9]+/N/g' | sort -u

.PHONY: unit-spec-b-planted $(addprefix unit-spec-b-planted-,$(SPEC_B_MUTANTS))

# Every mutant is run even after one that is not caught
unit-spec-b-planted:
	@status=0; \
	for mutant in $(SPEC_B_MUTANTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-spec-b-planted-$$mutant || status=1; \
	done; \
	exit $$status

# Clean run of a unit, the reference for its mutants, repeated only when its
# sources change
define SPEC_B_CLEAN_RULE
$(SPEC_B_PLANTED)/clean_$(1)/fails: $(SPEC_B_COMMON) $(SPEC_B_RTL_$(1)) $(SPEC_B_TB_$(1)) tb/unit/spec_harness.svh
	mkdir -p $(SPEC_B_PLANTED)/clean_$(1)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-spec-b-$(1) \
	  SPEC_B_BUILD=$(SPEC_B_PLANTED)/clean_$(1) > $(SPEC_B_PLANTED)/clean_$(1)/run.log 2>&1; true
	@grep -Eq '^[0-9]+ passed, [0-9]+ failed$$$$' $(SPEC_B_PLANTED)/clean_$(1)/run.log || \
	  { echo "spec_$(1)_tb: clean run ended without a summary"; exit 1; }
	$(call SPEC_B_FAILS,$(SPEC_B_PLANTED)/clean_$(1)/run.log) > $(SPEC_B_PLANTED)/clean_$(1)/fails
endef

define SPEC_B_MUTANT_RULE
unit-spec-b-planted-$(1): $(SPEC_B_PLANTED)/clean_$(2)/fails
	rm -rf $(SPEC_B_PLANTED)/$(1) && mkdir -p $(SPEC_B_PLANTED)/$(1)/src
	cp $(SPEC_B_COMMON) $(SPEC_B_RTL_$(2)) $(SPEC_B_TB_$(2)) $(SPEC_B_PLANTED)/$(1)/src/
	$(if $(SPEC_B_EDIT_$(1)),
	  sed -i "$(SPEC_B_EDIT_$(1))" $(SPEC_B_PLANTED)/$(1)/src/$(notdir $(or $(SPEC_B_FILE_$(1)),rob_pkg.sv)) && \
	  ! cmp -s $(or $(SPEC_B_FILE_$(1)),rtl/common/rob_pkg.sv) $(SPEC_B_PLANTED)/$(1)/src/$(notdir $(or $(SPEC_B_FILE_$(1)),rob_pkg.sv)),
	  sed -i -E 's/^(\s*module\s+)$(2)\b/\1$(2)_original/' $(SPEC_B_PLANTED)/$(1)/src/$(2).sv && \
	  cp $(SPEC_B_CASES)/$(1).sv $(SPEC_B_PLANTED)/$(1)/src/)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-spec-b-$(2) \
	  SPEC_B_BUILD=$(SPEC_B_PLANTED)/$(1) \
	  SPEC_B_COMMON="$(addprefix $(SPEC_B_PLANTED)/$(1)/src/,$(notdir $(SPEC_B_COMMON)))" \
	  SPEC_B_RTL_$(2)="$(addprefix $(SPEC_B_PLANTED)/$(1)/src/,$(notdir $(SPEC_B_RTL_$(2)))) \
	    $(if $(SPEC_B_EDIT_$(1)),,$(SPEC_B_PLANTED)/$(1)/src/$(1).sv)" \
	  SPEC_B_TB_$(2)=$(SPEC_B_PLANTED)/$(1)/src/$(notdir $(SPEC_B_TB_$(2))) \
	  > $(SPEC_B_PLANTED)/$(1)/run.log 2>&1; true
	$(call SPEC_B_FAILS,$(SPEC_B_PLANTED)/$(1)/run.log) > $(SPEC_B_PLANTED)/$(1)/fails
	@if ! grep -Eq '^[0-9]+ passed, [0-9]+ failed$$$$' $(SPEC_B_PLANTED)/$(1)/run.log; then \
	  echo "$(1): did not build or run"; exit 1; \
	elif comm -23 $(SPEC_B_PLANTED)/$(1)/fails $(SPEC_B_PLANTED)/clean_$(2)/fails | grep -q .; then \
	  echo "$(1): caught by $$$$(comm -23 $(SPEC_B_PLANTED)/$(1)/fails $(SPEC_B_PLANTED)/clean_$(2)/fails | head -1)"; \
	else echo "$(1): survived"; exit 1; fi
endef

$(foreach unit,$(SPEC_B_UNITS),$(eval $(call SPEC_B_CLEAN_RULE,$(unit))))
$(foreach mutant,$(SPEC_B_MUTANTS),$(eval $(call SPEC_B_MUTANT_RULE,$(mutant),$(SPEC_B_UNIT_$(mutant)))))
