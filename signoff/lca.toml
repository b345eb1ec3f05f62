include = "signoff/lca.limits.toml"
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

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# PORTS
# The kit's two-drive buffer at every input and a 4 fF load on every output.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan shift times every data port against the tester's clock.
[[timing.port]]
name = ["in_*", "ph_*", "out_ready", "ring_in", "ring_en", "ring_upd"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["out_valid", "out_data*", "out_channel*", "out_gate*", "out_lag*", "ring_out"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# In function the chains stay stitched. Chain 0 starts in the ring domain.
[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.267]
