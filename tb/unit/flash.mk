# ============================================================================
# flash.mk : flash unit testbenches
# ============================================================================
FLASH_BUILD   := $(BUILD)/flash
FLASH_TIMEOUT ?= 300
FLASH_SIM     := verilator --binary --timing --timescale 1ns/1ps --quiet-stats -j 3 -Itb/unit \
                 -Wno-fatal -Wno-lint -Wno-style
FLASH_RTL     := rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
                 $(sort $(wildcard rtl/flash/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/flash/*.sv))) \
                 tb/models/spi_flash_model.sv

.PHONY: flash-unit

# Build and run one testbench. It passes only with exit status 0 and a last
# summary line of some passed and none failed.
define flash_run
	@mkdir -p $(FLASH_BUILD)/$(1)
	@echo "$(1): build"
	@$(FLASH_SIM) --top-module $(1) -Mdir $(FLASH_BUILD)/$(1) -o $(1) $(FLASH_RTL) $(2) \
	  > $(FLASH_BUILD)/$(1)/build.log 2>&1 || \
	  { grep -E '%Error|error:' $(FLASH_BUILD)/$(1)/build.log | head -20; echo "$(1): build failed"; exit 1; }
	@timeout $(FLASH_TIMEOUT) $(FLASH_BUILD)/$(1)/$(1) > $(FLASH_BUILD)/$(1)/run.log 2>&1; \
	  status=$$?; \
	  grep -E '^FAIL' $(FLASH_BUILD)/$(1)/run.log | head -40; \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(FLASH_BUILD)/$(1)/run.log | tail -1); \
	  echo "$(1): $${summary:-no summary line}"; \
	  if [ $$status -ne 0 ]; then echo "$(1): exit status $$status"; exit 1; fi; \
	  echo "$$summary" | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' || { echo "$(1): failed"; exit 1; }
endef

flash-unit:
	$(call flash_run,flash_unit_tb,tb/unit/flash_unit_tb.sv)

# ============================================================================
# Planted faults, each must make the author testbench fail
# ============================================================================
# 1 write enable replaced by a status read
# 2 MISO taken one register cycle before SCK rises
# 3 reload key not disarmed by a bus access outside the window
# 4 program and erase allowed above the update slot
# 5 record CRC taken over the CRC word too
# 6 CS high for three cycles between commands
# 7 program taken without a full written mask
# 8 writes allowed to a flash of another size
# 9 busy polls without a time-out
# 10 store programs stale settings, no copy at its command write
# 11 derived IP address ignores the slot
FLASH_FAULTS := \
  'flash_unit.sv|s/frame_opcode = OPCODE_WRITE_ENABLE;/frame_opcode = OPCODE_READ_STATUS;/' \
  "spi_engine.sv|s/phase == PHASE_BITS'(HALF)) begin/phase == PHASE_BITS'(HALF - 1)) begin/" \
  'flash_unit.sv|s/assign reload_armed = key_armed \&\& accesses_now == 2.d1;/assign reload_armed = key_armed;/' \
  'flash_unit.sv|s/flash_address <= UPDATE_LAST;/1;/' \
  'flash_unit.sv|s/received_count < 8.(RECORD_CRC_AT);/received_count <= 8'"'"'(RECORD_CRC_AT);/' \
  'spi_engine.sv|s/DESELECT_CYCLES = 4;/DESELECT_CYCLES = 3;/' \
  'flash_unit.sv|s/flash_address\[7:0\] == 0 \&\& \&buffer_written;/flash_address[7:0] == 0;/' \
  'flash_unit.sv|s/assign writable       = !busy \&\& capacity_ok;/assign writable       = !busy;/' \
  'flash_unit.sv|s/assign poll_timeout = state == S_POLL/assign poll_timeout = 1'"'"'b0 \&\& state == S_POLL/' \
  'flash_unit.sv|s/if (command_write \&\& command_allowed \&\& command_code == COMMAND_STORE)/if (1'"'"'b0)/' \
  'flash_unit.sv|s/assign derived_slot = parity_good ? {3.b000, slot} :/assign derived_slot = 1'"'"'b0 ? {3'"'"'b000, slot} :/'

.PHONY: flash-planted

flash-planted:
	@set -e; n=0; for fault in $(FLASH_FAULTS); do \
	  n=$$((n + 1)); out=$(FLASH_BUILD)/planted/fault$$n; rm -rf $$out; mkdir -p $$out/rtl; \
	  file=$${fault%%|*}; edit=$${fault#*|}; \
	  cp rtl/flash/*.sv $$out/rtl/; \
	  sed "$$edit" rtl/flash/$$file > $$out/rtl/$$file; \
	  if cmp -s rtl/flash/$$file $$out/rtl/$$file; then echo "fault $$n not planted"; exit 1; fi; \
	  sources=$$(echo $(FLASH_RTL) | sed "s|rtl/flash/|$$out/rtl/|g"); \
	  if ! $(FLASH_SIM) --top-module flash_unit_tb -Mdir $$out/obj -o flash_unit_tb $$sources \
	       tb/unit/flash_unit_tb.sv > $$out/build.log 2>&1; then echo "fault $$n does not build"; exit 1; fi; \
	  if timeout $(FLASH_TIMEOUT) $$out/obj/flash_unit_tb > $$out/run.log 2>&1; then \
	    echo "fault $$n not caught: $$(tail -1 $$out/run.log)"; exit 1; \
	  else \
	    echo "fault $$n caught: $$(grep -m1 -E 'FAIL|ERROR' $$out/run.log)"; \
	  fi; \
	  rm -rf $$out/obj; \
	done
