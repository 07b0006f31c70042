PYTHON ?= python3
CHECKS_BUILD = build/checks

# FAULT=tests/faults/NAME.patch runs a check on a patched copy of the RTL
.PHONY: latency-check reset-check

latency-check:
	$(PYTHON) tests/latency/run.py --build $(CHECKS_BUILD)/latency $(if $(FAULT),--fault $(FAULT))

reset-check:
	SIM='$(SIM)' $(PYTHON) tests/reset_x/run.py --build $(CHECKS_BUILD)/reset_x $(if $(FAULT),--fault $(FAULT))
