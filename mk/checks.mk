PYTHON ?= python3
CHECKS_BUILD = $(BUILD)/checks

# FAULT=tests/faults/NAME.patch runs a check on a patched copy of the RTL
FAULT_OPTION = $(if $(FAULT),--fault $(FAULT))

.PHONY: latency-check reset-check

latency-check:
	CYCLE_SIM='$(CYCLE_SIM)' $(PYTHON) tests/latency/run.py --design $(DESIGN_JSON) --build $(CHECKS_BUILD)/latency $(FAULT_OPTION)

reset-check:
	SIM='$(SIM)' $(PYTHON) tests/reset_x/run.py --design $(DESIGN_JSON) --build $(CHECKS_BUILD)/reset_x $(FAULT_OPTION)
