# The clock gates, their OR and the scan mux stand together in the top row of the vertical channel,
# under the clock ports, so that the mux drives one short net into the channel trunk. Left to the
# placer they stood 1.4 mm apart in run top-route-3, which cost about 0.8 ns of insertion delay.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [expr {round(0.48 * $units)}]
set row [expr {round(3.78 * $units)}]
set keepout_x [expr {(([$die xMax] - ([$die xMax] - [$die xMin]) / 5) / $site) * $site}]

# the first free site at or east of x in the row at y, or the next row down when the keep-out comes first
proc place_in_row {inst x y limit} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || [$box xMax] <= $x} {
      continue
    }
    set site [[$row getSite] getWidth]
    set column [expr {max($x, [$box xMin])}]
    set column [expr {[$box xMin] + (($column - [$box xMin] + $site - 1) / $site) * $site}]
    if {$column + $width > min($limit, [$box xMax])} {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $column [$box yMin]
    $inst setPlacementStatus FIRM
    return [list [expr {$column + $width}] $y]
  }
  return {}
}
set start [expr {$keepout_x - round(40.0 * $units)}]
set x $start
set y [expr {[$core yMax] - $row / 2}]
foreach name {u_clocking/u_smp_w_gate/u_cell u_clocking/u_smp_n_gate/u_cell u_clocking/u_smp_or/u_cell
              u_clocking/u_smp_scan_mux/u_cell} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "top macros: no $name"
  }
  set placed [place_in_row $inst $x $y $keepout_x]
  if {$placed eq ""} {
    set x $start
    set y [expr {$y - $row}]
    set placed [place_in_row $inst $x $y $keepout_x]
  }
  if {$placed eq ""} {
    error "top macros: no room for [$inst getName] west of the keep-out"
  }
  set x [expr {[lindex $placed 0] + $site}]
  puts "clock mux: [$inst getName] at [expr {[lindex [$inst getLocation] 0] / double($units)}] [expr {[lindex [$inst getLocation] 1] / double($units)}]"
}
if {$x > $keepout_x} {
  error "top macros: the clock mux reaches into the keep-out"
}
