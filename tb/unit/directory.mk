# ============================================================================
# directory.mk : directory unit testbench and its planted faults
# ============================================================================
DIRECTORY_BUILD := $(BUILD)/dir/unit
DIRECTORY_SIM   := verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style \
                   --top-module directory_tb
DIRECTORY_RTL   := rtl/common/rob_pkg.sv rtl/common/sync_fifo.sv

.PHONY: directory-unit directory-planted

directory-unit:
	mkdir -p $(DIRECTORY_BUILD)
	$(DIRECTORY_SIM) -Mdir $(DIRECTORY_BUILD)/good $(DIRECTORY_RTL) rtl/dir/directory.sv tb/unit/directory_tb.sv
	$(DIRECTORY_BUILD)/good/Vdirectory_tb +cases=tests/cases/directory

# ============================================================================
# Planted faults, each must make the testbench fail
# ============================================================================
# 1 no forwarding from the third operation ahead
# 2 tag match not forwarded from the third operation ahead
# 3 deferred pages freed without waiting for the stamps
# 4 a waiting insert retried only when a collision slot is freed
# 5 issue in the cycle in which a search hands over to the write stage
# 6 held-slot event raised for orphans instead of held inserts
# 7 bank 0 tag pairs compared with the key one stage late
# 8 early write-stage compare ignores an insert into a free entry
# 9 third operation behind a search not issued again
# 10 no key compare with the operation one ahead
DIRECTORY_FAULTS := \
  's/else if (s2_forward\[3\]) base = h2_entry;/else if (1'"'"'b0) base = h2_entry;/' \
  's/else if (s2_forward\[3\]) tag_hit = h2_entry.valid/else if (1'"'"'b0) tag_hit = h2_entry.valid/' \
  's/head_released\[p\] <= !done_age\[STAMP_BITS-1\];/head_released[p] <= 1'"'"'b1;/' \
  's/slot_freed || slot_ready_rise || defer_push/slot_freed || slot_ready_rise/' \
  's/assign issue_allowed_next   = !sweep_next \&\& !scan_busy_next;/assign issue_allowed_next   = !sweep_next \&\& (!scan_busy_next || scan_done_now);/' \
  's/held_slot   <= slot_take \&\& !scan_finish \&\& s2_kind == OP_INSERT;/held_slot   <= slot_take \&\& !scan_finish \&\& s2_kind == OP_ORPHAN;/' \
  's/tag_pairs_bank0\[i\] <= bank0_read.tag\[2\*i +: 2\] == s1_op/tag_pairs_bank0[i] <= bank0_read.tag[2*i +: 2] == s2_op/' \
  's/scan_entry.tag : modified.tag) == s1_op/scan_entry.tag : base.tag) == s1_op/' \
  's/replay_pending <= {issue_valid, s0_live, s1_live};/replay_pending <= {1'"'"'b0, s0_live, s1_live};/' \
  's/assign candidate_forward\[c\]\[1\] = has_key(s0_kind) \&\&/assign candidate_forward[c][1] = 1'"'"'b0 \&\&/'

directory-planted:
	@set -e; n=0; for fault in $(DIRECTORY_FAULTS); do \
	  n=$$((n + 1)); out=$(DIRECTORY_BUILD)/fault$$n; mkdir -p $$out; \
	  sed "$$fault" rtl/dir/directory.sv > $$out/directory.sv; \
	  if cmp -s rtl/dir/directory.sv $$out/directory.sv; then echo "fault $$n not planted"; exit 1; fi; \
	  $(DIRECTORY_SIM) -Mdir $$out/obj $(DIRECTORY_RTL) $$out/directory.sv tb/unit/directory_tb.sv > $$out/build.log 2>&1; \
	  if $$out/obj/Vdirectory_tb +cases=tests/cases/directory > $$out/run.log 2>&1; then \
	    echo "fault $$n not caught"; exit 1; \
	  else \
	    echo "fault $$n caught: $$(grep -m1 ERROR $$out/run.log)"; \
	  fi; \
	done
