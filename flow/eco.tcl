source flow/settings.tcl
source flow/backend_settings.tcl
set build_dir $env(BUILD_DIR)

read_corners $repair_corners
read_db $build_dir/route.odb
read_modes $func_sdc
read_modes_again $func_sdc
set_extraction_rules_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# TIMING ON THE ROUTED WIRES
extract_parasitics -for_timing
report_stage_timing
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "Before the ECO: setup %.1f ps, hold %.1f ps, %d slew or load violations" \
  [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack] $limit_violations]

# ECO
# Only a miss starts a round, since every detailed route reruns the router's first passes. Hold
# on the extracted wires counts from zero here: the margin serves the repairs on estimated wires,
# and a round started for an endpoint a picosecond inside it put in over 300 hold buffers.
if {$setup_slack < 0 || $hold_slack < 0 || $limit_violations > 0} {
  global_route -start_incremental
  if {$limit_violations > 0} {
    repair_design
  }
  repair_timing -setup -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  puts "Router violations: [detailed_route_num_drvs]"
  check_antennas -report_file $build_dir/eco_antennas.rpt
} else {
  puts "Nothing to mend: the routed design meets setup, hold and the limits"
}
write_stage eco

# REPORTS
extract_parasitics -for_timing
report_stage_timing
report_clock_skew
report_checks -path_delay max -format full_clock_expanded > $build_dir/eco_setup_path.txt
report_checks -path_delay min -format full_clock_expanded > $build_dir/eco_hold_path.txt
puts "Cells added: [expr {[llength [$block getInsts]] - $cells_before}]"
