source flow/settings.tcl
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "."}]
file mkdir $out_dir

proc limits_value {key fallback} {
  set file [open signoff/lca.limits.toml]
  set text [read $file]
  close $file
  if {[regexp -line "^\\s*[string map {. \\.} $key]\\s*=\\s*(\[0-9.eE+-\]+)" $text -> value]} {
    return $value
  }
  return $fallback
}

# TYPICAL CORNER
set supply_volts 0.7
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach vt {R L SL} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}VT_TT_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $sram_lib
read_def $::env(LAYOUT_DEF)

# CONSTRAINTS AND WIRES
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $func_sdc}]
set block [ord::get_db_block]
# Once the tree is built, the clock port drives the first buffer of the trunk alone.
set tree_built [expr {[llength [[[$block findBTerm clk] getNet] getITerms]] == 1}]
set ::clock_tree_built $tree_built
read_constraints $sdc
source $platform/setRC.tcl
# The kit gives M8 and M9 no resistance. Sign-off charges 0.01 kohm/um on both, a little above
# the extraction rules' 8.4e-3 and 8.9e-3, so the straps are sized against the harder figure.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
  append parasitics ", propagated clocks"
} else {
  # Before the tree is built the port's net drives every clock pin, and its propagated slew of
  # over 100 ns inflates each flop's internal power a hundredfold. The clocks stay ideal, with
  # the slew of a built tree.
  unset_propagated_clock [all_clocks]
  set_clock_transition 30 [all_clocks]
  append parasitics ", ideal clocks of 30 ps slew"
}

# ACTIVITY
# The workload trace gives every net of the netlist its activity. Without it, data toggles 0.1 a
# cycle at every input and register, and the clocks run at their SDC periods.
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
  source $::env(ACTIVITY)
  set activity "workload trace ([file tail $::env(ACTIVITY)])"
} else {
  set_power_activity -global -activity 0.1 -duty 0.5
  set_power_activity -input -activity 0.1 -duty 0.5
  set activity "default, 0.1 toggles a cycle on data"
}

# MACRO POWER
set sram_mw [expr {[info exists ::env(SRAM_MW)] ? $::env(SRAM_MW) : [limits_value "macro_mw.$sram_master" 2.5]}]
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend banks $inst
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_mw * 1e-3}]
  }
}

# POWER SPLIT
# The design figures come in groups of internal, switching, leakage and total watts, in the
# order total, sequential, combinational, clock, macro and pad. The Liberty figure of each bank
# is replaced by its set power.
set power_groups [sta::design_power [sta::cmd_scene]]
proc group_mw {index} {
  global power_groups
  return [expr {[lindex $power_groups [expr {$index * 4 + 3}]] * 1e3}]
}
set sequential_mw [group_mw 1]
set combinational_mw [group_mw 2]
set clock_mw [group_mw 3]
set sram_liberty_mw [group_mw 4]
set sram_total_mw [expr {$sram_mw * [llength $banks]}]
set logic_mw [expr {$sequential_mw + $combinational_mw}]
set total_mw [expr {$sram_total_mw + $clock_mw + $logic_mw}]
report_power > $out_dir/power.rpt

# FEED POINTS
# Each net is fed at its block pins on M9 alone, as sign-off does. The solver takes every pin
# shape as a source, so the lower layers' shapes at the die edge are dropped from the pins here.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m9 [[$block getTech] findLayer M9]
foreach net_name {VDD VSS} {
  set feeds 0
  foreach bterm [[$block findNet $net_name] getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    foreach rect $boxes {
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus FIRM
      odb::dbBox_create $bpin $m9 {*}$rect
      incr feeds
    }
  }
  set feed_count($net_name) $feeds
}

# ANALYSIS
set limit_pct [limits_value ir_drop_pct 2.0]
set failures 0
set columns 10
set column_um [expr {double([$die dx]) / $dbu / $columns}]
set bands {south 0 30 middle 30 60 north 60 1000}
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  if {$feed_count($net) == 0 || [catch {analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv} message]} {
    puts "FAIL $net: no analysis ([expr {$feed_count($net) == 0 ? "no M9 pins" : $message}])"
    incr failures
    continue
  }

  # DROP MAP
  set file [open $out_dir/$net.voltage.csv]
  gets $file
  set worst_mv 0.0
  set worst_where ""
  array unset map
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop_mv [expr {abs($voltage - $volts) * 1e3}]
    set column [expr {min(int($x / $column_um), $columns - 1)}]
    foreach {band low high} $bands {
      if {$y >= $low && $y < $high} {
        break
      }
    }
    if {![info exists map($band,$column)] || $drop_mv > $map($band,$column)} {
      set map($band,$column) $drop_mv
    }
    if {$drop_mv > $worst_mv} {
      set worst_mv $drop_mv
      set worst_where [format "%s at (%.1f, %.1f)" $inst $x $y]
    }
  }
  close $file
  set worst_pct [expr {100.0 * $worst_mv / 1e3 / $supply_volts}]
  puts [format "$net worst drop map in mV, columns of %.0f um west to east, bands of y in um:" $column_um]
  foreach {band low high} $bands {
    set row [format "  %-7s" $band]
    for {set column 0} {$column < $columns} {incr column} {
      if {[info exists map($band,$column)]} {
        append row [format " %6.2f" $map($band,$column)]
      } else {
        append row "      -"
      }
    }
    puts $row
  }
  set verdict [expr {$worst_pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %s: worst drop %.2f mV, %.3f%% of %.2f V (limit %s%%), %s; fed at %d M9 pins" \
    $verdict $net $worst_mv $worst_pct $supply_volts $limit_pct $worst_where $feed_count($net)]
}

# SUMMARY
puts "Layout [file tail $::env(LAYOUT_DEF)], [llength $banks] banks, $parasitics, activity $activity"
puts [format "Power %.2f mW: SRAM %.2f (%d x %.2f, Liberty would give %.2f), clock %.2f, logic %.2f (sequential %.2f, combinational %.2f)" \
  $total_mw $sram_total_mw [llength $banks] $sram_mw $sram_liberty_mw $clock_mw $logic_mw $sequential_mw $combinational_mw]
if {$failures > 0} {
  exit 1
}
