# The 1.6 GHz grade: release 1.1's function at a core period of 625 ps, built anew from synthesis
# in release 1.1's outline and with its pins. make grade-src writes the patched copy that
# grade/design.json names.
include = ["signoff/lca_1600.limits.toml", "signoff/lca_common.toml"]
name = "lca_1600"
design = "grade/design.json"

[vars]
layout = "build/lca_1600"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The chip's floorplan takes the grade in release 1.1's place: same outline, same pins in the
# same places and order. Everything inside is new.
[frozen]
start = "build/lca_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a faster grade of release 1.1 that the chip's floorplan takes without change"

[[mode]]
name = "func"
sdc = ["constraints/grade_1600.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
