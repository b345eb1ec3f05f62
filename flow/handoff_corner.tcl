source flow/settings.tcl
source flow/backend_settings.tcl
set build_dir $env(BUILD_DIR)
set handoff_dir $build_dir/handoff
set view $env(CORNER)
set suffix [string tolower $view]

# One corner a session, since with several loaded every view takes the slow corner's
# clock-to-output.
read_corners [dict get [lreverse $corner_views] $view]
read_db $build_dir/final.odb

# PARASITICS
# The views carry sign-off's extraction of the final layout, which the block's own slack
# reports also read. The router's extraction gave about 10% more net capacitance.
read_spef $handoff_dir/lca_$suffix.spef
if {[info exists env(TIMING_HOOK)] && $env(TIMING_HOOK) ne ""} {
  source $env(TIMING_HOOK)
}

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model counts the clock port's driving cell into every arc, so the model is
# written from the hand-off function constraints of this corner without the driving cells.
set sdc $build_dir/handoff_func_$suffix.sdc
set source [open $handoff_dir/lca_func_$suffix.sdc]
set derived [open $sdc w]
foreach line [split [read -nonewline $source] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $derived $line
  }
}
close $source
close $derived
read_sdc $sdc

# TIMING MODEL
set model $handoff_dir/lca_$suffix.lib
write_timing_model -library_name lca_$suffix -cell_name lca $model
report_stage_timing

# MODEL TABLES
# Reads back the tables of the written model: the templates by name, and every timing group
# with its pin and attributes, and its tables under "table".
proc model_groups {file_name} {
  set source [open $file_name]
  set text [string map [list "\\\n" ""] [read $source]]
  close $source
  set templates {}
  set groups {}
  set stack {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> kind name]} {
      lappend stack [dict create kind $kind name $name]
    } elseif {$line eq "\}" && [llength $stack]} {
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set kind [dict get $group kind]
      if {$kind eq "lu_table_template"} {
        dict set templates [dict get $group name] $group
      } elseif {$kind in {cell_rise cell_fall rise_constraint fall_constraint}} {
        set parent [lindex $stack end]
        dict set parent table $kind $group
        lset stack end $parent
      } elseif {$kind eq "timing"} {
        dict set group pin [dict get [lindex $stack end] name]
        lappend groups $group
      }
    } elseif {[llength $stack] && [regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
      set group [lindex $stack end]
      dict set group $key $value
      lset stack end $group
    } elseif {[llength $stack] && [regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
      set group [lindex $stack end]
      dict set group $key [lmap row [regexp -all -inline {"[^"]*"} $value] { split [string trim $row \"] , }]
      lset stack end $group
    }
  }
  return [list $templates $groups]
}

# Position of a value on a table's axis: the lower index and the fraction towards the next,
# past either end by linear extension.
proc axis_position {axis value} {
  set last [expr {[llength $axis] - 1}]
  if {$last == 0} {
    return {0 0.0}
  }
  set index 0
  while {$index < $last - 1 && $value > [lindex $axis $index+1]} {
    incr index
  }
  set low [lindex $axis $index]
  set high [lindex $axis $index+1]
  return [list $index [expr {($value - $low) / double($high - $low)}]]
}

# A table's value at a point given by variable name, such as input_net_transition.
proc table_value {templates table point} {
  set values [dict get $table values]
  if {[dict get $table name] eq "scalar"} {
    return [lindex $values 0 0]
  }
  set template [dict get $templates [dict get $table name]]
  set positions {}
  foreach axis {1 2} {
    if {![dict exists $template variable_$axis]} {
      lappend positions {0 0.0}
      continue
    }
    set index [expr {[dict exists $table index_$axis] ? [dict get $table index_$axis] : [dict get $template index_$axis]}]
    lappend positions [axis_position [lindex $index 0] [dict get $point [dict get $template variable_$axis]]]
  }
  if {[llength $values] == 1} {
    set values [lmap value [lindex $values 0] { list $value }]
  }
  lassign $positions first second
  lassign $first row row_fraction
  lassign $second column column_fraction
  set total 0.0
  foreach {row_step row_weight} [list 0 [expr {1 - $row_fraction}] 1 $row_fraction] {
    foreach {column_step column_weight} [list 0 [expr {1 - $column_fraction}] 1 $column_fraction] {
      if {$row_weight == 0 || $column_weight == 0} {
        continue
      }
      set value [lindex $values [expr {$row + $row_step}] [expr {$column + $column_step}]]
      set total [expr {$total + $row_weight * $column_weight * $value}]
    }
  }
  return $total
}

# The model's figure for a pin, over the matching groups and their rise and fall tables.
proc model_figure {pin related type early pick point} {
  global model_templates model_timing
  set found {}
  foreach group $model_timing {
    if {[dict get $group pin] ne $pin || ![dict exists $group related_pin] || [dict get $group related_pin] ne $related} {
      continue
    }
    if {[dict get $group timing_type] ne $type || [dict exists $group sdf_cond] != $early} {
      continue
    }
    dict for {kind table} [dict get $group table] {
      lappend found [table_value $model_templates $table $point]
    }
  }
  if {![llength $found]} {
    error "the model has no $type arc from $related at $pin"
  }
  return [tcl::mathfunc::$pick {*}$found]
}

lassign [model_groups $model] model_templates model_timing

# FIGURES FOR THE NOTES
# The block's figures come from this session's constraints, which leave every input port an
# ideal edge. The model's come from its tables at the same point and a 4 fF load.
set figures [open $build_dir/handoff_$suffix.figures w]
set output_point {input_net_transition 0 total_output_net_capacitance 4}
set check_point {related_pin_transition 0 constrained_pin_transition 0}

# Arrival at a port, late or early, from one clock's rising edge
proc port_arrival {port clock side} {
  with_output_to_variable text { report_arrival -digits 3 [get_ports $port] }
  set times {}
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
      foreach time [expr {$side eq "late" ? [list $rise_late $fall_late] : [list $rise_early $fall_early]}] {
        if {[string is double -strict $time]} {
          lappend times $time
        }
      }
    }
  }
  if {![llength $times]} {
    error "no arrival of $clock at $port"
  }
  return [tcl::mathfunc::[expr {$side eq "late" ? "max" : "min"}] {*}$times]
}

foreach {clock port side} {clk out_valid late clk out_valid early clk out_data[0] late ring_clk ring_out late} {
  set block [port_arrival $port $clock $side]
  set model_value [model_figure $port $clock rising_edge [expr {$side eq "early"}] [expr {$side eq "late" ? "max" : "min"}] $output_point]
  puts $figures [format "arrival\t%s\t%s\t%s\t%.1f\t%.1f" $clock $port $side $block $model_value]
}

set period [get_property [get_clocks clk] period]
foreach {check type side} {setup setup_rising late hold hold_rising early} {
  set block [get_property [get_ports in_valid] [expr {$check eq "setup" ? "slack_max" : "slack_min"}]]
  set constraint [model_figure in_valid clk $type 0 max $check_point]
  set arrival [port_arrival in_valid clk $side]
  set model_value [expr {$check eq "setup" ? $period - $arrival - $constraint : $arrival - $constraint}]
  puts $figures [format "slack\tclk\tin_valid\t%s\t%.1f\t%.1f" $check $block $model_value]
}

# The models drop the bound on the resets, so only the block's slack within it is given.
foreach port {rst_n ring_rst_n} {
  puts $figures [format "bound\t-\t%s\tassertion\t%.1f\t-" $port [get_property [get_ports $port] slack_max]]
}

with_output_to_variable text { report_clock_min_period -clocks clk }
regexp {clk period_min = (\S+)} $text -> block
set model_value [model_figure clk clk minimum_period 0 max {}]
puts $figures [format "period\tclk\tclk\tminimum\t%.1f\t%.1f" $block $model_value]

# CLOCK LATENCY
# Each register clock pin counts midway between its early and late arrival. The banks are left
# out, since their gates clock them early on purpose, and all_registers leaves out the gates.
foreach clock {clk ring_clk} {
  set middles {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
      continue
    }
    lappend middles [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  set middles [lsort -real $middles]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  puts $figures [format "latency\t%s\t%d\t%.1f\t%.1f\t%.1f" $clock [llength $middles] $mean [lindex $middles 0] [lindex $middles end]]
}
close $figures
