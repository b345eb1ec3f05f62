include tools/tools.mk

BUILD := build/lca
RTL := $(sort $(wildcard rtl/*.sv))
SETTINGS := flow/settings.tcl
FUNC_SDC := constraints/func.sdc

.PHONY: all synth floorplan pdn place clean FORCE
all: place

# A stage runs again when the content of its inputs changes. Each stage keeps the md5 sums of
# its inputs in a stamp file, which is rewritten only when a sum differs.
define stamp
$(BUILD)/$(1).sums: FORCE | $(3)
	@mkdir -p $(BUILD)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk))
$(eval $(call stamp,floorplan,$(BUILD)/synth.v $(FUNC_SDC) $(SETTINGS) flow/floorplan.tcl,$(BUILD)/synth.v))
$(eval $(call stamp,pdn,$(BUILD)/floorplan.def $(SETTINGS) flow/pdn.tcl,$(BUILD)/floorplan.def))
$(eval $(call stamp,place,$(BUILD)/pdn.def $(FUNC_SDC) $(SETTINGS) flow/place.tcl,$(BUILD)/pdn.def))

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

clean:
	rm -rf $(BUILD)
