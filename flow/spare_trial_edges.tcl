# The clock pins' edges of the trial fix at the typical corner, where sign-off judges them
source flow/settings.tcl
source flow/backend_settings.tcl
set build_dir $env(BUILD_DIR)

read_corners typical
read_db $build_dir/spare_trial.odb
read_timing $func_sdc
set ::clock_tree_built 1
read_constraints $func_sdc
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

set block [ord::get_db_block]
set flop_clock [get_pins spare_slice14_SDFHx1_0/CLK]
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [sta::time_sta_ui [sta::Pin_slew $pin max]]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set flop_slew [sta::time_sta_ui [sta::Pin_slew $flop_clock max]]
set ok [expr {$worst <= $clock_sink_slew}]
puts [format "%s spare_trial_clock_pins: slowest clock-pin edge %.1f ps at %s, the trial flop's %.1f ps (limit %d ps at TT)" \
  [expr {$ok ? "PASS" : "FAIL"}] $worst $worst_pin $flop_slew $clock_sink_slew]
if {!$ok} {
  exit 1
}
