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

# The clock tree and later stages add their settings to the same config.
# They run alone, before anything else can start, so the detailed router
# takes 14 threads; the count is part of the stage's hash.
STREAM_CHECKER_ROUTE_CORES := 14
STREAM_CHECKER_ROUTE_ORFS = $(STREAM_CHECKER_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/stream_checker/route.mk \
    NUM_CORES=$(STREAM_CHECKER_ROUTE_CORES)

# --------------------------------------------------------------------------
# Input hashes
# --------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, whatever their
# dates. Each stamp holds the hash that its stage was built from.
STREAM_CHECKER_TOP_ONLY := tag_checker tag_request_arbiter tag_response_router descriptor_distributor \
                           completion_merger register_file fault_log sync_bit reset_sync
STREAM_CHECKER_RTL := $(filter-out $(STREAM_CHECKER_TOP_ONLY:%=rtl/%.v),$(sort $(wildcard rtl/*.v)))

stream_checker_hash = $(firstword $(shell cat $(1) /dev/null | sha256sum))

STREAM_CHECKER_PLACE_SCRIPTS := $(addprefix flow/stream_checker/,outline.tcl floorplan.tcl post_floorplan.tcl \
                                    pdn.tcl supply_pins.tcl pin_order.txt slot_blockage.tcl slot_blockage_remove.tcl) \
                                $(addprefix flow/common/,padding.tcl pin_order.tcl place_repair.tcl placed_report.tcl \
                                    reserve_tracks.tcl scan_enable_tree.tcl scan_replace.tcl scan_twin.tcl tracks.tcl)
STREAM_CHECKER_ROUTE_SCRIPTS := flow/stream_checker/route.mk \
                                $(addprefix flow/common/,pre_cts.tcl post_cts.tcl scan_stitch.tcl macro_clock_detach.tcl \
                                    macro_clock_attach.tcl port_buffers.tcl clock_ndr.tcl fastroute.tcl pre_grt.tcl \
                                    grt_hold.tcl pre_drt.tcl)
STREAM_CHECKER_FINAL_SCRIPTS := flow/common/eco.tcl flow/common/eco_swaps.py flow/common/port_net_names.py \
                                flow/common/register_names.py flow/stream_checker/register_names.txt
STREAM_CHECKER_VIEW_SCRIPTS  := flow/common/write_views.tcl

# Each stage's hash covers the previous stage's and its own inputs.
STREAM_CHECKER_SYNTH_HASH := $(firstword $(shell echo "$(STREAM_CHECKER_DONT_USE)" \
    $(call stream_checker_hash,$(STREAM_CHECKER_RTL) constraints/stream_checker.sdc flow/stream_checker/config.mk) \
    | sha256sum))
STREAM_CHECKER_PLACE_HASH := $(firstword $(shell echo $(STREAM_CHECKER_SYNTH_HASH) \
    $(call stream_checker_hash,$(STREAM_CHECKER_PLACE_SCRIPTS)) | sha256sum))
STREAM_CHECKER_ROUTE_HASH := $(firstword $(shell echo $(STREAM_CHECKER_PLACE_HASH) $(STREAM_CHECKER_ROUTE_CORES) \
    $(call stream_checker_hash,$(STREAM_CHECKER_ROUTE_SCRIPTS)) | sha256sum))

# The final and view stages hash the stamp of the stage before them as it
# stands when they run, not the hash that the sources would give it: a
# routed database kept with 'make -o stream_checker-route' then gives its
# final database a stamp of its own, and a later route makes it stale. They
# are shell expressions, expanded in the recipe.
STREAM_CHECKER_FINAL_HASH = $$(cat $(STREAM_CHECKER_WORK)/route.stamp $(STREAM_CHECKER_FINAL_SCRIPTS) | sha256sum | cut -d' ' -f1)
STREAM_CHECKER_VIEW_HASH  = $$(cat $(STREAM_CHECKER_WORK)/final.stamp $(STREAM_CHECKER_VIEW_SCRIPTS) | sha256sum | cut -d' ' -f1)

# True when the stamp $(1) holds the hash $(2)
stream_checker_current = [ "$$(cat $(STREAM_CHECKER_WORK)/$(1).stamp 2>/dev/null)" = "$(2)" ]

.PHONY: stream_checker-synth stream_checker-place stream_checker-check stream_checker-route stream_checker-final stream_checker-views \
        stream_checker-strap-ends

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
# Clock tree and routing, then ECO, finishing and GDS
# --------------------------------------------------------------------------

# The global-route database is kept with its own stamp, so that a detailed
# route that was stopped starts again from it, without a new clock tree.

STREAM_CHECKER_FINAL := $(STREAM_CHECKER_RESULTS)/6_final.odb

stream_checker-route: stream_checker-place
	@if $(call stream_checker_current,route,$(STREAM_CHECKER_ROUTE_HASH)); then \
	    echo "stream_checker: routing is current"; \
	else \
	    rm -f $(STREAM_CHECKER_WORK)/route.stamp && \
	    if $(call stream_checker_current,grt,$(STREAM_CHECKER_ROUTE_HASH)) && \
	       [ -s $(STREAM_CHECKER_RESULTS)/5_1_grt.odb ]; then \
	        echo "stream_checker: clock tree and global route are current"; \
	    else \
	        rm -f $(STREAM_CHECKER_WORK)/grt.stamp && \
	        $(STREAM_CHECKER_ROUTE_ORFS) clean_cts clean_route clean_finish && \
	        $(STREAM_CHECKER_ROUTE_ORFS) do-cts && \
	        $(STREAM_CHECKER_ROUTE_ORFS) do-5_1_grt && \
	        echo $(STREAM_CHECKER_ROUTE_HASH) > $(STREAM_CHECKER_WORK)/grt.stamp; \
	    fi && \
	    rm -f $(STREAM_CHECKER_RESULTS)/5_2_route.odb $(STREAM_CHECKER_RESULTS)/5_3_fillcell.odb \
	          $(STREAM_CHECKER_RESULTS)/5_route.odb $(STREAM_CHECKER_RESULTS)/5_route.sdc && \
	    $(STREAM_CHECKER_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	    cp $(STREAM_CHECKER_RESULTS)/5_route.odb $(STREAM_CHECKER_WORK)/routed.odb && \
	    cp $(STREAM_CHECKER_RESULTS)/5_route.sdc $(STREAM_CHECKER_WORK)/routed.sdc && \
	    echo $(STREAM_CHECKER_ROUTE_HASH) > $(STREAM_CHECKER_WORK)/route.stamp; \
	fi

# The ECO works on a copy of the routed database, so that it can be redone
# without routing again. The flops that synthesis named by memory row then
# take the RTL's entry names, in the database and in a copy of the
# synthesized netlist that sign-off compares it with (register_names.py).
stream_checker-final: stream_checker-route
	@if $(call stream_checker_current,final,$(STREAM_CHECKER_FINAL_HASH)); then \
	    echo "stream_checker: final database is current"; \
	else \
	    rm -f $(STREAM_CHECKER_WORK)/final.stamp && \
	    cp $(STREAM_CHECKER_WORK)/routed.odb $(STREAM_CHECKER_RESULTS)/5_route.odb && \
	    cp $(STREAM_CHECKER_WORK)/routed.sdc $(STREAM_CHECKER_RESULTS)/5_route.sdc && \
	    $(STREAM_CHECKER_ROUTE_ORFS) clean_finish && \
	    $(STREAM_CHECKER_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	    openroad -python -exit flow/common/eco_swaps.py $(STREAM_CHECKER_RESULTS)/5_route.odb \
	        $(STREAM_CHECKER_RESULTS)/5_4_eco_swaps.txt && \
	    openroad -python -exit flow/common/port_net_names.py $(STREAM_CHECKER_RESULTS)/5_route.odb && \
	    openroad -python -exit flow/common/register_names.py flow/stream_checker/register_names.txt \
	        odb $(STREAM_CHECKER_RESULTS)/5_route.odb && \
	    openroad -python -exit flow/common/register_names.py flow/stream_checker/register_names.txt \
	        verilog $(STREAM_CHECKER_RESULTS)/1_2_yosys.v $(STREAM_CHECKER_WORK)/synth_named.v && \
	    $(STREAM_CHECKER_ROUTE_ORFS) do-finish && \
	    $(STREAM_CHECKER_ROUTE_ORFS) do-gds && \
	    echo $(STREAM_CHECKER_FINAL_HASH) > $(STREAM_CHECKER_WORK)/final.stamp; \
	fi

# --------------------------------------------------------------------------
# Metal ECO of a partition routed before commit 634076b
# --------------------------------------------------------------------------

# Outside make's chain: the grid of commit 634076b draws no VIA56 whose M5
# box leaves its strap, so a new layout needs no ECO. On a routed database
# laid out before it (P26), this removes those vias from the routed database
# in place; stream_checker-final then finishes it again. It removes nothing
# from a database without them.
stream_checker-strap-ends:
	env ECO_DB_IN=$(STREAM_CHECKER_WORK)/routed.odb ECO_DB_OUT=$(STREAM_CHECKER_WORK)/routed.odb \
	    ECO_REPORT=$(STREAM_CHECKER_WORK)/strap_end_vias.txt \
	    openroad -exit -no_init flow/stream_checker/strap_end_vias.tcl

# --------------------------------------------------------------------------
# Views for the top level
# --------------------------------------------------------------------------

# Each Liberty view is written in a session with one corner loaded, from an
# SDC without set_driving_cell. With both corners loaded the fast view takes
# the slow clock-to-output, and the driving cell would count into every arc.
stream_checker-views: stream_checker-final
	@if $(call stream_checker_current,views,$(STREAM_CHECKER_VIEW_HASH)); then \
	    echo "stream_checker: views are current"; \
	else \
	    rm -f $(STREAM_CHECKER_WORK)/views.stamp && mkdir -p $(STREAM_CHECKER_VIEWS) && \
	    grep -v set_driving_cell constraints/stream_checker.sdc > $(STREAM_CHECKER_VIEWS)/stream_checker_views.sdc && \
	    for corner in slow fast typical; do \
	        $(STREAM_CHECKER_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	            CORNERS=$$corner VIEW_DB=$(STREAM_CHECKER_FINAL) VIEW_SPEF=$(STREAM_CHECKER_RESULTS)/6_final.spef \
	            VIEW_DIR=$(STREAM_CHECKER_VIEWS) VIEW_SDC=$(STREAM_CHECKER_VIEWS)/stream_checker_views.sdc || exit 1; \
	    done && \
	    echo $(STREAM_CHECKER_VIEW_HASH) > $(STREAM_CHECKER_WORK)/views.stamp; \
	fi
