set build_dir $env(BUILD_DIR)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

read_db $build_dir/final.odb

# ABSTRACT
set abstract $build_dir/handoff_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

# The grid also leaves small supply pins wherever a strap or rail meets the die's edge, and
# the abstract closes M9 over the supply straps. The top joins the supply on the M9 straps
# alone, so the copy keeps only those as supply pins and leaves M9 open.
set source [open $abstract]
set lef [open $handoff_dir/lca.lef w]
set section ""
set layer ""
while {[gets $source line] >= 0} {
  if {[regexp {^  PIN (VDD|VSS)$} $line]} {
    set section supply
  } elseif {[regexp {^  OBS$} $line]} {
    set section obstruction
  } elseif {[regexp {^  END} $line]} {
    set section ""
  }
  if {[regexp {^ *(PORT|END)} $line]} {
    set layer ""
  }
  regexp {^ +LAYER (\S+) ;$} $line -> layer
  if {($section eq "supply" && $layer ni {"" M9}) || ($section eq "obstruction" && $layer eq "M9")} {
    continue
  }
  puts $lef $line
}
close $source
close $lef

# NETLIST
set source [open $build_dir/final.v]
set netlist [open $handoff_dir/lca.v w]
set fill 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*FILLER\w* \w+ \(\);$} $line]} {
    incr fill
    continue
  }
  puts $netlist $line
}
close $source
close $netlist
puts "Netlist: $fill fill instances left out"
