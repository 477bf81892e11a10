# ==========================================================================
# reset_sim.mk
# Four-state reset simulation targets
# ==========================================================================

RESET_SIM         := $(or $(PYTHON_EXE),python3) checks/reset_sim/reset_sim.py
RESET_SIM_NETLIST := build/stream_checker/results/asap7/stream_checker/base/6_final.v

.PHONY: reset-sim reset-sim-fault reset-sim-gates reset-sim-gates-fault

# --------------------------------------------------------------------------
# Top level RTL with the macro models
# --------------------------------------------------------------------------

reset-sim:
	$(RESET_SIM) --name reset-sim --bench reset_tb --design designs/tag_checker.json --out build/checks/reset-sim

reset-sim-fault:
	mkdir -p build/checks/reset-sim-fault
	tests/cases/reset_skid_no_reset.sh build/checks/reset-sim-fault/descriptor_distributor.v \
	    || { echo "CHECK reset-sim-fault FAIL cannot run: the bad descriptor distributor was not made" \
	         | tee build/checks/reset-sim-fault/result.txt; exit 2; }
	$(RESET_SIM) --name reset-sim-fault --fault-of reset-sim --bench reset_tb --design designs/tag_checker.json \
	    --replace rtl/descriptor_distributor.v=build/checks/reset-sim-fault/descriptor_distributor.v \
	    --out build/checks/reset-sim-fault

# --------------------------------------------------------------------------
# Partition netlist with cell models from the installed Liberty
# --------------------------------------------------------------------------

reset-sim-gates:
	$(RESET_SIM) --name reset-sim-gates --bench reset_partition_tb --netlist $(RESET_SIM_NETLIST) \
	    --out build/checks/reset-sim-gates

reset-sim-gates-fault:
	mkdir -p build/checks/reset-sim-gates-fault
	tests/cases/reset_netlist_no_reset.sh $(RESET_SIM_NETLIST) build/checks/reset-sim-gates-fault/6_final.v \
	    || { echo "CHECK reset-sim-gates-fault FAIL cannot run: the bad netlist was not made" \
	         | tee build/checks/reset-sim-gates-fault/result.txt; exit 2; }
	$(RESET_SIM) --name reset-sim-gates-fault --fault-of reset-sim-gates --bench reset_partition_tb \
	    --netlist build/checks/reset-sim-gates-fault/6_final.v --out build/checks/reset-sim-gates-fault

# --------------------------------------------------------------------------
# Partition transfers at the first edge after reset
# --------------------------------------------------------------------------

.PHONY: first-edge-partition first-edge-partition-open

first-edge-partition:
	tests/cases/partition_first_edge.sh build/checks/first-edge-partition

# The same bench with every channel-input gate held open passes.
first-edge-partition-open:
	mkdir -p build/checks/first-edge-partition-open
	tests/cases/stream_checker_gates_open.sh build/checks/first-edge-partition-open/stream_checker.v all
	tests/cases/partition_first_edge.sh build/checks/first-edge-partition-open \
	    build/checks/first-edge-partition-open/stream_checker.v
