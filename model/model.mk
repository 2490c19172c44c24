# ============================================================================
# model.mk : Murphi models of the directory protocol and pipeline
# ============================================================================
MODEL_DIR   := $(BUILD)/dir/model
MODEL_LIMIT := 300
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck

.PHONY: model model-messages model-pipeline model-broken

model: model-messages model-pipeline model-broken

$(MODEL_DIR):
	mkdir -p $@

# ============================================================================
# Intended design, must finish without a violation
# ============================================================================
model-messages model-pipeline: model-%: model/directory_%.m | $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$*.c $<
	gcc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; \
	  status=$$?; tail -n 4 $(MODEL_DIR)/$*.log; \
	  test $$status -eq 0 && grep -q "No error found" $(MODEL_DIR)/$*.log

# ============================================================================
# Broken variants, each must report a violation
# ============================================================================
BROKEN_VARIANTS := messages:1 messages:2 messages:3 pipeline:1 pipeline:2 pipeline:3 pipeline:4

model-broken: | $(MODEL_DIR)
	@set -e; for v in $(BROKEN_VARIANTS); do \
	  name=$${v%%:*}; n=$${v##*:}; out=$(MODEL_DIR)/$$name-broken$$n; \
	  sed -E "s/^(  BROKEN +): 0;/\1: $$n;/" model/directory_$$name.m > $$out.m; \
	  grep -q "BROKEN.*: $$n;" $$out.m; \
	  rumur $(RUMUR_FLAGS) --output $$out.c $$out.m; \
	  gcc -O2 -mcx16 -o $$out $$out.c -lpthread; \
	  timeout $(MODEL_LIMIT) $$out > $$out.log 2>&1 || true; \
	  if grep -Eq "Assertion failed|invariant .* failed|liveness .* failed" $$out.log; then \
	    echo "$$name variant $$n: violation found as expected"; \
	    grep -E "Assertion failed|invariant .* failed|liveness .* failed" $$out.log | head -n 1; \
	  else \
	    echo "$$name variant $$n: no violation reported"; exit 1; \
	  fi; \
	done
