# ==========================================================================
# route.mk
# Clock tree, routing and finishing settings of the partition
# ==========================================================================

include $(dir $(DESIGN_CONFIG))config.mk

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Chains of about 450 flops, one clock
export SCAN_PIN_EDGE = north
export SCAN_CHAINS = clk 0 24

export MACRO_CLOCK_MASTERS = fake*
export CLOCK_PORTS         = clk
export CLOCK_WIRE_LAYER    = M5
export CTS_BUF_LIST        = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CLOCK_NDR_SPACING   = M5:M6 *2

# The tree's repair runs in POST_CTS_TCL, after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE         = $(PROJECT_DIR)/constraints/stream_checker.sdc
export PRE_CTS_TCL            = $(COMMON_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(COMMON_FLOW_DIR)/post_cts.tcl

# Flat timing reads hold inside a block up to 6 ps worse than the block
# alone. A larger margin costs a buffer on most of the 10,900 scan inputs,
# whose slack with ideal clocks is 15 to 20 ps at FF.
export HOLD_SLACK_MARGIN  = 6
# Hold repair puts no buffer where the loads' setup slack would fall below
# this margin. At 5 ps the tree stage and the global-route hold passes put
# three hold buffers (63 ps) on m_axis_tready's net ahead of the gate that
# feeds both its short branches and the 197 loads of the output register's
# enable (P26: setup -29.8 ps at sign-off). At 20 ps (P27) that net has no
# hold buffer after the tree and global-route stages, whose hold passes
# left a global-route setup estimate of -34.4 ps (P26: -64.5 ps).
export SETUP_SLACK_MARGIN = 20

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

export FASTROUTE_TCL         = $(COMMON_FLOW_DIR)/fastroute.tcl
export MIN_CLK_ROUTING_LAYER = M5
export MAX_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL  = $(COMMON_FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW_DIR)/grt_hold.tcl
export PRE_DETAIL_ROUTE_TCL  = $(COMMON_FLOW_DIR)/pre_drt.tcl
export SKIP_REPORT_METRICS   = 1

# Signal nets are routed globally below M6, which is the only horizontal
# layer of the clock nets above the leaf drivers. With signals on M6 the
# slot clock roots took guides of 150 to 280 um round the retire buffer
# (70 um without the clock layers), and its registers' clock arrived 51 ps
# later at SS on the global route's parasitics.
export MAX_SIGNAL_ROUTING_LAYER = M5

# The repair after global routing stays off. In run P13 it took setup from
# -272.9 to -30.5 ps in 77 minutes, by removing 686 buffers and resizing 755
# cells, and the incremental global route after it then stopped on
# congestion (GRT-0232), so the stage wrote no database. Hold, slew and the
# last setup misses are therefore left to the tree stage's repair and to the
# ECO stage, which only swaps threshold voltages on the routed database.
# Hold alone is repaired on the global route's parasitics by
# POST_GLOBAL_ROUTE_TCL (grt_hold.tcl): on P14's global route it took hold
# at FF from -79.8 to -15.2 ps with 296 buffers in 66 s, and its
# incremental global route completed.
export SKIP_INCREMENTAL_REPAIR = 1

# grt_hold.tcl first repairs slew with a 20% margin (the keep bit nets of
# the retire buffer, 727.7 ps against 320 ps in P23b), then hold, in up to
# three passes, each followed by an incremental global route with the
# clock tree's cells held in place.
export GRT_SLEW_MARGIN = 20
export GRT_HOLD_PASSES = 3
