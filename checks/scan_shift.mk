# ==========================================================================
# scan_shift.mk
# Scan chain trace and shift simulation of both levels
# ==========================================================================

SCAN_SHIFT_PYTHON    ?= $(or $(PYTHON_EXE),python3)
SCAN_SHIFT           := $(SCAN_SHIFT_PYTHON) checks/scan_shift/scan_shift.py
SCAN_SHIFT_MACROS    := --macro macros/fakeram7_128x64.v --macro macros/fakeregfile_64x64.v
SCAN_SHIFT_PARTITION ?= build/stream_checker/results/asap7/stream_checker/base/6_final.v
SCAN_SHIFT_TOP       ?= build/tag_checker/results/asap7/tag_checker/base/6_final.v

# Icarus keeps four states and runs the partition in minutes. The top holds
# about nine partitions' worth of cells, which only Verilator runs in time.
SCAN_SHIFT_PARTITION_ARGS = --top stream_checker --chains 24 $(SCAN_SHIFT_MACROS) --simulator icarus
SCAN_SHIFT_TOP_ARGS       = --top tag_checker --chains 27 --partition stream_checker=$(SCAN_SHIFT_PARTITION) \
                            $(SCAN_SHIFT_MACROS) --simulator verilator

# Fault cases as level:fault:chain. Fault si ties one flop's scan input
# low and breaks the chain. Fault se ties its scan enable low, which leaves
# the chain whole in the netlist and shows only in the simulation.
SCAN_SHIFT_FAULTS := partition:si:5 partition:se:5 top:si:24

.PHONY: scan-shift-partition scan-shift-top scan-shift-fault

scan-shift-partition:
	$(SCAN_SHIFT) --name scan-shift-partition --netlist $(SCAN_SHIFT_PARTITION) $(SCAN_SHIFT_PARTITION_ARGS)

scan-shift-top:
	$(SCAN_SHIFT) --name scan-shift-top --netlist $(SCAN_SHIFT_TOP) $(SCAN_SHIFT_TOP_ARGS)

scan-shift-fault:
	@status=0; \
	for case in $(SCAN_SHIFT_FAULTS); do \
	    set -- $$(echo $$case | tr : ' '); \
	    level=$$1; fault=$$2; chain=$$3; \
	    out=build/checks/scan-shift-fault/$$level-$$fault; \
	    mkdir -p $$out; \
	    if [ $$level = top ]; then \
	        good=$(SCAN_SHIFT_TOP); args="$(SCAN_SHIFT_TOP_ARGS)"; \
	    else \
	        good=$(SCAN_SHIFT_PARTITION); args="$(SCAN_SHIFT_PARTITION_ARGS)"; \
	    fi; \
	    if $(SCAN_SHIFT_PYTHON) tests/cases/scan_faults.py --fault $$fault --chain $$chain $$good $$out/netlist.v; then \
	        $(SCAN_SHIFT) --name scan-shift-$$level --out $$out --netlist $$out/netlist.v $$args; \
	        code=$$?; \
	    else \
	        code=2; \
	    fi; \
	    if [ $$code -eq 1 ]; then \
	        echo "scan-shift-fault: $$level fault $$fault on chain $$chain caught"; \
	    else \
	        echo "scan-shift-fault: $$level fault $$fault on chain $$chain not caught (exit $$code)"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status
