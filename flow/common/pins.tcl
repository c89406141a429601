proc matching_pins {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# spread pins evenly from one end of a side span to the other, in list order
proc place_edge_pins {names side from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set step [expr {($to - $from) / double($count)}]
  set layer [expr {$side in {west east} ? "Metal3" : "Metal2"}]
  set size [expr {$side in {west east} ? {1.0 0.2} : {0.2 1.0}}]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $side {
      west {set location [list [expr {[$die xMin] / double($units)}] $position]}
      east {set location [list [expr {[$die xMax] / double($units)}] $position]}
      south {set location [list $position [expr {[$die yMin] / double($units)}]]}
      north {set location [list $position [expr {[$die yMax] / double($units)}]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}
