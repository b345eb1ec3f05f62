# CLOCKS
# The core period in ps. A faster grade sets core_period_ps in a file read ahead of this one.
if {![info exists core_period_ps]} {
  set core_period_ps 667
}
create_clock -name clk -period $core_period_ps [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift and the test bypasses are off in function.
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their enables and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it carries twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# FRONT END, NORTH
set core_outside [at_mean_arrival clk]
set front_end [get_ports {in_* ph_*}]
set_input_delay {*}$core_outside -max 300 $front_end
set_input_delay {*}$core_outside -min 0 $front_end

# ESTIMATOR, SOUTH
set_input_delay {*}$core_outside -max 333 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set estimator [get_ports {out_valid out_data* out_channel* out_gate* out_lag*}]
set_output_delay {*}$core_outside -max 267 $estimator
set_output_delay {*}$core_outside -min 0 $estimator

# RING
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in ring_en ring_upd}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out]

# SCAN PORTS
# The chains are stitched in function too, where the scan inputs reach only scan inputs of
# flops. They get the front end's budgets, and every chain starts and ends by its ports.
# Chain 0 begins with the ring's flops, so its input counts against the ring clock.
set ring_scan_input [get_ports {scan_in[0]}]
set core_scan_inputs [get_ports [lmap chain {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { string cat scan_in \[ $chain \] }]]
set_input_delay {*}$core_outside -max 300 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$ring_outside -max 4000 $ring_scan_input
set_input_delay {*}$ring_outside -min 0 $ring_scan_input
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core_outside -max 267 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# RESET INPUTS
set reset_ports [get_ports {rst_n ring_rst_n}]
set reset_synchronizers [get_cells {u_rst_sync.* u_ring.u_ring_reset.*}]
# Both resets assert asynchronously at their synchronizers. The bound keeps the assertion within
# one core cycle of the port.
set_max_delay $core_period_ps -ignore_clock_latency -from $reset_ports -to $reset_synchronizers
# Release is synchronized, so the port has no hold relation to either clock.
set_false_path -hold -from $reset_ports -to $reset_synchronizers

# RING TO CORE CROSSING
set ring_sources [get_cells {
  u_ring.u_ring_reset.second_stage*
  u_ring.u_core_reset_to_ring.second_stage*
  u_ring.u_config_fifo.write_gray*
  u_ring.u_config_fifo.storage*
  u_ring.u_status_sync.u_request_sync.toggle_taken*
}]
set core_captures [get_cells {
  u_ring.u_ring_reset_to_core.first_stage*
  u_ring.u_core_reset_echo.first_stage*
  u_ring.u_config_fifo.u_write_gray_sync.first_stage*
  u_ring.u_status_sync.u_acknowledge_sync.first_stage*
  u_ring.cfg_word*
  u_ring.cfg_clear*
}]
# The clocks are asynchronous. One core period bounds the skew between Gray pointer bits and
# keeps each FIFO word settled before its pointer can be seen.
set_max_delay $core_period_ps -ignore_clock_latency -from $ring_sources -to $core_captures
# Synchronizers and the pointer handshake take care of hold across the crossing.
set_false_path -hold -from $ring_sources -to $core_captures

# CORE TO RING CROSSING
set core_sources [get_cells {
  u_rst_sync.second_stage*
  u_ring.u_ring_reset_to_core.second_stage*
  u_ring.u_config_fifo.read_gray*
  u_ring.u_status_sync.request*
  u_ring.status_hold*
}]
set ring_captures [get_cells {
  u_ring.u_core_reset_to_ring.first_stage*
  u_ring.u_ring_reset_echo.first_stage*
  u_ring.u_config_fifo.u_read_gray_sync.first_stage*
  u_ring.u_status_sync.u_request_sync.u_sync.first_stage*
  u_ring.status_copy*
}]
# The same bound of one core period holds toward the ring, where the status word is held
# stable for the whole handshake.
set_max_delay $core_period_ps -ignore_clock_latency -from $core_sources -to $ring_captures
# Synchronizers and the status handshake take care of hold across the crossing.
set_false_path -hold -from $core_sources -to $ring_captures

# SCAN LOCKUP
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  # The lockup latch hands chain 0 from the ring clock to the core clock and is read only while
  # shifting. In function it is one more crossing, bounded like the others.
  set_max_delay $core_period_ps -ignore_clock_latency -from $lockup_latches
  # The core flop ignores its scan input in function, so the hand-over has no hold relation.
  set_false_path -hold -from $lockup_latches
}
