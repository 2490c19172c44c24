# ============================================================================
# checks.mk : hold check and structural crossing check
# ============================================================================
CHECKS_DIR     := $(BUILD)/checks
HOLD_CASES     := tests/cases/hold
CROSSING_CASES := tests/cases/crossing
CROSSING_TABLE := flow/crossings.tsv

.PHONY: hold-report-test crossing-check-test crossing-check hold-report

# A check that must reject its input has to exit with status 1 and name the
# reason, so a crash or a usage error is never taken for a rejection.
define reject
	@$(1) > $(2) 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q -- "$(3)" $(2); then \
	  echo "not rejected as expected ($(3)), exit status $$status:"; cat $(2); exit 1; \
	fi; echo "rejected: $$(grep -m1 -- "$(3)" $(2))"
endef

# ============================================================================
# Hold
# ============================================================================
# The committed logs are read as they are. The planted design is placed and
# routed again, so its SDF is timed with the tools of this machine.
hold-report-test:
	@mkdir -p $(CHECKS_DIR)/hold
	python3 tools/hold_report.py $(HOLD_CASES)/card_seed1.log $(HOLD_CASES)/clean.log
	$(call reject,python3 tools/hold_report.py $(HOLD_CASES)/late_launch.log,$(CHECKS_DIR)/hold/late_launch.out,1 .*FAIL)
	sed '/Routing complete/,$$d' $(HOLD_CASES)/late_launch.log > $(CHECKS_DIR)/hold/unrouted.log
	$(call reject,python3 tools/hold_report.py $(CHECKS_DIR)/hold/unrouted.log,$(CHECKS_DIR)/hold/unrouted.out,routing did not complete)
	sed '/Critical path report/,$$d' $(HOLD_CASES)/card_seed1.log > $(CHECKS_DIR)/hold/no_paths.log
	$(call reject,python3 tools/hold_report.py $(CHECKS_DIR)/hold/no_paths.log,$(CHECKS_DIR)/hold/no_paths.out,no post-route timing section)
	sed '/ns logic, .* ns routing/d; /Info:  *hold /d' $(HOLD_CASES)/late_launch.log > $(CHECKS_DIR)/hold/cut_path.log
	$(call reject,python3 tools/hold_report.py $(CHECKS_DIR)/hold/cut_path.log,$(CHECKS_DIR)/hold/cut_path.out,does not match)
	$(call reject,python3 tools/hold_report.py $(CHECKS_DIR)/hold/absent.log,$(CHECKS_DIR)/hold/absent.out,cannot read log)
	sh $(HOLD_CASES)/make_logs.sh $(CHECKS_DIR)/hold/plant
	python3 tools/hold_report.py $(CHECKS_DIR)/hold/plant/clean.log --sdf $(CHECKS_DIR)/hold/plant/clean.sdf
	$(call reject,python3 tools/hold_report.py $(CHECKS_DIR)/hold/plant/late_capture.log --sdf $(CHECKS_DIR)/hold/plant/late_capture.sdf,$(CHECKS_DIR)/hold/late_capture.out,[1-9][0-9]* negative)
	$(call reject,python3 tools/hold_report.py $(CHECKS_DIR)/hold/plant/late_launch.log,$(CHECKS_DIR)/hold/plant_launch.out,1 .*FAIL)
	@echo "hold-report-test: every bad input rejected"

# Hold of every seed of the last place and route run. The SDF is written from
# the routed netlist, which nextpnr reads back without placing or routing.
$(BUILD)/pnr/seed%.sdf: $(BUILD)/pnr/seed%.routed.json
	nextpnr-ecp5 $(DEVICE) -q --json $< --no-pack --no-place --no-route --sdf $@.tmp \
	  -l $(BUILD)/pnr/seed$*.sdf.log
	mv $@.tmp $@

hold-report: $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s).sdf)
	python3 tools/hold_report.py $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s).log) --sdf $^

# ============================================================================
# Crossings
# ============================================================================
CROSSING_RTL := rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/cdc_capture.sv \
                rtl/common/async_fifo.sv rtl/common/gray_count_sync.sv $(CROSSING_CASES)/two_clocks.sv
CROSSING_PLANTS := logic direct gated_clock

$(CHECKS_DIR)/crossing/%.json: $(CROSSING_RTL)
	@mkdir -p $(@D)
	yosys -q -p "read_slang $(CROSSING_RTL) --top two_clocks $(if $(filter good,$*),,-D PLANT_$(shell echo $* | tr a-z A-Z))" \
	  -p "synth_ecp5 -nowidelut -top two_clocks -json $@.tmp"
	mv $@.tmp $@

crossing-check-test: $(foreach v,good $(CROSSING_PLANTS),$(CHECKS_DIR)/crossing/$(v).json)
	python3 tools/crossing_check.py $(CHECKS_DIR)/crossing/good.json --table $(CROSSING_CASES)/two_clocks.tsv
	$(call reject,python3 tools/crossing_check.py $(CHECKS_DIR)/crossing/logic.json --table $(CROSSING_CASES)/two_clocks.tsv,$(CHECKS_DIR)/crossing/logic.out,UNSAFE: level_sync.stages\[0\])
	$(call reject,python3 tools/crossing_check.py $(CHECKS_DIR)/crossing/direct.json --table $(CROSSING_CASES)/two_clocks.tsv,$(CHECKS_DIR)/crossing/direct.out,UNSAFE: flag.DI)
	$(call reject,python3 tools/crossing_check.py $(CHECKS_DIR)/crossing/gated_clock.json --table $(CROSSING_CASES)/two_clocks.tsv,$(CHECKS_DIR)/crossing/gated_clock.out,clocks must come from)
	grep -v '^Push count' $(CROSSING_CASES)/two_clocks.tsv > $(CHECKS_DIR)/crossing/missing_row.tsv
	$(call reject,python3 tools/crossing_check.py $(CHECKS_DIR)/crossing/good.json --table $(CHECKS_DIR)/crossing/missing_row.tsv,$(CHECKS_DIR)/crossing/missing_row.out,NO ROW: gray clk_a -> clk_b at pushes)
	{ cat $(CROSSING_CASES)/two_clocks.tsv; printf 'Spare\tclk_b\tclk_a\tsync\tspare_sync\n'; } > $(CHECKS_DIR)/crossing/extra_row.tsv
	$(call reject,python3 tools/crossing_check.py $(CHECKS_DIR)/crossing/good.json --table $(CHECKS_DIR)/crossing/extra_row.tsv,$(CHECKS_DIR)/crossing/extra_row.out,UNUSED ROW: line [0-9]*. Spare)
	$(call reject,python3 tools/crossing_check.py $(CHECKS_DIR)/crossing/absent.json --table $(CROSSING_CASES)/two_clocks.tsv,$(CHECKS_DIR)/crossing/absent.out,cannot read netlist)
	@echo "crossing-check-test: every bad input rejected"

crossing-check: $(BUILD)/synth/card_top.json
	python3 tools/crossing_check.py $< --table $(CROSSING_TABLE)
