set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(LAYOUT_DEF)

if {[info exists ::env(LAGS)]} {
  set lags $::env(LAGS)
} else {
  set file [open rtl/lca.sv]
  regexp {parameter int LAGS = (\d+)} [read $file] -> lags
  close $file
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checks 0

proc verdict {ok name detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [expr {double([$die dx]) / $dbu}]
set die_h [expr {double([$die dy]) / $dbu}]
set ratio [expr {$die_w / $die_h}]
# A release that takes a given outline and pins names the outline script that the floorplan read.
set given_outline [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""}]
if {$given_outline} {
  source $::env(OUTLINE)
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [expr {[$core dy] / $row_height}]
  set sites [expr {[$core dx] / $site_width}]
  verdict [expr {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] eq $released_die &&
    $rows == $released_rows && $sites == $released_sites && [$core dx] == [$die dx] && [$core dy] == [$die dy]}] outline \
    [format "%.3f x %.3f um, %d rows of %d sites, %.1f um2 (%d rows of %d sites wanted)" $die_w $die_h $rows $sites \
      [expr {$die_w * $die_h}] $released_rows $released_sites]
} else {
  verdict [expr {$ratio > 4.9 && $ratio < 5.1}] outline_ratio [format "%.1f x %.1f um, %.3f:1" $die_w $die_h $ratio]
}

# UTILIZATION
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match "CORE*" $type] && ![string match "*TAP*" [$master getName]] && ![string match "*FILL*" [$master getName]] && ![string match "*DECAP*" [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
      incr flops
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The planned utilization holds at the floorplan. Repair and the trees add to it later.
set planned [expr {[info exists ::env(PLANNED_UTILIZATION)] ? $::env(PLANNED_UTILIZATION) : 62.0}]
if {$stage eq "floorplan"} {
  verdict [expr {abs($utilization - $planned) <= 1.5}] utilization [format "%.1f%% at the floorplan (%.1f%% planned)" $utilization $planned]
} else {
  verdict [expr {$utilization < 80.0}] utilization [format "%.1f%% at %s" $utilization $stage]
}

# MACROS
verdict [expr {[llength $macros] == $lags}] macro_count "[llength $macros] banks for LAGS = $lags"
set core_ly [$core yMin]
set previous_x -1
set order_ok 1
set orient_ok 1
set row_ok 1
for {set lag 0} {$lag < $lags} {incr lag} {
  set found {}
  foreach inst $macros {
    if {[string first "gen_slice\[$lag\]." [string map {\\ ""} [$inst getName]]] >= 0} {
      set found $inst
    }
  }
  if {$found eq ""} {
    verdict 0 macro_lag_$lag "no bank found for lag $lag"
    continue
  }
  set box [$found getBBox]
  set want [expr {$lag % 2 == 0 && $lag != $lags - 1 ? "MY" : "R0"}]
  if {[$found getOrient] ne $want} {
    set orient_ok 0
    puts "  lag $lag: [$found getOrient], wanted $want"
  }
  if {[$box yMin] != $core_ly} {
    set row_ok 0
    puts "  lag $lag: bottom at [expr {double([$box yMin]) / $dbu}] um, not on the core's south edge"
  }
  if {[$box xMin] <= $previous_x} {
    set order_ok 0
  }
  set previous_x [$box xMin]
}
verdict $orient_ok macro_orientation "even lags mirrored (MY), odd lags R0, pins facing the pair channel"
verdict $row_ok macro_row "banks along the south edge of the core"
verdict $order_ok macro_order "lags west to east"

# KEEP-OUTS
set overlap 0
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [$halo xMin]}]
    set y0 [expr {$y0 - [$halo yMin]}]
    set x1 [expr {$x1 + [$halo xMax]}]
    set y1 [expr {$y1 + [$halo yMax]}]
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] eq "BLOCK" || ![$other isPlaced]} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMin] < $x1 && [$obox xMax] > $x0 && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
      set name [[$other getMaster] getName]
      if {![string match "*TAP*" $name] && ![string match "*FILL*" $name] && ![string match "*DECAP*" $name]} {
        incr overlap
      }
    }
  }
}
verdict [expr {$overlap == 0}] keep_outs "$overlap standard cells inside a bank's halo"

# PIN SIDES
proc pin_side {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list [expr {[$die yMax] - $cy}] north [expr {$cy - [$die yMin]}] south [expr {$cx - [$die xMin]}] west [expr {[$die xMax] - $cx}] east]
      set best [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
      return $best
    }
  }
  return none
}
set sides {
  in_* north ph_* north out_* south
  ring_clk west ring_rst_n west ring_in west ring_en west ring_upd west ring_out east
  clk west rst_n west scan_en west test_mode west scan_in* west scan_out* west
}
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  incr counted
  set side [pin_side $bterm]
  if {$wanted eq "" || $side ne $wanted} {
    incr misplaced
    puts "  $name on $side, wanted $wanted"
  }
}
verdict [expr {$misplaced == 0 && $counted > 0}] pin_sides "$misplaced of $counted signal pins off their edge"

# PIN PLACES
# Every pin shape as the outline script gives it: the north and south pins at the released x
# positions, the side pins in the released order.
if {$given_outline} {
  set wanted {}
  foreach {name layer x1 y1 x2 y2} $released_pins {
    dict lappend wanted $name [list $layer $x1 $y1 $x2 $y2]
  }
  set moved 0
  set shapes 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set found {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    incr shapes [llength $found]
    if {![dict exists $wanted [$bterm getName]] || [lsort $found] ne [lsort [dict get $wanted [$bterm getName]]]} {
      incr moved
      puts "  [$bterm getName]: $found"
    }
  }
  verdict [expr {$moved == 0 && $shapes == [llength $released_pins] / 6}] pin_places \
    "$moved of $counted signal pins off the places of [file tail $::env(OUTLINE)], $shapes shapes"
  set order_ok 1
  foreach side {west east} {
    set heights {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND} && [pin_side $bterm] eq $side} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend heights [list [$bterm getName] [$box yMin]]
      }
    }
    set order [lmap pin [lsort -integer -index 1 $heights] { lindex $pin 0 }]
    set released {}
    foreach {name layer x1 y1 x2 y2} $released_pins {
      if {$name in $order} {
        lappend released [list $name $y1]
      }
    }
    if {$order ne [lmap pin [lsort -integer -index 1 $released] { lindex $pin 0 }]} {
      set order_ok 0
    }
  }
  verdict $order_ok pin_order "west and east pins in the outline's order, south to north"
}

# ROUTING LAYERS
# Signal wiring is read from the DEF's NETS section, where each route segment names its layer.
set high 0
set file [open $::env(LAYOUT_DEF)]
set in_nets 0
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) +(M[0-9]+|Pad)\y} $line] {
      if {$layer in {M8 M9 Pad}} {
        incr high
      }
    }
  }
}
close $file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {M1 M8 M9 Pad}} {
        incr high
      }
    }
  }
}
verdict [expr {$high == 0}] signal_layers "$high signal shapes or pins outside M2 to M7"

# REGISTERS
verdict [expr {$flops <= 16000}] flop_count "$flops flops for 16 chains of at most 1,000"
set copies_ok 1
foreach register {s0_adv s0_sample s0_channel} {
  for {set lag 0} {$lag < $lags} {incr lag} {
    set count 0
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {[string first "gen_slice\[$lag\].u_slice.$register" $name] >= 0} {
        incr count
      }
    }
    if {$count == 0} {
      set copies_ok 0
      puts "  slice $lag has no $register register"
    }
  }
}
verdict $copies_ok capture_copies "each of $lags slices keeps its own S0 capture registers"

# SLICE COLUMNS
# Each slice's registers stay in its pair's column: over the pair's banks, its back halos and
# the channel, or west of a lone bank up to its neighbour's back halo. Placement keeps the
# slices to these columns and then lets repair and legalizing move cells, so a register may
# stand up to column_margin um beyond the column's edge.
set column_margin 5.0
set column_ok 1
if {$stage ne "floorplan"} {
  set back $dbu
  for {set lag 0} {$lag < $lags} {incr lag} {
    set pair [expr {$lag / 2}]
    set first [expr {2 * $pair}]
    set last [expr {min($first + 1, $lags - 1)}]
    set box_first ""
    set box_last ""
    foreach inst $macros {
      set name [string map {\\ ""} [$inst getName]]
      if {[string first "gen_slice\[$first\]." $name] == 0} {
        set box_first [$inst getBBox]
      }
      if {[string first "gen_slice\[$last\]." $name] == 0} {
        set box_last [$inst getBBox]
      }
    }
    if {$box_first eq "" || $box_last eq ""} {
      continue
    }
    if {$first == $last} {
      set x0 [expr {[$box_first xMin] - round((14 + $column_margin) * $dbu)}]
    } else {
      set x0 [expr {[$box_first xMin] - $back - round($column_margin * $dbu)}]
    }
    set x1 [expr {[$box_last xMax] + $back + round($column_margin * $dbu)}]
    set outside 0
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {[string first "gen_slice\[$lag\]." $name] != 0 || ![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] < $x0 || [$box xMax] > $x1} {
        incr outside
      }
    }
    if {$outside} {
      set column_ok 0
      puts "  slice $lag: $outside registers outside its pair's column"
    }
  }
  verdict $column_ok slice_columns "each slice's registers within $column_margin um of its pair's column"
}

# SPARE CELLS
# Release 3.0's groups, read from its settings: each group complete, placed among the registers
# that it serves, every input on the group's tie-low net and every output open, and no spare
# cell on any other net, so that none joins a chain or a clock.
if {[info exists ::env(SPARE_SETTINGS)] && $::env(SPARE_SETTINGS) ne ""} {
  source $::env(SPARE_SETTINGS)
  source flow/spare_groups.tcl
  set groups [spare_group_registers $block]
  set spares {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z]+[0-9]*)_} [$inst getName] -> group]} {
      dict lappend spares $group $inst
    }
  }
  set expected [expr {1 + [tcl::mathop::+ {*}[dict values $spare_cells]]}]

  # A metal-only fix names the spares that it uses and the pins that it wires. Those pins must
  # be off the tie, on a net with a driver and a load, and every other pin stays as placed.
  set used {}
  if {[info exists ::env(SPARE_USE)] && $::env(SPARE_USE) ne ""} {
    source $::env(SPARE_USE)
    foreach {lane gates} $clamp_gates {
      foreach gate $gates {
        lassign $gate name master pins
        dict set used $name $pins
      }
    }
  }
  set used_faults 0
  set used_found 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $used $name]} {
      continue
    }
    incr used_found
    regexp {^spare_([a-z]+[0-9]*)_} $name -> group
    set low [$block findNet spare_${group}_lo]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set wanted [expr {[dict exists $used $name $pin] ? [dict get $used $name $pin] : "low"}]
      if {$wanted eq "low"} {
        set ok [expr {[$iterm isInputSignal] ? $net eq $low : $net eq "NULL"}]
      } elseif {$net eq "NULL" || $net eq $low} {
        set ok 0
      } else {
        set drivers 0
        set loads 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            incr drivers
          } elseif {[$other isInputSignal]} {
            incr loads
          }
        }
        set ok [expr {$drivers == 1 && $loads >= 1}]
      }
      if {!$ok} {
        incr used_faults
        puts "  used spare $name/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], wanted $wanted"
      }
    }
  }
  if {[dict size $used]} {
    verdict [expr {$used_found == [dict size $used] && $used_faults == 0}] spare_use \
      "$used_found of [dict size $used] spares of the fix found, $used_faults pins not as the fix wires them"
  }
  set missing {}
  set tie_faults 0
  set far_groups {}
  set centres {}
  dict for {group registers} $groups {
    if {![dict exists $spares $group]} {
      lappend missing $group
      continue
    }
    set cells [dict get $spares $group]
    set counts {}
    foreach cell $cells {
      dict incr counts [[$cell getMaster] getName]
    }
    set wanted_counts [dict create $spare_tie 1 {*}$spare_cells]
    if {[llength $cells] != $expected || [lsort -stride 2 $counts] ne [lsort -stride 2 $wanted_counts] } {
      lappend missing "$group ([llength $cells] of $expected cells)"
    }
    set tie [$block findInst spare_${group}_tie]
    set low [$block findNet spare_${group}_lo]
    if {$tie eq "NULL" || $low eq "NULL"} {
      incr tie_faults
      puts "  $group: no tie cell or tie net"
      continue
    }
    foreach cell $cells {
      if {[dict exists $used [$cell getName]]} {
        continue
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {$cell eq $tie} {
          set ok [expr {[$iterm isOutputSignal] ? $net eq $low : $net eq "NULL"}]
        } elseif {[$iterm isInputSignal]} {
          set ok [expr {$net eq $low}]
        } else {
          set ok [expr {$net eq "NULL"}]
        }
        if {!$ok} {
          incr tie_faults
          puts "  [$cell getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      }
    }
    foreach iterm [$low getITerms] {
      if {[lsearch -exact $cells [$iterm getInst]] < 0} {
        incr tie_faults
        puts "  [[$iterm getInst] getName] on the tie net of $group"
      }
    }
    # Place: inside the box of the registers that the group serves
    set x0 1e12
    set y0 1e12
    set x1 -1
    set y1 -1
    foreach inst $registers {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    foreach cell $cells {
      set box [$cell getBBox]
      if {![$cell isPlaced] || [$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
        lappend far_groups $group
        break
      }
    }
    set box [$tie getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set unknown {}
  foreach group [dict keys $spares] {
    if {![dict exists $groups $group]} {
      lappend unknown $group
    }
  }
  verdict [expr {![llength $missing] && ![llength $unknown]}] spare_groups \
    "[expr {[dict size $groups] - [llength $missing]}] of [dict size $groups] groups of $expected cells[expr {[llength $missing] ? ", missing or short: [join $missing {, }]" : ""}][expr {[llength $unknown] ? ", unknown: $unknown" : ""}]"
  verdict [expr {$tie_faults == 0}] spare_ties "$tie_faults pins of [expr {[dict size $used] ? "the unused spares" : "spare cells"}] off their group's tie-low net or outputs not open"
  verdict [expr {![llength $far_groups]}] spare_places "groups outside the box of the registers they serve: [expr {[llength $far_groups] ? $far_groups : "none"}]"

  # Reach: every register within spare_reach um (Manhattan) of a group's tie cell
  set worst 0
  set worst_name ""
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFH|ASYNC_DFFH)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best 1e12
    foreach {cx cy} $centres {
      set best [expr {min($best, abs($x - $cx) + abs($y - $cy))}]
    }
    if {$best > $worst} {
      set worst $best
      set worst_name [$inst getName]
    }
  }
  set worst [expr {$worst / double($dbu)}]
  verdict [expr {[llength $centres] && $worst <= $spare_reach}] spare_reach \
    [format "every register within %.1f um of a spare group (limit %.0f um, farthest %s)" $worst $spare_reach $worst_name]
}

puts "$checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
