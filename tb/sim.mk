# ============================================================================
# sim.mk : top-level testbench, rate runs, coverage, netlist and X checks
# ============================================================================
TB_BUILD    := $(BUILD)/tb
TB_JOBS     ?= 6
TB_PARALLEL ?= 6
TB_SEED     ?= 1
TB_LIMIT    ?= 900
# A 46 ms rate run takes 1.3 to 1.7 hours at 8 to 10 us of card time per second.
TB_LONG_LIMIT ?= 14400

TB_RTL      := rtl/common/rob_pkg.sv \
               $(filter-out rtl/common/rob_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv))) \
               $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*/*.sv)))
TB_PACKAGES := tb/top/card_probe_pkg.sv tb/ref/card_tb_pkg.sv tb/ref/card_ref_pkg.sv tb/top/card_bench.sv
TB_MODELS   := tb/models/link_source.sv tb/models/sram_model.sv tb/models/rgmii_phy.sv \
               tb/models/mdio_phy.sv tb/models/spi_flash_model.sv
TB_SOURCES  := $(TB_PACKAGES) $(TB_MODELS) tb/top/card_tb.sv
TB_INCLUDES := tb/top/card_cases.svh tb/top/card_cases_messages.svh tb/top/card_cases_resets.svh \
               tb/top/card_probes.svh
ECP5_MODELS := tb/models/ecp5_models.sv
ECP5_NETLIST_MODELS := tb/models/ecp5_netlist_models.sv
ECP5_CELLS  := /usr/local/share/yosys/ecp5/cells_sim.v
YOSYS_CELLS := /usr/local/share/yosys/simcells.v
CELLS_BB_SIM := /usr/local/share/yosys/ecp5/cells_bb.v
TB_EXTRA    ?=

VERILATOR_TB := verilator --binary --timing -j $(TB_JOBS) --output-split 20000 \
                --timescale 1ps/1ps -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style -Itb/top

.PHONY: sim sim-long coverage coverage-runs netlist-smoke four-state sim-models sim-build tb-inputs

# A build reruns when the sha256 of its inputs changes, not their dates. The
# hash is written and renamed as in flow.mk.
define tb_hash
	@mkdir -p $(@D); new=$@.new.$$$$; \
	{ sha256sum $(1) && echo "$(2)"; } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi
endef

TB_CARD_INPUTS := $(TB_RTL) $(TB_EXTRA) $(ECP5_MODELS) $(TB_SOURCES) $(TB_INCLUDES)

$(TB_BUILD)/%/inputs.sha256: tb-inputs
	$(call tb_hash,$(TB_CARD_INPUTS) tb/top/models_tb.sv tb/top/card_x_tb.sv,$(VERILATOR_TB) $*)

# ============================================================================
# Model self-check
# ============================================================================
TB_MODEL_INPUTS := tb/top/card_probe_pkg.sv tb/ref/card_tb_pkg.sv tb/ref/card_ref_pkg.sv $(TB_MODELS) tb/top/models_tb.sv

$(TB_BUILD)/models/Vmodels_tb: $(TB_BUILD)/models/inputs.sha256
	$(VERILATOR_TB) --top-module models_tb -Mdir $(@D) -o Vmodels_tb $(TB_MODEL_INPUTS)

sim-models: $(TB_BUILD)/models/Vmodels_tb
	timeout 120 $< +seed=$(TB_SEED) | tee $(TB_BUILD)/models/run.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(TB_BUILD)/models/run.log

# ============================================================================
# Card testbench
# ============================================================================
$(TB_BUILD)/card/Vcard_tb: $(TB_BUILD)/card/inputs.sha256
	$(VERILATOR_TB) --top-module card_tb -Mdir $(@D) -o Vcard_tb \
	  $(TB_RTL) $(TB_EXTRA) $(ECP5_MODELS) $(TB_SOURCES)

sim-build: $(TB_BUILD)/card/Vcard_tb

# Each line of a case list is a run: name, comma-separated cases, plusargs.
# A run that crashes, times out or prints no summary line counts as failed.
define run_list
	@mkdir -p $(TB_BUILD)/$(1)
	@rm -f $(TB_BUILD)/$(1)/*.log
	grep -v '^#' $(2) | awk 'NF' | xargs -P $(TB_PARALLEL) -L 1 sh -c \
	  'run=$$0; cases=$$1; shift; \
	   timeout $(3) $(4) +seed=$(TB_SEED) +case=$$cases "$$@" > $(TB_BUILD)/$(1)/$$run.log 2>&1; \
	   echo "exit $$?" >> $(TB_BUILD)/$(1)/$$run.log'
	@grep -v '^#' $(2) | awk 'NF {print $$1}' | while read run; do \
	  log=$(TB_BUILD)/$(1)/$$run.log; \
	  grep -h 'case .*: pass\|case .*: FAIL\|start-up: FAIL\|timeout after' $$log | sed "s|^ *[0-9]* |$$run: |"; \
	  grep -q '^exit 0$$' $$log || echo "$$run: run failed, see $$log"; \
	done
	@python3 tools/sim_summary.py $(2) $(TB_BUILD)/$(1) --known-misses tests/cases/top/known_misses.txt
endef

sim: sim-models $(TB_BUILD)/card/Vcard_tb
	$(call run_list,ci,tests/cases/top/ci.list,$(TB_LIMIT),$(abspath $(TB_BUILD))/card/Vcard_tb)

sim-long: $(TB_BUILD)/card/Vcard_tb
	$(call run_list,long,tests/cases/top/long.list,$(TB_LONG_LIMIT),$(abspath $(TB_BUILD))/card/Vcard_tb)
	grep -h '^rate:' $(TB_BUILD)/long/*.log

# ============================================================================
# Line coverage of the RTL
# ============================================================================
$(TB_BUILD)/coverage/Vcard_tb: $(TB_BUILD)/coverage/inputs.sha256
	$(VERILATOR_TB) --coverage-line --top-module card_tb -Mdir $(@D) -o Vcard_tb \
	  $(TB_RTL) $(TB_EXTRA) $(ECP5_MODELS) $(TB_SOURCES)

# Failing cases still count towards coverage, so the run result is ignored.
# The counts go to a folder of their own, because the build folder holds a
# .dat file of Verilator's that is no coverage file.
coverage-runs: $(TB_BUILD)/coverage/Vcard_tb
	$(call run_list,coverage-runs,tests/cases/top/ci.list,$(TB_LIMIT),$(abspath $(TB_BUILD))/coverage/Vcard_tb +coverage_run +verilator+coverage+file+$(abspath $(TB_BUILD))/coverage-data/$$run.dat)

coverage: $(TB_BUILD)/coverage/Vcard_tb
	rm -rf $(TB_BUILD)/coverage-data
	mkdir -p $(TB_BUILD)/coverage-data
	-$(MAKE) --no-print-directory coverage-runs
	verilator_coverage --write-info $(TB_BUILD)/coverage/merged.info $(TB_BUILD)/coverage-data/*.dat
	awk -F'[:,]' '/^SF:/ {keep = ($$2 ~ /(^|\/)rtl\//)} \
	     keep && /^DA:/ {lines++; if ($$3 > 0) hit++} \
	     END {pct = lines ? 100 * hit / lines : 0; \
	          printf "rtl line coverage %d of %d, %.1f%% (target 90%%)\n", hit, lines, pct; \
	          exit (pct < 90)}' $(TB_BUILD)/coverage/merged.info

# ============================================================================
# Smoke case on the synthesized netlist
# ============================================================================
$(TB_BUILD)/netlist/card_top.v: $(BUILD)/synth/card_top.json
	@mkdir -p $(@D)
	yosys -q -p "read_json $<; write_verilog -noattr $@"

# The cell library of yosys has no MULT18X18D model and declares DP16KD as an
# empty blackbox, so the project's own models of both are added. They are read
# ahead of the library, because Verilator keeps the first of two declarations
# of a module.
$(TB_BUILD)/netlist/Vcard_tb: $(TB_BUILD)/netlist/card_top.v $(ECP5_MODELS) $(ECP5_NETLIST_MODELS) $(TB_SOURCES) $(TB_INCLUDES)
	$(VERILATOR_TB) -DCARD_NO_PROBES -Wno-MODDUP -I/usr/local/share/yosys/ecp5 \
	  --top-module card_tb -Mdir $(@D) -o Vcard_tb \
	  $(ECP5_NETLIST_MODELS) $(ECP5_CELLS) $(YOSYS_CELLS) $(ECP5_MODELS) \
	  $(TB_BUILD)/netlist/card_top.v $(TB_SOURCES)

netlist-smoke: $(TB_BUILD)/netlist/Vcard_tb
	timeout $(TB_LIMIT) $< +seed=$(TB_SEED) +case=smoke | tee $(TB_BUILD)/netlist/smoke.log
	grep -q '^1 passed, 0 failed$$' $(TB_BUILD)/netlist/smoke.log

# ============================================================================
# Four-state run
# ============================================================================
# Icarus does not parse every construct of the RTL, so the run uses the RTL as
# elaborated by yosys (processes and multiplexers only, no technology mapping).
# The blackbox cells are read last, because ahead of the RTL they leave
# cdc_capture unknown to read_slang. SYNTHESIS stays undefined, so the block
# RAM of the age table is the simulation array, because the cell library of
# yosys declares its I/O cells twice and Icarus rejects it.
$(TB_BUILD)/four-state/card_top_rtl.v: $(TB_RTL) $(TB_EXTRA)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang --no-synthesis-define $(TB_RTL) $(TB_EXTRA) $(CELLS_BB_SIM) --top card_top" \
	  -p "proc; bwmuxmap; opt_clean; write_verilog -noattr $@"

$(TB_BUILD)/four-state/card_x_tb.vvp: $(TB_BUILD)/four-state/card_top_rtl.v $(ECP5_MODELS) tb/top/card_x_tb.sv
	iverilog -g2012 -o $@ -s card_x_tb $^

four-state: $(TB_BUILD)/four-state/card_x_tb.vvp
	timeout 1800 vvp -n $< | tee $(TB_BUILD)/four-state/run.log
	grep -q '^1 passed, 0 failed$$' $(TB_BUILD)/four-state/run.log
