source flow/settings.tcl
source flow/backend_settings.tcl
source $env(METAL_SETTINGS)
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

proc find_inst {name} {
  global block insts_by_name
  if {![dict exists $insts_by_name $name]} {
    error "no instance $name in the released layout"
  }
  return [dict get $insts_by_name $name]
}

proc places {} {
  global block
  set result {}
  foreach inst [$block getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $result
}

# A net's route, as its wire's length and number of entries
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

proc pin_slacks {pins} {
  set result {}
  foreach pin $pins {
    set setup [get_property [get_pins $pin] slack_max]
    set hold [get_property [get_pins $pin] slack_min]
    lappend result [format "%s setup %.1f hold %.1f" $pin $setup $hold]
  }
  return $result
}

set insts_by_name {}
foreach inst [$block getInsts] {
  dict set insts_by_name [plain [$inst getName]] $inst
}

# BEFORE
set faults_released [wiring_faults]
extract_parasitics -for_timing
set before_timing [timing_figures]
set sample_pins {}
foreach {lane spec} $clamp_lanes {
  lappend sample_pins "[[find_inst [dict get $spec sample]] getName]/D"
}
set before_pins [pin_slacks $sample_pins]
set before_places [places]
set before_routes {}
set before_length 0
foreach net [$block getNets] {
  dict set before_routes [$net getName] [route_of $net]
  if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    incr before_length [[$net getWire] getLength]
  }
}

# SOURCES
# Each lane reads the inverted outputs of the value register of the stage before. Bit 0 of the
# broadcast sample comes from an inverter fed by an AO332 whose A1, B1 and C1 share one net, A2
# and A3 another, and whose B2 is a0. The fix depends on that form, so it is checked first.
set changed_nets {}
proc changed {net} {
  global changed_nets
  dict set changed_nets [$net getName] $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

set lane_nets {}
set sum_gates {}
foreach {lane spec} $clamp_lanes {
  set signals {}
  for {set bit 0} {$bit < 9} {incr bit} {
    set register [find_inst "[dict get $spec value]\[$bit\]\$_DFF_P_"]
    dict set signals a$bit [[$register findITerm QN] getNet]
  }
  set sample [find_inst [dict get $spec sample]]
  set inverter [driver_of [[$sample findITerm D] getNet]]
  set gate [driver_of [[$inverter findITerm A] getNet]]
  set pins {}
  foreach pin {A1 A2 A3 B1 B2 B3 C1 C2} {
    set iterm [$gate findITerm $pin]
    dict set pins $pin [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  set round [find_inst [dict get $spec round]]
  set negative [driver_of [dict get $pins C2]]
  set negative_inputs [lmap iterm [$negative getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
  set sign_inverter [driver_of [lindex $negative_inputs 0]]
  if {![string match INV* [[$inverter getMaster] getName]] || ![string match AO332* [[$gate getMaster] getName]]
      || [dict get $pins A1] ne [dict get $pins B1] || [dict get $pins A1] ne [dict get $pins C1]
      || [dict get $pins A2] ne [dict get $pins A3] || [dict get $pins B2] ne [dict get $signals a0]
      || [dict get $pins B3] ne [[$round findITerm QN] getNet]} {
    error "lane $lane: bit 0 of [$sample getName] does not come from an inverter and an AO332 of the expected form"
  }
  # The product on C2 must imply z <= -128: an AND of z8 (an inverter on a8) and a7.
  if {![string match AND* [[$negative getMaster] getName]] || ![string match INV* [[$sign_inverter getMaster] getName]]
      || [[$sign_inverter findITerm A] getNet] ne [dict get $signals a8] || [lsearch -exact $negative_inputs [dict get $signals a7]] < 0} {
    error "lane $lane: C2 of [$gate getName] is not z8 & ~z7 & ..."
  }
  # Nets that gain or lose a pin: the sources, and the nets of the moving pins
  foreach net [dict values $signals] {
    changed $net
  }
  foreach {pin signal} $clamp_moves {
    changed [dict get $pins $pin]
  }
  puts "Lane $lane: [$sample getName] from [$inverter getName] and [$gate getName]"
  dict set lane_nets $lane $signals
  dict set sum_gates $lane $gate
}

# SPARE CELLS
# Each spare must still be as release 3.0 left it: its master, every input on its group's tie
# and its output open. Only the pins that the lane uses leave the tie, and the marks come off
# only the cells and nets that change.
set used_cells {}
set held_nets {}
foreach {lane gates} $clamp_gates {
  set signals [dict get $lane_nets $lane]
  foreach gate $gates {
    lassign $gate name master pins
    set inst [find_inst $name]
    if {[[$inst getMaster] getName] ne $master} {
      error "spare $name is a [[$inst getMaster] getName], not a $master"
    }
    regexp {^spare_([a-z]+[0-9]*)_} $name -> group
    set low [$block findNet spare_${group}_lo]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
        error "spare $name pin [[$iterm getMTerm] getName] is off its tie"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        error "spare $name output is connected"
      }
    }
    changed $low
    foreach net [list $low {*}[dict values $signals]] {
      if {[$net isDoNotTouch]} {
        dict set held_nets [$net getName] $net
        $net setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    dict for {pin signal} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "spare $name has no pin $pin"
      }
      if {$signal eq "low"} {
        continue
      }
      if {![dict exists $signals $signal]} {
        set net [odb::dbNet_create $block clamp_${lane}_$signal]
        dict set signals $signal $net
        changed $net
      }
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
      $iterm connect [dict get $signals $signal]
    }
    lappend used_cells $inst
  }

  # The sum gate's products take the fix's nets.
  set gate [dict get $sum_gates $lane]
  foreach {pin signal} $clamp_moves {
    set iterm [$gate findITerm $pin]
    $iterm disconnect
    $iterm connect [dict get $signals $signal]
  }
  dict set lane_nets $lane $signals
}
foreach inst $used_cells {
  $inst setDoNotTouch 1
}
dict for {name net} $held_nets {
  $net setDoNotTouch 1
}
puts "Spare cells used: [llength $used_cells], nets changed: [dict size $changed_nets]"

# ROUTE THE CHANGED NETS
# The changed nets are routed again on the layers that the change may use, first and without
# timing, and every other wire is loaded as it is. The router keeps the block's layer range,
# since a narrower one would route anew every net with wires above it.
set fix_nets [lmap net [dict values $changed_nets] { $net getName }]

# Signal nets with wire in the box of the fix's cells, 2 um wider on each side
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
dict for {name net} $changed_nets {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin] - $margin)}]
    set y0 [expr {min($y0, [$box yMin] - $margin)}]
    set x1 [expr {max($x1, [$box xMax] + $margin)}]
    set y1 [expr {max($y1, [$box yMax] + $margin)}]
  }
}
set kept_nets {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $changed_nets [$net getName]] || $wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
    lappend kept_nets [$net getName]
  }
}
puts [format "Fix box (%.2f, %.2f) to (%.2f, %.2f) um: %d other nets keep their wires first" \
  [expr {$x0 / double($margin / 2)}] [expr {$y0 / double($margin / 2)}] [expr {$x1 / double($margin / 2)}] [expr {$y1 / double($margin / 2)}] [llength $kept_nets]]
hold_fix_layers $fix_nets $metal_layers
global_route -start_incremental
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
route_fix $fix_nets $kept_nets $build_dir/metal_drc.rpt
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build_dir/metal_antennas.rpt]
set faults_after [wiring_faults]

# RESULT
extract_parasitics -for_timing
set after_timing [timing_figures]
set after_pins [pin_slacks $sample_pins]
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
  set route [route_of $net]
  if {[dict exists $before_routes $name] && [dict get $before_routes $name] eq $route} {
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

set figures [open $build_dir/metal_figures.txt w]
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
foreach before $before_pins after $after_pins {
  puts "  before $before"
  puts "  after  $after"
}
puts "Nets rerouted: $rerouted ([dict size $changed_nets] changed by the fix, [llength $unplanned] others: $unplanned)"
puts [format "Signal wire added: %.1f um" [expr {($after_length - $before_length) / double([$block getDbUnitsPerMicron])}]]
puts "Cells moved, resized or added: $moved, removed: $removed"
puts "Router violations: $violations, antenna violations: $antennas, changed nets without a route: $unrouted"
puts "Wiring faults by metal alone: $faults_released in release 3.0, $faults_after after"
