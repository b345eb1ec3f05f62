# SPARE CELLS
# Sourced by flow/place.tcl after global placement and scan stitching, where the settings name
# spare groups. Each group goes to the centre of the registers that it serves, as global
# placement left them, and legalizing later puts its cells in the free sites nearest that point.
# A group's tie-low cell holds every input of the group on a net of its own; outputs stay open.
# The cells, the tie and its net are kept from repair, resizing and removal, and the scan chains
# are stitched before they exist, so no spare flop joins a chain or a clock net.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/spare_groups.tcl

set placed 0
dict for {group registers} [spare_group_registers $block] {
  if {![llength $registers]} {
    error "spare group $group serves no registers"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $registers {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {round($sum_x / [llength $registers])}]
  set y [expr {round($sum_y / [llength $registers])}]

  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_lo]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  set cells [list $tie]
  foreach {master count} $spare_cells {
    for {set i 0} {$i < $count} {incr i} {
      set cell [odb::dbInst_create $block [$db findMaster $master] \
        spare_${group}_[regsub {_ASAP7.*} $master ""]_$i]
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend cells $cell
    }
  }
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    incr placed
  }
  $low setDoNotTouch 1
  puts [format "Spare group %s: %d cells at (%.2f, %.2f) um, the centre of %d registers" \
    $group [llength $cells] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $registers]]
}
puts "Spare cells: $placed in [dict size [spare_group_registers $block]] groups"
