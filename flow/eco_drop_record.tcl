source flow/settings.tcl
source flow/backend_settings.tcl
set build_dir $env(BUILD_DIR)

read_corners $repair_corners
read_db $env(RELEASED_DB)
read_modes $func_sdc
read_modes_again $func_sdc
set_extraction_rules_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set db [ord::get_db]
source $env(CONES)

# RELEASED CELLS
# Fill comes out and goes back in the final step. Every released cell is locked, so that the
# legalizer moves only new cells, and is placed again at the end.
remove_fillers
set released_cells [$block getInsts]
set released_count [llength $released_cells]
foreach inst $released_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -start_incremental

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set touched_nets {}
proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

# NETS OF THE PATCH
set new_nets {}
for {set id 0} {$id < $eco_net_count} {incr id} {
  lappend new_nets [odb::dbNet_create $block eco_net_$id]
}

proc patch_net {reference} {
  global block new_nets
  lassign $reference kind name
  if {$kind eq "new"} {
    return [lindex $new_nets $name]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "released net $name not found"
  }
  return $net
}

proc connect {inst pins} {
  foreach pin $pins {
    set net [patch_net [lrange $pin 1 end]]
    [$inst findITerm [lindex $pin 0]] connect $net
    touch $net
  }
}

# CLOCK DOMAINS
# A clock net belongs to the port that its tree starts from.
set clock_roots {}
proc clock_root {net} {
  global clock_roots
  set start [$net getName]
  if {[dict exists $clock_roots $start]} {
    return [dict get $clock_roots $start]
  }
  for {set level 0} {$level < 40} {incr level} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      dict set clock_roots $start [[lindex $ports 0] getName]
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  dict set clock_roots $start ""
  return ""
}

# Released scan flops by clock, with their places
set released_flops {clk {} ring_clk {}}
foreach inst $released_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {[dict exists $released_flops $root]} {
      dict lappend released_flops $root $inst
    }
  }
}
puts "Released scan flops: [llength [dict get $released_flops clk]] on clk, [llength [dict get $released_flops ring_clk]] on ring_clk"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {point insts} {
  lassign $point x y
  set best ""
  set best_distance 1e18
  foreach inst $insts {
    lassign [centre $inst] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# NEW CELLS
set new_cells {}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master clock pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  connect $inst $pins
  lappend new_cells $inst
  lappend new_registers [list $inst $clock]
}
foreach entry $eco_gates {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  connect $inst $pins
  lappend new_cells $inst
}

# CHANGED INPUTS
# The old input cone of a changed register is removed once nothing reads it.
set removed {}
foreach entry $eco_changed {
  lassign $entry name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $reference]
  touch [patch_net $reference]
  set dead [list $old_net]
  while {[llength $dead]} {
    set net [lindex $dead 0]
    set dead [lrange $dead 1 end]
    set driver ""
    set readers 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } else {
        incr readers
      }
    }
    if {$readers || [llength [$net getBTerms]] || $driver eq "" || [lsearch -exact $new_cells $driver] >= 0} {
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend dead [$input getNet]
        touch [$input getNet]
      }
    }
    lappend removed [$driver getName]
    set released_cells [lsearch -all -inline -not -exact $released_cells $driver]
    set unlocked [lsearch -all -inline -not -exact $unlocked $driver]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched_nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
}
puts "Removed released cells: [llength $removed] [join $removed { }]"

# CLOCK AND SCAN ENABLE
# A new flop takes the leaf clock net and the scan enable net of the nearest released flop of
# its clock, which ties it into the existing tree next to registers that it talks to.
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lappend points [centre $cell]
      }
    }
  }
  return $points
}

# PLACES
# Each new cell starts at the mean of the placed cells on its nets; cells that see only new
# cells wait for a later pass. The legalizer then finds each a free site nearby.
set waiting $new_cells
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
  set still {}
  foreach inst $waiting {
    set points [neighbours $inst]
    if {[llength $points] == 0} {
      lappend still $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $inst setLocation [expr {int($x / [llength $points])}] [expr {int($y / [llength $points])}]
    $inst setPlacementStatus PLACED
  }
  set waiting $still
}
if {[llength $waiting]} {
  error "[llength $waiting] new cells have no placed neighbour"
}

# A net that would take more than a few new sinks gets a buffer of its own for them instead: a
# copy of the leaf's clock buffer on the leaf's input net, or a scan enable buffer on the
# enable net, at the middle of the new sinks. On a single leaf, 48 new ring flops slowed the
# clock edge to 106 ps against the 60 ps limit.
set sinks_per_net 6
set enable_buffer BUFx4_ASAP7_75t_R
set groups {}
foreach entry $new_registers {
  lassign $entry inst clock
  set neighbour [nearest [centre $inst] [dict get $released_flops $clock]]
  foreach pin {CLK SE} {
    dict lappend groups [list $pin [[$neighbour findITerm $pin] getNet]] $inst
  }
}
set branch 0
dict for {key flops} $groups {
  lassign $key pin net
  if {[llength $flops] <= $sinks_per_net} {
    foreach flop $flops {
      [$flop findITerm $pin] connect $net
    }
    touch $net
    continue
  }
  if {$pin eq "CLK"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set master [$driver getMaster]
    set source [[$driver findITerm A] getNet]
  } else {
    set master [$db findMaster $enable_buffer]
    set source $net
  }
  set buffer [odb::dbInst_create $block $master eco_branch_$branch]
  set output [odb::dbNet_create $block eco_branch_net_$branch]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  if {$pin eq "CLK"} {
    $output setSigType CLOCK
  }
  set x 0
  set y 0
  foreach flop $flops {
    [$flop findITerm $pin] connect $output
    lassign [centre $flop] u v
    set x [expr {$x + $u}]
    set y [expr {$y + $v}]
  }
  $buffer setLocation [expr {int($x / [llength $flops])}] [expr {int($y / [llength $flops])}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  touch $source
  touch $output
  puts "[llength $flops] new $pin pins on [$buffer getName] ([$master getName]) from [$source getName]"
  incr branch
}

detailed_placement
check_placement

# SCAN CHAINS
# New ring flops extend the ring part of chain 0 in front of the lockup latch, in a path from
# the last ring flop. Each new core flop goes in after the nearest released core flop whose
# chain has room and whose scan output feeds the next flop directly. Where chain 0 passes the
# limit, core flops of chain 0 move to the nearest such place in another chain. No chain end
# changes.
proc scan_next {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc scan_input_net {flop} {
  return [[$flop findITerm SI] getNet]
}

# Chains as traced from their ports. A scan path may pass hold buffers, which are followed only
# where they lead on to a scan input.
set latch [$block findInst scan_lockup_0]
proc scan_successor {net depth} {
  global latch
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([$iterm getInst] eq $latch && $pin eq "D")} {
      return [$iterm getInst]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          set found [scan_successor [$out getNet] [expr {$depth - 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

set chain_of {}
set chain_length {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count 0
  set inst [scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet] 16]
  while {$inst ne "" && $count < 5000} {
    if {$inst eq $latch} {
      set net [[$inst findITerm Q] getNet]
    } else {
      dict set chain_of [$inst getName] $chain
      incr count
      set net [[$inst findITerm QN] getNet]
    }
    set inst [scan_successor $net 16]
  }
  dict set chain_length $chain $count
}
puts "Chains before: [dict values $chain_length]"

proc insert_after {flop new} {
  set next [scan_next $flop]
  set net [[$flop findITerm QN] getNet]
  [$new findITerm SI] connect $net
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$new findITerm QN] getNet]
  touch $net
  touch [[$new findITerm QN] getNet]
}

set chain_limit 1000
set hold_buffer BUFx2_ASAP7_75t_R
set new_ring {}
set new_core {}
foreach entry $new_registers {
  lassign $entry inst clock
  if {$clock eq "ring_clk"} {
    lappend new_ring $inst
  } else {
    lappend new_core $inst
  }
}

# Ring part of chain 0, a nearest-neighbour path from the flop before the latch
set latch_input [[$latch findITerm D] getNet]
set previous_net $latch_input
set here [centre $latch]
set left $new_ring
set last ""
foreach iterm [$latch_input getITerms] {
  if {[$iterm isOutputSignal]} {
    set here [centre [$iterm getInst]]
  }
}
while {[llength $left]} {
  set flop [nearest $here $left]
  set left [lsearch -all -inline -not -exact $left $flop]
  [$flop findITerm SI] connect $previous_net
  touch $previous_net
  set previous_net [[$flop findITerm QN] getNet]
  set here [centre $flop]
  dict set chain_of [$flop getName] 0
}
if {[llength $new_ring]} {
  [$latch findITerm D] disconnect
  [$latch findITerm D] connect $previous_net
  touch $previous_net
  dict incr chain_length 0 [llength $new_ring]
}

proc open_places {exclude} {
  global released_flops chain_of chain_length chain_limit
  set places {}
  foreach flop [dict get $released_flops clk] {
    set name [$flop getName]
    if {![dict exists $chain_of $name]} {
      continue
    }
    set chain [dict get $chain_of $name]
    if {$chain == $exclude || [dict get $chain_length $chain] >= $chain_limit || [scan_next $flop] eq ""} {
      continue
    }
    lappend places $flop
  }
  return $places
}

# Core flops of chain 0 beyond the limit, those nearest an open place elsewhere first
set excess [expr {[dict get $chain_length 0] - $chain_limit}]
if {$excess > 0} {
  set places [open_places 0]
  set by_height {}
  foreach flop [dict get $released_flops clk] {
    if {[dict exists $chain_of [$flop getName]] && [dict get $chain_of [$flop getName]] == 0 && [scan_next $flop] ne ""} {
      lappend by_height [list [lindex [centre $flop] 1] $flop]
    }
  }
  set candidates {}
  foreach entry [lrange [lsort -integer -decreasing -index 0 $by_height] 0 [expr {4 * $excess}]] {
    set flop [lindex $entry 1]
    if {1} {
      set previous [[$flop findITerm SI] getNet]
      set direct 0
      foreach iterm [$previous getITerms] {
        if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          set direct 1
        }
      }
      if {!$direct} {
        continue
      }
      set target [nearest [centre $flop] $places]
      lassign [centre $flop] x y
      lassign [centre $target] u v
      lappend candidates [list [expr {abs($u - $x) + abs($v - $y)}] $flop]
    }
  }
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$excess - 1}]] {
    set flop [lindex $candidate 1]
    set places [open_places 0]
    set target [nearest [centre $flop] $places]
    set next [scan_next $flop]
    set previous [[$flop findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $previous
    [$flop findITerm SI] disconnect
    touch $previous
    touch [[$flop findITerm QN] getNet]
    insert_after $target $flop
    set chain [dict get $chain_of [$target getName]]
    dict set chain_of [$flop getName] $chain
    dict incr chain_length 0 -1
    dict incr chain_length $chain
  }
}

foreach flop $new_core {
  set target [nearest [centre $flop] [open_places -1]]
  insert_after $target $flop
  set chain [dict get $chain_of [$target getName]]
  dict set chain_of [$flop getName] $chain
  dict incr chain_length $chain
}
puts "Chains after: [dict values $chain_length]"

# The constraints find cells by name, so they are read again to cover the new ones.
read_modes_again $func_sdc

# ROUTING
# Nets whose pins changed lose their wires and are routed again with the new ones.
proc reroute {cells} {
  global touched_nets build_dir
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        touch [$iterm getNet]
      }
    }
  }
  foreach net [dict values $touched_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Nets to route again: [dict size $touched_nets]"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  puts "Router violations: [detailed_route_num_drvs]"
}

reroute $new_cells
set rerouted [dict keys $touched_nets]

# TIMING ON THE ROUTED WIRES
# As in release 1.0, only a miss starts a repair round. Setup repair may size new cells and
# buffer. Hold is mended only at the ends that miss, one buffer in front of each per pass, since
# padding every narrow end put over 100 buffers on released paths that met hold already.
# Released cells keep their masters and places throughout.
extract_parasitics -for_timing
report_stage_timing
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "After the patch: setup %.1f ps, hold %.1f ps, %d slew or load violations" \
  [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack] $limit_violations]

# New ends are held to the flow's hold margin, released ones to zero.
proc missing_hold_ends {} {
  global hold_margin released_names
  set ends {}
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -path_delay min -scenes [$scene name] -slack_max $hold_margin \
                    -group_path_count 200 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set released [dict exists $released_names [string map {\\ ""} [get_full_name [get_property $pin instance]]]]
      if {!$released || [get_property $path slack] < 0} {
        dict set ends [get_full_name $pin] 1
      }
    }
  }
  return [dict keys $ends]
}

set released_names {}
foreach inst $released_cells {
  dict set released_names [string map {\\ ""} [$inst getName]] 1
}
if {$setup_slack < 0 || $hold_slack < 0 || $limit_violations > 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set_dont_touch [get_cells [lmap inst $released_cells { $inst getName }]]
  global_route -start_incremental
  if {$limit_violations > 0} {
    repair_design
  }
  if {$setup_slack < 0} {
    repair_timing -setup
  }
  for {set pass 0} {$pass < 16} {incr pass} {
    set ends [missing_hold_ends]
    if {[llength $ends] == 0} {
      break
    }
    puts "Hold pass $pass: [llength $ends] ends miss"
    foreach end $ends {
      insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $end] -buffer_name eco_hold -net_name eco_hold_net
    }
  }
  detailed_placement
  check_placement
  unset_dont_touch [get_cells [lmap inst $released_cells { $inst getName }]]
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  set touched_nets {}
  reroute [concat $new_cells $added]
  set rerouted [lsort -unique [concat $rerouted [dict keys $touched_nets]]]
}
check_antennas -report_file $build_dir/eco_antennas.rpt
puts "Nets routed again in all: [llength $rerouted]"

foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
write_stage eco

# REPORTS
extract_parasitics -for_timing
report_stage_timing
report_clock_skew
report_checks -path_delay max -format full_clock_expanded > $build_dir/eco_setup_path.txt
report_checks -path_delay min -format full_clock_expanded > $build_dir/eco_hold_path.txt
write_figures $build_dir/route_figures.txt
puts "Cells added: [expr {[llength [$block getInsts]] - $released_count + [llength $removed]}]"
