SCAN_NETLIST ?= $(BUILD)/6_detail_place.v
SCAN_CHAINS ?= $(BUILD)/5_scan_stitch.chains.txt
SCAN_BUILD = $(BUILD)/scan
SCAN_RUN = SCAN_SIM='$(SCAN_SIM)' $(PYTHON) tests/scan/run.py --design $(DESIGN_JSON) --chains $(SCAN_CHAINS) \
	--cells $(PLATFORM_DIR)/verilog/stdcell

# SCAN_FAULT='swap CHAIN POSITION POSITION' or 'cut CHAIN POSITION' runs the check on a copy of the
# netlist with that scan connection broken, which must fail
.PHONY: scan-check
scan-check:
ifdef SCAN_FAULT
	$(PYTHON) tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_BUILD)/fault/broken.v --chains $(SCAN_CHAINS) $(SCAN_FAULT)
	$(SCAN_RUN) --build $(SCAN_BUILD)/fault $(SCAN_BUILD)/fault/broken.v
else
	$(SCAN_RUN) --build $(SCAN_BUILD) $(SCAN_NETLIST)
endif
