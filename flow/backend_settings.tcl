# CORNERS
# Repair and reports after placement time the slow corner for setup and the fast one for hold
# in one session. The SRAM has only its typical view, which serves every corner.
set corner_views {slow SS fast FF typical TT}
set repair_corners {slow fast}

proc corner_libraries {view} {
  global lib_dir sram_lib
  set files {}
  foreach vt {R L SL} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${view}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${view}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${view}_nldm_211120.lib.gz
    }
  }
  lappend files $sram_lib
}

proc read_corners {corners} {
  global tech_lef cell_lefs sram_lef corner_views
  define_corners {*}$corners
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach corner $corners {
    foreach lib [corner_libraries [dict get $corner_views $corner]] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $::dont_use
}

# MODES
# Scan shift times both clocks together from the tester's clock, so the crossings between them
# have hold checks there that function leaves out. The tree builder and every repair see both
# modes, each at the repair corners.
set shift_sdc constraints/shift.sdc

proc read_modes {func_sdc} {
  global shift_sdc corner_views
  set_mode func
  read_timing $func_sdc
  read_sdc -mode shift $shift_sdc
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    define_scene shift_$scene -mode shift -liberty [corner_libraries [dict get $corner_views $scene]]
  }
  set_mode func
}

proc read_modes_again {func_sdc} {
  global shift_sdc
  set ::clock_tree_built 1
  read_constraints $func_sdc -mode func
  read_sdc -mode shift $shift_sdc
}

# CLOCK TREE
set clock_wire_layer M5
set trunk_buffer BUFx12f_ASAP7_75t_L
set root_buffer BUFx16f_ASAP7_75t_L
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk_step 56.0
set clock_max_skew 30
set clock_sink_slew 60
set hold_margin 5
set ring_clock_buffer BUFx8_ASAP7_75t_L
set ring_delay_buffer BUFx4f_ASAP7_75t_L
set ring_delay_max_stages 30
set bank_gate ICGx8DC_ASAP7_75t_R
set bank_clock_levels_up 3
set bank_clock_buffer BUFx12f_ASAP7_75t_L
set bank_clock_step 30.0

# ROUTING
set global_route_adjustment 0.25
set antenna_diode ""
set route_threads 8

# FINISHING
# Fill goes in after routing, so it holds no decap cells, whose M1 shapes would sit against
# wires and vias that the router placed without them. Each threshold flavor takes fill of its
# own implant.
set fill_masters [concat {*}[lmap vt {R L SL} { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }]]

# REPORTS
proc report_stage_timing {} {
  foreach scene [sta::scenes] {
    foreach side {max min} check {setup hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" [$scene name] $check $worst $total]
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Figures of a routed stage, one "name value" line each, read by the landing checks
proc write_figures {file_name} {
  set figures [open $file_name w]
  foreach scene [sta::scenes] {
    foreach side {max min} check {setup hold} {
      puts $figures [format "%s_%s_slack_ps %.1f" $check [$scene name] [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    }
  }
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts $figures "unrouted_nets $unrouted"
  puts $figures "router_violations [detailed_route_num_drvs]"
  close $figures
}

if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
