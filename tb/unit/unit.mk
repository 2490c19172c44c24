# ============================================================================
# unit.mk : unit testbenches of every block and their planted faults
# ============================================================================
include tb/unit/datapath.mk
include tb/unit/directory.mk
include tb/unit/flash.mk
include tb/unit/flash_model.mk
include tb/unit/link_receiver.mk
include tb/unit/mac.mk
include tb/unit/spec_tests.mk
include tb/unit/spec_tests_b.mk

.PHONY: unit unit-planted reply-unit age-unit \
        check-directory check-input_handler check-request_engine check-async_fifo

reply-unit:
	python3 tests/cases/reply/run_units.py --clean-only

age-unit:
	python3 tests/cases/age/run_age.py --clean-only

# Each unit runs under its author's testbench and an independent one.
unit: library-test datapath-unit directory-unit link-unit mac-unit reply-unit age-unit flash-model flash-unit unit-spec-flash \
      unit-spec-a unit-spec-b

unit-planted: datapath-planted directory-planted mac-planted reply-planted age-planted link-planted \
              flash-planted \
              unit-spec-a-planted \
              unit-spec-b-planted

# ============================================================================
# Checks of the planted-fault table
# ============================================================================
check-directory: directory-unit unit-spec-a-directory
check-input_handler: datapath-unit unit-spec-a-input_handler
check-request_engine: reply-unit unit-spec-a-request_engine
check-async_fifo: fifo-test

reply-planted:
	python3 tests/cases/reply/run_units.py

age-planted:
	python3 tests/cases/age/run_age.py
