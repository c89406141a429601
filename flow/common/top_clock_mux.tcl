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

proc place_in_row {inst x y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set site [[$row getSite] getWidth]
      set column [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      $inst setOrient [$row getOrient]
      $inst setLocation $column [$box yMin]
      $inst setPlacementStatus FIRM
      return [expr {$column + [[$inst getMaster] getWidth]}]
    }
  }
  error "top macros: no row at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um for [$inst getName]"
}
set x [expr {$keepout_x - round(40.0 * $units)}]
set y [expr {[$core yMax] - $row / 2}]
foreach name {u_clocking/u_smp_w_gate/u_cell u_clocking/u_smp_n_gate/u_cell u_clocking/u_smp_or/u_cell
              u_clocking/u_smp_scan_mux/u_cell} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "top macros: no $name"
  }
  set x [expr {[place_in_row $inst $x $y] + $site}]
}
if {$x > $keepout_x} {
  error "top macros: the clock mux reaches into the keep-out"
}
