set platform $env(FLOW_HOME)/platforms/asap7
set build_dir $env(BUILD_DIR)

# The picture is drawn from the DEF, since this session can't read the router's database.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $build_dir/final.def

# WIRES KEPT
# Only the clock trunk, the root of each tree and their first branches keep their wires, so
# that the picture shows the floorplan, the cell density and the clock structure. The wires
# are removed in this session only, and the signal pins stay.
set block [ord::get_db_block]
set clock_drivers {clock_trunk_* clock_root clkbuf_0_* clkbuf_1_* ring_clock_*}
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driven_by_trunk [expr {[llength [$net getBTerms]] > 0 && [$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [[$iterm getInst] getName]
      foreach pattern $clock_drivers {
        if {[string match $pattern $name]} {
          set driven_by_trunk 1
        }
      }
    }
  }
  set wire [$net getWire]
  if {$driven_by_trunk} {
    incr kept
  } elseif {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Picture: wires of $kept clock nets kept"

# VIEW
# Cells and macros over all layers, the supply hidden, fill left out so the density shows.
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
save_image -width 1600 {*}$options $build_dir/final.png
