# KIT
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef }]
set sram_master fakeram_256x64
set sram_lef $platform/lef/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
# Fractional drives crowd the pins, and repair adds no clock gates or latches.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

proc slow_libraries {} {
  global lib_dir sram_lib
  set files {}
  foreach vt {R L SL} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz
    }
  }
  lappend files $sram_lib
}

proc read_kit {} {
  global tech_lef cell_lefs sram_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach lib [slow_libraries] {
    read_liberty $lib
  }
  set_dont_use $::dont_use
}

# CONSTRAINTS
# The function constraints are a list of files, read in order. A faster grade puts a file that
# sets core_period_ps ahead of constraints/func.sdc.
set func_sdc [expr {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne "" ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

proc read_constraints {files args} {
  foreach file $files {
    read_sdc {*}$args $file
  }
}

proc read_timing {sdc} {
  global platform
  read_constraints $sdc
  source $platform/setRC.tcl
  # The kit leaves M8 and M9 without resistance, which stops any drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc find_bank {lag} {
  global sram_master
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $sram_master && [string first "gen_slice\[$lag\]." $name] == 0} {
      return $inst
    }
  }
  error "no $sram_master found for lag $lag"
}

# Lags are numbered by the banks in the netlist. Pairs {2j, 2j+1} share a channel, an odd last
# bank stands alone, and the west side takes the first half of the pairs, rounded down.
proc bank_count {} {
  global sram_master
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      incr count
    }
  }
  return $count
}

proc pair_count {lags} {
  return [expr {($lags + 1) / 2}]
}

proc west_pairs {lags} {
  return [expr {[pair_count $lags] / 2}]
}

proc pair_lags {pair lags} {
  set first [expr {2 * $pair}]
  if {$first + 1 < $lags} {
    return [list $first [expr {$first + 1}]]
  }
  return [list $first]
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# FLOORPLAN
set utilization 0.62
set aspect 5.0
set centre_column 44.0
set sram_back_halo 1.0
set sram_pin_halo 1.0
set sram_top_halo 1.08
set min_channel 11.0
set tap_distance 30.0
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_horizontal M4
set pin_layers_vertical M5

# SCAN
set scan_chains 16
set lockup_master DLLx1_ASAP7_75t_R
set scan_pairs {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# PLACEMENT
set place_density 0.70
set region_top_band 12.0
# Register clock gates by the most flops each size drives
set register_gate_sizes {12 ICGx4_ASAP7_75t_L 24 ICGx5_ASAP7_75t_L 1000 ICGx8DC_ASAP7_75t_L}

# POWER GRID
set strap_pitch_m5 2.7
set strap_width_m5 0.12
set strap_spacing_m5 0.072
set strap_pitch_m6 5.4
set strap_pitch_m7 10.8
set strap_offset_m7 2.0
set strap_width_m7 0.544
set strap_pitch_m8 10.8
set strap_pitch_m9 10.8
set strap_pitch_sram 4.32

# The M5 pairs are centred across the core. At a pitch of 2.7 um a pair at a fixed offset can
# land on the east or west edge, beside the M4 pins there, and break the spacing rules.
proc strap_offset_m5 {} {
  global strap_pitch_m5 strap_width_m5 strap_spacing_m5
  set block [ord::get_db_block]
  set width [expr {[[$block getCoreArea] dx] / double([$block getDbUnitsPerMicron])}]
  set pair [expr {2 * $strap_width_m5 + $strap_spacing_m5}]
  set span [expr {floor(($width - $pair) / $strap_pitch_m5) * $strap_pitch_m5 + $pair}]
  return [expr {floor(($width - $span) / 2 * 1000) / 1000}]
}

# GRADE
# A grade of the block at another clock keeps its own settings in a file of its own, read last
# here and at the end of the back-end settings.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
