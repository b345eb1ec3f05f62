# Release 1.1: the drop record as an ECO on release 1.0's final layout, judged against the
# same limits. make eco-src writes the patched copy that eco/design.json names.
include = ["signoff/lca.limits.toml", "signoff/lca_common.toml"]
name = "lca-eco"
design = "eco/design.json"

[vars]
layout = "build/lca_eco"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The ECO moves no released cell and keeps the ports, their pins and the outline. Its old input
# cone of ring register bit 62 is removed.
[frozen]
start = "build/lca/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_18891_", "_18892_", "rebuffer934", "rebuffer935"]
reason = "the two gates and two buffers of the old input cone of u_ring.ring_register[62], which drive nothing once the new cone feeds it"

# TARGETS OF THE CHANGE
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
