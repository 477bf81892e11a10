# ==========================================================================
# Makefile
# Builds, checks and signs off the tag checker
# ==========================================================================

SHELL    := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

LEVELS := stream_checker tag_checker

.PHONY: all check bench mutants early placed model signoff clean

all: check

# --------------------------------------------------------------------------
# Flow fragments
# --------------------------------------------------------------------------

include flow/stream_checker.mk
include flow/tag_checker.mk
-include models/model.mk

# --------------------------------------------------------------------------
# Checks run on every landing
# --------------------------------------------------------------------------

# lock, design.json, the bench on RTL, then mutants
bench:
	signoff run signoff/tag_checker.toml --only lock,design,bench --out build/signoff/bench-top
	signoff run signoff/stream_checker.toml --only lock,design --out build/signoff/bench-partition

mutants:
	signoff run signoff/tag_checker.toml --only mutants --out build/signoff/mutants

# constraints and taps of each level before routing
early: stream_checker-place tag_checker-synth
	signoff run signoff/stream_checker.toml --early $(STREAM_CHECKER_PLACED) --out build/signoff/early-stream_checker
	signoff run signoff/tag_checker.toml --early $(TAG_CHECKER_SYNTH) --out build/signoff/early-tag_checker

placed: stream_checker-check

check: bench mutants placed early

clean:
	rm -rf build/*
