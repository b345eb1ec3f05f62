# The netlist of the layout at LAYOUT_DEF, without its physical-only cells, written to NETLIST
# for a workload run of that stage.
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(LAYOUT_DEF)

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST)
puts "wrote $::env(NETLIST) from [file tail $::env(LAYOUT_DEF)], [llength $physical_only] physical-only masters left out"
