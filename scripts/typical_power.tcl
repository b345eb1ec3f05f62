# The layout of LAYOUT_DEF at the typical corner with the workload's activity, and its power
# split, for the static drop and the stage power reports. Sourced after flow/settings.tcl, with
# out_dir set.
#   LIMITS      the release's limits file (signoff/lca.limits.toml if unset)
#   SDC         constraints (the function constraints if unset)
#   SPEF        an extraction to read; without it PARASITICS chooses the wires:
#   PARASITICS  placement (the default) or global_route (routes the layout's nets globally
#               first, as the route stage does)
#   ACTIVITY    a workload trace from scripts/workload_activity.py
#   SRAM_MW     each bank's power (the limits' figure if unset)

set limits_file [expr {[info exists ::env(LIMITS)] && $::env(LIMITS) ne "" ? $::env(LIMITS) : "signoff/lca.limits.toml"}]
proc limits_value {key fallback} {
  set file [open $::limits_file]
  set text [read $file]
  close $file
  if {[regexp -line "^\\s*[string map {. \\.} $key]\\s*=\\s*(\[0-9.eE+-\]+)" $text -> value]} {
    return $value
  }
  return $fallback
}

# TYPICAL CORNER
set supply_volts 0.7
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach vt {R L SL} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}VT_TT_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $sram_lib
read_def $::env(LAYOUT_DEF)

# CONSTRAINTS AND WIRES
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $func_sdc}]
set block [ord::get_db_block]
# Once the tree is built, the clock port drives the first buffer of the trunk alone.
set tree_built [expr {[llength [[[$block findBTerm clk] getNet] getITerms]] == 1}]
set ::clock_tree_built $tree_built
read_constraints $sdc
source $platform/setRC.tcl
# The kit gives M8 and M9 no resistance. Sign-off charges 0.01 kohm/um on both, a little above
# the extraction rules' 8.4e-3 and 8.9e-3, so the straps are sized against the harder figure.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
set wires [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne "" ? $::env(PARASITICS) : "placement"}]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ([file tail $::env(SPEF)])"
} elseif {$wires eq "global_route"} {
  source flow/backend_settings.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
  global_route
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} elseif {$wires eq "placement"} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  error "PARASITICS is $wires, not placement or global_route"
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
  append parasitics ", propagated clocks"
} else {
  # Before the tree is built the port's net drives every clock pin, and its propagated slew of
  # over 100 ns inflates each flop's internal power a hundredfold. The clocks stay ideal, with
  # the slew of a built tree.
  unset_propagated_clock [all_clocks]
  set_clock_transition 30 [all_clocks]
  append parasitics ", ideal clocks of 30 ps slew"
}

# ACTIVITY
# The workload trace gives every net of the netlist its activity. Without it, data toggles 0.1 a
# cycle at every input and register, and the clocks run at their SDC periods.
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
  source $::env(ACTIVITY)
  set activity "workload trace ([file tail $::env(ACTIVITY)])"
} else {
  set_power_activity -global -activity 0.1 -duty 0.5
  set_power_activity -input -activity 0.1 -duty 0.5
  set activity "default, 0.1 toggles a cycle on data"
}

# MACRO POWER
set sram_mw [expr {[info exists ::env(SRAM_MW)] ? $::env(SRAM_MW) : [limits_value "macro_mw.$sram_master" 2.5]}]
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend banks $inst
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_mw * 1e-3}]
  }
}

# POWER SPLIT
# The design figures come in groups of internal, switching, leakage and total watts, in the
# order total, sequential, combinational, clock, macro and pad. The Liberty figure of each bank
# is replaced by its set power.
set power_groups [sta::design_power [sta::cmd_scene]]
proc group_mw {index} {
  global power_groups
  return [expr {[lindex $power_groups [expr {$index * 4 + 3}]] * 1e3}]
}
set sequential_mw [group_mw 1]
set combinational_mw [group_mw 2]
set clock_mw [group_mw 3]
set sram_liberty_mw [group_mw 4]
set sram_total_mw [expr {$sram_mw * [llength $banks]}]
set logic_mw [expr {$sequential_mw + $combinational_mw}]
set total_mw [expr {$sram_total_mw + $clock_mw + $logic_mw}]
report_power > $out_dir/power.rpt
