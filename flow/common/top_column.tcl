# lower and upper edge of each channel in database units, channel 0 first, the column centred in the core
proc channel_column {block} {
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster dpdcap_channel]
  set height [$master getHeight]
  set gap [expr {round(39.90 * $units)}]
  set track [expr {round(0.42 * $units)}]
  set column [expr {4 * $height + 3 * $gap}]
  set bottom [expr {(([$core yMin] + [$core yMax] - $column) / 2 / $track) * $track}]
  if {$bottom < [$core yMin] || $bottom + $column > [$core yMax]} {
    error "the channel column does not fit in the core"
  }
  set edges {}
  for {set index 0} {$index < 4} {incr index} {
    set y [expr {$bottom + (3 - $index) * ($height + $gap)}]
    lappend edges [list $y [expr {$y + $height}]]
  }
  return $edges
}
