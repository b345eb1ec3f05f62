source flow/settings.tcl
set build_dir $env(BUILD_DIR)

read_kit
read_verilog $build_dir/synth.v
link_design lca

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# CORE SIZE
# Flops are counted at the size of their scan twin, since they are swapped before placement.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  foreach {plain scan} $scan_pairs {
    if {[string match ${plain}_* [$master getName]]} {
      set master [$db findMaster [string map [list $plain $scan] [$master getName]]]
      break
    }
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set lags [bank_count]
set sram [$db findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set macro_area [expr {$lags * $sram_width * $sram_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

foreach lib [$db getLibs] {
  set site_row [$lib findSite $site]
  if {$site_row ne "NULL"} {
    break
  }
}
set site_width [um [$site_row getWidth]]
set row_height [um [$site_row getHeight]]
set rows [expr {int(round(sqrt($core_area / $aspect) / $row_height))}]
set sites [expr {int(round($core_area / ($rows * $row_height) / $site_width))}]
# A grade that takes a released block's place in the chip keeps that block's rows and sites.
set released_outline [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""}]
if {$released_outline} {
  source $::env(OUTLINE)
  set rows $released_rows
  set sites $released_sites
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "Core %.2f x %.2f um (%d rows of %d sites): cells %.1f um2, SRAM %.1f um2, utilization %.1f%%" \
  $core_width $core_height $rows $sites $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space 0
if {$released_outline} {
  set die [$block getDieArea]
  if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $released_die} {
    error "the die differs from the released one, $released_die"
  }
}

# TRACKS
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
align_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM ROW
# Banks 2j (mirrored, pins east) and 2j+1 (pins west) face a shared channel. A pair spans a back
# halo, a bank, the channel, a bank and a back halo. At odd LAGS the last bank stands alone at
# the east end, unmirrored, with its channel on its west side. The first half of the pairs,
# rounded down, lies west of the centre column and the rest east of it.
set pairs [pair_count $lags]
set west [west_pairs $lags]
set channel [expr {($core_width - $centre_column - $lags * ($sram_width + $sram_back_halo)) / $pairs}]
set channel [expr {floor($channel / $site_width) * $site_width}]
if {$channel < $min_channel} {
  error [format "SRAM channel %.2f um is below %.1f um: the outline is too narrow for %d banks" $channel $min_channel $lags]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set pair_widths {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  lappend pair_widths [expr {[llength [pair_lags $pair $lags]] * ($sram_width + $sram_back_halo) + $channel}]
}
set east_start [expr {$core_width - [tcl::mathop::+ {*}[lrange $pair_widths $west end]]}]
set west_end [tcl::mathop::+ {*}[lrange $pair_widths 0 [expr {$west - 1}]]]
puts [format "LAGS %d in %d pairs, %d west: SRAM channel %.3f um, centre column %.3f um from %.3f to %.3f um" \
  $lags $pairs $west $channel [expr {$east_start - $west_end}] $west_end $east_start]

set pair_boxes {}
set left 0.0
for {set pair 0} {$pair < $pairs} {incr pair} {
  if {$pair == $west} {
    set left $east_start
  }
  set width [lindex $pair_widths $pair]
  set banks [pair_lags $pair $lags]
  if {[llength $banks] == 2} {
    set even_x [snap [expr {$left + $sram_back_halo}] $site_width]
    set places [list $even_x MY [snap [expr {$even_x + $sram_width + $channel}] $site_width] R0]
  } else {
    set places [list [snap [expr {$left + $channel}] $site_width] R0]
  }
  lappend pair_boxes [list $left [expr {$left + $width}]]
  foreach lag $banks {x orient} $places {
    set bank [find_bank $lag]
    place_macro -macro_name [$bank getName] -location [list $x 0] -orientation $orient -exact
    $bank setPlacementStatus FIRM
    # Halo in the bank's own frame: its pins are on the west edge before mirroring.
    odb::dbBox_create $bank [expr {round($sram_pin_halo * $dbu)}] 0 \
      [expr {round($sram_back_halo * $dbu)}] [expr {round($sram_top_halo * $dbu)}]
  }
  set left [expr {$left + $width}]
}

# KEEP-OUTS
# The gaps between neighbouring pairs' backs stay free of logic up to the top halo, so that
# no slivers of rows are left between the banks. A lone bank's channel starts right at its
# neighbour's back halo.
set keep_top [expr {$sram_height + $sram_top_halo}]
for {set pair 1} {$pair < $pairs} {incr pair} {
  if {$pair == $west} {
    continue
  }
  set edge [lindex $pair_boxes $pair 0]
  set east_halo [expr {[llength [pair_lags $pair $lags]] == 2 ? $sram_back_halo : 0.0}]
  create_blockage -region [list [expr {$edge - $sram_back_halo}] 0 [expr {$edge + $east_halo}] $keep_top]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_back_halo -halo_width_y $sram_top_halo

# PINS
# North centre for the front end, south centre for the estimator through the column free of
# SRAM, west above the SRAM row for clock, resets, ring and scan, east for the ring output.
set middle [expr {($west_end + $east_start) / 2}]
set half_column [expr {$centre_column / 2 - 1}]
set column_span "[expr {$middle - $half_column}]-[expr {$middle + $half_column}]"
set side_span "[expr {$keep_top + 1}]-[expr {$core_height - 1}]"
set_io_pin_constraint -pin_names [get_ports {in_* ph_*}] -region top:$column_span
set_io_pin_constraint -pin_names [get_ports {out_*}] -region bottom:$column_span
set_io_pin_constraint -pin_names [get_ports {clk rst_n ring_clk ring_rst_n ring_in ring_en ring_upd scan_en test_mode scan_in* scan_out*}] \
  -region left:$side_span
set_io_pin_constraint -pin_names [get_ports ring_out] -region right:$side_span
# The M5 supply straps of the grid reach the north and south edges. Pins on M5 there keep clear
# of each strap pair, since a pin beside a strap end breaks the spacing rules.
set strap_exclusions {}
for {set x [strap_offset_m5]} {$x < $core_width} {set x [expr {$x + $strap_pitch_m5}]} {
  foreach edge {top bottom} {
    lappend strap_exclusions -exclude [format "%s:%.3f-%.3f" $edge [expr {$x - 0.25}] [expr {$x + 0.45}]]
  }
}
if {$released_outline} {
  # The released pins, shape for shape
  set tech [$db getTech]
  foreach {name layer x1 y1 x2 y2} $released_pins {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "released pin $name is no port of the netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
      error "port [$bterm getName] has no released pin"
    }
  }
} else {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical {*}$strap_exclusions
}

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of its size and threshold. Both give QN, so the logic keeps its
# polarity. The reset synchronizers' flops have an asynchronous reset and stay as they are.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  foreach {plain scan} $scan_pairs {
    if {![string match ${plain}_* $name]} {
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [string map [list $plain $scan] $name]] $inst_name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    # Until the chains are stitched each flop shifts into itself.
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
}
puts "Scan flops: $swapped"

write_stage floorplan
