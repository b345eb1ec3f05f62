include = ["signoff/lca.limits.toml", "signoff/lca_common.toml"]
design = "design.json"

# A finished layout can be judged from a copy: signoff run ... -D layout=build/copy
[vars]
layout = "build/lca"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
