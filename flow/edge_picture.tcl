set platform $env(FLOW_HOME)/platforms/asap7
set build_dir $env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $build_dir/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETS OF THE FIX
# Only the nets that the ECO stage routed again keep their wires, and the view is the box
# around the cells on them.
set source [open $build_dir/edge_nets.txt]
set kept {}
foreach name [split [string trim [read $source]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the final layout"
  }
  dict set kept $name $net
}
close $source
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
dict for {name net} $kept {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
foreach net [$block getNets] {
  if {![dict exists $kept [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set margin [expr {3 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] { expr {$value / double($dbu)} }]
puts "Region picture: [dict size $kept] nets, area $area um"

set view {
  "*" false
  "Instances/*" true
  "Instances/Physical/*" false
  "Layers/*" true
  "Shape Types/*" true
  "Nets/*" true
  "Nets/Power" false
  "Nets/Ground" false
  "Misc/Scale bar" true
}
set options {}
foreach {control visible} $view {
  lappend options -display_option [list $control $visible]
}
save_image -area $area -width 1400 {*}$options $build_dir/region.png
