source flow/settings.tcl
source flow/backend_settings.tcl
set corner $::env(CORNER)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_timing [expr {$::env(MODE) eq "func" ? $func_sdc : $shift_sdc}]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source $::env(TIMING_HOOK)

# PINS OF EACH LANE
# Slack at SS is setup, at FF hold, in ps, with sign-off's extraction of the final layout.
# The sample register's D pin, the AO332 ahead of its inverter (found by the nets, as the ECO
# stage finds it) and the inverted outputs of the value register
set block [ord::get_db_block]
set side [expr {$corner eq "FF" ? "slack_min" : "slack_max"}]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}
proc slack {pin} {
  global side
  return [get_property [get_pins $pin] $side]
}
set figures [open $::env(FIGURES) a]
foreach {lane bit value} {i 0 z4_i q 8 z4_q} {
  set sample [$block findInst "u_input.bc_sample\\\[$bit\\\]\$_DFF_P_"]
  if {$sample eq "NULL"} {
    error "no sample register of lane $lane"
  }
  set inverter [driver_of [[$sample findITerm D] getNet]]
  set gate [driver_of [[$inverter findITerm A] getNet]]
  set rows [list D "[$sample getName]/D"]
  foreach pin {A1 A3 B2 C1} {
    lappend rows $pin "[$gate getName]/$pin"
  }
  foreach {label pin} $rows {
    puts $figures [format "%s %s %s %s %s %.1f" $::env(RELEASE) $::env(MODE) $corner $lane $label [slack $pin]]
  }
  set worst 1e9
  for {set index 0} {$index < 9} {incr index} {
    set register [$block findInst "u_input.$value\\\[$index\\\]\$_DFF_P_"]
    set worst [expr {min($worst, [slack "[$register getName]/QN"])}]
  }
  puts $figures [format "%s %s %s %s sources %.1f" $::env(RELEASE) $::env(MODE) $corner $lane $worst]
}
set worst 1e9
for {set bit 0} {$bit < 16} {incr bit} {
  set worst [expr {min($worst, [slack "[[$block findInst "u_input.bc_sample\\\[$bit\\\]\$_DFF_P_"] getName]/D"])}]
}
puts $figures [format "%s %s %s all sample %.1f" $::env(RELEASE) $::env(MODE) $corner $worst]
close $figures
