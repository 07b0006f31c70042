SCAN_NETLIST ?= $(BUILD)/6_detail_place.v
SCAN_CHAINS ?= $(BUILD)/5_scan_stitch.chains.txt
SCAN_BUILD = build/scan
SCAN_RUN = SCAN_SIM='$(SCAN_SIM)' $(PYTHON) tests/scan/run.py --chains $(SCAN_CHAINS) \
	--cells $(PLATFORM_DIR)/verilog/stdcell

.PHONY: scan-check
scan-check:
	$(SCAN_RUN) --build $(SCAN_BUILD) $(SCAN_NETLIST)
