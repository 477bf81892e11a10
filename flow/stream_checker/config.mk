# ==========================================================================
# config.mk
# OpenROAD flow settings of the stream checker partition
# ==========================================================================

export DESIGN_NAME     = stream_checker
export DESIGN_NICKNAME = stream_checker
export PLATFORM        = asap7

PROJECT_DIR               := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PARTITION_FLOW_DIR := $(PROJECT_DIR)/flow/stream_checker
export COMMON_FLOW_DIR    := $(PROJECT_DIR)/flow/common

# --------------------------------------------------------------------------
# Sources and constraints
# --------------------------------------------------------------------------

TOP_ONLY_UNITS = tag_checker tag_request_arbiter tag_response_router descriptor_distributor \
                 completion_merger register_file fault_log sync_bit reset_sync

export VERILOG_FILES = $(filter-out $(TOP_ONLY_UNITS:%=$(PROJECT_DIR)/rtl/%.v), \
                                    $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v)))
export SDC_FILE      = $(PROJECT_DIR)/constraints/stream_checker.sdc

# --------------------------------------------------------------------------
# Libraries and corners
# --------------------------------------------------------------------------

# The first threshold named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Synthesis maps at the slow corner. The later stages load both corners, and
# the macros' typical view stands in at each.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical view only, for the hand-off Liberty that sign-off reads at TT
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The fakeregfile has no GDS either.
export GDS_ALLOW_EMPTY = fake.*

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this period.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# The built-in Verilog frontend spent over ten minutes in proc_dlatch on the
# entry loop of tag_line_store (a bit write at a variable index in each of
# 64 iterations). slang elaborates it in a second.
export SYNTH_HDL_FRONTEND = slang

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

export STARTING_UTILIZATION = 0.53
export OUTLINE_ASPECT       = 2.4
export OUTLINE_MARGIN       = 1.08
export PRE_FLOORPLAN_TCL    = $(PARTITION_FLOW_DIR)/outline.tcl

# Macros, keep-outs and pins. The channel of 5.4 um (20 rows) between each
# macro pair and the north or south core edge holds the boundary registers.
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export MACRO_EDGE_CHANNEL = 5.4
export PIN_ORDER_FILE     = $(PARTITION_FLOW_DIR)/pin_order.txt
export FOOTPRINT_TCL      = $(PARTITION_FLOW_DIR)/floorplan.tcl

# Scan flops and the reserved tracks
export RESERVED_TRACK_LAYER = M6
export POST_FLOORPLAN_TCL   = $(PARTITION_FLOW_DIR)/post_floorplan.tcl

export PDN_TCL      = $(PARTITION_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(PARTITION_FLOW_DIR)/supply_pins.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export PLACE_DENSITY = 0.62

# The retire buffer's side arrays sit in this box (x0 y0 x1 y1, um) in the
# placement P9, and made the detailed router's hotspot (4 h 25 min in P10).
# A partial blockage there lets the global placer fill only part of the
# box, and is removed before legalization.
export SLOT_BLOCKAGE_BOX      = 20 15 60 85
export SLOT_BLOCKAGE_DENSITY  = 60

# Behind their clock gates, the channel-input registers were drawn into the
# top 16 um (P17), and their hold buffers overflowed the global route there
# (145 gcell edges at x 60 to 90 um, not cleared in 30 extra iterations).
export INPUT_BLOCKAGE_BOX     = 0 186 84.024 201.69
export INPUT_BLOCKAGE_DENSITY = 45
export POST_GLOBAL_PLACE_TCL  = $(PARTITION_FLOW_DIR)/slot_blockage_remove.tcl

# The scan enable tree is rebuilt on the global placement, and setup is
# repaired before legalization. The padding binds the detailed placer only.
export PRE_RESIZE_TCL       = $(COMMON_FLOW_DIR)/scan_enable_tree.tcl
export POST_RESIZE_TCL      = $(COMMON_FLOW_DIR)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/padding.tcl
