# ==========================================================================
# timing.mk
# Flat timing and clock tree targets over both levels
# ==========================================================================

TIMING_CHECK       := $(or $(PYTHON_EXE),python3) checks/timing/flat_check.py
TIMING_EXPECT_FAIL := sh checks/timing/expect_fail.sh
TIMING_SPEF_FAULT  := $(or $(PYTHON_EXE),python3) tests/cases/timing_spef_fault.py

TIMING_PARTITION_RESULTS ?= build/stream_checker/results/asap7/stream_checker/base
TIMING_TOP_RESULTS       ?= build/tag_checker/results/asap7/tag_checker/base
TIMING_PARTITION_NETLIST ?= $(TIMING_PARTITION_RESULTS)/6_final.v
TIMING_PARTITION_SPEF    ?= $(TIMING_PARTITION_RESULTS)/6_final.spef
TIMING_TOP_NETLIST       ?= $(TIMING_TOP_RESULTS)/6_final.v
TIMING_TOP_SPEF          ?= $(TIMING_TOP_RESULTS)/6_final.spef

# Limits over the registers of both levels, every corner
CLOCK_INSERTION_LIMIT_PS := 595
CLOCK_SKEW_LIMIT_PS      := 100

# A flat session holds about 6 GB, so sessions run one at a time.
TIMING_PARTITION_ARGS  := --partition $(TIMING_PARTITION_NETLIST) --jobs 1 --threads 2
TIMING_TOP_ARGS        := $(TIMING_PARTITION_ARGS) --top $(TIMING_TOP_NETLIST) --top-spef $(TIMING_TOP_SPEF)
TIMING_TOP_MODES       := --sdc func=constraints/tag_checker.sdc --sdc shift=constraints/tag_checker_shift.sdc
TIMING_PARTITION_MODES := --sdc func=constraints/stream_checker.sdc --sdc shift=constraints/stream_checker_shift.sdc
CLOCK_LIMITS           := --insertion-limit-ps $(CLOCK_INSERTION_LIMIT_PS) --skew-limit-ps $(CLOCK_SKEW_LIMIT_PS)

.PHONY: flat-timing flat-timing-fault flat-timing-partition flat-timing-partition-fault \
        clock-tree clock-tree-fault clock-tree-partition clock-tree-partition-fault

# --------------------------------------------------------------------------
# Setup and hold, flat over the top and its eight partitions
# --------------------------------------------------------------------------

flat-timing:
	@rm -rf build/checks/flat-timing
	$(TIMING_CHECK) paths --name flat-timing --out build/checks/flat-timing $(TIMING_TOP_ARGS) \
	    --partition-spef $(TIMING_PARTITION_SPEF) $(TIMING_TOP_MODES) --corners SS FF

# A partition SPEF that is missing, and one whose cpl_valid net has 10,000
# times its resistance, timed in func at SS
flat-timing-fault:
	@rm -rf build/checks/flat-timing-fault && mkdir -p build/checks/flat-timing-fault
	$(TIMING_EXPECT_FAIL) 2 "parasitics" \
	    $(TIMING_CHECK) paths --name flat-timing-fault --out build/checks/flat-timing-fault/missing \
	    $(TIMING_TOP_ARGS) --partition-spef build/checks/flat-timing-fault/missing.spef $(TIMING_TOP_MODES) --corners SS
	$(TIMING_SPEF_FAULT) $(TIMING_PARTITION_SPEF) build/checks/flat-timing-fault/resistive.spef --port cpl_valid \
	    || { echo "CHECK flat-timing-fault FAIL cannot run: the bad SPEF was not made" \
	         | tee build/checks/flat-timing-fault/result.txt; exit 2; }
	$(TIMING_EXPECT_FAIL) 1 "cpl_valid" \
	    $(TIMING_CHECK) paths --name flat-timing-fault --out build/checks/flat-timing-fault/resistive \
	    $(TIMING_TOP_ARGS) --partition-spef build/checks/flat-timing-fault/resistive.spef \
	    --sdc func=constraints/tag_checker.sdc --corners SS

# --------------------------------------------------------------------------
# Clock arrival over the registers of both levels
# --------------------------------------------------------------------------

clock-tree:
	@rm -rf build/checks/clock-tree
	$(TIMING_CHECK) clocks --name clock-tree --out build/checks/clock-tree $(TIMING_TOP_ARGS) \
	    --partition-spef $(TIMING_PARTITION_SPEF) --sdc func=constraints/tag_checker.sdc --corners SS TT FF \
	    $(CLOCK_LIMITS)

# The leaf clock net of a partition's first macro with 10,000 times its
# resistance
clock-tree-fault:
	@rm -rf build/checks/clock-tree-fault && mkdir -p build/checks/clock-tree-fault
	$(TIMING_SPEF_FAULT) $(TIMING_PARTITION_SPEF) build/checks/clock-tree-fault/resistive.spef --pin clk \
	    || { echo "CHECK clock-tree-fault FAIL cannot run: the bad SPEF was not made" \
	         | tee build/checks/clock-tree-fault/result.txt; exit 2; }
	$(TIMING_EXPECT_FAIL) 1 "skew of clk" \
	    $(TIMING_CHECK) clocks --name clock-tree-fault --out build/checks/clock-tree-fault $(TIMING_TOP_ARGS) \
	    --partition-spef build/checks/clock-tree-fault/resistive.spef --sdc func=constraints/tag_checker.sdc \
	    --corners SS $(CLOCK_LIMITS)

# --------------------------------------------------------------------------
# The partition alone, against its own constraints
# --------------------------------------------------------------------------

flat-timing-partition:
	@rm -rf build/checks/flat-timing-partition
	$(TIMING_CHECK) paths --name flat-timing-partition --out build/checks/flat-timing-partition \
	    $(TIMING_PARTITION_ARGS) --partition-spef $(TIMING_PARTITION_SPEF) $(TIMING_PARTITION_MODES) --corners SS FF

flat-timing-partition-fault:
	@rm -rf build/checks/flat-timing-partition-fault && mkdir -p build/checks/flat-timing-partition-fault
	$(TIMING_EXPECT_FAIL) 2 "parasitics" \
	    $(TIMING_CHECK) paths --name flat-timing-partition-fault --out build/checks/flat-timing-partition-fault/missing \
	    $(TIMING_PARTITION_ARGS) --partition-spef build/checks/flat-timing-partition-fault/missing.spef \
	    $(TIMING_PARTITION_MODES) --corners SS
	$(TIMING_SPEF_FAULT) $(TIMING_PARTITION_SPEF) build/checks/flat-timing-partition-fault/resistive.spef \
	    --port cpl_valid \
	    || { echo "CHECK flat-timing-partition-fault FAIL cannot run: the bad SPEF was not made" \
	         | tee build/checks/flat-timing-partition-fault/result.txt; exit 2; }
	$(TIMING_EXPECT_FAIL) 1 "cpl_valid" \
	    $(TIMING_CHECK) paths --name flat-timing-partition-fault \
	    --out build/checks/flat-timing-partition-fault/resistive $(TIMING_PARTITION_ARGS) \
	    --partition-spef build/checks/flat-timing-partition-fault/resistive.spef \
	    --sdc func=constraints/stream_checker.sdc --corners SS

clock-tree-partition:
	@rm -rf build/checks/clock-tree-partition
	$(TIMING_CHECK) clocks --name clock-tree-partition --out build/checks/clock-tree-partition \
	    $(TIMING_PARTITION_ARGS) --partition-spef $(TIMING_PARTITION_SPEF) \
	    --sdc func=constraints/stream_checker.sdc --corners SS TT FF $(CLOCK_LIMITS)

clock-tree-partition-fault:
	@rm -rf build/checks/clock-tree-partition-fault && mkdir -p build/checks/clock-tree-partition-fault
	$(TIMING_SPEF_FAULT) $(TIMING_PARTITION_SPEF) build/checks/clock-tree-partition-fault/resistive.spef --pin clk \
	    || { echo "CHECK clock-tree-partition-fault FAIL cannot run: the bad SPEF was not made" \
	         | tee build/checks/clock-tree-partition-fault/result.txt; exit 2; }
	$(TIMING_EXPECT_FAIL) 1 "skew of clk" \
	    $(TIMING_CHECK) clocks --name clock-tree-partition-fault --out build/checks/clock-tree-partition-fault \
	    $(TIMING_PARTITION_ARGS) --partition-spef build/checks/clock-tree-partition-fault/resistive.spef \
	    --sdc func=constraints/stream_checker.sdc --corners SS $(CLOCK_LIMITS)
