kind = "block"
kit = "asap7"
cells = 164000  # twice the planned 82,000 placed cells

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
period_ns = 0.667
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

# THROUGHPUT, 93% valid at 667 ps
[[goal]]
figure = "bench_msps"
min = 1394

# OUTLINE, fixed at RTL freeze: 420.282 x 84.24 um, 5:1 from 62% utilization at LAGS = 15
[[goal]]
figure = "die_area_um2"
min = 35404
max = 35405
