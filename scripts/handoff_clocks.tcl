# Every register of the hand-off netlist must see a rising clock edge in OpenSTA under the
# hand-off constraints of MODE and CORNER, so that a top timed flat in it leaves none untimed.
source flow/settings.tcl
source flow/backend_settings.tcl

set views $::env(VIEWS)
set corner $::env(CORNER)
set sdc $::env(SDC)
set label "$::env(MODE) $corner"
foreach file [concat $views/lca.v $sdc [corner_libraries $corner]] {
  if {![file readable $file]} {
    puts "FAIL $label clocks: missing $file"
    exit 1
  }
}

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_verilog $views/lca.v
link_design lca
read_sdc $sdc

# Spare flops hold their clock on a tie cell until a metal-only fix takes them.
set timed 0
set untimed {}
set spares 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[string match spare_* [get_full_name $pin]]} {
    incr spares
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
    incr timed
  } else {
    lappend untimed [get_full_name $pin]
  }
}
if {$timed == 0 || [llength $untimed] > 0} {
  puts "FAIL $label clocks: [llength $untimed] register clock pins without a rising edge, $timed with one, such as [lrange $untimed 0 2]"
  exit 1
}
puts "PASS $label clocks: all $timed register clock pins see a rising edge in OpenSTA[expr {$spares ? ", $spares spare flops on their tie" : ""}]"
