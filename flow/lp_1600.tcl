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

# ECO
# The test enable now also reaches the 534 register gates. Its inverter tree, held as placed,
# took more loads in later repairs, and two inverters gave their loads edges of 339 ps at SS in
# sign-off's extraction against the limit of 320 ps. The flow's extraction, with the case
# analysis lifted, reads the same edges within 1 ps. Drivers in that tree whose loads see more
# than 290 ps take the next drive up.
set mode_tree_slew_aim 290
