include tools/tools.mk

BUILD := build/lca
RTL := $(sort $(wildcard rtl/*.sv))
LAGS := $(shell sed -n 's/^ *parameter int LAGS = \([0-9]*\).*/\1/p' rtl/lca.sv)
# A grade at another clock gives its own settings file, a list of function constraints and the
# outline and pins of the released layout whose place it takes; the flow reads all three from
# the environment.
GRADE_SETTINGS ?=
OUTLINE ?=
# Settings files that the grade's file sources in turn, so that their changes redo the stages
SETTINGS_DEPS ?=
SETTINGS := flow/settings.tcl $(GRADE_SETTINGS) $(SETTINGS_DEPS)
BACKEND := flow/backend_settings.tcl
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
export GRADE_SETTINGS OUTLINE FUNC_SDC

comma := ,

.PHONY: all synth floorplan pdn place cts route eco final equiv xcheck slvt scan-sim slices irdrop stage-power spare-trial layout-check signoff handoff handoff-timing ci clean FORCE
all: final

# A stage runs again when the content of its inputs changes. Each stage keeps the md5 sums of
# its inputs in a stamp file, which is rewritten only when a sum differs. A layout stage reads
# the previous stage's database, which holds what its DEF does not (dont-touch, non-default
# rules), so the stamp sums the database.
define stamp
$(BUILD)/$(1).sums: FORCE | $(3)
	@mkdir -p $(BUILD)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk))
$(eval $(call stamp,floorplan,$(BUILD)/synth.v $(FUNC_SDC) $(SETTINGS) flow/floorplan.tcl $(OUTLINE),$(BUILD)/synth.v))
$(eval $(call stamp,pdn,$(BUILD)/floorplan.odb $(SETTINGS) flow/pdn.tcl,$(BUILD)/floorplan.def))
$(eval $(call stamp,place,$(BUILD)/pdn.odb $(FUNC_SDC) $(SETTINGS) flow/place.tcl flow/scan.tcl flow/spares.tcl,$(BUILD)/pdn.def))
$(eval $(call stamp,cts,$(BUILD)/place.odb $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) $(BACKEND) flow/cts.tcl,$(BUILD)/place.def))
$(eval $(call stamp,route,$(BUILD)/cts.odb $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) $(BACKEND) flow/route.tcl,$(BUILD)/cts.def))
$(eval $(call stamp,eco,$(BUILD)/route.odb $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) $(BACKEND) flow/eco.tcl,$(BUILD)/route.def))
$(eval $(call stamp,final,$(BUILD)/eco.odb $(FUNC_SDC) $(SETTINGS) $(BACKEND) flow/final.tcl,$(BUILD)/eco.def))
$(eval $(call stamp,gds,$(BUILD)/final.def flow/gds_merge.py,$(BUILD)/final.def))
$(eval $(call stamp,picture,$(BUILD)/final.def flow/picture.tcl,$(BUILD)/final.def))

# SYNTHESIS
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.sums
	$(call synthesize,$(BUILD),$(FUNC_SDC),$(RTL)) 2> $(BUILD)/synth.log
	@sed -n 2,5p $(BUILD)/synth_results.txt

# FLOORPLAN, SCAN FLOPS AND POWER GRID
floorplan: $(BUILD)/floorplan.def
$(BUILD)/floorplan.def: $(BUILD)/floorplan.sums
	$(call layout,$(BUILD),floorplan,flow/floorplan.tcl) > /dev/null

pdn: $(BUILD)/pdn.def
$(BUILD)/pdn.def: $(BUILD)/pdn.sums
	$(call layout,$(BUILD),pdn,flow/pdn.tcl) > /dev/null

# PLACEMENT
place: $(BUILD)/place.def
$(BUILD)/place.def: $(BUILD)/place.sums
	$(call layout,$(BUILD),place,flow/place.tcl) > /dev/null

# CLOCK TREE
cts: $(BUILD)/cts.def
$(BUILD)/cts.def: $(BUILD)/cts.sums
	$(call layout,$(BUILD),cts,flow/cts.tcl) > /dev/null

# ROUTING
route: $(BUILD)/route.def
$(BUILD)/route.def: $(BUILD)/route.sums
	$(call layout,$(BUILD),route,flow/route.tcl) > /dev/null

eco: $(BUILD)/eco.def
$(BUILD)/eco.def: $(BUILD)/eco.sums
	$(call layout,$(BUILD),eco,flow/eco.tcl) > /dev/null

# FINAL LAYOUT, STREAM AND PICTURE
final: $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/final.png
$(BUILD)/final.def: $(BUILD)/final.sums
	$(call layout,$(BUILD),final,flow/final.tcl) > /dev/null

$(BUILD)/final.gds: $(BUILD)/gds.sums
	$(STREAM) flow/gds_merge.py $(BUILD)/final.def $@ > $(BUILD)/gds.log

$(BUILD)/final.png: $(BUILD)/picture.sums
	BUILD_DIR=$(BUILD) $(DRAW) -log $(BUILD)/picture.log flow/picture.tcl > /dev/null

# HAND-OFF VIEWS
# The views carry sign-off's extraction of the final layout, so sign-off runs on the layout
# first. The rule fails where that extraction is missing or older than the layout, or where
# sign-off's report is of another layout.
HANDOFF := $(BUILD)/handoff
HANDOFF_SPEF ?= build/signoff/lca/parasitics
# RUN names the run in the generated notes, for example RUN=09
RUN ?=
SIGNOFF_REPORT ?= build/signoff/lca/report.json
HANDOFF_SDC := $(foreach mode,func shift,$(foreach corner,ss ff,lca_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := lca.gds lca.lef lca.v lca_ss.lib lca_ff.lib lca_ss.spef lca_ff.spef $(HANDOFF_SDC)
HANDOFF_DOC ?= doc/handoff_timing.rst
LAYOUT_READY ?= $(BUILD)/final.def
$(eval $(call stamp,handoff,$(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.gds $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) $(BACKEND) flow/handoff.tcl flow/handoff_sdc.tcl flow/handoff_corner.tcl scripts/handoff_doc.py $(TIMING_HOOK) $(HANDOFF_SPEF)/SS.spef $(HANDOFF_SPEF)/FF.spef $(SIGNOFF_REPORT),$(LAYOUT_READY)))

SIGNOFF_OF_LAYOUT = grep -q "\"$(BUILD)/final.def\": \"$$(sha256sum $(BUILD)/final.def | cut -d' ' -f1)\"" $(SIGNOFF_REPORT) \
  || { echo "FAIL $(SIGNOFF_REPORT) is not sign-off's report on $(BUILD)/final.def"; exit 1; }

handoff: $(if $(LAYOUT_READY),final) $(HANDOFF)/lca_ff.lib
	@for view in $(HANDOFF_VIEWS:%=$(HANDOFF)/%) $(HANDOFF_DOC); do \
	  test $$view -nt $(BUILD)/final.odb -a $$view -nt $(BUILD)/final.gds || { echo "FAIL $$view is missing or older than the layout"; exit 1; }; \
	done
	@$(HANDOFF_TIMING)
	@$(HANDOFF_BAD)
	@$(HANDOFF_CLOCKS_BAD)

# The FF model stands for all views, and a failure in the steps after it removes it again.
$(HANDOFF)/lca_ff.lib: $(BUILD)/handoff.sums
	@for corner in SS FF; do test $(HANDOFF_SPEF)/$$corner.spef -nt $(BUILD)/final.def || { echo "FAIL no extraction of the final layout at $(HANDOFF_SPEF)/$$corner.spef"; exit 1; }; done
	@$(SIGNOFF_OF_LAYOUT)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(BUILD)/final.gds $(HANDOFF)/lca.gds
	cp $(HANDOFF_SPEF)/SS.spef $(HANDOFF)/lca_ss.spef
	cp $(HANDOFF_SPEF)/FF.spef $(HANDOFF)/lca_ff.spef
	$(call layout,$(BUILD),handoff,flow/handoff.tcl) > /dev/null
	for mode in func shift; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner TIMING_HOOK=$(TIMING_HOOK) $(call layout,$(BUILD),handoff_sdc_$${mode}_$$corner,flow/handoff_sdc.tcl) > /dev/null || exit 1; \
	done; done
	CORNER=SS TIMING_HOOK=$(TIMING_HOOK) $(call layout,$(BUILD),handoff_ss,flow/handoff_corner.tcl) > /dev/null
	CORNER=FF TIMING_HOOK=$(TIMING_HOOK) $(call layout,$(BUILD),handoff_ff,flow/handoff_corner.tcl) > /dev/null || { rm -f $@; exit 1; }
	RUN=$(RUN) $(STREAM) scripts/handoff_doc.py $(BUILD)/final.odb $(SIGNOFF_REPORT) $(BUILD)/handoff_ss.figures $(BUILD)/handoff_ff.figures $(HANDOFF_DOC) || { rm -f $@; exit 1; }

# Each mode and corner is timed in a fresh session from the hand-off views and the kit alone.
# Its worst setup and hold slack must lie within 2 ps of sign-off's. HANDOFF_SDC_DIR points it
# at other constraints.
HANDOFF_SDC_DIR ?= $(HANDOFF)
HANDOFF_TIMING_LOGS ?= $(BUILD)
# The same constraints must also clock every register in OpenSTA, which a top may time in.
OPEN_STA := sta -no_init -exit
HANDOFF_CLOCKS = SDC=$$sdc MODE=$$mode CORNER=$$corner VIEWS=$(HANDOFF) $(OPEN_STA) scripts/handoff_clocks.tcl
HANDOFF_TIMING = $(SIGNOFF_OF_LAYOUT); \
  mkdir -p $(HANDOFF_TIMING_LOGS); failed=0; \
  for mode in func shift; do for corner in SS FF; do \
    run=$(HANDOFF_TIMING_LOGS)/handoff_timing_$${mode}_$$corner; \
    MODE=$$mode CORNER=$$corner VIEWS=$(HANDOFF) SDC_DIR=$(HANDOFF_SDC_DIR) SIGNOFF_REPORT=$(SIGNOFF_REPORT) TIMING_HOOK=$(TIMING_HOOK) \
      $(PNR_CHECK) -log $$run.log scripts/handoff_timing.tcl > $$run.out 2>&1; \
    status=$$?; grep '^PASS\|^FAIL' $$run.out; \
    if [ $$status != 0 ]; then failed=1; grep -q '^FAIL' $$run.out || echo "FAIL $$mode $$corner: the session stopped, see $$run.log"; fi; \
    sdc=$(HANDOFF_SDC_DIR)/lca_$${mode}_$$(echo $$corner | tr A-Z a-z).sdc; $(HANDOFF_CLOCKS) > $$run.clocks 2>&1; \
    status=$$?; grep '^PASS\|^FAIL' $$run.clocks; \
    if [ $$status != 0 ]; then failed=1; grep -q '^FAIL' $$run.clocks || echo "FAIL $$mode $$corner clocks: the session stopped, see $$run.clocks"; fi; \
  done; done; exit $$failed

handoff-timing:
	@$(HANDOFF_TIMING)

# The clock check must fail on shift constraints that hold scan_en and test_mode at the ports.
HANDOFF_CLOCKS_BAD = rm -rf $(BUILD)/handoff_bad_clocks && mkdir -p $(BUILD)/handoff_bad_clocks \
  && cp $(HANDOFF)/lca_shift_ff.sdc $(BUILD)/handoff_bad_clocks/ \
  && printf 'set_case_analysis 1 [get_ports {scan_en}]\nset_case_analysis 1 [get_ports {test_mode}]\n' >> $(BUILD)/handoff_bad_clocks/lca_shift_ff.sdc \
  && sdc=$(BUILD)/handoff_bad_clocks/lca_shift_ff.sdc && mode=shift && corner=FF && ! $(HANDOFF_CLOCKS) > $(BUILD)/handoff_bad_clocks/out.txt 2>&1 \
  && grep '^FAIL shift FF clocks: [1-9]' $(BUILD)/handoff_bad_clocks/out.txt \
  && echo "PASS the clock check fails on shift constraints that hold scan_en and test_mode at the ports" \
  || { echo "FAIL the clock check passed shift constraints that hold scan_en and test_mode at the ports"; exit 1; }

# The comparison must fail on constraints that lack the out_ready input delay at FF, where that
# port starts the worst setup path of function mode.
HANDOFF_BAD = rm -rf $(BUILD)/handoff_bad && mkdir -p $(BUILD)/handoff_bad && cp $(HANDOFF)/lca_*.sdc $(BUILD)/handoff_bad/ \
  && sed -i '/^set_input_delay .* -max .*get_ports {out_ready}/d' $(BUILD)/handoff_bad/lca_func_ff.sdc \
  && [ $$(( $$(wc -l < $(HANDOFF)/lca_func_ff.sdc) - $$(wc -l < $(BUILD)/handoff_bad/lca_func_ff.sdc) )) = 1 ] \
  && ! $(MAKE) --no-print-directory handoff-timing HANDOFF_SDC_DIR=$(BUILD)/handoff_bad HANDOFF_TIMING_LOGS=$(BUILD)/handoff_bad > $(BUILD)/handoff_bad/out.txt 2>&1 \
  && grep '^FAIL func FF' $(BUILD)/handoff_bad/out.txt \
  && echo "PASS the comparison fails on constraints without the out_ready input delay" \
  || { echo "FAIL the comparison passed constraints without the out_ready input delay"; exit 1; }

# CHECKS BESIDE SIGN-OFF
# Each check reads the layout and synthesis of BUILD, which it first brings up to date. Release
# 1.1 runs them on its own build with these prerequisites empty.
SLVT_LIMIT ?= 28
LIMITS ?= signoff/lca.limits.toml
SYNTH_READY ?= $(BUILD)/synth.v
TB_DIR ?= tb
DESIGN ?= design.json

equiv: $(LAYOUT_READY)
	THREADS=$(CHECK_THREADS) $(EQUIV_RUN) $(BUILD)/equiv $(BUILD)/final.v $(BUILD)/synth_stages $(RTL)

# The unknown-state run takes the synthesized netlist, or with XCHECK_NETLIST a final one whose
# chains are stitched.
XCHECK_NETLIST ?= $(BUILD)/synth.v
XCHECK_ARGS ?=
xcheck: $(SYNTH_READY)
	TB_DIR=$(TB_DIR) THREADS=$(CHECK_THREADS) NETLIST_ARGS="$(XCHECK_ARGS)" $(XCHECK_RUN) $(BUILD)/xcheck $(XCHECK_NETLIST) $(RTL)

slvt: $(LAYOUT_READY)
	@LAYOUT_DEF=$(BUILD)/final.def SLVT_LIMIT=$(SLVT_LIMIT) $(PNR_CHECK) scripts/slvt_share.tcl > $(BUILD)/slvt.log 2>&1; \
	  status=$$?; grep -v -e '^\[INFO' -e 'generated-by' $(BUILD)/slvt.log | tee $(BUILD)/slvt.txt; exit $$status

scan-sim: $(LAYOUT_READY)
	TB_DIR=$(TB_DIR) THREADS=$(CHECK_THREADS) $(SCAN_SIM_RUN) $(BUILD)/scan $(BUILD)/final.v

# Broadcast slack per slice at SS, with the parasitics that sign-off extracted from the final
# layout; it fails where that extraction is missing or older than the layout.
SLICES_SPEF ?= build/signoff/lca/parasitics/SS.spef
slices: $(LAYOUT_READY)
	@test -f $(SLICES_SPEF) -a $(SLICES_SPEF) -nt $(BUILD)/final.def || { echo "FAIL no extraction of the final layout at $(SLICES_SPEF)"; exit 1; }
	LAYOUT_DEF=$(BUILD)/final.def SPEF=$(SLICES_SPEF) REPORT=$(BUILD)/slices.txt $(PNR_CHECK) scripts/slice_slack.tcl > $(BUILD)/slices.log 2>&1; \
	  status=$$?; cat $(BUILD)/slices.txt; exit $$status

# Static drop at 2.5 mW a bank with the workload's activity, traced on every net of the final
# netlist
irdrop: $(LAYOUT_READY)
	DESIGN=$(DESIGN) THREADS=$(CHECK_THREADS) WORKLOAD_SIM=$(WORKLOAD_SIM_RUN) $(STREAM) scripts/workload_activity.py $(BUILD)/activity $(BUILD)/final.v $(BUILD)/activity.tcl > $(BUILD)/activity.log 2>&1
	LIMITS=$(LIMITS) LAYOUT_DEF=$(BUILD)/final.def ACTIVITY=$(BUILD)/activity.tcl OUT_DIR=$(BUILD)/irdrop $(PNR_CHECK) scripts/ir_drop.tcl > $(BUILD)/irdrop.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(BUILD)/irdrop.log | tail -20; exit $$status

# Power by stage: the workload's power at the typical corner after placement (placement
# wires, ideal clocks), after the tree (placement wires), on a global route of the tree's layout
# and on the final layout with sign-off's extraction. Each stage's netlist runs the workload for
# its own activity. A report for judging layout runs, not a check; it fails where a figure
# can't be made.
STAGE_SPEF ?= build/signoff/lca/parasitics/TT.spef
STAGE_POWER := $(BUILD)/stage_power
stage_power_run = STAGE=$(1) LAYOUT_DEF=$(BUILD)/$(2).def ACTIVITY=$(STAGE_POWER)/$(3).tcl PARASITICS=$(4) SPEF=$(5) \
  LIMITS=$(LIMITS) OUT_DIR=$(STAGE_POWER)/$(1) FIGURES=$(STAGE_POWER)/figures.txt \
  $(PNR_CHECK) -log $(STAGE_POWER)/$(1).log scripts/stage_power.tcl > /dev/null \
  || { echo "FAIL power at $(1), see $(STAGE_POWER)/$(1).log"; exit 1; }
stage-power: $(LAYOUT_READY)
	@test -f $(STAGE_SPEF) -a $(STAGE_SPEF) -nt $(BUILD)/final.def || { echo "FAIL no extraction of the final layout at $(STAGE_SPEF)"; exit 1; }
	@rm -rf $(STAGE_POWER) && mkdir -p $(STAGE_POWER)
	@for stage in place cts; do \
	  LAYOUT_DEF=$(BUILD)/$$stage.def NETLIST=$(STAGE_POWER)/$$stage.v $(PNR_CHECK) -log $(STAGE_POWER)/$$stage.netlist.log scripts/stage_netlist.tcl > /dev/null \
	    || { echo "FAIL netlist of $$stage, see $(STAGE_POWER)/$$stage.netlist.log"; exit 1; }; \
	done
	@cp $(BUILD)/final.v $(STAGE_POWER)/final.v
	@for stage in place cts final; do \
	  DESIGN=$(DESIGN) THREADS=$(CHECK_THREADS) WORKLOAD_SIM=$(WORKLOAD_SIM_RUN) $(STREAM) scripts/workload_activity.py $(STAGE_POWER)/$$stage.activity $(STAGE_POWER)/$$stage.v $(STAGE_POWER)/$$stage.tcl > $(STAGE_POWER)/$$stage.activity.log 2>&1 \
	    || { echo "FAIL workload on the $$stage netlist, see $(STAGE_POWER)/$$stage.activity.log"; exit 1; }; \
	done
	@$(call stage_power_run,place,place,place,placement,)
	@$(call stage_power_run,cts,cts,cts,placement,)
	@$(call stage_power_run,global_route,cts,cts,global_route,)
	@$(call stage_power_run,final,final,final,,$(STAGE_SPEF))
	@printf "%-13s %8s %8s %8s %8s %8s %7s  %s\n" stage "mW" banks clock flops logic cells wires; \
	  awk -F'\t' '{ printf "%-13s %8s %8s %8s %8s %8s %7s  %s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8 }' $(STAGE_POWER)/figures.txt \
	  | tee $(BUILD)/stage_power.txt

# A release with spare cells names the settings that list them, and the utilization planned at
# its floorplan. A metal-only fix names the settings that list the spares it uses.
SPARE_SETTINGS ?=
PLANNED_UTILIZATION ?= 62.0
SPARE_USE ?=
LAYOUT_CHECK_ENV = SPARE_SETTINGS=$(SPARE_SETTINGS) SPARE_USE=$(SPARE_USE) PLANNED_UTILIZATION=$(PLANNED_UTILIZATION) LAGS=$(LAGS)
# A trial metal-only fix with spare cells on the routed database, which it leaves as it is
spare-trial: $(LAYOUT_READY)
	@$(call layout,$(BUILD),spare_trial,flow/spare_trial.tcl) > $(BUILD)/spare_trial.out 2>&1; \
	  status=$$?; grep '^Trial\|^PASS\|^FAIL' $(BUILD)/spare_trial.out; \
	  [ $$status = 0 ] || { grep -q '^FAIL' $(BUILD)/spare_trial.out || echo "FAIL spare_trial: the session stopped, see $(BUILD)/spare_trial.log"; exit 1; }
	@$(call layout,$(BUILD),spare_trial_edges,flow/spare_trial_edges.tcl) > $(BUILD)/spare_trial_edges.out 2>&1; \
	  status=$$?; grep '^PASS\|^FAIL' $(BUILD)/spare_trial_edges.out; \
	  [ $$status = 0 ] || { grep -q '^FAIL' $(BUILD)/spare_trial_edges.out || echo "FAIL spare_trial_clock_pins: the session stopped, see $(BUILD)/spare_trial_edges.log"; exit 1; }

layout-check: $(LAYOUT_READY)
	LAYOUT_DEF=$(BUILD)/final.def STAGE=route $(LAYOUT_CHECK_ENV) $(PNR_CHECK) scripts/check_layout.tcl

# SIGN-OFF
# The command judges the final layout; the own checks cover what it does not measure. Every
# step runs, and the target fails if any of them failed. Each release has a target of its own,
# signoff-VERSION, which builds the releases it starts from and then judges its own with its
# own configuration and the same checks on its own build; make signoff judges every release in
# order, and make signoff RELEASES="3.0 3.1" the ones named.
OWN_CHECKS := layout-check slices slvt scan-sim xcheck equiv irdrop
RELEASES := 1.0 1.1 2.0 2.1 3.0 3.1 3.2
SIGNOFF_TARGETS := $(addprefix signoff-,$(RELEASES))
.PHONY: $(SIGNOFF_TARGETS)
signoff: SHELL := /bin/bash
signoff:
	@failed=0; for release in $(RELEASES); do $(MAKE) --no-print-directory signoff-$$release || failed=1; done; exit $$failed

own_checks = for check in $(OWN_CHECKS); do $(1) $$check || { echo "FAIL release $(2) $$check"; failed=1; }; done
extra_checks = for check in $(1); do $(MAKE) --no-print-directory $$check || { echo "FAIL release $(2) $$check"; failed=1; }; done

signoff-1.0: SHELL := /bin/bash
signoff-1.0: final
	@failed=0; \
	$(SIGNOFF) run signoff/lca.toml -j 8 $(SIGNOFF_FLAGS) || failed=1; \
	$(call own_checks,$(MAKE) --no-print-directory,1.0); \
	exit $$failed

signoff-1.1: SHELL := /bin/bash
signoff-1.1: final eco-final
	@failed=0; \
	$(SIGNOFF) run signoff/lca_eco.toml -j 8 $(SIGNOFF_FLAGS) || failed=1; \
	$(call own_checks,$(ECO_CHECK),1.1); \
	exit $$failed

signoff-2.0: SHELL := /bin/bash
signoff-2.0: final eco-final grade-final
	@failed=0; \
	$(SIGNOFF) run signoff/lca_1600.toml -j 8 $(SIGNOFF_FLAGS) || failed=1; \
	$(call own_checks,$(GRADE_CHECK),2.0); \
	exit $$failed

signoff-2.1: SHELL := /bin/bash
signoff-2.1: final eco-final grade-final lp-final
	@failed=0; \
	$(SIGNOFF) run signoff/lca_1600_lp.toml -j 8 $(SIGNOFF_FLAGS) || failed=1; \
	$(call own_checks,$(LP_CHECK),2.1); \
	$(call extra_checks,lp-lockstep lp-rtl-equiv,2.1); \
	exit $$failed

signoff-3.0: SHELL := /bin/bash
signoff-3.0: final eco-final grade-final lp-final compact-final
	@failed=0; \
	$(SIGNOFF) run signoff/lca_compact.toml -j 8 $(SIGNOFF_FLAGS) || failed=1; \
	$(call own_checks,$(COMPACT_CHECK),3.0); \
	$(call extra_checks,compact-bad-spares,3.0); \
	$(COMPACT_CHECK) spare-trial || { echo "FAIL release 3.0 spare-trial"; failed=1; }; \
	exit $$failed

signoff-3.1: SHELL := /bin/bash
signoff-3.1: final eco-final grade-final lp-final compact-final metal-final
	@failed=0; \
	$(SIGNOFF) run signoff/lca_compact_eco.toml -j 8 $(SIGNOFF_FLAGS) || failed=1; \
	$(call own_checks,$(METAL_CHECK),3.1); \
	$(call extra_checks,metal-bad-spares metal-rtl-equiv metal-gds-layers,3.1); \
	exit $$failed

signoff-3.2: SHELL := /bin/bash
signoff-3.2: final eco-final grade-final lp-final compact-final metal-final edge-final
	@failed=0; \
	$(SIGNOFF) run signoff/lca_compact_edge.toml -j 8 $(SIGNOFF_FLAGS) || failed=1; \
	$(call own_checks,$(EDGE_CHECK),3.2); \
	$(call extra_checks,edge-gds-layers,3.2); \
	exit $$failed

# LANDING CHECKS
# Each check counts as one test, and the last line gives the totals. The routed figures of
# releases 2.1 and 3.0 are read after their ECO, which mends the last hold misses of their
# detailed routes. A routed figure that misses (negative slack, an unrouted net, a router
# violation) fails unless signoff/pending has a row lca:route:FIGURE for it,
# lca-eco:route:FIGURE for release 1.1, lca_1600:route:FIGURE for the 1.6 GHz grade,
# lca_1600_lp:route:FIGURE for release 2.1, lca_compact:route:FIGURE for release 3.0 or
# lca_compact-eco:route:FIGURE for release 3.1 or lca_compact-edge:route:FIGURE for release 3.2,
# whose figures come from their ECO stages.
CI := build/ci
PENDING := signoff/pending
# Further tests, each a make target that runs after the others and counts as one test
CI_EXTRA_TESTS := equiv xcheck slvt scan-sim

ci_test = if ( $(2) ) > $(CI)/$(1).log 2>&1; then echo pass >> $(CI)/results; echo "PASS $(1)"; \
  else echo fail >> $(CI)/results; echo "FAIL $(1), see $(CI)/$(1).log"; fi

signoff_partial = $(SIGNOFF) run $(or $(3),signoff/lca.toml) $(1) --out build/signoff/$(2) > $(CI)/$(2).out 2>&1; \
  cat $(CI)/$(2).out; grep -q '^SIGNOFF PARTIAL' $(CI)/$(2).out && ! grep -q '^FAIL' $(CI)/$(2).out

check_layout = LAYOUT_DEF=$(1) STAGE=$(2) $(LAYOUT_CHECK_ENV) $(PNR_CHECK) scripts/check_layout.tcl

route_misses = $(MAKE) $(1) && misses=0 && while read figure value; do \
    case $$figure in \
      *_slack_ps) miss=$$(awk -v v=$$value 'BEGIN { print (v < 0) }') ;; \
      *) miss=$$(( value > 0 )) ;; \
    esac; \
    [ $$miss = 1 ] || continue; \
    listed=0; \
    if [ -f $(PENDING) ]; then \
      while read key reason; do [[ $(3):route:$$figure == $$key ]] && listed=1; done < $(PENDING); \
    fi; \
    echo "$$figure $$value, listed in $(PENDING): $$listed"; \
    [ $$listed = 1 ] || misses=$$((misses + 1)); \
  done < $(2) && [ $$misses = 0 ]

BAD_PLACE = sed '/gen_slice\\\[1\\\]\.u_slice\.u_sram\.u_ram fakeram_256x64/s/ ) N + / ) FN + /' $(BUILD)/place.def > $(CI)/bad_place.def \
  && ! $(call check_layout,$(CI)/bad_place.def,place) > $(CI)/bad_place.out 2>&1; \
  cat $(CI)/bad_place.out; grep -q '^FAIL macro_orientation' $(CI)/bad_place.out

BAD_SLVT = ! LAYOUT_DEF=$(BUILD)/final.def SLVT_LIMIT=1 $(PNR_CHECK) scripts/slvt_share.tcl > $(CI)/bad_slvt.out 2>&1; \
  grep -q '^FAIL slvt_share' $(CI)/bad_slvt.out

# The four function runs need only the sources, so they run beside the layout tests, two cores
# each, and report once those are done.
FUNCTION_ONLY := --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j 2
ci_function = ( $(call ci_test,$(1),$(call signoff_partial,$(FUNCTION_ONLY),ci-$(1),$(2))) ) > $(CI)/$(1).status 2>&1

ci: SHELL := /bin/bash
ci:
	@rm -rf $(CI) && mkdir -p $(CI) build/signoff
	@$(MAKE) --no-print-directory eco-src grade-src lp-src metal-src edge-src > $(CI)/sources.log 2>&1
	@$(call ci_function,function,signoff/lca.toml) & \
	$(call ci_function,eco_function,signoff/lca_eco.toml) & \
	$(call ci_function,grade_function,signoff/lca_1600.toml) & \
	$(call ci_function,lp_function,signoff/lca_1600_lp.toml) & \
	$(call ci_function,metal_function,signoff/lca_compact_eco.toml) & \
	$(call ci_function,edge_function,signoff/lca_compact_edge.toml) & \
	( $(call ci_test,lp_lockstep,$(MAKE) lp-lockstep); $(call ci_test,lp_rtl_equiv,$(LP_RTL_EQUIV_RUN)); \
	  $(call ci_test,metal_rtl_equiv,$(METAL_RTL_EQUIV_RUN)) ) > $(CI)/lp_lockstep.status 2>&1 & \
	$(call ci_test,route,$(call route_misses,route,$(BUILD)/route_figures.txt,lca)); \
	$(call ci_test,early,$(call signoff_partial,--early $(BUILD)/place.def,ci-early)); \
	$(call ci_test,layout,$(call check_layout,$(BUILD)/floorplan.def,floorplan) && $(call check_layout,$(BUILD)/place.def,place)); \
	$(call ci_test,bad_layout,$(BAD_PLACE)); \
	$(foreach test,$(CI_EXTRA_TESTS),$(call ci_test,$(test),$(MAKE) $(test));) \
	$(call ci_test,bad_slvt,$(BAD_SLVT)); \
	$(call ci_test,eco_route,$(call route_misses,eco-route,$(ECO)/route_figures.txt,lca-eco)); \
	$(call ci_test,eco_equiv,$(MAKE) eco-final && $(ECO_CHECK) equiv); \
	$(call ci_test,grade_route,$(call route_misses,grade-route,$(GRADE)/route_figures.txt,lca_1600)); \
	$(call ci_test,grade_equiv,$(MAKE) grade-final && $(GRADE_CHECK) equiv); \
	$(call ci_test,lp_route,$(call route_misses,lp-eco,$(LP)/eco_figures.txt,lca_1600_lp)); \
	$(call ci_test,lp_equiv,$(MAKE) lp-final && $(LP_CHECK) equiv); \
	$(call ci_test,compact_route,$(call route_misses,compact-eco,$(COMPACT)/eco_figures.txt,lca_compact)); \
	$(call ci_test,compact_layout,$(COMPACT_FLOORPLAN_CHECK) && $(COMPACT_PLACE_CHECK)); \
	$(call ci_test,compact_bad_spares,$(COMPACT_BAD_SPARES)); \
	$(call ci_test,compact_spare_trial,$(COMPACT_CHECK) spare-trial); \
	$(call ci_test,compact_equiv,$(MAKE) compact-final && $(COMPACT_CHECK) equiv); \
	$(call ci_test,metal_route,$(call route_misses,compact-metal,$(METAL)/metal_figures.txt,lca_compact-eco)); \
	$(call ci_test,metal_layout,$(MAKE) metal-layout-check); \
	$(call ci_test,metal_bad_spares,$(METAL_BAD_SPARES)); \
	$(call ci_test,metal_gds_layers,$(METAL_GDS_LAYERS)); \
	$(call ci_test,metal_equiv,$(METAL_CHECK) equiv); \
	$(call ci_test,edge_route,$(call route_misses,compact-edge,$(EDGE)/edge_figures.txt,lca_compact-edge)); \
	$(call ci_test,edge_layout,$(MAKE) edge-layout-check); \
	$(call ci_test,edge_gds_layers,$(MAKE) metal-final && $(EDGE_GDS_LAYERS)); \
	$(call ci_test,edge_equiv,$(EDGE_CHECK) equiv); \
	$(call ci_test,edge_xcheck,$(EDGE_CHECK) xcheck); \
	wait; cat $(CI)/*function.status $(CI)/lp_lockstep.status
	@awk '{ count[$$1]++ } END { printf "%d passed, %d failed\n", count["pass"], count["fail"]; exit count["fail"] > 0 }' $(CI)/results

# RELEASE 1.1
ifeq ($(BUILD),build/lca)
# The drop record is an ECO on the routed database of release 1.0, which the rules above still
# build unchanged. The patches in eco/ apply to a copy of the RTL and the bench, and the copy's
# synthesis is the reference for equivalence. Stages keep content stamps as above.
ECO := build/lca_eco
ECO_SRC := $(ECO)/src
# Release 1.1's patches, named, since eco/ also holds those of release 3.1
ECO_PATCHES := eco/bench.patch eco/drop_record.patch
ECO_RTL := $(sort $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL) $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO_PATCHES))))

define eco_stamp
$(ECO)/$(1).sums: FORCE | $(3)
	@mkdir -p $(ECO)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call eco_stamp,src,$(RTL) $(wildcard tb/*) $(ECO_PATCHES)))
$(eval $(call eco_stamp,synth,$(ECO_RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(ECO_SRC)/applied))

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(ECO)/src.sums
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	touch $@

eco-synth: $(ECO)/synth.v
$(ECO)/synth.v: $(ECO)/synth.sums
	$(call synthesize,$(ECO),$(FUNC_SDC),$(ECO_RTL)) 2> $(ECO)/synth.log
	@sed -n 2,5p $(ECO)/synth_results.txt

# The patch: cones of the new and changed registers, read from the patched synthesis
$(eval $(call eco_stamp,cones,$(ECO)/synth.v $(BUILD)/synth.v $(BUILD)/final.v scripts/eco_cones.py,$(ECO)/synth.v $(BUILD)/final.def))
$(ECO)/cones.tcl: $(ECO)/cones.sums
	$(STREAM) scripts/eco_cones.py $(ECO)/synth.v $(BUILD)/final.v $(FLOW_HOME)/platforms/asap7/lef $@ $(BUILD)/synth.v | tee $(ECO)/cones.log

# The patch on release 1.0's final database, placed, stitched and routed
$(eval $(call eco_stamp,eco,$(ECO)/cones.tcl $(BUILD)/final.odb $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) $(BACKEND) flow/eco_drop_record.tcl,$(ECO)/cones.tcl))
$(ECO)/eco.def: $(ECO)/eco.sums
	RELEASED_DB=$(BUILD)/final.odb CONES=$(ECO)/cones.tcl $(call layout,$(ECO),eco,flow/eco_drop_record.tcl) > /dev/null

$(eval $(call eco_stamp,final,$(ECO)/eco.odb $(FUNC_SDC) $(SETTINGS) $(BACKEND) flow/final.tcl,$(ECO)/eco.def))
$(eval $(call eco_stamp,gds,$(ECO)/final.def flow/gds_merge.py,$(ECO)/final.def))
$(eval $(call eco_stamp,picture,$(ECO)/final.def flow/picture.tcl,$(ECO)/final.def))

.PHONY: eco-route eco-final
eco-route: $(ECO)/eco.def
eco-final: $(ECO)/final.def $(ECO)/final.gds $(ECO)/final.png
$(ECO)/final.def: $(ECO)/final.sums
	$(call layout,$(ECO),final,flow/final.tcl) > /dev/null

$(ECO)/final.gds: $(ECO)/gds.sums
	$(STREAM) flow/gds_merge.py $(ECO)/final.def $@ > $(ECO)/gds.log

$(ECO)/final.png: $(ECO)/picture.sums
	BUILD_DIR=$(ECO) $(DRAW) -log $(ECO)/picture.log flow/picture.tcl > /dev/null

# Checks beside sign-off and hand-off views of release 1.1 run the rules above on its build
ECO_SIGNOFF := build/signoff/lca-eco
ECO_CHECK = $(MAKE) --no-print-directory BUILD=$(ECO) RTL="$(ECO_RTL)" TB_DIR=$(ECO_SRC)/tb DESIGN=eco/design.json \
  LAYOUT_READY= SYNTH_READY= SLICES_SPEF=$(ECO_SIGNOFF)/parasitics/SS.spef HANDOFF_SPEF=$(ECO_SIGNOFF)/parasitics \
  SIGNOFF_REPORT=$(ECO_SIGNOFF)/report.json HANDOFF_DOC=doc/handoff_timing_eco.rst

.PHONY: eco-check eco-handoff
eco-check: eco-final
	@failed=0; for check in $(OWN_CHECKS); do $(ECO_CHECK) $$check || { echo "FAIL release 1.1 $$check"; failed=1; }; done; exit $$failed

eco-handoff: eco-final
	$(ECO_CHECK) handoff

# 1.6 GHZ GRADE
# Release 1.1's function built anew from synthesis at a core period of 625 ps, in release 1.1's
# outline and with its pins. Its sources are the RTL with the patches of eco/ and then those of
# grade/ applied to a copy, and the copy's synthesis is the reference for equivalence. The rules
# above build it with the grade's settings, constraints and outline.
GRADE := build/lca_1600
GRADE_SRC := $(GRADE)/src
GRADE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard grade/*.patch))
GRADE_RTL := $(sort $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL) $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(GRADE_PATCHES))))
GRADE_SIGNOFF := build/signoff/lca_1600

define grade_stamp
$(GRADE)/$(1).sums: FORCE | $(3)
	@mkdir -p $(GRADE)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call grade_stamp,src,$(RTL) $(wildcard tb/*) $(GRADE_PATCHES)))
$(eval $(call grade_stamp,outline,$(ECO)/final.odb flow/released_outline.tcl,$(ECO)/final.def))

.PHONY: grade-src grade-outline grade-synth grade-place grade-cts grade-route grade-final grade-check grade-handoff grade-stage-power
grade-src: $(GRADE_SRC)/applied
$(GRADE_SRC)/applied: $(GRADE)/src.sums
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC) && cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -d $(GRADE_SRC) -p1 < $$patch || exit 1; done
	touch $@

# Rows, sites and signal pins of release 1.1's final layout
grade-outline: $(GRADE)/outline.tcl
$(GRADE)/outline.tcl: $(GRADE)/outline.sums
	RELEASED_DB=$(ECO)/final.odb $(call layout,$(GRADE),outline,flow/released_outline.tcl) > /dev/null

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) RTL="$(GRADE_RTL)" FUNC_SDC="constraints/grade_1600.sdc $(FUNC_SDC)" \
  GRADE_SETTINGS=flow/grade_1600.tcl OUTLINE=$(GRADE)/outline.tcl TB_DIR=$(GRADE_SRC)/tb DESIGN=grade/design.json

grade-synth: grade-src
	$(GRADE_MAKE) synth

grade-place: grade-src grade-outline
	$(GRADE_MAKE) place

grade-cts: grade-src grade-outline
	$(GRADE_MAKE) cts

grade-route: grade-src grade-outline
	$(GRADE_MAKE) route

grade-final: grade-src grade-outline
	$(GRADE_MAKE) final

# Checks beside sign-off and hand-off views of the grade run the rules above on its build
GRADE_CHECK = $(GRADE_MAKE) LAYOUT_READY= SYNTH_READY= SLICES_SPEF=$(GRADE_SIGNOFF)/parasitics/SS.spef \
  LIMITS=signoff/lca_1600.limits.toml STAGE_SPEF=$(GRADE_SIGNOFF)/parasitics/TT.spef \
  HANDOFF_SPEF=$(GRADE_SIGNOFF)/parasitics SIGNOFF_REPORT=$(GRADE_SIGNOFF)/report.json HANDOFF_DOC=doc/handoff_timing_1600.rst

grade-check: grade-final
	@failed=0; for check in $(OWN_CHECKS); do $(GRADE_CHECK) $$check || { echo "FAIL grade 1600 $$check"; failed=1; }; done; exit $$failed

grade-handoff: grade-final
	$(GRADE_CHECK) handoff

grade-stage-power: grade-final
	$(GRADE_CHECK) stage-power

# RELEASE 2.1
# The grade with its register groups clocked only when they load. Its sources are the grade's
# with the patches of lp/ applied after those of eco/ and grade/, and it takes release 2.0's
# outline and pins.
LP := build/lca_1600_lp
LP_SRC := $(LP)/src
LP_PATCHES := $(GRADE_PATCHES) $(sort $(wildcard lp/*.patch))
LP_RTL := $(sort $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL) $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(LP_PATCHES))))
LP_SIGNOFF := build/signoff/lca_1600_lp

define lp_stamp
$(LP)/$(1).sums: FORCE | $(3)
	@mkdir -p $(LP)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call lp_stamp,src,$(RTL) $(wildcard tb/*) $(LP_PATCHES)))
$(eval $(call lp_stamp,outline,$(GRADE)/final.odb flow/released_outline.tcl,$(GRADE)/final.def))

.PHONY: lp-src lp-outline lp-synth lp-place lp-cts lp-route lp-eco lp-final lp-check lp-handoff lp-stage-power lp-lockstep lp-rtl-equiv
lp-src: $(LP_SRC)/applied
$(LP_SRC)/applied: $(LP)/src.sums
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC) && cp -r rtl tb $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -s -d $(LP_SRC) -p1 < $$patch || exit 1; done
	touch $@

# Rows, sites and signal pins of release 2.0's final layout
lp-outline: $(LP)/outline.tcl
$(LP)/outline.tcl: $(LP)/outline.sums
	RELEASED_DB=$(GRADE)/final.odb $(call layout,$(LP),outline,flow/released_outline.tcl) > /dev/null

LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP) RTL="$(LP_RTL)" FUNC_SDC="constraints/grade_1600.sdc $(FUNC_SDC)" \
  GRADE_SETTINGS=flow/lp_1600.tcl OUTLINE=$(LP)/outline.tcl TB_DIR=$(LP_SRC)/tb DESIGN=lp/design.json

lp-synth: lp-src
	$(LP_MAKE) synth

lp-place: lp-src lp-outline
	$(LP_MAKE) place

lp-cts: lp-src lp-outline
	$(LP_MAKE) cts

lp-route: lp-src lp-outline
	$(LP_MAKE) route

lp-eco: lp-src lp-outline
	$(LP_MAKE) eco

lp-final: lp-src lp-outline
	$(LP_MAKE) final

LP_CHECK = $(LP_MAKE) LAYOUT_READY= SYNTH_READY= SLICES_SPEF=$(LP_SIGNOFF)/parasitics/SS.spef \
  LIMITS=signoff/lca_1600_lp.limits.toml STAGE_SPEF=$(LP_SIGNOFF)/parasitics/TT.spef \
  HANDOFF_SPEF=$(LP_SIGNOFF)/parasitics SIGNOFF_REPORT=$(LP_SIGNOFF)/report.json HANDOFF_DOC=doc/handoff_timing_lp.rst


lp-check: lp-final
	@failed=0; for check in $(OWN_CHECKS); do $(LP_CHECK) $$check || { echo "FAIL release 2.1 $$check"; failed=1; }; done; \
	$(MAKE) --no-print-directory lp-lockstep || { echo "FAIL release 2.1 lp-lockstep"; failed=1; }; \
	$(MAKE) --no-print-directory lp-rtl-equiv || { echo "FAIL release 2.1 lp-rtl-equiv"; failed=1; }; exit $$failed

lp-handoff: lp-final
	$(LP_CHECK) handoff

lp-stage-power: lp-final
	$(LP_CHECK) stage-power

# Every register of release 2.1 against release 2.0's, cycle by cycle, in four bench tests. A
# gate that opens when release 2.0 held its register can leave every port as it was.
lp-lockstep: grade-src lp-src
	THREADS=$(CHECK_THREADS) $(LOCKSTEP_RUN) $(LP)/lockstep $(GRADE_SRC) $(LP_SRC) workload:1 gates:2 reset:9 drain:12

# Release 2.1's RTL proved equal to release 2.0's at every port by the open tools, in function
# mode from the all-zero state, with each clock gate read as its clock enable. The proof must
# also fail on a copy whose slices open the entry gate on the wrong cycles.
LP_RTL_EQUIV := $(LP)/rtl_equiv
LP_RTL_EQUIV_RUN = rm -rf $(LP_RTL_EQUIV) && mkdir -p $(LP_RTL_EQUIV) \
  && { scripts/rtl_equiv/run.sh $(GRADE_SRC)/rtl $(LP_SRC)/rtl $(LP_RTL_EQUIV)/proof | tee $(LP_RTL_EQUIV)/proof.txt; \
       test $${PIPESTATUS[0]} = 0; } \
  && cp -r $(LP_SRC)/rtl $(LP_RTL_EQUIV)/bad_rtl \
  && sed -i 's/^    \.enable      (upd_valid),$$/    .enable      (!upd_valid),/' $(LP_RTL_EQUIV)/bad_rtl/lca_slice.sv \
  && [ $$(diff $(LP_SRC)/rtl/lca_slice.sv $(LP_RTL_EQUIV)/bad_rtl/lca_slice.sv | grep -c '^>') = 1 ] \
  && { ! scripts/rtl_equiv/run.sh $(GRADE_SRC)/rtl $(LP_RTL_EQUIV)/bad_rtl $(LP_RTL_EQUIV)/bad > $(LP_RTL_EQUIV)/bad.txt 2>&1; } \
  && grep -q 'counterexample' $(LP_RTL_EQUIV)/bad.txt \
  && echo "PASS the proof fails on a copy with the slices' entry gate enable inverted" \
  || { echo "FAIL release 2.1's RTL against release 2.0's, see $(LP_RTL_EQUIV)"; exit 1; }
lp-rtl-equiv: SHELL := /bin/bash
lp-rtl-equiv: grade-src lp-src
	@$(LP_RTL_EQUIV_RUN)

# RELEASE 3.0
# Release 2.1's function and sources built anew from synthesis in a strip of release 2.1's width
# and 264 rows, with spare cells for metal-only fixes. Its outline and pins are derived from
# release 2.1's final layout.
COMPACT := build/lca_compact
COMPACT_SIGNOFF := build/signoff/lca_compact

define compact_stamp
$(COMPACT)/$(1).sums: FORCE | $(3)
	@mkdir -p $(COMPACT)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call compact_stamp,outline,$(LP)/final.odb flow/settings.tcl flow/grade_1600.tcl flow/lp_1600.tcl flow/compact.tcl flow/compact_outline.tcl,$(LP)/final.def))

.PHONY: compact-outline compact-synth compact-place compact-cts compact-route compact-eco compact-final compact-check compact-handoff compact-stage-power
# Rows and sites of the strip and the signal pins, from release 2.1's final layout
compact-outline: $(COMPACT)/outline.tcl
$(COMPACT)/outline.tcl: $(COMPACT)/outline.sums
	RELEASED_DB=$(LP)/final.odb GRADE_SETTINGS=flow/compact.tcl $(call layout,$(COMPACT),outline,flow/compact_outline.tcl) > /dev/null

COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT) RTL="$(LP_RTL)" FUNC_SDC="constraints/grade_1600.sdc $(FUNC_SDC)" \
  GRADE_SETTINGS=flow/compact.tcl SETTINGS_DEPS="flow/grade_1600.tcl flow/lp_1600.tcl" OUTLINE=$(COMPACT)/outline.tcl \
  TB_DIR=$(LP_SRC)/tb DESIGN=lp/design.json SPARE_SETTINGS=flow/compact.tcl PLANNED_UTILIZATION=67.8

compact-synth: lp-src
	$(COMPACT_MAKE) synth

compact-place: lp-src compact-outline
	$(COMPACT_MAKE) place

compact-cts: lp-src compact-outline
	$(COMPACT_MAKE) cts

compact-route: lp-src compact-outline
	$(COMPACT_MAKE) route

compact-eco: lp-src compact-outline
	$(COMPACT_MAKE) eco

compact-final: lp-src compact-outline
	$(COMPACT_MAKE) final

COMPACT_CHECK = $(COMPACT_MAKE) LAYOUT_READY= SYNTH_READY= SLICES_SPEF=$(COMPACT_SIGNOFF)/parasitics/SS.spef \
  LIMITS=signoff/lca_compact.limits.toml STAGE_SPEF=$(COMPACT_SIGNOFF)/parasitics/TT.spef \
  HANDOFF_SPEF=$(COMPACT_SIGNOFF)/parasitics SIGNOFF_REPORT=$(COMPACT_SIGNOFF)/report.json HANDOFF_DOC=doc/handoff_timing_compact.rst

# The layout check at the floorplan, before the spare cells exist, and after placement
COMPACT_FLOORPLAN_CHECK = OUTLINE=$(COMPACT)/outline.tcl LAYOUT_DEF=$(COMPACT)/floorplan.def STAGE=floorplan PLANNED_UTILIZATION=67.8 \
  LAGS=$(LAGS) $(PNR_CHECK) scripts/check_layout.tcl
COMPACT_PLACE_CHECK = OUTLINE=$(COMPACT)/outline.tcl LAYOUT_DEF=$(COMPACT)/place.def STAGE=place SPARE_SETTINGS=flow/compact.tcl \
  LAGS=$(LAGS) $(PNR_CHECK) scripts/check_layout.tcl

# The layout check must fail on a copy of the placement without slice 14's spare group.
COMPACT_BAD_SPARES = awk '/^ *- spare_slice14_lo /{ skip = 1 } skip { if (/;/) skip = 0; next } /^ *- spare_slice14_/{ next } { print }' \
    $(COMPACT)/place.def > $(COMPACT)/bad_spares.def \
  && ! OUTLINE=$(COMPACT)/outline.tcl LAYOUT_DEF=$(COMPACT)/bad_spares.def STAGE=place SPARE_SETTINGS=flow/compact.tcl LAGS=$(LAGS) \
    $(PNR_CHECK) scripts/check_layout.tcl > $(COMPACT)/bad_spares.out 2>&1 \
  && grep '^FAIL spare_groups: .*slice14' $(COMPACT)/bad_spares.out \
  && echo "PASS the layout check fails on a placement without slice 14's spare group" \
  || { echo "FAIL the layout check passed a placement without slice 14's spare group"; exit 1; }

.PHONY: compact-bad-spares
compact-bad-spares: compact-final
	@$(COMPACT_BAD_SPARES)

compact-check: compact-final
	@failed=0; for check in $(OWN_CHECKS); do $(COMPACT_CHECK) $$check || { echo "FAIL release 3.0 $$check"; failed=1; }; done; \
	$(MAKE) --no-print-directory compact-bad-spares || { echo "FAIL release 3.0 compact-bad-spares"; failed=1; }; \
	$(COMPACT_CHECK) spare-trial || { echo "FAIL release 3.0 spare-trial"; failed=1; }; exit $$failed

compact-handoff: compact-final
	$(COMPACT_CHECK) handoff

compact-stage-power: compact-final
	$(COMPACT_CHECK) stage-power

.PHONY: compact-spare-trial
compact-spare-trial: compact-final
	@$(COMPACT_CHECK) spare-trial

# RELEASE 3.1
# The symmetric clamp of the corrected sample as a metal-only ECO on release 3.0's routed
# database, which the rules above still build unchanged. The two patches apply to a copy of
# release 3.0's sources (release 2.1's), and the copy's synthesis is the reference for
# equivalence.
METAL := build/lca_compact_eco
METAL_SRC := $(METAL)/src
METAL_PATCHES := eco/symmetric_clamp.patch eco/symmetric_clamp_bench.patch
METAL_RTL := $(patsubst $(LP_SRC)/%,$(METAL_SRC)/%,$(LP_RTL))
METAL_SIGNOFF := build/signoff/lca_compact-eco

define metal_stamp
$(METAL)/$(1).sums: FORCE | $(3)
	@mkdir -p $(METAL)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call metal_stamp,src,$(RTL) $(wildcard tb/*) $(LP_PATCHES) $(METAL_PATCHES)))

.PHONY: metal-src metal-synth
metal-src: $(METAL_SRC)/applied
$(METAL_SRC)/applied: $(METAL)/src.sums $(LP_SRC)/applied
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC) && cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -s -d $(METAL_SRC) -p1 < $$patch || exit 1; done
	touch $@

METAL_MAKE = $(COMPACT_MAKE) BUILD=$(METAL) RTL="$(METAL_RTL)" TB_DIR=$(METAL_SRC)/tb DESIGN=eco/compact_design.json

metal-synth: metal-src
	$(METAL_MAKE) synth

# The fix on release 3.0's final database, written as the final layout
$(eval $(call metal_stamp,metal,$(COMPACT)/final.odb $(FUNC_SDC) constraints/grade_1600.sdc $(SHIFT_SDC) $(SETTINGS) flow/compact.tcl flow/grade_1600.tcl flow/lp_1600.tcl $(BACKEND) flow/compact_metal.tcl flow/symmetric_clamp.tcl $(METAL_HOOK),$(COMPACT)/final.def))
$(eval $(call metal_stamp,gds,$(METAL)/final.def flow/gds_merge.py,$(METAL)/final.def))
$(eval $(call metal_stamp,picture,$(METAL)/final.def flow/picture.tcl,$(METAL)/final.def))
$(eval $(call metal_stamp,region,$(METAL)/final.def flow/metal_picture.tcl flow/symmetric_clamp.tcl,$(METAL)/final.def))

.PHONY: compact-metal metal-final metal-check metal-handoff metal-rtl-equiv
compact-metal: $(METAL)/final.def
metal-final: $(METAL)/final.def $(METAL)/final.gds $(METAL)/final.png $(METAL)/region.png metal-synth
$(METAL)/final.def: $(METAL)/metal.sums
	RELEASED_DB=$(COMPACT)/final.odb METAL_SETTINGS=flow/symmetric_clamp.tcl METAL_HOOK=$(METAL_HOOK) GRADE_SETTINGS=flow/compact.tcl \
	  FUNC_SDC="constraints/grade_1600.sdc $(FUNC_SDC)" $(call layout,$(METAL),metal,flow/compact_metal.tcl) > $(METAL)/metal.out
	@grep -A40 '^Timing before' $(METAL)/metal.out

$(METAL)/final.gds: $(METAL)/gds.sums
	$(STREAM) flow/gds_merge.py $(METAL)/final.def $@ > $(METAL)/gds.log

$(METAL)/final.png: $(METAL)/picture.sums
	BUILD_DIR=$(METAL) $(DRAW) -log $(METAL)/picture.log flow/picture.tcl > /dev/null

# The changed region with the wires of the fix alone, for the run record
$(METAL)/region.png: $(METAL)/region.sums
	BUILD_DIR=$(METAL) METAL_SETTINGS=flow/symmetric_clamp.tcl $(DRAW) -log $(METAL)/region.log flow/metal_picture.tcl > /dev/null

METAL_CHECK = $(METAL_MAKE) LAYOUT_READY= SYNTH_READY= SLICES_SPEF=$(METAL_SIGNOFF)/parasitics/SS.spef \
  XCHECK_NETLIST=$(METAL)/final.v XCHECK_ARGS=+scan_stitched \
  LIMITS=signoff/lca_compact.limits.toml STAGE_SPEF=$(METAL_SIGNOFF)/parasitics/TT.spef SPARE_USE=flow/symmetric_clamp.tcl \
  HANDOFF_SPEF=$(METAL_SIGNOFF)/parasitics SIGNOFF_REPORT=$(METAL_SIGNOFF)/report.json HANDOFF_DOC=doc/handoff_timing_metal.rst

# The layout check must fail on a copy of the final layout where a pin of the fix is left on its
# group's tie, and on one where a pin that the fix leaves on the tie is cut off it.
metal_bad_layout = $(STREAM) scripts/retie_spare.py $(METAL)/final.def flow/symmetric_clamp.tcl $(METAL)/bad_$(1).def $(1) \
  && ! LAYOUT_DEF=$(METAL)/bad_$(1).def STAGE=route SPARE_SETTINGS=flow/compact.tcl SPARE_USE=flow/symmetric_clamp.tcl \
    OUTLINE=$(COMPACT)/outline.tcl PLANNED_UTILIZATION=67.8 LAGS=$(LAGS) $(PNR_CHECK) scripts/check_layout.tcl > $(METAL)/bad_$(1).out 2>&1 \
  && grep '^FAIL spare_use' $(METAL)/bad_$(1).out \
  && echo "PASS the layout check fails on a layout where $(2)" \
  || { echo "FAIL the layout check passed a layout where $(2)"; exit 1; }
METAL_BAD_SPARES = $(call metal_bad_layout,retie,a pin of the fix is left on its tie) \
  && $(call metal_bad_layout,cut,a pin meant to stay tied is cut off)

.PHONY: metal-bad-spares metal-layout-check
metal-bad-spares: metal-final
	@$(METAL_BAD_SPARES)

metal-layout-check: metal-final
	@$(METAL_CHECK) layout-check

# One own check of release 3.1, for example make metal-own CHECK=slices
.PHONY: metal-own
metal-own: metal-final
	@$(METAL_CHECK) $(CHECK)

# Release 3.1's input stage proved against release 3.0's: every register and output equal, but
# a sample lane that release 3.0 sets to -128, which is -127. The proof must fail on a copy
# whose clamp misses the rounded -128.
METAL_RTL_EQUIV := $(METAL)/rtl_equiv
METAL_RTL_EQUIV_RUN = rm -rf $(METAL_RTL_EQUIV) && mkdir -p $(METAL_RTL_EQUIV) \
  && scripts/clamp_equiv/run.sh $(LP_SRC)/rtl $(METAL_SRC)/rtl $(METAL_RTL_EQUIV)/proof \
  && cp -r $(METAL_SRC)/rtl $(METAL_RTL_EQUIV)/bad_rtl \
  && sed -i "s/if (value < -10'sd127) begin/if (value < -10'sd128) begin/" $(METAL_RTL_EQUIV)/bad_rtl/lca_input.sv \
  && [ $$(diff $(METAL_SRC)/rtl/lca_input.sv $(METAL_RTL_EQUIV)/bad_rtl/lca_input.sv | grep -c '^>') = 1 ] \
  && ! scripts/clamp_equiv/run.sh $(LP_SRC)/rtl $(METAL_RTL_EQUIV)/bad_rtl $(METAL_RTL_EQUIV)/bad \
  && echo "PASS the proof fails on a copy whose clamp misses the rounded -128" \
  || { echo "FAIL release 3.1's input stage against release 3.0's, see $(METAL_RTL_EQUIV)"; exit 1; }
metal-rtl-equiv: metal-src
	@$(METAL_RTL_EQUIV_RUN)

# The layers that differ between release 3.0's GDS and release 3.1's, which must all be metal
# or via layers of the fix; the comparison must fail on release 2.1's GDS against release 3.0's.
METAL_LAYERS := M1,V1,M2,V2,M3,V3,M4,V4,M5
METAL_GDS_LAYERS = { $(STREAM) scripts/gds_layers.py $(COMPACT)/final.gds $(METAL)/final.gds $(METAL_LAYERS) > $(METAL)/gds_layers.txt; \
    status=$$?; tail -3 $(METAL)/gds_layers.txt; [ $$status = 0 ]; } \
  && { ! $(STREAM) scripts/gds_layers.py $(LP)/final.gds $(COMPACT)/final.gds $(METAL_LAYERS) > $(METAL)/gds_layers_bad.txt 2>&1; } \
  && grep -q '^FAIL gds_layers' $(METAL)/gds_layers_bad.txt \
  && echo "PASS the comparison fails on release 2.1's GDS against release 3.0's" \
  || { echo "FAIL layer comparison of release 3.0's and release 3.1's GDS, see $(METAL)/gds_layers.txt"; exit 1; }

.PHONY: metal-gds-layers
metal-gds-layers: metal-final
	@$(METAL_GDS_LAYERS)

# Slack of the lanes' changed pins in both releases, both modes, SS setup and FF hold, with
# sign-off's extraction of each final layout, for the run record
.PHONY: metal-paths
metal-paths: SHELL := /bin/bash
metal-paths: metal-final
	@rm -f $(METAL)/paths.txt
	@for release in 3.0:$(COMPACT):$(COMPACT_SIGNOFF) 3.1:$(METAL):$(METAL_SIGNOFF); do \
	  IFS=: read -r name build signoff <<< "$$release"; \
	  for mode in func shift; do for corner in SS FF; do \
	    RELEASE=$$name CORNER=$$corner MODE=$$mode LAYOUT_DEF=$$build/final.def SPEF=$$signoff/parasitics/$$corner.spef \
	      FIGURES=$(METAL)/paths.txt TIMING_HOOK=$(TIMING_HOOK) FUNC_SDC="constraints/grade_1600.sdc $(FUNC_SDC)" \
	      $(PNR_CHECK) -log $(METAL)/paths_$${name}_$${mode}_$$corner.log scripts/clamp_paths.tcl > /dev/null \
	      || { echo "FAIL paths of release $$name, $$mode $$corner"; exit 1; }; \
	  done; done; \
	done; cat $(METAL)/paths.txt

metal-check: metal-final
	@failed=0; for check in $(OWN_CHECKS); do $(METAL_CHECK) $$check || { echo "FAIL release 3.1 $$check"; failed=1; }; done; \
	$(MAKE) --no-print-directory metal-bad-spares || { echo "FAIL release 3.1 metal-bad-spares"; failed=1; }; \
	$(MAKE) --no-print-directory metal-rtl-equiv || { echo "FAIL release 3.1 metal-rtl-equiv"; failed=1; }; \
	$(MAKE) --no-print-directory metal-gds-layers || { echo "FAIL release 3.1 metal-gds-layers"; failed=1; }; exit $$failed

metal-handoff: metal-final
	$(METAL_CHECK) handoff

# RELEASE 3.2
# out_valid and ring_out change only at clock edges, also when a reset asserts: a metal-only ECO
# on release 3.1's routed database, which the rules above still build unchanged. The two
# patches apply to a copy of release 3.1's sources, and the copy's synthesis is the reference
# for equivalence.
EDGE := build/lca_compact_edge
EDGE_SRC := $(EDGE)/src
EDGE_PATCHES := eco/edge_outputs.patch eco/edge_outputs_bench.patch
EDGE_RTL := $(patsubst $(METAL_SRC)/%,$(EDGE_SRC)/%,$(METAL_RTL))
EDGE_SIGNOFF := build/signoff/lca_compact-edge

define edge_stamp
$(EDGE)/$(1).sums: FORCE | $(3)
	@mkdir -p $(EDGE)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call edge_stamp,src,$(RTL) $(wildcard tb/*) $(LP_PATCHES) $(METAL_PATCHES) $(EDGE_PATCHES)))

.PHONY: edge-src edge-synth
edge-src: $(EDGE_SRC)/applied
$(EDGE_SRC)/applied: $(EDGE)/src.sums $(METAL_SRC)/applied
	rm -rf $(EDGE_SRC) && mkdir -p $(EDGE_SRC) && cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(EDGE_SRC)/
	for patch in $(EDGE_PATCHES); do patch -s -d $(EDGE_SRC) -p1 < $$patch || exit 1; done
	touch $@

EDGE_MAKE = $(COMPACT_MAKE) BUILD=$(EDGE) RTL="$(EDGE_RTL)" TB_DIR=$(EDGE_SRC)/tb DESIGN=eco/edge_design.json

edge-synth: edge-src
	$(EDGE_MAKE) synth

# The fix on release 3.1's final database, written as the final layout
$(eval $(call edge_stamp,edge,$(METAL)/final.odb $(FUNC_SDC) constraints/grade_1600.sdc $(SHIFT_SDC) $(SETTINGS) flow/compact.tcl flow/grade_1600.tcl flow/lp_1600.tcl $(BACKEND) flow/compact_edge.tcl $(METAL_HOOK),$(METAL)/final.def))
$(eval $(call edge_stamp,gds,$(EDGE)/final.def flow/gds_merge.py,$(EDGE)/final.def))
$(eval $(call edge_stamp,picture,$(EDGE)/final.def flow/picture.tcl,$(EDGE)/final.def))
$(eval $(call edge_stamp,region,$(EDGE)/final.def flow/edge_picture.tcl,$(EDGE)/final.def))

.PHONY: compact-edge edge-final edge-check edge-handoff edge-own edge-layout-check edge-gds-layers
compact-edge: $(EDGE)/final.def
edge-final: $(EDGE)/final.def $(EDGE)/final.gds $(EDGE)/final.png $(EDGE)/region.png edge-synth
$(EDGE)/final.def: $(EDGE)/edge.sums
	RELEASED_DB=$(METAL)/final.odb METAL_HOOK=$(METAL_HOOK) GRADE_SETTINGS=flow/compact.tcl \
	  FUNC_SDC="constraints/grade_1600.sdc $(FUNC_SDC)" $(call layout,$(EDGE),edge,flow/compact_edge.tcl) > $(EDGE)/edge.out
	@grep -A12 '^Timing before' $(EDGE)/edge.out

$(EDGE)/final.gds: $(EDGE)/gds.sums
	$(STREAM) flow/gds_merge.py $(EDGE)/final.def $@ > $(EDGE)/gds.log

$(EDGE)/final.png: $(EDGE)/picture.sums
	BUILD_DIR=$(EDGE) $(DRAW) -log $(EDGE)/picture.log flow/picture.tcl > /dev/null

# The changed nets alone, for the run record
$(EDGE)/region.png: $(EDGE)/region.sums
	BUILD_DIR=$(EDGE) $(DRAW) -log $(EDGE)/region.log flow/edge_picture.tcl > /dev/null

EDGE_CHECK = $(EDGE_MAKE) LAYOUT_READY= SYNTH_READY= SLICES_SPEF=$(EDGE_SIGNOFF)/parasitics/SS.spef \
  XCHECK_NETLIST=$(EDGE)/final.v XCHECK_ARGS=+scan_stitched \
  LIMITS=signoff/lca_compact.limits.toml STAGE_SPEF=$(EDGE_SIGNOFF)/parasitics/TT.spef SPARE_USE=flow/symmetric_clamp.tcl \
  HANDOFF_SPEF=$(EDGE_SIGNOFF)/parasitics SIGNOFF_REPORT=$(EDGE_SIGNOFF)/report.json HANDOFF_DOC=doc/handoff_timing_edge.rst

edge-layout-check: edge-final
	@$(EDGE_CHECK) layout-check

# One own check of release 3.2, for example make edge-own CHECK=slices
edge-own: edge-final
	@$(EDGE_CHECK) $(CHECK)

# The layers that differ between release 3.1's GDS and release 3.2's, which must all be metal or
# via layers of the fix; the comparison must fail on release 2.1's GDS against release 3.0's.
EDGE_LAYERS := M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6
EDGE_GDS_LAYERS = { $(STREAM) scripts/gds_layers.py $(METAL)/final.gds $(EDGE)/final.gds $(EDGE_LAYERS) > $(EDGE)/gds_layers.txt; \
    status=$$?; tail -3 $(EDGE)/gds_layers.txt; [ $$status = 0 ]; } \
  && { ! $(STREAM) scripts/gds_layers.py $(LP)/final.gds $(COMPACT)/final.gds $(EDGE_LAYERS) > $(EDGE)/gds_layers_bad.txt 2>&1; } \
  && grep -q '^FAIL gds_layers' $(EDGE)/gds_layers_bad.txt \
  && echo "PASS the comparison fails on release 2.1's GDS against release 3.0's" \
  || { echo "FAIL layer comparison of release 3.1's and release 3.2's GDS, see $(EDGE)/gds_layers.txt"; exit 1; }
edge-gds-layers: edge-final metal-final
	@$(EDGE_GDS_LAYERS)

edge-check: edge-final
	@failed=0; for check in $(OWN_CHECKS); do $(EDGE_CHECK) $$check || { echo "FAIL release 3.2 $$check"; failed=1; }; done; \
	$(MAKE) --no-print-directory edge-gds-layers || { echo "FAIL release 3.2 edge-gds-layers"; failed=1; }; exit $$failed

edge-handoff: edge-final
	$(EDGE_CHECK) handoff
endif

clean:
	rm -rf $(BUILD) build/lca_eco build/lca_1600 build/lca_1600_lp build/lca_compact build/lca_compact_eco build/lca_compact_edge
