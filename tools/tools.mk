THREADS ?= 8

# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# The constraint files go to the script as one comma-separated argument, in the order read.
tools_comma := ,
tools_space := $(subst ,, )
synthesize = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(subst $(tools_space),$(tools_comma),$(strip $(2))) $(THREADS) $(3)

# PLACE AND ROUTE
PNR := laypnr
PNR_FLAGS := -exit -no_init -no_splash -threads $(THREADS)
layout = BUILD_DIR=$(1) $(PNR) $(PNR_FLAGS) -log $(1)/$(2).log $(3)

# SIMULATION AND EQUIVALENCE
SIM := poppy
EQUIV := eqcheck

# OPEN TOOLS
# The place-and-route tool accepts save_image and draws nothing, so the picture is drawn here.
STREAM := python3
DRAW := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash
SIGNOFF := signoff

# CHECKS BESIDE SIGN-OFF
CHECK_THREADS ?= 4
PNR_CHECK := $(PNR) -exit -no_init -no_splash -threads $(CHECK_THREADS)
# Timing settings of every hand-off session
TIMING_HOOK := tools/timing_hook.tcl
# Routing of a metal-only fix
METAL_HOOK := tools/metal_hook.tcl
EQUIV_RUN := tools/equiv.sh
XCHECK_RUN := tools/xcheck.sh
SCAN_SIM_RUN := tools/scan_sim.sh
WORKLOAD_SIM_RUN := tools/workload_sim.sh
LOCKSTEP_RUN := tools/lockstep.sh
