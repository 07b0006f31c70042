# synthesis
SYNTH_EXE = gatesyn
SYNTH = $(SYNTH_EXE) tools/synth.tcl
REFERENCE = $(SYNTH_EXE) ref --threads $(THREADS)

# placement, routing and timing
PNR_EXE = laypnr
PNR = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit
PNR_STEPS = tools/pnr_steps.tcl
export PNR_STEPS

# equivalence
EQUIV_EXE = eqcheck
EQUIV = $(EQUIV_EXE) --config

# simulation
SIM_EXE = poppy
SIM = $(SIM_EXE) sim --threads $(THREADS)
SCAN_SIM = bash tools/scan_sim.sh
BENCH_SIM = SIM="$(SIM)" bash tools/bench_sim.sh

# two-state simulation of the latency check, and lint
CYCLE_SIM = verilator
LINT = $(CYCLE_SIM) --lint-only

TOOL_VERSIONS = $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) $(SIM_EXE)
