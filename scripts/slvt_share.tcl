set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(LAYOUT_DEF)

set limit [expr {[info exists ::env(SLVT_LIMIT)] ? double($::env(SLVT_LIMIT)) : 28.0}]

# COUNT BY FLAVOR
set counts [dict create SL 0 L 0 R 0]
set other 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    dict incr counts $flavor
  } else {
    incr other
  }
}

# REPORT
set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R] + $other}]
if {$total == 0} {
  puts "FAIL slvt_share: no standard cells in $::env(LAYOUT_DEF)"
  exit 1
}
puts [format "%-8s %8s %8s" flavor cells share]
foreach {flavor label} {SL SLVT L LVT R RVT} {
  set count [dict get $counts $flavor]
  puts [format "%-8s %8d %7.2f%%" $label $count [expr {100.0 * $count / $total}]]
}
if {$other} {
  puts [format "%-8s %8d %7.2f%%" other $other [expr {100.0 * $other / $total}]]
}
puts [format "%-8s %8d" total $total]

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "FAIL slvt_share: %.2f%% SLVT cells, above the limit of %.1f%%" $share $limit]
  exit 1
}
puts [format "PASS slvt_share: %.2f%% SLVT cells, limit %.1f%%" $share $limit]
