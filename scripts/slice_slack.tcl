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
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1]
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
puts $out [format "%-5s  %10s  %10s  %s" slice enable_ps sample_ps "worst endpoints"]
set failures 0
foreach lag [lsort -integer [dict keys $slice_regs]] {
  set regs [dict get $slice_regs $lag]
  lassign [worst $adv $regs] adv_slack adv_end
  lassign [worst $sample $regs] sample_slack sample_end
  set row_ok [expr {$adv_slack ne "" && $sample_slack ne "" && $adv_slack >= 0 && $sample_slack >= 0}]
  if {!$row_ok} {
    incr failures
  }
  set adv_text [expr {$adv_slack eq "" ? "no path" : [format %.1f $adv_slack]}]
  set sample_text [expr {$sample_slack eq "" ? "no path" : [format %.1f $sample_slack]}]
  puts $out [format "%-5s  %10s  %10s  %s, %s%s" $lag $adv_text $sample_text $adv_end $sample_end [expr {$row_ok ? "" : "  FAIL"}]]
}
close $out
puts "[dict size $slice_regs] slices, $failures with negative or missing slack"
if {$failures > 0 || [dict size $slice_regs] == 0} {
  exit 1
}
