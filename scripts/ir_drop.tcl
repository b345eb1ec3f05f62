source flow/settings.tcl
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "."}]
file mkdir $out_dir

source scripts/typical_power.tcl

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
