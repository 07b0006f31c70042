# only layout.mk enters the layout's stage keys, so that a change of the simulation or equivalence
# settings leaves a built layout standing
include tools/layout.mk tools/verification.mk

TOOL_VERSIONS = $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) $(SIM_EXE)
