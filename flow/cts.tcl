source flow/settings.tcl
source flow/backend_settings.tcl
set build_dir $env(BUILD_DIR)

read_corners $repair_corners
read_db $build_dir/place.odb
read_modes $func_sdc
set_wire_rc -clock -layer $clock_wire_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_clock_net [[$block findBTerm clk] getNet]
set ring_clock_net [[$block findBTerm ring_clk] getNet]
set cells_before [llength [$block getInsts]]

# SRAM CLOCK BRANCHES
# The tree builder would put the banks on a macro tree of their own, clocked well apart from
# the registers. Each bank's clock gate comes off the clock here, with its bank behind it, and is
# hung on the register tree once that stands. The gate moves next to the bank's clock pin and
# takes a stronger size, since an ICGx1 gives the bank's pin an edge of over 150 ps and an
# ICGx4 still 100 ps at the slow corner.
set bank_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm clk]
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  [$gate findITerm CLK] disconnect
  $gate swapMaster [$db findMaster $bank_gate]
  set pin_box [$pin getBBox]
  set bank_box [$inst getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] < ([$bank_box xMin] + [$bank_box xMax]) / 2} {
    set gate_x [expr {[$bank_box xMin] - round($sram_pin_halo * $dbu) - [[$gate getMaster] getWidth]}]
  } else {
    set gate_x [expr {[$bank_box xMax] + round($sram_pin_halo * $dbu)}]
  }
  $gate setLocation $gate_x $pin_y
  $gate setPlacementStatus PLACED
  lappend bank_gates $gate
}
puts "SRAM clock gates taken off the clock: [llength $bank_gates]"

# TRUNK
# A chain of buffers along the pin's row carries the clock from the west pin to the root buffer
# at the centre of the block. The root's net is the only one the tree builder starts from.
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set die [$block getDieArea]
set pin_box [[$block findBTerm clk] getBBox]
set start_x [um [$pin_box xMax]]
set start_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
# The root stands in the middle of the centre column, between the last bank west of it and the
# first bank east of it.
set lags [bank_count]
set first_east [expr {2 * [west_pairs $lags]}]
set centre_x [um [expr {([[[find_bank [expr {$first_east - 1}]] getBBox] xMax] + [[[find_bank $first_east] getBBox] xMin]) / 2}]]
set centre_y [um [expr {([$die yMin] + [$die yMax]) / 2}]]
set stages [expr {int(ceil(($centre_x - $start_x) / $trunk_step))}]
set step [expr {($centre_x - $start_x) / $stages}]

set trunk_master [$db findMaster $trunk_buffer]
set driven $core_clock_net
set trunk_nets [list $core_clock_net]
set trunk_cells {}
for {set stage 0} {$stage <= $stages} {incr stage} {
  set last [expr {$stage == $stages}]
  set master [expr {$last ? [$db findMaster $root_buffer] : $trunk_master}]
  set name [expr {$last ? "clock_root" : "clock_trunk_$stage"}]
  set buffer [odb::dbInst_create $block $master $name]
  set x [expr {$start_x + $stage * $step - ($last ? [um [$master getWidth]] / 2 : 0)}]
  set y [expr {$last ? $centre_y : $start_y}]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driven
  set driven [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $driven
  $driven setSigType CLOCK
  lappend trunk_cells $buffer
  if {!$last} {
    lappend trunk_nets $driven
  }
}
set root_net $driven
foreach iterm [$core_clock_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne [lindex $trunk_cells 0]} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
detailed_placement
foreach buffer $trunk_cells {
  $buffer setPlacementStatus FIRM
}
puts [format "Clock trunk: %d buffers, %.1f um apart, root at %.1f %.1f" $stages $step $centre_x $centre_y]

# The trunk runs at twice the width and spacing, clear of crosstalk and with half the resistance.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_cells [lmap buffer [lrange $trunk_cells 0 end-1] { $buffer getName }]]
set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]

# TREES
clock_tree_synthesis -clk_nets [list [$root_net getName] [$ring_clock_net getName]] \
  -root_buf $root_buffer -buf_list $tree_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew -apply_ndr root_only

# The ring clock has a few hundred registers by the west edge, and the builder may leave
# them on the port's net. A buffer at the pin then gives the tree its root.
set ring_loads [lmap iterm [$ring_clock_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $ring_loads] > 1} {
  insert_buffer -net [$ring_clock_net getName] -buffer_cell $ring_clock_buffer -buffer_name ring_clock_root -net_name ring_clock_root_net
  puts "Ring clock: root buffer added over [llength $ring_loads] loads"
}

# SRAM CLOCK BRANCHES
# Each bank's gate joins the tree a few levels above the leaves, at the nearest net of that level,
# so that the bank is clocked a little ahead of its registers. The banks' inputs come straight
# from registers and need 50 ps of hold, which the lead gives them without hold buffers; their
# setup and the read paths have time to spare.
set level_nets [list [list $root_net]]
while {1} {
  set next {}
  foreach net [lindex $level_nets end] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  if {![llength $next]} {
    break
  }
  lappend level_nets $next
}
set tap_level [expr {max(0, [llength $level_nets] - 1 - $bank_clock_levels_up)}]
set bank_taps {}
puts "Register tree: [expr {[llength $level_nets] - 1}] levels, banks join level $tap_level"
foreach gate $bank_gates {
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  foreach net [lindex $level_nets $tap_level] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
          set best_place [list $x $y]
        }
      }
    }
  }
  # A buffer beside the tap drives the way to the gate, so the tree's own edges stay sharp. A
  # far bank gets more buffers spread along the way, since one buffer over 50 um of wire gave
  # the end banks' gates edges of 75 ps.
  set stages [expr {max(1, int(ceil($best_distance / ($bank_clock_step * $dbu))))}]
  set driven $best
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "bank_clock_[llength $bank_taps]"
    set buffer [odb::dbInst_create $block [$db findMaster $bank_clock_buffer] $name]
    set x [expr {round([lindex $best_place 0] + ($gate_x - [lindex $best_place 0]) * $stage / double($stages))}]
    set y [expr {round([lindex $best_place 1] + ($gate_y - [lindex $best_place 1]) * $stage / double($stages))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driven
    set driven [odb::dbNet_create $block ${name}_net]
    $driven setSigType CLOCK
    [$buffer findITerm Y] connect $driven
    lappend bank_taps $buffer
  }
  [$gate findITerm CLK] connect $driven
}
puts "SRAM clock branches: [llength $bank_gates] gates, [llength $bank_taps] buffers"
detailed_placement

# RING CLOCK DELAY
# In shift both clocks come from the tester in phase, and the ring's short tree would clock its
# registers about 200 ps ahead of the core's. Hold repair would then put buffers on every path
# across the crossings. A chain of buffers between the ring_clk pin and the ring's tree delays
# the ring to the core's latency at the registers of the crossings, one stage at a time until
# less than half a stage is left.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  return [expr {$total / [llength $pins]}]
}

set ring_flops [all_registers -clock ring_clk -edge_triggered -cells]
set ring_pins [all_registers -clock ring_clk -edge_triggered -clock_pins]
set core_clock_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  dict set core_clock_pins [get_full_name [$pin instance]] $pin
}
set crossing {}
foreach cell [concat \
    [get_fanout -from [get_pins -of_objects $ring_flops -filter "direction == output"] -endpoints_only -only_cells] \
    [get_fanin -to [get_pins -of_objects $ring_flops -filter "direction == input"] -startpoints_only -only_cells]] {
  set name [get_full_name $cell]
  if {[dict exists $core_clock_pins $name]} {
    dict set crossing $name [dict get $core_clock_pins $name]
  }
}
set core_pins [dict values $crossing]
set core_latency [mean_latency $core_pins]
set ring_latency [mean_latency $ring_pins]
puts [format "Crossings: %d core registers at %.1f ps, %d ring registers at %.1f ps" \
  [llength $core_pins] $core_latency [llength $ring_pins] $ring_latency]

set ring_pin_box [[$block findBTerm ring_clk] getBBox]
set ring_delay_place [list [expr {[um [$ring_pin_box xMax]] + 2.0}] [um [$ring_pin_box yMin]]]
set ring_delay_cells {}
set stage_delay 0.0
while {$core_latency - $ring_latency > $stage_delay / 2 && [llength $ring_delay_cells] < $ring_delay_max_stages} {
  lappend ring_delay_cells [insert_buffer -net ring_clk -buffer_cell $ring_delay_buffer -location $ring_delay_place \
    -buffer_name ring_clock_delay -net_name ring_clock_delay_net]
  estimate_parasitics -placement
  set latency [mean_latency $ring_pins]
  set stage_delay [expr {$latency - $ring_latency}]
  set ring_latency $latency
}
detailed_placement
set_dont_touch $ring_delay_cells
estimate_parasitics -placement
puts [format "Ring clock delay: %d stages of %s, ring registers at %.1f ps, core registers at %.1f ps" \
  [llength $ring_delay_cells] $ring_delay_buffer [mean_latency $ring_pins] [mean_latency $core_pins]]

# PORT BUDGETS
# The constraints are read again once the tree stands, so that port delays count from the
# register nearest the mean arrival of the built tree.
read_modes_again $func_sdc
# Held in the session only, so that repairs keep the clock pins' edges sharp.
set_max_transition -clock_path $clock_sink_slew [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_cts -out_file $build_dir/cts_tree.txt
report_clock_skew
report_clock_latency
report_stage_timing
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -format full_clock_expanded > $build_dir/cts_paths.txt
puts "Cells added: [expr {[llength [$block getInsts]] - $cells_before}]"

write_stage cts
