# ==========================================================================
# layout.mk
# Rule report, layout figures and IR sum targets
# ==========================================================================

LAYOUT_PYTHON       := $(or $(PYTHON_EXE),python3)
LAYOUT_OPENROAD     := timeout 3600 openroad -python -no_init -threads 1 -exit
LAYOUT_EXPECT_FAIL  := $(LAYOUT_PYTHON) checks/layout/expect_fail.py
LAYOUT_TRACKS       := flow/common/tracks.tcl
LAYOUT_PARTITION_DB ?= build/stream_checker/results/asap7/stream_checker/base/6_final.odb
LAYOUT_TOP_DB       ?= build/tag_checker/results/asap7/tag_checker/base/6_final.odb
LAYOUT_IR_REPORTS   ?= build/signoff/stream_checker/report.json build/signoff/tag_checker/report.json

.PHONY: rule-report rule-report-fault layout-figures layout-figures-fault ir-sum ir-sum-fault

# --------------------------------------------------------------------------
# Manufacturability rules of both routed levels
# --------------------------------------------------------------------------

rule-report:
	@rm -rf build/checks/rule-report
	$(LAYOUT_PYTHON) checks/layout/rule_report.py --out build/checks/rule-report \
	    --partition $(LAYOUT_PARTITION_DB) --top $(LAYOUT_TOP_DB)

# A wire on a reserved track, a wide wire too close to another, a padded
# cell against its neighbour, a clock net rerouted on M3 and a wire at single
# spacing beside a clock net, drawn into a copy of the partition. Each
# faulted clock net must be listed by name.
RULE_FAULT := build/checks/rule-report-fault
rule-report-fault:
	@rm -rf $(RULE_FAULT) && mkdir -p $(RULE_FAULT)
	$(LAYOUT_OPENROAD) tests/cases/layout_rule_faults.py --db $(LAYOUT_PARTITION_DB) \
	    --tracks-script $(LAYOUT_TRACKS) --out $(RULE_FAULT)/faults.odb --names $(RULE_FAULT)/clock_faults.txt
	$(LAYOUT_EXPECT_FAIL) --reason "reserved tracks M6" --reason "wide wire spacing M6" --reason "padding rows" \
	    --reason "clock-net layers M5,M6" --reason "clock-net double spacing M5,M6" -- \
	    $(LAYOUT_PYTHON) checks/layout/rule_report.py --name rule-report-fault --out $(RULE_FAULT) \
	    --partition $(RULE_FAULT)/faults.odb
	while IFS=$$'\t' read -r rule line; do \
	    grep -qF -- "$$line" $(RULE_FAULT)/stream_checker_clock-net_$$rule.txt \
	        || { echo "fault case not caught: no line '$$line' under clock-net $$rule"; exit 1; }; \
	    echo "fault case caught: '$$line' listed under clock-net $$rule"; \
	done < $(RULE_FAULT)/clock_faults.txt

# --------------------------------------------------------------------------
# Cell counts, SLVT share, utilization and channels
# --------------------------------------------------------------------------

layout-figures:
	@rm -rf build/checks/layout-figures
	$(LAYOUT_PYTHON) checks/layout/layout_figures.py --out build/checks/layout-figures \
	    --partition $(LAYOUT_PARTITION_DB) --top $(LAYOUT_TOP_DB)

# The partition with 30% of its cells on SLVT, the top with a 14 um channel
layout-figures-fault:
	@rm -rf build/checks/layout-figures-fault && mkdir -p build/checks/layout-figures-fault
	$(LAYOUT_OPENROAD) tests/cases/layout_figure_faults.py --db $(LAYOUT_PARTITION_DB) --slvt \
	    --out build/checks/layout-figures-fault/partition.odb
	$(LAYOUT_OPENROAD) tests/cases/layout_figure_faults.py --db $(LAYOUT_TOP_DB) --channel stream_checker \
	    --out build/checks/layout-figures-fault/top.odb
	$(LAYOUT_EXPECT_FAIL) --reason "SLVT" --reason "channel u_port6 to u_port7" -- \
	    $(LAYOUT_PYTHON) checks/layout/layout_figures.py --name layout-figures-fault \
	    --out build/checks/layout-figures-fault \
	    --partition build/checks/layout-figures-fault/partition.odb --top build/checks/layout-figures-fault/top.odb

# --------------------------------------------------------------------------
# Static IR drop of both levels per rail
# --------------------------------------------------------------------------

ir-sum:
	@rm -rf build/checks/ir-sum
	$(LAYOUT_PYTHON) checks/layout/ir_sum.py --out build/checks/ir-sum $(addprefix --report ,$(LAYOUT_IR_REPORTS))

# Drops that add up to 2.04% on VDD, and a report without its ir check
ir-sum-fault:
	@rm -rf build/checks/ir-sum-fault && mkdir -p build/checks/ir-sum-fault
	$(LAYOUT_PYTHON) tests/cases/layout_ir_faults.py build/checks/ir-sum-fault/reports
	$(LAYOUT_EXPECT_FAIL) --reason "VDD over the limit" -- \
	    $(LAYOUT_PYTHON) checks/layout/ir_sum.py --name ir-sum-fault --out build/checks/ir-sum-fault/over \
	    --report build/checks/ir-sum-fault/reports/over/stream_checker.json \
	    --report build/checks/ir-sum-fault/reports/over/tag_checker.json
	$(LAYOUT_EXPECT_FAIL) --status 2 --reason "has no ir check" -- \
	    $(LAYOUT_PYTHON) checks/layout/ir_sum.py --name ir-sum-fault --out build/checks/ir-sum-fault/no_ir \
	    --report build/checks/ir-sum-fault/reports/no_ir/stream_checker.json \
	    --report build/checks/ir-sum-fault/reports/no_ir/tag_checker.json
