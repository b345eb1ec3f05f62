# laypnr times the inputs of a gate that share one net as switching together, and sign-off's
# timer takes them one at a time. With laypnr's default the function setup slack at SS read
# 6.5 ps below sign-off's, on the path from out_ready through two AO32x1 whose A1 and B1 share
# a net.
set_joint_inputs 0
