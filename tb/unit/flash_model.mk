# ============================================================================
# flash_model.mk : SPI flash model self-check
# ============================================================================
FLASH_MODEL_BUILD   := $(BUILD)/flash-model
FLASH_MODEL_TIMEOUT ?= 300

.PHONY: flash-model

flash-model:
	@rm -rf $(FLASH_MODEL_BUILD)
	@mkdir -p $(FLASH_MODEL_BUILD)
	@echo "spi_flash_model_tb: build"
	@verilator --binary --timing --quiet-stats -j 2 -Itb/unit -Wno-fatal -Wno-lint -Wno-style \
	  --top-module spi_flash_model_tb -Mdir $(FLASH_MODEL_BUILD) -o sim \
	  tb/models/spi_flash_model.sv tb/unit/spi_flash_model_tb.sv \
	  > $(FLASH_MODEL_BUILD)/build.log 2>&1 || \
	  { grep -E '%Error|error:' $(FLASH_MODEL_BUILD)/build.log | head -20; echo "spi_flash_model_tb: build failed"; exit 1; }
	@timeout $(FLASH_MODEL_TIMEOUT) $(FLASH_MODEL_BUILD)/sim > $(FLASH_MODEL_BUILD)/run.log 2>&1; \
	  status=$$?; \
	  grep -E '^FAIL' $(FLASH_MODEL_BUILD)/run.log | head -40; \
	  summary=$$(tail -n 1 $(FLASH_MODEL_BUILD)/run.log); \
	  echo "spi_flash_model_tb: $$summary"; \
	  if [ $$status -ne 0 ]; then echo "spi_flash_model_tb: exit status $$status"; exit 1; fi; \
	  echo "$$summary" | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' || { echo "spi_flash_model_tb: no clean summary"; exit 1; }

# ============================================================================
# Flash unit against the documents, model on the pins
# ============================================================================
FLASH_SPEC_BUILD   := $(BUILD)/flash-spec
FLASH_SPEC_SEED    ?= 1
FLASH_SPEC_ARGS    ?=
FLASH_SPEC_TIMEOUT ?= 900
FLASH_SPEC_RTL     ?= $(sort $(wildcard rtl/flash/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/flash/*.sv)))
FLASH_SPEC_COMMON  := rtl/common/rob_pkg.sv $(filter-out rtl/common/rob_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))

.PHONY: unit-spec-flash

unit-spec-flash:
	@rm -rf $(FLASH_SPEC_BUILD)
	@mkdir -p $(FLASH_SPEC_BUILD)
	@test -n "$(FLASH_SPEC_RTL)" || { echo "spec_flash_unit_tb: no sources in rtl/flash"; exit 1; }
	@echo "spec_flash_unit_tb: build"
	@verilator --binary --timing --quiet-stats -j 2 -Itb/unit -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-MULTITOP --top-module spec_flash_unit_tb -Mdir $(FLASH_SPEC_BUILD) -o sim \
	  $(FLASH_SPEC_COMMON) $(FLASH_SPEC_RTL) tb/models/spi_flash_model.sv tb/unit/spec_flash_unit_tb.sv \
	  > $(FLASH_SPEC_BUILD)/build.log 2>&1 || \
	  { grep -E '%Error|error:' $(FLASH_SPEC_BUILD)/build.log | head -20; echo "spec_flash_unit_tb: build failed"; exit 1; }
	@echo "spec_flash_unit_tb: run, seed $(FLASH_SPEC_SEED)"
	@timeout $(FLASH_SPEC_TIMEOUT) $(FLASH_SPEC_BUILD)/sim +seed=$(FLASH_SPEC_SEED) $(FLASH_SPEC_ARGS) \
	  > $(FLASH_SPEC_BUILD)/run.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL|\[)' $(FLASH_SPEC_BUILD)/run.log | head -120; \
	  summary=$$(tail -n 1 $(FLASH_SPEC_BUILD)/run.log); \
	  echo "spec_flash_unit_tb: $$summary"; \
	  if [ $$status -ne 0 ]; then echo "spec_flash_unit_tb: exit status $$status"; exit 1; fi; \
	  echo "$$summary" | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' || { echo "spec_flash_unit_tb: no clean summary"; exit 1; }
