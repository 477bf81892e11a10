# ==========================================================================
# Makefile
# Builds and checks the tag checker
# ==========================================================================

SHELL    := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

SIGNOFF_CORES := 8

.PHONY: all check bench mutants early placed clean

all: check

# --------------------------------------------------------------------------
# Flow fragments
# --------------------------------------------------------------------------

include flow/stream_checker.mk
include flow/tag_checker.mk
include models/model.mk

# --------------------------------------------------------------------------
# Checks run on every landing
# --------------------------------------------------------------------------

# lock, design description and the bench on the RTL
bench:
	signoff run signoff/tag_checker.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench-tag_checker
	signoff run signoff/stream_checker.toml --only lock,design -j $(SIGNOFF_CORES) --out build/signoff/bench-stream_checker

mutants:
	signoff run signoff/tag_checker.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

# constraints and taps of each level before routing
early: stream_checker-place tag_checker-synth
	signoff run signoff/stream_checker.toml --early $(STREAM_CHECKER_PLACED) -j $(SIGNOFF_CORES) --out build/signoff/early-stream_checker
	signoff run signoff/tag_checker.toml --early $(TAG_CHECKER_SYNTH) -j $(SIGNOFF_CORES) --out build/signoff/early-tag_checker

# floorplan and scan targets of the placed partition
placed: stream_checker-check

check: bench mutants placed early

clean:
	rm -rf build/*
