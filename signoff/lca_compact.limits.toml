kind = "block"
kit = "asap7"
cells = 164000  # twice the planned 82,000 placed cells, as for both grades

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.5

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# FRONT END, NORTH
# The port budgets of the 1.5 GHz grade hold unchanged in picoseconds.
[[timing.port]]
name = ["in_*", "ph_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

# ESTIMATOR, SOUTH
[[timing.port]]
name = ["out_valid", "out_data*", "out_channel*", "out_gate*", "out_lag*"]
modes = ["func"]
output_ns = [0.0, 0.267]

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.333]

# RING
[[timing.port]]
name = ["ring_in", "ring_en", "ring_upd"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [0.0, 4.0]

# SCAN SHIFT
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# THROUGHPUT, 93% valid at 625 ps
[[goal]]
figure = "bench_msps"
min = 1488

# OUTLINE of the compact derivative: release 2.1's width of 420.28 um, so that the north and
# south pins keep their places along the strip, and at most 264 rows of 0.27 um (71.28 um).
# Release 2.1 takes 35,404.6 um2.
[[goal]]
figure = "die_area_um2"
max = 30000

# POWER on the bench's workload run at TT and 625 ps, with the banks at 2.5 mW each, as for
# release 2.1, which draws 74.4 mW.
[[goal]]
figure = "power_mw"
max = 80
