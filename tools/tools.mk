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
	@echo "tools-test: every bad input rejected"
