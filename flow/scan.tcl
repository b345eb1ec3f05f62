# SCAN CHAINS
# Sixteen chains by location. Each takes a band of the core, south to north, and runs east
# through the lower half of its band and back west through the upper half, so that it starts
# and ends by its scan ports on the west edge. The ring's flops lead chain 0, and a lockup latch
# on the ring clock hands over to the core's flops.
set block [ord::get_db_block]
set ring_clock_net [[$block findBTerm ring_clk] getNet]

proc out_and_back {flops} {
  set by_height [lsort -integer -index 1 [lmap flop $flops { list {*}[$flop getLocation] $flop }]]
  set half [expr {[llength $by_height] / 2}]
  set out [lsort -integer -index 0 [lrange $by_height 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 0 [lrange $by_height $half end]]
  return [lmap entry [concat $out $back] { lindex $entry 2 }]
}

set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] eq $ring_clock_net} {
    lappend ring_flops $inst
  } else {
    lappend core_flops [list [lindex [$inst getLocation] 1] $inst]
  }
}
set total [expr {[llength $ring_flops] + [llength $core_flops]}]
set length [expr {($total + $scan_chains - 1) / $scan_chains}]
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] { lindex $entry 1 }]

set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [expr {$chain == 0 ? $length - [llength $ring_flops] : $length}]
  lappend chains [out_and_back [lrange $core_flops $first [expr {$first + $count - 1}]]]
  incr first $count
}
puts "Scan chains: $scan_chains of up to $length flops, [llength $ring_flops] on the ring clock"

# A chain must not end on a synchronizer's first stage, which would then drive a port, and the
# ring's part of chain 0 must not end on one either, which would then drive the lockup latch.
# The nearest flop of another kind moves to the end, since first stages often stand side by side.
proc last_not_first_stage {flops} {
  set index [expr {[llength $flops] - 1}]
  while {$index > 0 && [string match *first_stage* [[lindex $flops $index] getName]]} {
    incr index -1
  }
  set flop [lindex $flops $index]
  return [linsert [lreplace $flops $index $index] end $flop]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set latch_master [[ord::get_db] findMaster $lockup_master]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [last_not_first_stage [lindex $chains $chain]]
  set previous [port_net "scan_in\[$chain\]"]
  if {$chain == 0 && [llength $ring_flops]} {
    set ring_order [last_not_first_stage [out_and_back $ring_flops]]
    foreach flop $ring_order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set latch [odb::dbInst_create $block $latch_master scan_lockup_0]
    [$latch findITerm CLK] connect $ring_clock_net
    [$latch findITerm D] connect $previous
    set previous [odb::dbNet_create $block scan_lockup_0_net]
    [$latch findITerm Q] connect $previous
    $latch setLocation {*}[[lindex $ring_order end] getLocation]
    $latch setPlacementStatus PLACED
  }
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties the scan output low. Its port buffer now takes the last flop, and the tie
  # cell goes once nothing reads it.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set buffer ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    $port disconnect
    $port connect $previous
    continue
  }
  set input [$buffer findITerm A]
  set tie [$input getNet]
  $input disconnect
  $input connect $previous
  if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }
}
