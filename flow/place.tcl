source flow/settings.tcl
set build_dir $env(BUILD_DIR)

read_kit
read_db $build_dir/pdn.odb
read_timing constraints/func.sdc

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
set top_margin [expr {round($sram_top_halo * $dbu)}]
set back_margin [expr {round($sram_back_halo * $dbu)}]
set pin_margin [expr {round($sram_pin_halo * $dbu)}]
for {set pair 0} {$pair < $lags / 2} {incr pair} {
  set even [[find_bank [expr {2 * $pair}]] getBBox]
  set odd [[find_bank [expr {2 * $pair + 1}]] getBBox]
  set region [odb::dbRegion_create $block slices_$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$even xMin] - $back_margin}] [expr {[$even yMax] + $top_margin}] \
    [expr {[$odd xMax] + $back_margin}] [expr {[$core yMax] - round($region_top_band * $dbu)}]
  odb::dbBox_create $region [expr {[$even xMax] + $pin_margin}] [$core yMin] \
    [expr {[$odd xMin] - $pin_margin}] [expr {[$even yMax] + $top_margin}]
  set group [odb::dbGroup_create $region slices_$pair]
  foreach lag [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    foreach inst [dict get $slice_cells $lag] {
      $group addInst $inst
    }
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

source flow/scan.tcl
# Read again so that the constraints find the lockup latch.
read_sdc constraints/func.sdc

# The regions have set the slices' places. They go before repair, since the buffers that repair
# adds belong to no region and would be pushed out of the slices' columns when legalized.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# REPAIR
repair_design -case_ports
repair_timing -setup
detailed_placement

# Repair puts buffers where the wires run, also over the banks and in the gaps between them,
# and legalizing moves those by up to a channel. A second round times the legal places.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full > $build_dir/place_paths.txt
report_design_area

write_stage place
