source flow/settings.tcl
source flow/backend_settings.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set suffix [string tolower $corner]
set views $::env(VIEWS)
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : $views}]
set report_file $::env(SIGNOFF_REPORT)
set tolerance 2.0
set failed 0

proc fail {text} {
  global failed mode corner
  puts "FAIL $mode $corner $text"
  set failed 1
}

# INPUTS
set netlist $views/lca.v
set spef $views/lca_$suffix.spef
set sdc $sdc_dir/lca_${mode}_$suffix.sdc
set libraries [corner_libraries $corner]
foreach file [concat $netlist $spef $sdc $report_file $libraries] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {$failed} {
  exit 1
}

# VIEWS
foreach lib $libraries {
  read_liberty $lib
}
read_verilog $netlist
link_design lca
read_spef $spef
if {[info exists ::env(TIMING_HOOK)] && $::env(TIMING_HOOK) ne ""} {
  source $::env(TIMING_HOOK)
}

# NAMES
# Every object of the constraints must exist in the netlist, since the timer only warns about
# one that it can't find and times on without it.
set source [open $sdc]
set text [read $source]
close $source
set names {}
foreach {match kind braced bare} [regexp -all -inline {get_(ports|pins|cells|lib_cells) (?:\{([^\}]*)\}|([^\s\]\{]+))} $text] {
  dict set names [list $kind "$braced$bare"] 1
}
set missing 0
foreach key [dict keys $names] {
  lassign $key kind name
  if {[llength [get_$kind -quiet $name]] == 0} {
    if {[incr missing] <= 5} {
      puts "no $kind $name in the netlist"
    }
  }
}
if {$missing} {
  fail "[file tail $sdc]: $missing of [dict size $names] names do not resolve against [file tail $netlist]"
} else {
  puts "[file tail $sdc]: all [dict size $names] names resolve against [file tail $netlist]"
}
read_sdc $sdc
report_parasitic_annotation

# PORTS WITHOUT A BUDGET
# A dropped port delay moves worst slack only where its port held the worst path. So every
# input needs a delay or a set_max_delay that starts at it, and every output and endpoint a check.
set bounded {}
foreach command [split [string map [list "\\\n" ""] $text] \n] {
  if {[string match "set_max_delay *" $command]} {
    foreach {match name} [regexp -all -inline {get_ports \{([^\}]*)\}} $command] {
      lappend bounded $name
    }
  }
}
with_output_to_variable gaps { check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints }
set heading ""
foreach line [split $gaps \n] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || ([string match "*input ports missing*" $heading] && $name in $bounded)} {
    continue
  }
  if {[string match "*input ports*" $heading]} {
    fail "input $name has no delay and no set_max_delay"
  } elseif {[string match "*output ports*" $heading]} {
    fail "output $name has no delay"
  } else {
    fail "$name: [string trimright $heading .]"
  }
}

# SLACK AGAINST SIGN-OFF
set source [open $report_file]
set report [read $source]
close $source
foreach {check side} {setup max hold min} {
  set key ${check}_slack_${mode}_${corner}_ns
  if {![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $report -> signoff_ns]} {
    fail "$check: no figure $key in $report_file"
    continue
  }
  set signoff [expr {1000.0 * $signoff_ns}]
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "$check: no timed path in the hand-off views"
    continue
  }
  report_checks -path_delay $side -format end -group_path_count 1
  set difference [expr {$slack - $signoff}]
  set line [format "%s %.2f ps, sign-off %.2f ps, off by %+.2f ps" $check $slack $signoff $difference]
  if {abs($difference) > $tolerance} {
    fail "$line (more than $tolerance ps)"
  } else {
    puts "PASS $mode $corner $line"
  }
}
exit $failed
