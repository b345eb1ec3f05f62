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

# MODE PORT TREES
# The trees of scan_en and test_mode stay as placed, so no repair resizes their cells, and later
# repairs may still hang loads on them. A layout that sets an aim has each driver in those
# trees whose loads see a slower edge than the aim swapped to the next drive up. The aim keeps
# the margin that sign-off's extraction takes over this one.
proc next_drive {master} {
  if {![regexp {^(INV|BUF)x(\d+)(f?)(_ASAP7_75t_\w+)$} [$master getName] -> kind drive fast flavor]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${kind}x(\\d+)f?${flavor}\$" [$candidate getName] -> size] && $size > $drive
          && ($best eq "" || $size < $best_size)} {
        set best $candidate
        set best_size $size
      }
    }
  }
  return $best
}

set mode_tree_swaps 0
if {[info exists mode_tree_slew_aim]} {
  # Under case analysis the trees carry constants and no edge at all, so it is lifted here and
  # the constraints are read again afterwards.
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach port {scan_en test_mode} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
          }
          set output [[$inst findITerm Y] getNet]
          lappend next $output
          set worst 0.0
          foreach load [$output getITerms] {
            if {[$load isInputSignal]} {
              set pin [get_pins [string map {\\ \\\\} [[$load getInst] getName]]/[[$load getMTerm] getName]]
              set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
          }
          set master [next_drive [$inst getMaster]]
          if {$worst > $mode_tree_slew_aim && $master ne ""} {
            $inst setDoNotTouch 0
            $inst swapMaster $master
            $inst setDoNotTouch 1
            incr mode_tree_swaps
            puts [format "Mode tree of %s: %s to %s, loads at %.1f ps" $port [$inst getName] [$master getName] $worst]
          }
        }
      }
      set nets $next
    }
  }
  read_modes_again $func_sdc
}

# ECO
# Only a miss starts a round, since every detailed route reruns the router's first passes. Hold
# on the extracted wires counts from zero here: the margin serves the repairs on estimated wires,
# and a round started for an endpoint a picosecond inside it put in over 300 hold buffers.
if {$setup_slack < 0 || $hold_slack < 0 || $limit_violations > 0 || $mode_tree_swaps > 0} {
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

# Without a round the routed stage's figures stand, and the router's count exists only after a
# detailed route in this session.
if {[file exists $build_dir/eco_figures.txt]} {
  file delete $build_dir/eco_figures.txt
}
if {$setup_slack < 0 || $hold_slack < 0 || $limit_violations > 0 || $mode_tree_swaps > 0} {
  write_figures $build_dir/eco_figures.txt
} else {
  file copy $build_dir/route_figures.txt $build_dir/eco_figures.txt
}
