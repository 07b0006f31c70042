PYTHON ?= python3
CHECKS_BUILD = $(BUILD)/checks

# FAULT=tests/faults/NAME.patch runs a check on a patched copy of the RTL
FAULT_OPTION = $(if $(FAULT),--fault $(FAULT))

.PHONY: latency-check reset-check

# each level's own workload case
LATENCY_CASE_cooktown_frac = workload
LATENCY_CASE_cooktown_frac_dual = dual/workload
LATENCY_CASE_cooktown_frac_dual_1250 = dual/workload

latency-check:
	CYCLE_SIM='$(CYCLE_SIM)' $(PYTHON) tests/latency/run.py --design $(DESIGN_JSON) --case $(LATENCY_CASE_$(LEVEL)) --build $(CHECKS_BUILD)/latency $(FAULT_OPTION)

reset-check:
	SIM='$(SIM)' $(PYTHON) tests/reset_x/run.py --design $(DESIGN_JSON) --build $(CHECKS_BUILD)/reset_x $(FAULT_OPTION)
