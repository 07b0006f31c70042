# synthesis
SYNTH_EXE = gatesyn
SYNTH = $(SYNTH_EXE) tools/synth.tcl

# placement, routing and timing
PNR_EXE = laypnr
PNR = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit
PNR_STEPS = tools/pnr_steps.tcl
export PNR_STEPS
