# Settings of release 2.1 that differ from the grade's. Read last by flow/settings.tcl and again
# by flow/backend_settings.tcl.
source flow/grade_1600.tcl


# PLACEMENT
# The gated netlist has a tenth less cell area than the grade's. At the grade's density the
# placer packed it as tightly and left the rest of the core empty, and the first global routes
# ended with gcell edges one track over the adjusted capacity at the tops of the bank columns.
set place_density 0.64
