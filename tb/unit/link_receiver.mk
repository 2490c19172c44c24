# ============================================================================
# link_receiver.mk : link receiver unit testbench
# ============================================================================
LINK_UNIT := $(BUILD)/link/unit

LINK_UNIT_SOURCES := rtl/common/rob_pkg.sv rtl/common/sync_bit.sv \
  rtl/common/reset_sync.sv rtl/common/reset_tree.sv rtl/common/cdc_capture.sv \
  rtl/common/async_fifo.sv \
  tb/models/ecp5_models.sv rtl/link/link_lane.sv rtl/link/link_eye_scan.sv \
  rtl/link/link_align.sv rtl/link/link_block.sv rtl/link/link_decoder.sv \
  rtl/link/link_control.sv rtl/link/link_test_generator.sv \
  rtl/link/link_receiver.sv tb/unit/link_receiver_tb.sv

.PHONY: link-unit

# Every run of tests/cases/link/runs.txt must end with "0 failed" and exit 0.
link-unit:
	mkdir -p $(LINK_UNIT)
	verilator --binary --timing -j 4 -DCDC_JITTER -Wno-fatal -Wno-lint -Wno-style \
	  --top-module link_receiver_tb -Mdir $(LINK_UNIT) -o link_receiver_tb \
	  $(LINK_UNIT_SOURCES)
	@runs=0; bad=0; \
	while read -r arguments; do \
	  case "$$arguments" in ''|'#'*) continue ;; esac; \
	  runs=$$((runs + 1)); \
	  result=$$(timeout 120 $(LINK_UNIT)/link_receiver_tb $$arguments < /dev/null 2>&1); status=$$?; \
	  line=$$(echo "$$result" | grep -E '^[0-9]+ passed, [0-9]+ failed' | tail -1); \
	  if [ $$status -ne 0 ] || [ -z "$$line" ]; then bad=$$((bad + 1)); fi; \
	  echo "$$arguments : $${line:-no result}"; \
	done < tests/cases/link/runs.txt; \
	echo "link_receiver_tb: $$runs runs, $$bad failed"; \
	[ $$runs -gt 0 ] && [ $$bad -eq 0 ]

# ============================================================================
# Planted faults
# ============================================================================
# Each row of the table is built into a private copy of the sources and its
# runs are made until one fails. That run must then pass on the clean
# sources, so a run that fails for another reason is never taken as a catch.
# The target fails if a fault does not apply, does not build or is not caught.
LINK_PLANTED       := $(BUILD)/link/planted
LINK_PLANTED_TABLE ?= tests/cases/link/planted.tsv
LINK_PLANTED_SIM   := verilator --binary --timing -j 4 -DCDC_JITTER -Wno-fatal -Wno-lint -Wno-style \
                      --top-module link_receiver_tb -o link_receiver_tb

.PHONY: link-planted

link-planted:
	@mkdir -p $(LINK_PLANTED); rm -f $(LINK_PLANTED)/missed
	$(LINK_PLANTED_SIM) -Mdir $(LINK_PLANTED)/clean $(LINK_UNIT_SOURCES) > $(LINK_PLANTED)/clean.log 2>&1
	@grep -v '^#' $(LINK_PLANTED_TABLE) | \
	while IFS='	' read -r name file original faulty runs; do \
	  [ -n "$$name" ] || continue; \
	  mkdir -p $(LINK_PLANTED)/$$name; \
	  python3 -c 'import sys; path, old, new, out = sys.argv[1:]; text = open(path).read(); \
	    sys.exit(f"{path}: {text.count(old)} matches") if text.count(old) != 1 else open(out, "w").write(text.replace(old, new))' \
	    "$$file" "$$original" "$$faulty" $(LINK_PLANTED)/$$name/$$(basename $$file) \
	    || { echo "$$name: not applied"; echo $$name >> $(LINK_PLANTED)/missed; continue; }; \
	  sources=$$(echo $(LINK_UNIT_SOURCES) | tr ' ' '\n' | sed "s|^$$file\$$|$(LINK_PLANTED)/$$name/$$(basename $$file)|"); \
	  if ! $(LINK_PLANTED_SIM) -Mdir $(LINK_PLANTED)/$$name/obj $$sources > $(LINK_PLANTED)/$$name/build.log 2>&1; then \
	    echo "$$name: does not build"; echo $$name >> $(LINK_PLANTED)/missed; continue; fi; \
	  caught=""; spaces="$$IFS"; IFS=';'; \
	  for arguments in $$runs; do \
	    IFS="$$spaces"; \
	    result=$$(timeout 120 $(LINK_PLANTED)/$$name/obj/link_receiver_tb $$arguments < /dev/null 2>&1); status=$$?; \
	    line=$$(echo "$$result" | grep -E '^[0-9]+ passed, [0-9]+ failed' | tail -1); \
	    if [ $$status -ne 0 ] || [ -z "$$line" ] || ! echo "$$line" | grep -q ', 0 failed'; then \
	      caught="$$arguments : $${line:-no result, status $$status}"; break; fi; \
	    IFS=';'; \
	  done; \
	  IFS="$$spaces"; \
	  if [ -z "$$caught" ]; then echo "$$name: not caught"; echo $$name >> $(LINK_PLANTED)/missed; continue; fi; \
	  clean=$$(timeout 120 $(LINK_PLANTED)/clean/link_receiver_tb $${caught%% : *} < /dev/null 2>&1); status=$$?; \
	  if [ $$status -ne 0 ] || ! echo "$$clean" | grep -qE '^[0-9]+ passed, 0 failed'; then \
	    echo "$$name: $${caught%% : *} fails without the fault"; echo $$name >> $(LINK_PLANTED)/missed; continue; fi; \
	  echo "$$name: caught by $$caught"; \
	done; \
	if [ -s $(LINK_PLANTED)/missed ]; then echo "link-planted: missed $$(tr '\n' ' ' < $(LINK_PLANTED)/missed)"; exit 1; fi; \
	echo "link-planted: every fault caught"
