# A trial of a metal-only fix on the routed database: one spare flop and two spare gates of slice
# 14's group take new inputs from three of the slice's capture registers and the clock of the
# nearest one. Every cell must keep its master and place, the changed nets must route clean, and
# timing must stay met. flow/spare_trial_edges.tcl then reads the clock pins' edges at TT. The new logic drives nothing,
# so the block's function does not change.
source flow/settings.tcl
source flow/backend_settings.tcl
set build_dir $env(BUILD_DIR)

read_corners $repair_corners
read_db $build_dir/eco.odb
read_modes $func_sdc
read_modes_again $func_sdc
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc places {block} {
  set result {}
  foreach inst [$block getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $result
}

# BEFORE
extract_parasitics -for_timing
set before_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set before_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set before_places [places $block]

# THE SPARES AND THEIR NEW NETS
set group slice14
set flop [$block findInst spare_${group}_SDFHx1_0]
set nand [$block findInst spare_${group}_NAND2x1_0]
set nor [$block findInst spare_${group}_NOR2x1_0]
set low [$block findNet spare_${group}_lo]
set spare_box [$flop getBBox]

# The three capture registers of slice 14 nearest the flop
set captures {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match "gen_slice\\\[14\\\].u_slice.s0_*" $name] && [string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend captures [list $inst [expr {abs([$box xMin] - [$spare_box xMin]) + abs([$box yMin] - [$spare_box yMin])}]]
  }
}
set captures [lmap item [lrange [lsort -integer -index 1 $captures] 0 2] { lindex $item 0 }]
if {[llength $captures] != 3} {
  error "slice 14 has fewer than three capture registers"
}
set inputs [lmap inst $captures { [$inst findITerm QN] getNet }]
set clock [[[lindex $captures 0] findITerm CLK] getNet]
puts "Trial fix in $group: inputs [lmap net $inputs { $net getName }], clock [$clock getName]"

set changed [concat $inputs [list $clock $low]]
set held {}
foreach net $changed {
  if {[$net isDoNotTouch]} {
    lappend held $net
    $net setDoNotTouch 0
  }
}
foreach inst [list $flop $nand $nor] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $low} {
      $iterm disconnect
    }
  }
}
set nand_out [odb::dbNet_create $block spare_trial_nand]
set nor_out [odb::dbNet_create $block spare_trial_nor]
[$nand findITerm A] connect [lindex $inputs 0]
[$nand findITerm B] connect [lindex $inputs 1]
[$nand findITerm Y] connect $nand_out
[$nor findITerm A] connect $nand_out
[$nor findITerm B] connect [lindex $inputs 2]
[$nor findITerm Y] connect $nor_out
[$flop findITerm D] connect $nor_out
[$flop findITerm CLK] connect $clock
foreach inst [list $flop $nand $nor] {
  $inst setDoNotTouch 1
}
foreach net $held {
  $net setDoNotTouch 1
}

# ROUTE THE CHANGED NETS
global_route -start_incremental
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/spare_trial_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
set violations [detailed_route_num_drvs]
write_db $build_dir/spare_trial.odb

# AFTER
extract_parasitics -for_timing
set after_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set after_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set moved 0
dict for {name place} [places $block] {
  if {[dict exists $before_places $name] && [dict get $before_places $name] ne $place} {
    incr moved
    puts "  $name: [dict get $before_places $name] -> $place"
  }
}
set added [expr {[dict size [places $block]] - [dict size $before_places]}]

set failures 0
proc verdict {ok name detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] spare_trial_$name: $detail"
  if {!$ok} {
    incr failures
  }
}
verdict [expr {$moved == 0 && $added == 0}] places "$moved cells moved or resized, $added cells added"
verdict [expr {$violations == 0}] route "$violations router violations"
verdict [expr {$after_setup >= 0 && $after_hold >= 0}] timing \
  [format "setup %.1f ps (before %.1f) at SS, hold %.1f ps (before %.1f) at FF" $after_setup $before_setup $after_hold $before_hold]
if {$failures} {
  exit 1
}
