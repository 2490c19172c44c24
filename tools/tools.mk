# ============================================================================
# tools.mk : checks of the project's own scripts on good and bad inputs
# ============================================================================
.PHONY: tools-test

tools-test: hold-report-test crossing-check-test
	python3 tools/train_pattern.py --check 0x567ACE
	! python3 tools/train_pattern.py --check 0xAAAAAA
	! python3 tools/crossing_report.py tests/cases/crossing/too_slow.log
	! python3 tools/crossing_report.py tests/cases/crossing/no_section.log
	python3 tools/sim_summary.py tests/cases/sim_summary/list.txt tests/cases/sim_summary \
	  --known-misses tests/cases/sim_summary/misses.txt
	! python3 tools/sim_summary.py tests/cases/sim_summary/list.txt tests/cases/sim_summary
	! python3 tools/sim_summary.py tests/cases/sim_summary/list.txt tests/cases/sim_summary \
	  --known-misses tests/cases/sim_summary/run_misses.txt
	@mkdir -p $(BUILD)/tools
	python3 tools/mutate.py find
	python3 tools/mutate.py find --table tests/cases/mutate/moved.tsv --root tests/cases/mutate \
	  > $(BUILD)/tools/mutate_moved.out
	grep -q '^M001 *moved .* is now line 19$$' $(BUILD)/tools/mutate_moved.out
	grep -q '^M002 *moved .* is now line 34$$' $(BUILD)/tools/mutate_moved.out
	grep -q '^M004 *in place .*:28$$' $(BUILD)/tools/mutate_moved.out
	! grep -q '^M003' $(BUILD)/tools/mutate_moved.out
	$(call reject,python3 tools/mutate.py find --table tests/cases/mutate/gone.tsv --root tests/cases/mutate,$(BUILD)/tools/mutate_gone.out,M001 *gone)
	@echo "tools-test: every bad input rejected"
