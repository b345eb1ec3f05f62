source flow/settings.tcl
source flow/backend_settings.tcl
set build_dir $env(BUILD_DIR)
set handoff_dir $build_dir/handoff
set mode $env(MODE)
set view $env(CORNER)
set suffix [string tolower $view]

# Sign-off times one corner a session, and each port budget then counts from the register
# nearest that corner's mean clock arrival. The register differs between corners, so each
# corner gets a file of its own.
read_corners [dict get [lreverse $corner_views] $view]
read_db $build_dir/final.odb
read_spef $handoff_dir/lca_$suffix.spef
if {[info exists env(TIMING_HOOK)] && $env(TIMING_HOOK) ne ""} {
  source $env(TIMING_HOOK)
}

# RESOLVED CONSTRAINTS
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
set sdc_file $handoff_dir/lca_${mode}_$suffix.sdc
write_sdc $sdc_file

# SHIFT MODE AT THE LOADS
# OpenSTA passes no rising edge through an ICG whose SE pin is held at 1, so with scan_en and
# test_mode held at the ports, a top timed flat in it leaves every gated register of the block
# untimed in shift. The shift files hold each load of the two ports' buffer trees instead, and
# leave the clock gates' test enables free.
proc mode_loads {net value} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set instance [get_cells -of_objects $pin]
    set master [get_property $instance ref_name]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set output [get_pins -of_objects $instance -filter "direction==output"]
      set next [expr {[string match INV* $master] ? 1 - $value : $value}]
      lappend loads {*}[mode_loads [get_nets -of_objects $output] $next]
    } elseif {![string match ICG* $master]} {
      lappend loads [list [get_full_name $pin] $value]
    }
  }
  return $loads
}

if {$mode eq "shift"} {
  set source [open $sdc_file]
  set lines [split [read -nonewline $source] \n]
  close $source
  set held {}
  foreach port {scan_en test_mode} {
    set line "set_case_analysis 1 \[get_ports {$port}\]"
    if {[lsearch -exact $lines $line] < 0} {
      error "no case analysis of $port in $sdc_file"
    }
    set lines [lsearch -all -inline -not -exact $lines $line]
    lappend held {*}[mode_loads [get_nets -of_objects [get_ports $port]] 1]
  }
  # The tester sets test_mode before it shifts, as it does scan_en, so test_mode takes the scan
  # enable's budget to the bank gates.
  foreach line $lines {
    if {[string match "set_input_delay *" $line] && [string match {*\[get_ports {scan_en}\]} $line]} {
      lappend lines [string map {"{scan_en}" "{test_mode}"} $line]
    }
  }
  set output [open $sdc_file w]
  puts $output [join $lines \n]
  foreach load $held {
    lassign $load pin value
    puts $output "set_case_analysis $value \[get_pins {$pin}\]"
  }
  close $output
  puts "$sdc_file: [llength $held] loads of scan_en and test_mode held in place of the ports"
}
report_stage_timing
