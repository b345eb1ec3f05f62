source flow/settings.tcl
set build_dir $env(BUILD_DIR)

read_kit
read_db $build_dir/pdn.odb
read_timing $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SLICE REGIONS
# Each lag pair's slices are kept in the column above its two banks and in the channel between
# them. The columns are found from the banks, so they follow the floorplan. Regions are closed
# to other cells, so they stop short of the north edge: the band left there gives the broadcast's
# buffers and the ring's logic rows along the whole length.
set slice_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_slice\\?\[(\d+)\\?\]\.} [$inst getName] -> lag] && ![[$inst getMaster] isBlock]} {
    dict lappend slice_cells $lag $inst
  }
}
set lags [bank_count]
set top_margin [expr {round($sram_top_halo * $dbu)}]
set back_margin [expr {round($sram_back_halo * $dbu)}]
set pin_margin [expr {round($sram_pin_halo * $dbu)}]
set previous_back 0
for {set pair 0} {$pair < [pair_count $lags]} {incr pair} {
  set banks [lmap lag [pair_lags $pair $lags] { [find_bank $lag] getBBox }]
  set last [lindex $banks end]
  set bank_top [expr {[$last yMax] + $top_margin}]
  set region [odb::dbRegion_create $block slices_$pair]
  $region setRegionType INCLUSIVE
  # A lone bank's channel lies west of it, up to its neighbour's back halo.
  if {[llength $banks] == 2} {
    set west_edge [expr {[[lindex $banks 0] xMin] - $back_margin}]
    set channel_west [expr {[[lindex $banks 0] xMax] + $pin_margin}]
  } else {
    set west_edge $previous_back
    set channel_west $previous_back
  }
  odb::dbBox_create $region $west_edge $bank_top \
    [expr {[$last xMax] + $back_margin}] [expr {[$core yMax] - round($region_top_band * $dbu)}]
  odb::dbBox_create $region $channel_west [$core yMin] [expr {[$last xMin] - $pin_margin}] $bank_top
  # Where the settings ask for it, the foot of each channel, by the banks' lowest pins, is kept
  # below a density, so that the wires into those pins find tracks.
  if {[info exists channel_foot]} {
    lassign $channel_foot height density
    lappend channel_feet [create_blockage -region [list [expr {$channel_west / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
      [expr {([$last xMin] - $pin_margin) / double($dbu)}] [expr {[$core yMin] / double($dbu) + $height}]] -max_density $density]
  }
  set previous_back [expr {[$last xMax] + $back_margin}]
  set group [odb::dbGroup_create $region slices_$pair]
  foreach lag [pair_lags $pair $lags] {
    foreach inst [dict get $slice_cells $lag] {
      $group addInst $inst
    }
  }
}

# REGISTER CLOCK GATES
# Each register group's gate drives its flops with no buffer behind it and is a sink of the
# register tree. It takes its size from the number of flops it drives before placement, so
# that the placer sees its area. The banks' gates are sized with their branches.
set db [ord::get_db]
set register_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  if {[lsearch -exact [lmap load $loads { [$load getMaster] getName }] $sram_master] >= 0} {
    continue
  }
  foreach {most master} $register_gate_sizes {
    if {[llength $loads] <= $most} {
      break
    }
  }
  $inst swapMaster [$db findMaster $master]
  incr register_gates
}
puts "Register clock gates: $register_gates"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

source flow/scan.tcl
# Read again so that the constraints find the lockup latch.
read_constraints $func_sdc

# The regions have set the slices' places. They go before repair, since the buffers that repair
# adds belong to no region and would be pushed out of the slices' columns when legalized.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
# The channels' feet too, since the taps under them would fail the legality check
if {[info exists channel_feet]} {
  foreach blockage $channel_feet {
    odb::dbBlockage_destroy $blockage
  }
}

# Spare cells, where the settings name groups of them
if {[info exists spare_groups]} {
  source flow/spares.tcl
}

# REPAIR
# Every port that switches meets a buffer of its own, next to its pin.
buffer_ports
repair_design -case_ports
repair_timing -setup
detailed_placement

# Repair puts buffers where the wires run, also over the banks and in the gaps between them,
# and legalizing moves those by up to a channel. A second round times the legal places.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# The trees of the mode ports carry constants in both modes, so later repairs see no timing on
# them and once sized an inverter of the test_mode tree down to an edge of 340 ps. They are
# kept as buffered here.
foreach port {scan_en test_mode} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          $inst setDoNotTouch 1
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
}

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full > $build_dir/place_paths.txt
report_design_area

write_stage place
