# ==========================================================================
# stream_checker.mk
# Partition flow targets from synthesis to views
# ==========================================================================

STREAM_CHECKER_CONFIG  := $(CURDIR)/flow/stream_checker/config.mk
STREAM_CHECKER_WORK    := $(CURDIR)/build/stream_checker
STREAM_CHECKER_RESULTS := $(STREAM_CHECKER_WORK)/results/asap7/stream_checker/base
STREAM_CHECKER_PLACED  := build/stream_checker/placed.odb
STREAM_CHECKER_VIEWS   := $(STREAM_CHECKER_WORK)/views

# The platform sets DONT_USE_CELLS with '=', so DFFHQx4 (no scan twin) is
# added on the command line. The flow runs in a clean environment, so that
# settings exported by other levels cannot reach it, and on 8 threads, so
# that runs repeat exactly.
STREAM_CHECKER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
STREAM_CHECKER_ORFS = env -i PATH="$(PATH)" HOME="$(HOME)" FLOW_HOME="$(FLOW_HOME)" PDK_ROOT="$(PDK_ROOT)" \
    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(STREAM_CHECKER_CONFIG) WORK_HOME=$(STREAM_CHECKER_WORK) NUM_CORES=8 \
    DONT_USE_CELLS="$(STREAM_CHECKER_DONT_USE)"

# --------------------------------------------------------------------------
# Input hashes
# --------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, whatever their
# dates. Each stamp holds the hash that its stage was built from.
STREAM_CHECKER_TOP_ONLY := tag_checker tag_request_arbiter tag_response_router descriptor_distributor \
                           completion_merger register_file fault_log sync_bit reset_sync
STREAM_CHECKER_RTL := $(filter-out $(STREAM_CHECKER_TOP_ONLY:%=rtl/%.v),$(sort $(wildcard rtl/*.v)))

stream_checker_hash = $(firstword $(shell cat $(1) /dev/null | sha256sum))

STREAM_CHECKER_SYNTH_HASH := $(call stream_checker_hash,$(STREAM_CHECKER_RTL) \
    constraints/stream_checker.sdc flow/stream_checker/config.mk flow/stream_checker.mk)
STREAM_CHECKER_PLACE_HASH := $(firstword $(shell echo $(STREAM_CHECKER_SYNTH_HASH) \
    $(call stream_checker_hash,$(sort $(wildcard flow/stream_checker/*.tcl flow/common/*.tcl)) \
    flow/stream_checker/pin_order.txt) | sha256sum))

# True when the stamp $(1) holds the hash $(2)
stream_checker_current = [ "$$(cat $(STREAM_CHECKER_WORK)/$(1).stamp 2>/dev/null)" = "$(2)" ]

.PHONY: stream_checker-synth stream_checker-place stream_checker-check stream_checker-views

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

stream_checker-synth:
	@mkdir -p $(STREAM_CHECKER_WORK)
	@if $(call stream_checker_current,synth,$(STREAM_CHECKER_SYNTH_HASH)); then \
	    echo "stream_checker: synthesis is current"; \
	else \
	    rm -f $(STREAM_CHECKER_WORK)/synth.stamp $(STREAM_CHECKER_RESULTS)/clock_period.txt && \
	    $(STREAM_CHECKER_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	    cp $(STREAM_CHECKER_RESULTS)/1_2_yosys.v $(STREAM_CHECKER_WORK)/synth.v && \
	    echo $(STREAM_CHECKER_SYNTH_HASH) > $(STREAM_CHECKER_WORK)/synth.stamp; \
	fi

# --------------------------------------------------------------------------
# Floorplan and placement
# --------------------------------------------------------------------------

stream_checker-place: stream_checker-synth
	@if $(call stream_checker_current,place,$(STREAM_CHECKER_PLACE_HASH)); then \
	    echo "stream_checker: placement is current"; \
	else \
	    rm -f $(STREAM_CHECKER_WORK)/place.stamp && \
	    $(STREAM_CHECKER_ORFS) do-floorplan && \
	    $(STREAM_CHECKER_ORFS) do-place && \
	    cp $(STREAM_CHECKER_RESULTS)/3_place.odb $(STREAM_CHECKER_PLACED) && \
	    cp $(STREAM_CHECKER_RESULTS)/3_place.sdc $(STREAM_CHECKER_WORK)/placed.sdc && \
	    $(STREAM_CHECKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_report.tcl \
	        RUN_LOG_NAME_STEM=placed_report PLACED_DB=$(CURDIR)/$(STREAM_CHECKER_PLACED) \
	        PLACED_REPORT_DIR=$(STREAM_CHECKER_WORK)/reports/placed && \
	    echo $(STREAM_CHECKER_PLACE_HASH) > $(STREAM_CHECKER_WORK)/place.stamp; \
	fi

# --------------------------------------------------------------------------
# Floorplan and scan targets
# --------------------------------------------------------------------------

# Runs in the flow's environment, so that the flow's own settings are held
# to the targets too.
stream_checker-check: stream_checker-place
	$(STREAM_CHECKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
	    CHECK_DB=$(CURDIR)/$(STREAM_CHECKER_PLACED) CHECK_TARGETS=$(CURDIR)/flow/stream_checker/targets.tcl

# --------------------------------------------------------------------------
# Views for the top level
# --------------------------------------------------------------------------

# Each Liberty view is written in a session with one corner loaded, from an
# SDC without set_driving_cell. With both corners loaded the fast view takes
# the slow clock-to-output, and the driving cell would count into every arc.
stream_checker-views: stream_checker-place
	@mkdir -p $(STREAM_CHECKER_VIEWS)
	grep -v set_driving_cell constraints/stream_checker.sdc > $(STREAM_CHECKER_VIEWS)/stream_checker_views.sdc
	$(STREAM_CHECKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_slow \
	    CORNERS=slow VIEW_DB=$(CURDIR)/$(STREAM_CHECKER_PLACED) VIEW_DIR=$(STREAM_CHECKER_VIEWS) \
	    VIEW_SDC=$(STREAM_CHECKER_VIEWS)/stream_checker_views.sdc
	$(STREAM_CHECKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_fast \
	    CORNERS=fast VIEW_DB=$(CURDIR)/$(STREAM_CHECKER_PLACED) VIEW_DIR=$(STREAM_CHECKER_VIEWS) \
	    VIEW_SDC=$(STREAM_CHECKER_VIEWS)/stream_checker_views.sdc
	$(STREAM_CHECKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_typical \
	    CORNERS=typical VIEW_DB=$(CURDIR)/$(STREAM_CHECKER_PLACED) VIEW_DIR=$(STREAM_CHECKER_VIEWS) \
	    VIEW_SDC=$(STREAM_CHECKER_VIEWS)/stream_checker_views.sdc
