# Scan shift and four-state reset simulations of the layout netlist

NETLIST ?= build/flow/route/gse.v
CHAINS ?= build/flow/cts/scan_chains.txt
SIM_BUILD ?= $(or $(BUILD),build/flow)/sim

.PHONY: scan-sim reset-sim scan-sim-cases reset-sim-cases

# Shift a random stream through every chain and compare each scan_out with its traced chain
scan-sim: $(NETLIST)
	python3 scripts/scan_shift_sim.py --netlist $(NETLIST) --chains $(CHAINS) --out $(SIM_BUILD)/scan

# Reset from an unknown state and look for unknown control outputs
reset-sim: $(NETLIST)
	python3 scripts/reset_four_state.py --netlist $(NETLIST) --out $(SIM_BUILD)/reset

# Each bad netlist must make its check fail for the stated reason
scan-sim-cases: $(NETLIST)
	python3 tests/cases/scan/cases.py --netlist $(NETLIST) --chains $(CHAINS) --out $(SIM_BUILD)/scan_cases

reset-sim-cases: $(NETLIST)
	python3 tests/cases/reset/cases.py --netlist $(NETLIST) --out $(SIM_BUILD)/reset_cases
