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
verdict [expr {$ratio > 4.9 && $ratio < 5.1}] outline_ratio [format "%.1f x %.1f um, %.3f:1" $die_w $die_h $ratio]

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
if {$stage eq "floorplan"} {
  verdict [expr {abs($utilization - 62.0) <= 1.5}] utilization [format "%.1f%% at the floorplan (62%% planned)" $utilization]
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

puts "$checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
