# The registers that each spare group serves, as a dictionary from group name to instances:
# each slice's registers, the registers of each pair's slices in the pair's channel below the
# banks' top halo, and the groups that the settings name by instance patterns. The placement
# script puts the groups by it, and the layout check reads it back.
proc spare_group_registers {block} {
  global spare_slice_pattern spare_groups spare_channel_groups
  set registers {}
  set banks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      regexp {^gen_slice\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> lag
      set box [$inst getBBox]
      set halo [$inst getHalo]
      dict set banks $lag [expr {[$box yMax] + ($halo eq "NULL" ? 0 : [$halo yMax])}]
      continue
    }
    if {[regexp {^(SDFH|DFFH|ASYNC_DFFH)} [$master getName]] && ![string match spare_* [$inst getName]]} {
      lappend registers $inst
    }
  }

  set groups {}
  set lags [dict size $banks]
  for {set lag 0} {$lag < $lags} {incr lag} {
    dict set groups slice$lag {}
  }
  if {$spare_channel_groups} {
    for {set pair 0} {$pair < ($lags + 1) / 2} {incr pair} {
      dict set groups channel$pair {}
    }
  }
  foreach {group patterns} $spare_groups {
    dict set groups $group {}
  }
  foreach inst $registers {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^gen_slice\[(\d+)\]\.} $name -> lag]} {
      dict lappend groups slice$lag $inst
      set box [$inst getBBox]
      if {$spare_channel_groups && ([$box yMin] + [$box yMax]) / 2 < [dict get $banks $lag]} {
        dict lappend groups channel[expr {$lag / 2}] $inst
      }
      continue
    }
    foreach {group patterns} $spare_groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          dict lappend groups $group $inst
          break
        }
      }
    }
  }
  return $groups
}
