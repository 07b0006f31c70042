# LEVEL=cooktown_frac_dual builds the two-lane level and LEVEL=cooktown_frac_dual_1250 its faster speed
# grade; every level has its design file, settings, build and views of its own name
LEVEL ?= cooktown_frac
LEVELS = cooktown_frac cooktown_frac_dual cooktown_frac_dual_1250
DESIGN_JSON_cooktown_frac = design.json
DESIGN_JSON_cooktown_frac_dual = design_dual.json
DESIGN_JSON_cooktown_frac_dual_1250 = design_dual_1250.json
DESIGN_JSON ?= $(DESIGN_JSON_$(LEVEL))
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BUILD = build/$(LEVEL)
KEYS = $(BUILD)/keys

include tools/tools.mk
-include $(wildcard mk/*.mk)

design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d[$(1)] if isinstance(d[$(1)], list) else [d[$(1)]]))')
TOP := $(call design,"top")
RTL_FILES := $(call design,"files")
RTL_INCLUDES := $(call design,"inc")
MACROS := $(call design,"macros")
# the core clock's period in ps, which the functional constraints read, from the level's design file
CORE_PERIOD_PS := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(round(1000 * next(c["period_ns"] for c in d["clocks"] if c["port"] == "clk_core")))')
# the views' cell name: the level's own, so that a speed grade never shares a name with another level
VIEW_NAME = $(LEVEL)

# kit views, slow corner
VTS = LVT RVT SLVT
LIB_SLOW = $(foreach vt,$(VTS),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# fast and typical corners, file for file with the slow one
LIB_FAST = $(subst _SS_,_FF_,$(LIB_SLOW))
LIB_TYPICAL = $(subst _SS_,_TT_,$(LIB_SLOW))
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# flops without a scan twin, and the kit's cells that crowd the pins
DONT_USE = *DFFHQx4* *DFFLQx4* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

SDC_FILE = constraints/func.sdc
SHIFT_SDC_FILE = constraints/shift.sdc
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(TOP).v
FLOW_DIR = $(BUILD)
export CORE_PERIOD_PS THREADS PLATFORM_DIR LIB_SLOW LIB_FAST LIB_TYPICAL MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE SDC_FILE SHIFT_SDC_FILE
LEVEL_SETTINGS = flow/levels/$(LEVEL).tcl
export SYNTH_DIR NETLIST FLOW_DIR RTL_FILES RTL_INCLUDES LEVEL_SETTINGS
export DESIGN_TOP = $(TOP)

STAGES = 1_floorplan 2_power 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place 7_cts 8_route 9_finish 10_recover
SCRIPT_1_floorplan = flow/floorplan.tcl
SCRIPT_2_power = flow/power.tcl
SCRIPT_3_scan_swap = flow/scan_swap.tcl
SCRIPT_4_global_place = flow/global_place.tcl
SCRIPT_5_scan_stitch = flow/scan_stitch.tcl
SCRIPT_6_detail_place = flow/detail_place.tcl
SCRIPT_7_cts = flow/cts.tcl
SCRIPT_8_route = flow/route.tcl
SCRIPT_9_finish = flow/finish.tcl
SCRIPT_10_recover = flow/recover.tcl
FLOW_COMMON = flow/common.tcl flow/settings.tcl $(LEVEL_SETTINGS) $(SDC_FILE) tools/layout.mk tools/pnr_steps.tcl

.PHONY: all synth floorplan global-place place cts route recover views views-commit recovery-report gds picture picture-routed clock-skew vt-mix signoff signoff-level check-floorplan equivalence equivalence-final early model-test elaborate bench-unknown cases run-script clean-flow versions FORCE
all: place

# Each stage restarts only when the content of its inputs changes: a key file holds the hash of its
# inputs, of the kit views and cell choices named above, and of the previous stage's key, and is
# rewritten only when that hash differs.
KIT_SETTINGS = $(TOP) $(CORE_PERIOD_PS) $(LIB_SLOW) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(DONT_USE)
define update_key
	@mkdir -p $(KEYS)
	@{ echo '$(KIT_SETTINGS)'; cat $(2); } | sha256sum | cut -c1-64 > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(KEYS)/synth: FORCE
	$(call update_key,$@,$(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl $(SDC_FILE) tools/layout.mk)

$(KEYS)/1_floorplan: $(KEYS)/synth FORCE
	$(call update_key,$@,$< $(SCRIPT_1_floorplan) $(FLOW_COMMON))

$(KEYS)/2_power: $(KEYS)/1_floorplan FORCE
	$(call update_key,$@,$< $(SCRIPT_2_power) $(FLOW_COMMON))

$(KEYS)/3_scan_swap: $(KEYS)/2_power FORCE
	$(call update_key,$@,$< $(SCRIPT_3_scan_swap) $(FLOW_COMMON))

$(KEYS)/4_global_place: $(KEYS)/3_scan_swap FORCE
	$(call update_key,$@,$< $(SCRIPT_4_global_place) $(FLOW_COMMON))

$(KEYS)/5_scan_stitch: $(KEYS)/4_global_place FORCE
	$(call update_key,$@,$< $(SCRIPT_5_scan_stitch) $(FLOW_COMMON))

$(KEYS)/6_detail_place: $(KEYS)/5_scan_stitch FORCE
	$(call update_key,$@,$< $(SCRIPT_6_detail_place) flow/scan_enable.tcl $(FLOW_COMMON))

$(KEYS)/7_cts: $(KEYS)/6_detail_place FORCE
	$(call update_key,$@,$< $(SCRIPT_7_cts) flow/corners.tcl flow/scan_enable.tcl $(SHIFT_SDC_FILE) $(FLOW_COMMON))

$(KEYS)/8_route: $(KEYS)/7_cts FORCE
	$(call update_key,$@,$< $(SCRIPT_8_route) flow/corners.tcl $(SHIFT_SDC_FILE) $(FLOW_COMMON))

$(KEYS)/9_finish: $(KEYS)/8_route FORCE
	$(call update_key,$@,$< $(SCRIPT_9_finish) flow/corners.tcl $(SHIFT_SDC_FILE) $(FLOW_COMMON))

$(KEYS)/10_recover: $(KEYS)/9_finish FORCE
	$(call update_key,$@,$< $(SCRIPT_10_recover) flow/corners.tcl $(SHIFT_SDC_FILE) $(FLOW_COMMON))

# synthesis
$(NETLIST): $(KEYS)/synth
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/cell_report.py $@ --top $(TOP) --lef $(CELL_LEFS) $(MACRO_LEFS) > $(SYNTH_DIR)/cells.txt
	@cat $(SYNTH_DIR)/cells.txt

synth: $(NETLIST)

# layout stages, each from the database of the one before
$(BUILD)/1_floorplan.odb: $(KEYS)/1_floorplan $(NETLIST)
$(BUILD)/2_power.odb: $(KEYS)/2_power $(BUILD)/1_floorplan.odb
$(BUILD)/3_scan_swap.odb: $(KEYS)/3_scan_swap $(BUILD)/2_power.odb
$(BUILD)/4_global_place.odb: $(KEYS)/4_global_place $(BUILD)/3_scan_swap.odb
$(BUILD)/5_scan_stitch.odb: $(KEYS)/5_scan_stitch $(BUILD)/4_global_place.odb
$(BUILD)/6_detail_place.odb: $(KEYS)/6_detail_place $(BUILD)/5_scan_stitch.odb
$(BUILD)/7_cts.odb: $(KEYS)/7_cts $(BUILD)/6_detail_place.odb
$(BUILD)/8_route.odb: $(KEYS)/8_route $(BUILD)/7_cts.odb
$(BUILD)/9_finish.odb: $(KEYS)/9_finish $(BUILD)/8_route.odb
$(BUILD)/10_recover.odb: $(KEYS)/10_recover $(BUILD)/9_finish.odb

$(BUILD)/%.odb:
	$(PNR) $(SCRIPT_$*) > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }

floorplan: $(BUILD)/3_scan_swap.odb
global-place: $(BUILD)/5_scan_stitch.odb
place: $(BUILD)/6_detail_place.odb
cts: $(BUILD)/7_cts.odb
route: $(BUILD)/9_finish.odb
recover: $(BUILD)/10_recover.odb

# GDS, streamed with the platform's layer map; the SRAM views have no layout
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FINAL_STAGE = 10_recover
FINAL_DEF = $(BUILD)/$(FINAL_STAGE).def
GDS = $(BUILD)/$(TOP).gds
$(GDS): $(BUILD)/$(FINAL_STAGE).odb scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty 'fake.*' --out $@

gds: $(GDS)

# hand-off views: GDS, LEF, final netlist, SPEF, constraints, and a timing model for each corner,
# each corner in a session of its own; the GDS top cell, LEF macro, Liberty cell, netlist module
# and SPEF design take the level's name
VIEWS = $(BUILD)/views
VIEW_CORNERS = ss tt ff
views: $(GDS) flow/views.tcl flow/handoff_sdc.tcl
	@mkdir -p $(VIEWS)
	grep -v set_driving_cell $(SDC_FILE) > $(VIEWS)/model.sdc
	for corner in $(VIEW_CORNERS); do \
		CORNER=$$corner VIEWS=$(VIEWS) VIEW_NAME=$(VIEW_NAME) DATABASE=$(BUILD)/$(FINAL_STAGE).odb $(PNR) flow/views.tcl \
			> $(VIEWS)/$$corner.log 2>&1 || { tail -40 $(VIEWS)/$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/stamp_view.py $(VIEWS)/$(VIEW_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).lib)
	cp $(BUILD)/$(FINAL_STAGE).v $(VIEWS)/$(VIEW_NAME).v
	for sdc in $(SDC_FILE) $(SHIFT_SDC_FILE); do \
		mode=$$(basename $$sdc .sdc); \
		for corner in $(VIEW_CORNERS); do \
			CORNER=$$corner MODE_SDC=$$sdc HANDOFF_SDC=$(VIEWS)/$(VIEW_NAME).$$mode.$$corner.sdc DATABASE=$(BUILD)/$(FINAL_STAGE).odb \
			SPEF=$(VIEWS)/$(VIEW_NAME).spef $(PNR) flow/handoff_sdc.tcl > $(VIEWS)/$$mode.$$corner.sdc.log 2>&1 \
				|| { tail -40 $(VIEWS)/$$mode.$$corner.sdc.log; exit 1; }; \
		done; \
	done
	# renamed once the hand-off SDCs are written, since those sessions read the SPEF with the database
	$(PYTHON) scripts/rename_view.py --from $(TOP) --to $(VIEW_NAME) --lef $(VIEWS)/$(VIEW_NAME).lef \
		--verilog $(VIEWS)/$(VIEW_NAME).v --spef $(VIEWS)/$(VIEW_NAME).spef --gds $(GDS) $(VIEWS)/$(VIEW_NAME).gds
	$(PYTHON) scripts/view_names.py --name $(VIEW_NAME) --lef $(VIEWS)/$(VIEW_NAME).lef \
		--lib $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).lib) \
		--verilog $(VIEWS)/$(VIEW_NAME).v --spef $(VIEWS)/$(VIEW_NAME).spef --gds $(VIEWS)/$(VIEW_NAME).gds
	@ls -l $(VIEWS)

# each hand-off SDC, read alone on the final netlist and SPEF with its corner alone, must time the
# ports as the constraints do with the sign-off helper at that corner; HANDOFF_SDC_DIR=DIR checks
# the copies in DIR instead
HANDOFF_SDC_DIR ?= $(VIEWS)
READBACK = $(BUILD)/sdc_readback
.PHONY: sdc-readback
sdc-readback:
	@mkdir -p $(READBACK)
	status=0; \
	for sdc in $(SDC_FILE) $(SHIFT_SDC_FILE); do \
		mode=$$(basename $$sdc .sdc); \
		for corner in $(VIEW_CORNERS); do \
			for role in original handoff; do \
				if [ $$role = original ]; then input=$$sdc; else input=$(HANDOFF_SDC_DIR)/$(VIEW_NAME).$$mode.$$corner.sdc; fi; \
				TIMING_CORNERS=$$corner PORT_SDC=$$input SDC_ROLE=$$role REPORT=$(READBACK)/$$mode.$$corner.$$role.tsv \
				VIEW_NETLIST=$(VIEWS)/$(VIEW_NAME).v VIEW_NAME=$(VIEW_NAME) SPEF=$(VIEWS)/$(VIEW_NAME).spef \
					$(PNR) scripts/port_timing.tcl > $(READBACK)/$$mode.$$corner.$$role.log 2>&1 \
					|| { tail -20 $(READBACK)/$$mode.$$corner.$$role.log; echo "$$mode $$corner: FAIL, $$input could not be timed"; status=1; continue 2; }; \
			done; \
			$(PYTHON) scripts/compare_port_timing.py --mode "$$mode $$corner" \
				$(READBACK)/$$mode.$$corner.original.tsv $(READBACK)/$$mode.$$corner.handoff.tsv || status=1; \
		done; \
	done; \
	exit $$status

# the committed abstract and timing models, which sign-off compares with the rebuilt ones
COMMITTED_VIEWS = views
views-commit: views
	cp $(VIEWS)/$(VIEW_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).lib) $(COMMITTED_VIEWS)/

# the committed picture: the final database's floorplan, standard cells shaded by unit
# the wider two-lane die takes more pixels, so that a figure buffer's label fits across it
PICTURE_cooktown_frac = doc/layout.png --width 1000
PICTURE_cooktown_frac_dual = doc/layout_dual.png --width 1150
PICTURE_cooktown_frac_dual_1250 = doc/layout_dual_1250.png --width 1150
picture: $(FINAL_DEF) scripts/floorplan_picture.py
	$(PYTHON) scripts/floorplan_picture.py --def $(FINAL_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
		--out $(PICTURE_$(LEVEL))

# the routed layout from the GDS, for a run record
ROUTED_PICTURE = $(BUILD)/routed.png
picture-routed: $(GDS) scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --gds $(GDS) --out $(ROUTED_PICTURE)

# checks
PLACED_DEF = $(BUILD)/6_detail_place.def

check-floorplan: $(PLACED_DEF:.def=.odb)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl $(LEVEL_SETTINGS) \
		--lef $(CELL_LEFS) $(MACRO_LEFS)

# insertion delay and skew from the requirements, and the Vt mix of the leakage budget
clock-skew: $(or $(DATABASE),$(BUILD)/$(FINAL_STAGE).odb)
	DATABASE=$< REPORT=$(BUILD)/clock_skew.txt MAX_INSERTION=350 MAX_SKEW=80 \
		$(PNR) scripts/clock_skew.tcl > $(BUILD)/clock_skew.log 2>&1 || { tail -40 $(BUILD)/clock_skew.log; exit 1; }
	@cat $(BUILD)/clock_skew.txt

vt-mix: $(or $(DEF),$(FINAL_DEF))
	$(PYTHON) scripts/vt_mix.py --def $< --lef $(CELL_LEFS) --max-slvt 28 --min-rvt 32

# Vt mix and leakage at TT before and after the leakage recovery
recovery-report: $(BUILD)/10_recover.odb scripts/leakage.tcl
	for stage in 9_finish 10_recover; do \
		$(PYTHON) scripts/vt_mix.py --def $(BUILD)/$$stage.def --lef $(CELL_LEFS) --max-slvt 28 --min-rvt 32 \
			> $(BUILD)/$$stage.vt_mix.txt || exit 1; \
		DATABASE=$(BUILD)/$$stage.odb REPORT=$(BUILD)/$$stage.leakage.txt $(PNR) scripts/leakage.tcl \
			> $(BUILD)/$$stage.leakage.log 2>&1 || { tail -20 $(BUILD)/$$stage.leakage.log; exit 1; }; \
		echo "== $$stage"; cat $(BUILD)/$$stage.vt_mix.txt $(BUILD)/$$stage.leakage.txt; \
	done

# make signoff runs outside CI: a clean build of the committed tree to GDS at every level, then for
# each level the sign-off command and the project's own checks, the scan shift on the final netlist;
# each runs even after a failure
SIGNOFF_BUILD = build/release/$(LEVEL)
SIGNOFF_THREADS = 8
SIGNOFF_CHECKS = check-floorplan latency-check reset-check scan-check clock-skew vt-mix recovery-report sdc-readback equivalence-final
signoff:
	@test -z "$$(git status --porcelain --untracked-files=no)" || { git status --short --untracked-files=no; echo "commit or set aside these changes first"; exit 1; }
	rm -rf build/release
	for level in $(LEVELS); do \
		$(MAKE) gds views LEVEL=$$level BUILD=build/release/$$level THREADS=$(SIGNOFF_THREADS) || exit 1; \
	done
	status=0; \
	for level in $(LEVELS); do \
		$(MAKE) signoff-level LEVEL=$$level || status=1; \
	done; \
	exit $$status

# the sign-off command and the own checks on one level's release build
signoff-level:
	status=0; \
	signoff run signoff/$(LEVEL).toml -D flow=$(SIGNOFF_BUILD) -j $(SIGNOFF_THREADS) --out build/signoff/full-$(LEVEL) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) $$check LEVEL=$(LEVEL) BUILD=$(SIGNOFF_BUILD) SCAN_NETLIST=$(SIGNOFF_BUILD)/$(FINAL_STAGE).v SCAN_CHAINS=$(SIGNOFF_BUILD)/7_cts.chains.txt THREADS=$(SIGNOFF_THREADS) || status=1; \
	done; \
	exit $$status

early: $(PLACED_DEF:.def=.odb)
	signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF)

EQUIV_DIR = $(BUILD)/equivalence
equivalence: $(PLACED_DEF:.def=.odb)
	EQUIV_DIR=$(EQUIV_DIR) PLACED_NETLIST=$(PLACED_DEF:.def=.v) bash tools/equivalence.sh

# the same two jobs with the recovered netlist in place of the placed one, a whole proof from the
# RTL to the final netlist where sign-off's RTL match leaves multiplier stages to random cycles
FINAL_NETLIST ?= $(BUILD)/$(FINAL_STAGE).v
equivalence-final: $(BUILD)/$(FINAL_STAGE).odb
	EQUIV_DIR=$(BUILD)/equivalence_final PLACED_NETLIST=$(FINAL_NETLIST) bash tools/equivalence.sh

model-test:
	$(PYTHON) -m pytest -q model

# the one-lane top at every accepted lane count, and the two-lane top; any lint warning fails
LANE_COUNTS = 1 2 3
RTL_DIR ?= rtl
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
elaborate:
	for lanes in $(LANE_COUNTS); do \
		echo "cooktown_frac, LANES = $$lanes"; \
		$(LINT) --top-module cooktown_frac -GLANES=$$lanes $(patsubst rtl/%,$(RTL_DIR)/%,$(call design_files,$(DESIGN_JSON_cooktown_frac))) $(wildcard rtl/models/*.v) || exit 1; \
	done
	echo "cooktown_frac_dual"
	$(LINT) --top-module cooktown_frac_dual $(patsubst rtl/%,$(RTL_DIR)/%,$(call design_files,$(DESIGN_JSON_cooktown_frac_dual))) $(wildcard rtl/models/*.v)

# every bench run of the level with macro models whose read output is unknown after an idle edge
bench-unknown:
	RTL_DIR=$(RTL_DIR) $(BENCH_SIM) $(DESIGN_JSON) tb/models_x $(BUILD)/bench_unknown

# the bench cases are generated by the reference model
cases:
	$(PYTHON) -m model.gen_cases tests/cases

# a script of one's own in the flow's settings, such as a timing study of a saved stage
run-script:
	$(PNR) $(SCRIPT)

versions:
	@for tool in $(TOOL_VERSIONS); do $$tool --version | head -1; done

clean-flow:
	rm -rf $(BUILD)
