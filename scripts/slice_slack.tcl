source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lib [slow_libraries] {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $func_sdc}]
set ::clock_tree_built 1
read_timing $sdc
set_propagated_clock [all_clocks]
# On the final layout SPEF is sign-off's SS extraction. The kit's own extraction rules read
# about 130 ps more optimistic on the broadcast paths.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# REGISTERS BY NAME
set adv {}
set sample {}
set slice_regs [dict create]
set slice_gates [dict create]
set other_gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set name [string map {\\ ""} [get_full_name $cell]]
  if {[string match "*.u_sram.*" $name]} {
    continue
  }
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  if {[regexp {^gen_slice\[(\d+)\]\.u_slice\.} $name -> lag]} {
    dict lappend slice_gates $lag $enable
  } else {
    lappend other_gates $enable
  }
}
foreach cell [all_registers -cells] {
  set name [string map {\\ ""} [get_full_name $cell]]
  if {[string match "u_input.bc_adv*" $name]} {
    lappend adv $cell
  } elseif {[string match "u_input.bc_sample*" $name]} {
    lappend sample $cell
  } elseif {[regexp {^gen_slice\[(\d+)\]\.u_slice\.} $name -> lag]} {
    dict lappend slice_regs $lag $cell
  }
}
if {[llength $adv] == 0 || [llength $sample] == 0} {
  puts "FAIL no broadcast registers found ([llength $adv] enable, [llength $sample] sample)"
  exit 1
}

proc worst {from to} {
  if {[llength $to] == 0} {
    return [list "" ""]
  }
  set ends [expr {[llength $from] ? [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1] \
    : [find_timing_paths -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1]}]
  if {[llength $ends] == 0} {
    return [list "" ""]
  }
  set end [lindex $ends 0]
  set pin [get_full_name [get_property $end endpoint]]
  return [list [expr {[get_property $end slack] * 1.0}] [string map {\\ ""} $pin]]
}

# REPORT
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "/dev/stdout"}]
set out [open $report w]
puts $out "Per-slice setup slack at SS of the broadcast, $parasitics, [join [lmap file $sdc { file tail $file }] " and "]"
puts $out [format "%-5s  %10s  %10s  %8s  %s" slice enable_ps sample_ps gates_ps "worst endpoints"]
set failures 0
proc text {slack} {
  return [expr {$slack eq "" ? "no path" : [format %.1f $slack]}]
}
# The enable and the sample rows end on the slice's registers and on the enable pins of its
# clock gates. The gates' row gives the worst path into any of those enable pins.
foreach lag [lsort -integer [dict keys $slice_regs]] {
  set regs [dict get $slice_regs $lag]
  set gates [expr {[dict exists $slice_gates $lag] ? [dict get $slice_gates $lag] : {}}]
  lassign [worst $adv [concat $regs $gates]] adv_slack adv_end
  lassign [worst $sample [concat $regs $gates]] sample_slack sample_end
  lassign [worst {} $gates] gate_slack gate_end
  set row_ok [expr {$adv_slack ne "" && $sample_slack ne "" && $adv_slack >= 0 && $sample_slack >= 0 \
    && ($gate_slack eq "" ? [llength $gates] == 0 : $gate_slack >= 0)}]
  if {!$row_ok} {
    incr failures
  }
  set gate_text [expr {[llength $gates] ? [text $gate_slack] : "none"}]
  puts $out [format "%-5s  %10s  %10s  %8s  %s, %s%s%s" $lag [text $adv_slack] [text $sample_slack] $gate_text $adv_end $sample_end \
    [expr {[llength $gates] ? ", $gate_end" : ""}] [expr {$row_ok ? "" : "  FAIL"}]]
}
set gate_count [expr {[llength $other_gates] + [llength [concat {*}[dict values $slice_gates]]]}]
if {[llength $other_gates]} {
  lassign [worst {} $other_gates] gate_slack gate_end
  set row_ok [expr {$gate_slack ne "" && $gate_slack >= 0}]
  if {!$row_ok} {
    incr failures
  }
  puts $out [format "%-5s  %10s  %10s  %8s  %s%s" other "" "" [text $gate_slack] $gate_end [expr {$row_ok ? "" : "  FAIL"}]]
}
puts $out "$gate_count register clock gates"
close $out
puts "[dict size $slice_regs] slices, $failures with negative or missing slack"
if {$failures > 0 || [dict size $slice_regs] == 0} {
  exit 1
}
