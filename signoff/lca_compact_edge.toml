# Release 3.2: out_valid and ring_out change only at clock edges, as a metal-only ECO on release
# 3.1's final layout, judged against release 3.0's limits. make edge-src writes the patched copy
# that eco/edge_design.json names.
include = ["signoff/lca_compact.limits.toml", "signoff/lca_common.toml"]
name = "lca_compact-edge"
design = "eco/edge_design.json"

[vars]
layout = "build/lca_compact_edge"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Two input pins change their nets. The core reset's old route to the out_valid gate had a hop
# on M6, which goes with it, so M6 and V5 change too, and every mask from V6 up stays.
[frozen]
start = "build/lca_compact_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only change without new cells: one input of the gate that drives out_valid and one of the gate that drives ring_out move to other nets, which are routed anew on M2 to M5 with the router's pin access on M1; the old route of the core reset to that gate had a hop on M6, so M1 to M6 and V1 to V5 change and every layer from V6 up stays; no cell or flop is added, so the clock tree is release 3.1's"

# TARGETS OF THE CHANGE
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/grade_1600.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
