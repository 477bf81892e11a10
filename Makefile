# ==========================================================================
# Makefile
# Builds and checks the tag checker
# ==========================================================================

SHELL    := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

SIGNOFF_CORES := 8

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a full run
SIGNOFF_FLAGS ?=

.PHONY: all check bench mutants coverage early early-top placed signoff signoff-summary signoff-summary-fault handoff clean

all: check

# --------------------------------------------------------------------------
# Flow fragments
# --------------------------------------------------------------------------

include flow/stream_checker.mk
include flow/tag_checker.mk
include models/model.mk
include checks/scan_shift.mk
include checks/reset_sim.mk
include checks/timing.mk
include checks/layout.mk
include checks/bumps.mk

# --------------------------------------------------------------------------
# Checks run on every landing
# --------------------------------------------------------------------------

# lock, design description and the bench on the RTL
bench:
	signoff run signoff/tag_checker.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench-tag_checker
	signoff run signoff/stream_checker.toml --only lock,design -j $(SIGNOFF_CORES) --out build/signoff/bench-stream_checker

mutants:
	signoff run signoff/tag_checker.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

coverage:
	signoff run signoff/tag_checker.toml --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage

# constraints and taps of each level before routing
# The top is synthesized on the views of the routed partition, so its early
# check needs the partition's whole flow and stays out of CI.
early: stream_checker-place
	signoff run signoff/stream_checker.toml --early $(STREAM_CHECKER_PLACED) -j $(SIGNOFF_CORES) --out build/signoff/early-stream_checker

early-top: tag_checker-synth
	signoff run signoff/tag_checker.toml --early $(TAG_CHECKER_SYNTH) -j $(SIGNOFF_CORES) --out build/signoff/early-tag_checker

# floorplan and scan targets of the placed partition
placed: stream_checker-check

check: bench mutants coverage placed early reset-sim reset-sim-fault signoff-summary-fault

# --------------------------------------------------------------------------
# Whole sign-off of both levels
# --------------------------------------------------------------------------

# Both levels are built to GDS and signed off, the partition first, since
# the top reads its power, views and verdict. The own checks on the layouts
# run beside the two sign-off runs (make -j2 signoff), and the IR sum after
# them, since it reads both runs' reports. The summary then holds every miss
# against signoff/pending. A failed step does not stop the rest, so that
# every figure is measured.
SIGNOFF_OWN_CHECKS := scan-shift-partition scan-shift-top reset-sim reset-sim-gates flat-timing clock-tree \
                      rule-report layout-figures ir-sum bumps
SIGNOFF_LAYOUT_CHECKS := $(subst bumps,bumps-check,$(filter-out ir-sum,$(SIGNOFF_OWN_CHECKS)))

.PHONY: signoff-stream_checker signoff-tag_checker signoff-layout-checks signoff-ir-sum

signoff: signoff-stream_checker signoff-tag_checker signoff-layout-checks signoff-ir-sum
	$(MAKE) signoff-summary

signoff-stream_checker: handoff
	-signoff run signoff/stream_checker.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/stream_checker

signoff-tag_checker: signoff-stream_checker tag_checker-route tag_checker-congestion-map
	-signoff run signoff/tag_checker.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/tag_checker

# The checks run one after another in a sub-make of their own (-j1): under
# make -j2 signoff a sub-make that shared the job slots took both, and the
# top's sign-off run waited for them (commit 99ea461).
signoff-layout-checks: handoff tag_checker-route
	-$(MAKE) -j1 -k $(SIGNOFF_LAYOUT_CHECKS)

signoff-ir-sum: signoff-stream_checker signoff-tag_checker
	-$(MAKE) ir-sum

signoff-summary:
	python3 checks/signoff_summary.py --pending signoff/pending \
	    --signoff stream_checker=build/signoff/stream_checker/report.json \
	              tag_checker=build/signoff/tag_checker/report.json \
	    --check $(foreach name,$(SIGNOFF_OWN_CHECKS),$(name)=build/checks/$(name)/result.txt)

# --------------------------------------------------------------------------
# Hand-off views of the partition
# --------------------------------------------------------------------------

HANDOFF := build/handoff/stream_checker
HANDOFF_FILES := $(STREAM_CHECKER_RESULTS)/6_final.gds $(STREAM_CHECKER_RESULTS)/6_final.v \
                 $(STREAM_CHECKER_RESULTS)/6_final.spef $(STREAM_CHECKER_RESULTS)/6_final.sdc \
                 $(STREAM_CHECKER_VIEWS)/stream_checker.lef $(STREAM_CHECKER_VIEWS)/stream_checker_slow.lib \
                 $(STREAM_CHECKER_VIEWS)/stream_checker_typical.lib $(STREAM_CHECKER_VIEWS)/stream_checker_fast.lib \
                 flow/stream_checker/pin_order.txt

handoff: stream_checker-views
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for file in $(HANDOFF_FILES); do test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	cp $(HANDOFF_FILES) $(HANDOFF)/
	cd $(HANDOFF) && for name in gds v spef sdc; do mv 6_final.$$name stream_checker.$$name; done
	cd $(HANDOFF) && sha256sum * > SHA256SUMS

# The summary must fail on a missing report and on an unlisted miss.
signoff-summary-fault:
	bash tests/cases/summary_faults.sh

clean:
	rm -rf build/*
