# ==========================================================================
# model.mk
# Murphi model checks of the tag-fetch protocol
# ==========================================================================

# Keep the including Makefile's default goal
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_DIR     := models
MODEL_BUILD   := build/models
MODEL_NAMES   := tag_fetch check_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

# Each switch is set false in a copy of its model, which must then fail
MODEL_MUTANTS := tag_fetch:QUIET_WINDOW \
                 tag_fetch:CHECK_WAITS_FOR_CANCEL \
                 check_pipeline:CLEAR_ON_RELEASE

RUMUR_FLAGS   := --threads $(MODEL_THREADS) --pack-state off
MODEL_CFLAGS  := -O2 -mcx16

.PHONY: model model-mutants model-rumur

# ==========================================================================
# Tools
# ==========================================================================

model-rumur:
	@command -v rumur >/dev/null 2>&1 \
	  || apt-get install -y rumur \
	  || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed"; exit 1; }

# ==========================================================================
# Verifiers
# ==========================================================================

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-rumur
	@mkdir -p $(@D)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# ==========================================================================
# Runs
# ==========================================================================

# The verifier exits non-zero on a failed property, and timeout gives 124
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, over $(MODEL_SECONDS) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    grep -v "^\s*thread " $$log | tail -60; \
	    echo "model $$name: FAIL (exit $$status, $$log)"; exit 1; \
	  fi; \
	  states=$$(grep -E "[0-9]+ states," $$log | sed 's/^\s*//'); \
	  echo "model $$name: PASS in $$seconds s, $$states"; \
	done

model-mutants: | model-rumur
	@mkdir -p $(MODEL_BUILD)
	@for mutant in $(MODEL_MUTANTS); do \
	  name=$${mutant%%:*}; \
	  switch=$${mutant##*:}; \
	  base=$(MODEL_BUILD)/$$name-$$switch; \
	  sed "s/^\( *$$switch *: *\)true;/\1false;/" $(MODEL_DIR)/$$name.m > $$base.m; \
	  grep -q "^ *$$switch *: *false;" $$base.m \
	    || { echo "mutant $$switch: switch not found in $$name.m"; exit 1; }; \
	  rumur $(RUMUR_FLAGS) --quiet --output $$base.c $$base.m || exit 1; \
	  cc $(MODEL_CFLAGS) -o $$base.verifier $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $$base.verifier > $$base.log 2>&1; \
	  if grep -q "error(s) found" $$base.log; then \
	    reason=$$(grep -m1 -E "Assertion failed|Invariant|liveness|deadlock" $$base.log | sed 's/^\s*//'); \
	    echo "mutant $$switch: caught ($$reason)"; \
	  else \
	    echo "mutant $$switch: NOT CAUGHT ($$base.log)"; exit 1; \
	  fi; \
	done

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
