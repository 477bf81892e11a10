# ==========================================================================
# route.mk
# Clock tree, routing and finishing settings of the top level
# ==========================================================================

include $(dir $(DESIGN_CONFIG))config.mk

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Chains 0 to 23 run through the eight partitions, 24 and 25 hold the top's
# clk registers and 26 its pclk registers. Chains 0 to 23 come back from the
# east partition through SCAN_RETURN_STATIONS of the top's clk registers
# (scan_return.tcl), the last near the chain's west port.
export SCAN_PIN_EDGE = west
export SCAN_CHAINS     = clk 24 2 pclk 26 1
export SCAN_PARTITIONS = stream_checker 24
export SCAN_RETURN_STATIONS = 6

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

export MACRO_CLOCK_MASTERS = fake*
export CLOCK_PORTS         = clk pclk
export CLOCK_WIRE_LAYER    = M6
export CLOCK_NDR_SPACING   = M6:M7 *2

# The tree builder reads the partitions' insertion delay from their views
# and delayed every other sink by about 11 ns to meet it. It builds the tree
# without that. The top's own sinks stand behind one buffer for each
# partition's column of the band (clock_split.tcl), each clock gate takes a
# stronger cell and, if far from its registers, moves to them. After the
# tree, the trunk to the partitions and the region buffers is rebuilt with
# repeaters at most CLOCK_TRUNK_REACH um apart (clock_trunk.tcl), and each
# early subtree of the top is delayed towards the partitions' registers
# (clock_balance.tcl). On T17's placement, at the tree's placement
# parasitics at SS, this took the partitions' clock pins from 321 to 227 ps
# and the top's registers from 455-856 ps (1st to 99th percentile) to
# 441-552 ps, and the hold buffers of the tree stage from 4,455 to 1,888.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                  -buf_list "BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L"

export LEVEL_PRE_CTS_TCL       = $(HOOKS)/clock_split.tcl
export CLOCK_SPLIT_CELL        = BUFx12f_ASAP7_75t_L
export CLOCK_GATE_CELL         = ICGx4_ASAP7_75t_R
export CLOCK_GATE_REACH        = 30
export LEVEL_POST_CTS_TCL      = $(HOOKS)/scan_return.tcl $(HOOKS)/clock_trunk.tcl $(HOOKS)/clock_balance.tcl $(HOOKS)/scan_wires.tcl
export CLOCK_TRUNK_CELL        = BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_REACH       = 130
export PARTITION_LATENCY_FILE  = $(PARTITION_VIEWS)/stream_checker_slow_latency.txt
export CLOCK_BALANCE_CELL      = BUFx4f_ASAP7_75t_L
export CLOCK_BALANCE_STEP      = 18
export CLOCK_BALANCE_SPREAD    = 40
export CLOCK_BALANCE_ROUNDS    = 3

export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE         = $(PROJECT_DIR)/constraints/tag_checker.sdc
export PRE_CTS_TCL            = $(COMMON)/pre_cts.tcl
export POST_CTS_TCL           = $(COMMON)/post_cts.tcl

export HOLD_SLACK_MARGIN  = 6
export SETUP_SLACK_MARGIN = 5

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Held to M6 and M7 with a quarter of both held back (run T8), the fault
# log's gated clock roots read a usage of 204 against 26 on single gcells
# and the overflow did not clear, as the partition's slot clocks did before
# fastroute.tcl kept the clock layers' whole capacity.
export FASTROUTE_TCL            = $(COMMON)/fastroute.tcl
export MIN_CLK_ROUTING_LAYER    = M6
export MAX_CLK_ROUTING_LAYER    = M7
export MAX_SIGNAL_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL     = $(COMMON)/pre_grt.tcl
export SKIP_REPORT_METRICS      = 1

# Timing is repaired after global routing, on its parasitics, because the
# ECO stage after detailed routing only swaps threshold voltages: a detailed
# route on a routed database reroutes every net. The stock repair there
# (T10: 59 minutes, 777 buffers removed) left congestion that the
# incremental global route could not clear (GRT-0116), so it stays off and
# POST_GLOBAL_ROUTE_TCL repairs setup by sizing alone and then hold, as at
# the partition.
export POST_GLOBAL_ROUTE_TCL   = $(HOOKS)/grt_repair.tcl
# grt_repair.tcl ends with the partition's grt_hold.tcl (slew with this
# margin, then hold in up to this many passes)
export GRT_SLEW_MARGIN = 20
export GRT_HOLD_PASSES = 3
export SKIP_INCREMENTAL_REPAIR = 1
