SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads 8 -exit
SIM_RUN = $(SIM_TOOL) sim
sim_threads = --threads $(1) --build-threads $(1)
EQUIV_RUN = $(EQUIV_TOOL) --config
PNR_HOOK_DIR = tools/hooks

SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null)
