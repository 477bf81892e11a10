# ==========================================================================
# config.mk
# Flow settings of the top level
# ==========================================================================

PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))/../..)
HOOKS       := $(PROJECT_DIR)/flow/tag_checker
COMMON      := $(PROJECT_DIR)/flow/common

export COMMON_FLOW_DIR = $(COMMON)

export DESIGN_NAME     = tag_checker
export DESIGN_NICKNAME = tag_checker
export PLATFORM        = asap7

# --------------------------------------------------------------------------
# Partition views
# --------------------------------------------------------------------------

PARTITION_VIEWS ?= $(PROJECT_DIR)/build/stream_checker/views

export PARTITION_LEF      = $(PARTITION_VIEWS)/stream_checker.lef
export PARTITION_LIB_SLOW = $(PARTITION_VIEWS)/stream_checker_slow.lib
export PARTITION_LIB_FAST = $(PARTITION_VIEWS)/stream_checker_fast.lib

export ADDITIONAL_LEFS = $(PARTITION_LEF)
# The partition's layout, merged into the top's at the GDS stage
export ADDITIONAL_GDS  = $(PARTITION_VIEWS)/../results/asap7/stream_checker/base/6_final.gds
# The fakeram and fakeregfile macros have abstracts only, as in the partition
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_LIBS = $(PARTITION_LIB_SLOW)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

include $(HOOKS)/sources.mk

TAG_CHECKER_VERILOG ?= $(foreach name,$(TAG_CHECKER_RTL),$(PROJECT_DIR)/rtl/$(name).v)

export VERILOG_FILES = $(TAG_CHECKER_VERILOG)
export SDC_FILE      = $(PROJECT_DIR)/constraints/tag_checker.sdc

export SYNTH_CANONICALIZE_TCL = $(HOOKS)/keep_registers.tcl

export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE     =

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_LIB_FAST)

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Height over width, 1:3.5
export OUTLINE_ASPECT    = 0.2857
export TOP_PARTITION_Y   = 4.032
export TOP_CHANNEL_WIDTH = 10.0
export TOP_BAND_HEIGHT   = 36.0

export PIN_ORDER_FILE     = $(HOOKS)/pin_order.txt
export PRE_FLOORPLAN_TCL  = $(HOOKS)/outline.tcl
export FOOTPRINT_TCL      = $(HOOKS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON)/scan_replace.tcl

export RESERVED_TRACK_LAYER = M7

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Rows stop 1 um from a partition, so the 4 um strip under the row keeps
# enough rows for the stream port buffers.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

export PDN_TCL      = $(HOOKS)/pdn.tcl
export POST_PDN_TCL = $(HOOKS)/partition_vias.tcl

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export PLACE_DENSITY         = 0.50
export PRE_GLOBAL_PLACE_TCL  = $(COMMON)/padding.tcl
export PRE_DETAIL_PLACE_TCL  = $(COMMON)/padding.tcl

# Setup repair before legalization. repair_design alone leaves the scan
# enable tree, which reaches over 9,000 flops along the row, far too slow.
export POST_RESIZE_TCL = $(COMMON)/place_repair.tcl

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(HOOKS)/layer_rc.tcl
