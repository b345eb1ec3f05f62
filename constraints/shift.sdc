# CLOCKS
# In shift both clocks come from the tester's shift clock, in phase, and are timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan flops shift, and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# Clock gates open and the reset synchronizers are bypassed from the port.
set_case_analysis 1 [get_ports test_mode]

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

# SCAN PORTS
set shift_outside [at_mean_arrival clk]
set scan_inputs [get_ports [concat scan_en [lmap chain {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { string cat scan_in \[ $chain \] }]]]
set_input_delay {*}$shift_outside -max 4000 $scan_inputs
set_input_delay {*}$shift_outside -min 0 $scan_inputs
set_output_delay {*}$shift_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$shift_outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester holds or samples them at the shift clock, within the same budget as the scan ports.
set core_inputs [get_ports {in_* ph_* out_ready}]
set_input_delay {*}$shift_outside -max 4000 $core_inputs
set_input_delay {*}$shift_outside -min 0 $core_inputs
set core_outputs [get_ports {out_valid out_data* out_channel* out_gate* out_lag*}]
set_output_delay {*}$shift_outside -max 4000 $core_outputs
set_output_delay {*}$shift_outside -min 0 $core_outputs
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in ring_en ring_upd}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out]
# Chain 0 begins with the ring's flops, so its input counts against the ring clock.
set ring_scan_input [get_ports {scan_in[0]}]
set_input_delay {*}$ring_outside -max 4000 $ring_scan_input
set_input_delay {*}$ring_outside -min 0 $ring_scan_input

# RESET INPUTS
set reset_ports [get_ports {rst_n ring_rst_n}]
# With the synchronizers bypassed the resets reach the registers straight from the ports. They
# keep a bound of half the shift period and are held steady by the tester while it shifts.
set_max_delay 5000 -ignore_clock_latency -from $reset_ports
# The tester changes a reset only between shift sequences, so there is no hold relation.
set_false_path -hold -from $reset_ports
