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
write_sdc $handoff_dir/lca_${mode}_$suffix.sdc
report_stage_timing
