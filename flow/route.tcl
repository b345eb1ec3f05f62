source flow/settings.tcl
source flow/backend_settings.tcl
set build_dir $env(BUILD_DIR)

read_corners $repair_corners
read_db $build_dir/cts.odb
read_modes $func_sdc
read_modes_again $func_sdc
set_extraction_rules_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# GLOBAL ROUTE
# Signals keep to M2 to M7, and the clock to M4 and above. M8 and M9 belong to the grid.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
set congestion_report $build_dir/route_congestion.rpt
file delete -force $congestion_report
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  error "Global route ends with overflow, see $congestion_report: $message"
}
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "Global route left congested gcells, see $congestion_report"
}
report_wire_length -summary -global_route

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage_timing
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  repair_timing -setup -hold -hold_margin $hold_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
  report_stage_timing
}
check_antennas

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "Router violations: [detailed_route_num_drvs]"
check_antennas -report_file $build_dir/route_antennas.rpt
write_stage route

# REPORTS
extract_parasitics -for_timing
report_stage_timing
report_clock_skew
report_clock_latency
report_wire_length -summary -detailed_route
write_figures $build_dir/route_figures.txt
puts "Cells added: [expr {[llength [$block getInsts]] - $cells_before}]"
