lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef

set_thread_count $threads

# LIBRARIES
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {INVBUF_*_220122 SIMPLE_*_211120 AO_*_211120 OA_*_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list * ${vt}VT_SS_nldm] $group].lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef

# CELLS
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and is swapped for SDFH after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# HIERARCHY
# Each slice is built in place as its own module, so that its gates carry the slice's name
# and the layout can give every slice a region by query.
set_keep_hierarchy -in_place lca_slice*

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ESTIMATE
# Port budgets count from the mean clock arrival at the registers, not from the clock port, so
# the estimate leaves the tree's latency out of port paths.
set_layout_estimate -figures {latency 0}

# DESIGN
read_rtl -top lca $rtl_files
# A faster grade names a file that sets the period ahead of the function constraints. Each
# read_sdc here starts a fresh interpreter, so the files are read as one.
set sdc_files [split $sdc_file ,]
if {[llength $sdc_files] > 1} {
  set joined [open $out_dir/synth.sdc w]
  foreach file $sdc_files {
    set part [open $file]
    puts $joined [read $part]
    close $part
  }
  close $joined
  set sdc_file $out_dir/synth.sdc
}
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -stages $out_dir/synth_stages
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist -flat -paths $out_dir/synth.v
