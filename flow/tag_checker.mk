# ==========================================================================
# tag_checker.mk
# Synthesis, placement and placed checks of the top level
# ==========================================================================

include flow/tag_checker/sources.mk

TAG_CHECKER_CONFIG  := $(CURDIR)/flow/tag_checker/config.mk
TAG_CHECKER_WORK    := $(CURDIR)/build/tag_checker
TAG_CHECKER_RESULTS := $(TAG_CHECKER_WORK)/results/asap7/tag_checker/base
TAG_CHECKER_SYNTH   := build/tag_checker/results/asap7/tag_checker/base/1_2_yosys.v
TAG_CHECKER_PLACED  := build/tag_checker/results/asap7/tag_checker/base/3_place.odb
TAG_CHECKER_FINAL   := build/tag_checker/results/asap7/tag_checker/base/6_final.odb
TAG_CHECKER_VIEWS   := build/stream_checker/views

# The platform sets DONT_USE_CELLS with '=', so DFFHQx4 (no scan twin) is
# added on the command line. The flow runs in a clean environment, so that
# settings exported by other levels cannot reach it, and on 8 threads, so
# that runs repeat exactly.
TAG_CHECKER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TAG_CHECKER_ORFS = env -i PATH="$(PATH)" HOME="$(HOME)" FLOW_HOME="$(FLOW_HOME)" PDK_ROOT="$(PDK_ROOT)" \
    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(TAG_CHECKER_CONFIG) WORK_HOME=$(TAG_CHECKER_WORK) NUM_CORES=8 \
    PARTITION_VIEWS=$(CURDIR)/$(TAG_CHECKER_VIEWS) DONT_USE_CELLS="$(TAG_CHECKER_DONT_USE)"

# The clock tree and later stages add their settings to the same config.
# They run once the partition's sign-off is done, so the detailed router
# takes 14 threads; the count is part of the stage's stamp.
TAG_CHECKER_ROUTE_CORES := 14
TAG_CHECKER_ROUTE_ORFS = $(TAG_CHECKER_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tag_checker/route.mk \
    NUM_CORES=$(TAG_CHECKER_ROUTE_CORES)

.PHONY: tag_checker-synth tag_checker-place tag_checker-check tag_checker-congestion tag_checker-hash tag_checker-route \
        tag_checker-congestion-map

# --------------------------------------------------------------------------
# Input hashes
# --------------------------------------------------------------------------

# Each stamp holds the hashes of its stage's inputs and is rewritten only
# when they change, so that a stage reruns on content and never on dates.
TAG_CHECKER_SYNTH_INPUTS = $(TAG_CHECKER_RTL:%=rtl/%.v) constraints/tag_checker.sdc \
                           flow/tag_checker/config.mk flow/tag_checker/sources.mk flow/tag_checker.mk \
                           flow/tag_checker/keep_registers.tcl \
                           $(TAG_CHECKER_VIEWS)/stream_checker_slow.lib $(TAG_CHECKER_VIEWS)/stream_checker_fast.lib

TAG_CHECKER_PLACE_INPUTS = $(TAG_CHECKER_SYNTH) $(TAG_CHECKER_VIEWS)/stream_checker.lef \
                           $(addprefix flow/tag_checker/,outline.tcl floorplan.tcl pdn.tcl partition_vias.tcl \
                               layer_rc.tcl picture.tcl pin_order.txt) \
                           $(addprefix flow/common/,padding.tcl pin_order.tcl place_repair.tcl placed_report.tcl \
                               reserve_tracks.tcl scan_replace.tcl scan_twin.tcl tracks.tcl)

TAG_CHECKER_ROUTE_INPUTS = $(TAG_CHECKER_PLACED) $(TAG_CHECKER_VIEWS)/stream_checker_slow_latency.txt \
                           $(addprefix flow/tag_checker/,route.mk clock_split.tcl clock_trunk.tcl clock_balance.tcl scan_return.tcl \
                               scan_wires.tcl grt_repair.tcl) \
                           $(addprefix flow/common/,pre_cts.tcl post_cts.tcl scan_stitch.tcl macro_clock_detach.tcl \
                               macro_clock_attach.tcl clock_ndr.tcl fastroute.tcl pre_grt.tcl port_buffers.tcl padding.tcl \
                               grt_hold.tcl)

TAG_CHECKER_FINAL_INPUTS = $(addprefix flow/common/,eco.tcl eco_swaps.py port_net_names.py) \
                           build/stream_checker/results/asap7/stream_checker/base/6_final.gds

build/tag_checker/synth.stamp: tag_checker-hash stream_checker-views
	@mkdir -p $(@D)
	@sha256sum $(TAG_CHECKER_SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/tag_checker/place.stamp: $(TAG_CHECKER_SYNTH) tag_checker-hash
	@sha256sum $(TAG_CHECKER_SYNTH_INPUTS) $(TAG_CHECKER_PLACE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/tag_checker/route.stamp: $(TAG_CHECKER_PLACED) tag_checker-hash
	@{ sha256sum $(TAG_CHECKER_SYNTH_INPUTS) $(TAG_CHECKER_PLACE_INPUTS) $(TAG_CHECKER_ROUTE_INPUTS); \
	   echo "threads $(TAG_CHECKER_ROUTE_CORES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/tag_checker/final.stamp: build/tag_checker/route.stamp tag_checker-hash
	@sha256sum build/tag_checker/route.stamp $(TAG_CHECKER_FINAL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

$(TAG_CHECKER_SYNTH): build/tag_checker/synth.stamp
	rm -f $(TAG_CHECKER_RESULTS)/clock_period.txt
	$(TAG_CHECKER_ORFS) clean_synth
	$(TAG_CHECKER_ORFS) do-yosys-canonicalize do-yosys do-1_synth

tag_checker-synth: $(TAG_CHECKER_SYNTH)

# --------------------------------------------------------------------------
# Floorplan and placement
# --------------------------------------------------------------------------

$(TAG_CHECKER_PLACED): build/tag_checker/place.stamp
	$(TAG_CHECKER_ORFS) clean_floorplan clean_place
	$(TAG_CHECKER_ORFS) do-floorplan
	$(TAG_CHECKER_ORFS) do-place
	$(TAG_CHECKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_report.tcl RUN_LOG_NAME_STEM=placed_report \
	    PLACED_DB=$(CURDIR)/$(TAG_CHECKER_PLACED) PLACED_REPORT_DIR=$(TAG_CHECKER_WORK)/reports/placed
	$(TAG_CHECKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tag_checker/picture.tcl RUN_LOG_NAME_STEM=picture \
	    PLACED_DB=$(CURDIR)/$(TAG_CHECKER_PLACED) PICTURE=$(TAG_CHECKER_WORK)/reports/placed/tag_checker_placed.png
	$(TAG_CHECKER_ORFS) elapsed

tag_checker-place: $(TAG_CHECKER_PLACED)

# Global route of the placed top, for the usage of the band
tag_checker-congestion: $(TAG_CHECKER_PLACED)
	$(TAG_CHECKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tag_checker/band_congestion.tcl RUN_LOG_NAME_STEM=band_congestion

# --------------------------------------------------------------------------
# Floorplan and scan targets
# --------------------------------------------------------------------------

tag_checker-check: $(TAG_CHECKER_PLACED)
	$(TAG_CHECKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
	    CHECK_DB=$(CURDIR)/$(TAG_CHECKER_PLACED) CHECK_TARGETS=$(CURDIR)/flow/tag_checker/targets.tcl

# --------------------------------------------------------------------------
# Clock tree, routing, ECO and GDS
# --------------------------------------------------------------------------

# The stage keeps two databases, each with a copy of the route stamp that
# it was built from: the global route (5_1_grt.odb, grt.stamp) and the
# detailed route (routed.odb, drt.stamp). A stopped run starts again from
# the last one that is current, and a change to the ECO scripts alone
# starts from the routed database. The ECO stage then repairs a copy of it
# in place (5_route.odb), as at the partition.
TAG_CHECKER_STAMP_CURRENT = cmp -s build/tag_checker/route.stamp build/tag_checker/$(1).stamp && [ -s $(2) ]

$(TAG_CHECKER_FINAL): build/tag_checker/route.stamp build/tag_checker/final.stamp
	@if $(call TAG_CHECKER_STAMP_CURRENT,grt,$(TAG_CHECKER_RESULTS)/5_1_grt.odb); then \
	    echo "tag_checker: clock tree and global route are current"; \
	else \
	    rm -f build/tag_checker/grt.stamp build/tag_checker/drt.stamp && \
	    $(TAG_CHECKER_ROUTE_ORFS) clean_cts clean_route clean_finish && \
	    $(TAG_CHECKER_ROUTE_ORFS) do-cts && \
	    $(TAG_CHECKER_ROUTE_ORFS) do-5_1_grt && \
	    cp build/tag_checker/route.stamp build/tag_checker/grt.stamp; \
	fi
	@if $(call TAG_CHECKER_STAMP_CURRENT,drt,$(TAG_CHECKER_WORK)/routed.odb); then \
	    echo "tag_checker: detailed route is current"; \
	else \
	    rm -f build/tag_checker/drt.stamp $(TAG_CHECKER_RESULTS)/5_2_route.odb $(TAG_CHECKER_RESULTS)/5_3_fillcell.odb && \
	    $(TAG_CHECKER_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	    cp $(TAG_CHECKER_RESULTS)/5_route.odb $(TAG_CHECKER_WORK)/routed.odb && \
	    cp $(TAG_CHECKER_RESULTS)/5_route.sdc $(TAG_CHECKER_WORK)/routed.sdc && \
	    cp build/tag_checker/route.stamp build/tag_checker/drt.stamp; \
	fi
	cp $(TAG_CHECKER_WORK)/routed.odb $(TAG_CHECKER_RESULTS)/5_route.odb
	cp $(TAG_CHECKER_WORK)/routed.sdc $(TAG_CHECKER_RESULTS)/5_route.sdc
	$(TAG_CHECKER_ROUTE_ORFS) clean_finish
	$(TAG_CHECKER_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	openroad -python -exit flow/common/eco_swaps.py $(TAG_CHECKER_RESULTS)/5_route.odb $(TAG_CHECKER_RESULTS)/5_4_eco_swaps.txt
	openroad -python -exit flow/common/port_net_names.py $(TAG_CHECKER_RESULTS)/5_route.odb
	$(TAG_CHECKER_ROUTE_ORFS) do-finish
	$(TAG_CHECKER_ROUTE_ORFS) do-gds
	$(TAG_CHECKER_ORFS) elapsed

tag_checker-route: $(TAG_CHECKER_FINAL)

# Usage map of the top's last global route, from its guides
TAG_CHECKER_CONGESTION_MAP := $(TAG_CHECKER_WORK)/reports/tag_checker_congestion.png

tag_checker-congestion-map: $(TAG_CHECKER_FINAL)
	openroad -python -exit flow/tag_checker/congestion_map.py $(TAG_CHECKER_RESULTS)/5_1_grt.odb \
	    $(TAG_CHECKER_RESULTS)/route.guide $(TAG_CHECKER_CONGESTION_MAP)
