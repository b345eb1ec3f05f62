# Release 2.1: the 1.6 GHz grade with its register groups clocked only when they load, in
# release 2.0's outline and with its pins. make lp-src writes the patched copy that
# lp/design.json names.
include = ["signoff/lca_1600_lp.limits.toml", "signoff/lca_common.toml"]
name = "lca_1600_lp"
design = "lp/design.json"

[vars]
layout = "build/lca_1600_lp"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The chip's floorplan takes release 2.1 in release 2.0's place: same outline, same pins in the
# same places and order.
[frozen]
start = "build/lca_1600/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a lower-power build of release 2.0 that the chip's floorplan takes without change"

[[mode]]
name = "func"
sdc = ["constraints/grade_1600.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
