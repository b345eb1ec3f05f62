# One stage's power at the typical corner with its own workload trace, as one line of
# figures appended to FIGURES:
#   stage, total, banks, clock, sequential, combinational (mW), cells, parasitics
# STAGE names the stage; scripts/typical_power.tcl reads the rest of the environment.
source flow/settings.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source scripts/typical_power.tcl

set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match FILLER* $name] && ![string match DECAP* $name] && ![string match TAPCELL* $name]} {
    incr cells
  }
}
set line [format "%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%d\t%s" $::env(STAGE) $total_mw $sram_total_mw $clock_mw \
  $sequential_mw $combinational_mw $cells $parasitics]
puts $line
if {$::activity_nets == 0} {
  error "no net of [file tail $::env(LAYOUT_DEF)] took an activity from [file tail $::env(ACTIVITY)]"
}
set figures [open $::env(FIGURES) a]
puts $figures $line
close $figures
