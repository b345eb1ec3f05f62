source flow/settings.tcl
source flow/backend_settings.tcl
set build_dir $env(BUILD_DIR)

# The typical corner alone, where sign-off judges the clock pins' slew.
read_corners typical
read_db $build_dir/eco.odb
read_timing $func_sdc
set ::clock_tree_built 1
read_constraints $func_sdc
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]

# FILL
filler_placement $fill_masters
check_placement

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# LAYOUT AND NETLIST
write_stage final
set physical_only [lmap master [get_lib_cells {FILLER* DECAP* TAPCELL*}] { get_name $master }]
write_verilog -remove_cells $physical_only $build_dir/final.v

# CLOCK PINS AT THE TYPICAL CORNER
extract_parasitics -for_timing
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [sta::time_sta_ui [sta::Pin_slew $pin max]]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "Clock pins at typical: slowest edge %.1f ps at %s (limit %d ps)" $worst_slew $worst_pin $clock_sink_slew]
report_clock_skew
report_stage_timing
