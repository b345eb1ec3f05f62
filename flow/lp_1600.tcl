# Settings of release 2.1 that differ from the grade's. Read last by flow/settings.tcl and again
# by flow/backend_settings.tcl.
source flow/grade_1600.tcl


# PLACEMENT
# The gated netlist has a tenth less cell area than the grade's. At the grade's density the
# placer packed it as tightly and left the rest of the core empty, and the first global routes
# ended with gcell edges one track over the adjusted capacity at the tops of the bank columns.
set place_density 0.64


# CLOCK GATES
# With ICGx5 up to 24 flops, 19 flops behind such gates saw edges of 61.7 ps at TT in sign-off,
# against 60 ps. Gates of more than 16 flops take ICGx8DC.
set register_gate_sizes {8 ICGx4_ASAP7_75t_L 16 ICGx5_ASAP7_75t_L 1000 ICGx8DC_ASAP7_75t_L}
