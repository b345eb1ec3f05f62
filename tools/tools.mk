# Tools of each step, and their options
THREADS ?= 8

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
synthesize = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(THREADS) $(3)

PNR := laypnr
PNR_FLAGS := -exit -no_init -no_splash -threads $(THREADS)
layout = BUILD_DIR=$(1) $(PNR) $(PNR_FLAGS) -log $(1)/$(2).log $(3)

SIM := poppy
EQUIV := eqcheck
