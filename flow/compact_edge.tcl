source flow/settings.tcl
source flow/backend_settings.tcl
source $env(METAL_HOOK)
set build_dir $env(BUILD_DIR)

read_corners $repair_corners
read_db $env(RELEASED_DB)
read_modes $func_sdc
read_modes_again $func_sdc
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ ""} $name]
}

set insts_by_name {}
foreach inst [$block getInsts] {
  dict set insts_by_name [plain [$inst getName]] $inst
}

proc find_inst {name} {
  global insts_by_name
  if {![dict exists $insts_by_name $name]} {
    error "no instance $name in the released layout"
  }
  return [dict get $insts_by_name $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

proc input_iterms {inst} {
  return [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc load_iterms {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The buffers and inverters between a net and the cell that makes its value, nearest first
proc repeaters_behind {net} {
  set chain {}
  set inst [driver_of $net]
  while {[is_repeater $inst]} {
    lappend chain $inst
    set inst [driver_of [[lindex [input_iterms $inst] 0] getNet]]
  }
  return [list $chain $inst]
}

proc inversions {chain} {
  set count 0
  foreach inst $chain {
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return [expr {$count % 2}]
}

# Whether a net is, through buffers and inverters only, a copy of another
proc copy_of {net source} {
  while {$net ne $source} {
    set inst [driver_of $net]
    if {![is_repeater $inst]} {
      return 0
    }
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
  return 1
}

proc places {} {
  global block
  set result {}
  foreach inst [$block getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $result
}

proc route_of {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return [list [$wire getLength] [$wire count]]
}

proc timing_figures {} {
  set figures {}
  foreach scene [sta::scenes] {
    dict set figures setup_[$scene name] [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set figures hold_[$scene name] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  return $figures
}

proc port_slacks {ports} {
  set result {}
  foreach port $ports {
    set setup [get_property [get_ports $port] slack_max]
    set hold [get_property [get_ports $port] slack_min]
    lappend result [format "%s setup %.1f hold %.1f" $port $setup $hold]
  }
  return $result
}

# BEFORE
set faults_released [wiring_faults]
extract_parasitics -for_timing
set before_timing [timing_figures]
set before_ports [port_slacks {out_valid ring_out}]
set before_places [places]
set before_routes {}
set before_length 0
foreach net [$block getNets] {
  dict set before_routes [$net getName] [route_of $net]
  if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    incr before_length [[$net getWire] getLength]
  }
}

set changed_nets {}
set moves {}
proc move_pin {iterm net} {
  global changed_nets moves
  set old [$iterm getNet]
  foreach changed [list $old $net] {
    dict set changed_nets [$changed getName] $changed
    $changed setDoNotTouch 0
  }
  [$iterm getInst] setDoNotTouch 0
  lappend moves "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [$old getName] -> [$net getName]"
  $iterm disconnect
  $iterm connect $net
}

# OUT_VALID
# The output gate takes the core reset through a run of repeaters from the net that rst_stage
# samples. The repeater nearest the gate moves to rst_stage itself: onto its QN where its input
# held the inverted value of that net, or onto an inverter of QN where it held the value itself.
# Its output must reach the gate alone.
set rst_stage [find_inst {rst_stage$_DFF_P_}]
set stage_input [[$rst_stage findITerm D] getNet]
set stage_output [[$rst_stage findITerm QN] getNet]
lassign [repeaters_behind [[$block findBTerm out_valid] getNet]] -> valid_gate
set reset_chain {}
foreach iterm [input_iterms $valid_gate] {
  lassign [repeaters_behind [$iterm getNet]] chain origin
  if {[llength $chain] > 0 && [[[lindex [input_iterms [lindex $chain end]] 0] getNet] getName] eq [$stage_input getName]} {
    set reset_chain $chain
    set reset_pin $iterm
  }
}
if {[llength $reset_chain] == 0} {
  error "no input of [$valid_gate getName] is a repeated copy of [$stage_input getName]"
}
set repeater [lindex $reset_chain 0]
set repeater_output [[$repeater findITerm Y] getNet]
if {[llength [load_iterms $repeater_output]] != 1} {
  error "[$repeater getName] drives more than the input of [$valid_gate getName]"
}
if {[inversions [lrange $reset_chain 1 end]]} {
  set valid_source $stage_output
} else {
  set candidates {}
  foreach iterm [load_iterms $stage_output] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      set distance [expr {abs([lindex [$inst getLocation] 0] - [lindex [$repeater getLocation] 0]) + abs([lindex [$inst getLocation] 1] - [lindex [$repeater getLocation] 1])}]
      lappend candidates [list $distance [[$inst findITerm Y] getNet]]
    }
  }
  if {[llength $candidates] == 0} {
    error "rst_stage has no inverter on its output"
  }
  set valid_source [lindex [lsort -integer -index 0 $candidates] 0 1]
}
move_pin [lindex [input_iterms $repeater] 0] $valid_source

# RING_OUT
# The output gate is a two-input AND, OR, NAND or NOR of bit 0 of the ring register and the ring
# reset. Its reset input moves onto the net of its data input, so it passes the register alone.
set ring_bit [find_inst {u_ring.ring_register[0]$_DFFE_PP_}]
set ring_bit_output [[$ring_bit findITerm QN] getNet]
lassign [repeaters_behind [[$block findBTerm ring_out] getNet]] -> ring_gate
if {![regexp {^(AND|OR|NAND|NOR)2x} [[$ring_gate getMaster] getName]]} {
  error "ring_out comes from [$ring_gate getName], a [[$ring_gate getMaster] getName]"
}
set data_pin {}
set ring_reset_pin {}
foreach iterm [input_iterms $ring_gate] {
  if {[copy_of [$iterm getNet] $ring_bit_output]} {
    set data_pin $iterm
  } else {
    set ring_reset_pin $iterm
  }
}
if {$data_pin eq "" || $ring_reset_pin eq ""} {
  error "[$ring_gate getName] does not take bit 0 of the ring register on exactly one input"
}
move_pin $ring_reset_pin [$data_pin getNet]
$valid_gate setDoNotTouch 1
$ring_gate setDoNotTouch 1
$repeater setDoNotTouch 1
foreach move $moves {
  puts "Moved $move"
}

# ROUTE THE CHANGED NETS
# As in release 3.1, the changed nets are routed again first and without timing, on M2 to M5,
# and every other net with wire in their box goes first too.
set fix_nets [dict keys $changed_nets]
set metal_layers M2-M5
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set boxes {}
dict for {name net} $changed_nets {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin] - $margin)}]
    set y0 [expr {min($y0, [$box yMin] - $margin)}]
    set x1 [expr {max($x1, [$box xMax] + $margin)}]
    set y1 [expr {max($y1, [$box yMax] + $margin)}]
  }
  lappend boxes [list $x0 $y0 $x1 $y1]
}
set kept_nets {}
foreach other [$block getNets] {
  set wire [$other getWire]
  if {$wire eq "NULL" || [$other getSigType] in {POWER GROUND CLOCK} || [dict exists $changed_nets [$other getName]]} {
    continue
  }
  set wire_box [$wire getBBox]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$wire_box xMax] >= $x0 && [$wire_box xMin] <= $x1 && [$wire_box yMax] >= $y0 && [$wire_box yMin] <= $y1} {
      dict set kept_nets [$other getName] 1
      break
    }
  }
}
set kept_nets [dict keys $kept_nets]
puts "Changed nets: $fix_nets; [llength $kept_nets] other nets keep their wires first"
hold_fix_layers $fix_nets $metal_layers
global_route -start_incremental
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
route_fix $fix_nets $kept_nets $build_dir/edge_drc.rpt
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build_dir/edge_antennas.rpt]
set faults_after [wiring_faults]

# RESULT
extract_parasitics -for_timing
set after_timing [timing_figures]
set after_ports [port_slacks {out_valid ring_out}]
set moved 0
set after_places [places]
dict for {name place} $after_places {
  if {![dict exists $before_places $name] || [dict get $before_places $name] ne $place} {
    incr moved
    puts "  changed cell $name: $place"
  }
}
set removed [expr {[dict size $before_places] - [dict size $after_places]}]

set rerouted 0
set unplanned {}
set after_length 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    incr after_length [[$net getWire] getLength]
  }
  if {[dict exists $before_routes $name] && [dict get $before_routes $name] eq [route_of $net]} {
    continue
  }
  incr rerouted
  if {![dict exists $changed_nets $name]} {
    lappend unplanned $name
  }
}
set unrouted 0
dict for {name net} $changed_nets {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical_only [lmap master [get_lib_cells {FILLER* DECAP* TAPCELL*}] { get_name $master }]
write_verilog -remove_cells $physical_only $build_dir/final.v

set names [open $build_dir/edge_nets.txt w]
puts $names [join $fix_nets \n]
close $names

set figures [open $build_dir/edge_figures.txt w]
dict for {name value} $after_timing {
  puts $figures [format "%s_slack_ps %.1f" $name $value]
}
puts $figures "unrouted_nets $unrouted"
puts $figures "router_violations $violations"
puts $figures "antenna_violations $antennas"
puts $figures "wiring_faults_added [expr {$faults_after - $faults_released}]"
puts $figures "cells_changed $moved"
puts $figures "cells_removed $removed"
puts $figures "unplanned_reroutes [llength $unplanned]"
close $figures

puts "Timing before: $before_timing"
puts "Timing after:  $after_timing"
foreach before $before_ports after $after_ports {
  puts "  before $before"
  puts "  after  $after"
}
puts "Nets rerouted: $rerouted ([dict size $changed_nets] changed by the fix, [llength $unplanned] others: $unplanned)"
puts [format "Signal wire added: %.1f um" [expr {($after_length - $before_length) / double([$block getDbUnitsPerMicron])}]]
puts "Cells moved, resized or added: $moved, removed: $removed"
puts "Router violations: $violations, antenna violations: $antennas, changed nets without a route: $unrouted"
puts "Wiring faults by metal alone: $faults_released in release 3.1, $faults_after after"
