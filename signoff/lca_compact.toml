# Release 3.0: release 2.1 rebuilt from synthesis in a strip of release 2.1's width and 264 rows,
# with spare cells for metal-only fixes. It reads release 2.1's sources, which make lp-src
# writes for lp/design.json.
include = ["signoff/lca_compact.limits.toml", "signoff/lca_common.toml"]
name = "lca_compact"
design = "lp/design.json"

[vars]
layout = "build/lca_compact"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The strip is lower, so the outline and the side pins' places change. The ports and their
# order along each edge stay those of release 2.1.
[frozen]
start = "build/lca_1600_lp/final.def"
keep = ["ports", "pin_order"]
reason = "the chip's lower strip keeps release 2.1's ports and their order on every edge, so that the front end's and the estimator's pins line up as before"

[[mode]]
name = "func"
sdc = ["constraints/grade_1600.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
