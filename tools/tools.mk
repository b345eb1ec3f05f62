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

# Open tools: the stream, the layout picture and checks
STREAM := python3
OPENROAD := openroad -exit -no_init -no_splash
DRAW := QT_QPA_PLATFORM=offscreen $(OPENROAD)
SIGNOFF := signoff

# Checks beside sign-off
CHECK_THREADS ?= 4
EQUIV_RUN := tools/equiv.sh
XCHECK_RUN := tools/xcheck.sh
SCAN_SIM_RUN := tools/scan_sim.sh
