# reference netlist and equivalence
REFERENCE = $(SYNTH_EXE) ref --threads $(THREADS)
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
