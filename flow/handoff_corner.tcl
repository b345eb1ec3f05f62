source flow/settings.tcl
source flow/backend_settings.tcl
set build_dir $env(BUILD_DIR)
set handoff_dir $build_dir/handoff
set view $env(CORNER)
set suffix [string tolower $view]
file mkdir $handoff_dir

# One corner a session, since with several loaded every view takes the slow corner's
# clock-to-output.
read_corners [dict get [lreverse $corner_views] $view]
read_db $build_dir/final.odb

# PARASITICS
# The views carry sign-off's extraction of the final layout, which the block's own slack
# reports also read. The router's extraction gave about 10% more net capacitance.
set spef $handoff_dir/lca_$suffix.spef
file copy -force $env(SPEF) $spef
read_spef $spef

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model counts the clock port's driving cell into every arc, so the model is
# written from the function constraints without the driving cells.
set sdc $build_dir/handoff_func_$suffix.sdc
set source [open constraints/func.sdc]
set derived [open $sdc w]
foreach line [split [read -nonewline $source] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $derived $line
  }
}
close $source
close $derived
set ::clock_tree_built 1
read_timing $sdc

# TIMING MODEL
write_timing_model -library_name lca_$suffix -cell_name lca $handoff_dir/lca_$suffix.lib
report_stage_timing
