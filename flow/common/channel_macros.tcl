set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

set by_name {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    dict set by_name [$inst getName] $inst
  }
}
set srams {}
foreach name [lsort -dictionary [dict keys $by_name]] {
  lappend srams [dict get $by_name $name]
}
if {[llength $srams] != 4} {
  error "channel macros: expected 4 capture SRAMs, found [llength $srams]"
}

# one row of SRAMs along the north side, pins facing south, with 20 um of rows to the north and east edges
# 40 um to the east drew more of the readout and correlator cells into those rows, next to the SRAM's
# edge, and left the global route with 3 to 9 overflows there (run closure-4).
set width [[[lindex $srams 0] getMaster] getWidth]
set height [[[lindex $srams 0] getMaster] getHeight]
set site [expr {round(0.48 * $units)}]
set track [expr {round(0.42 * $units)}]
set gap [expr {int(ceil(2 * $halo * $units / double($site))) * $site}]
set margin [expr {round((20.0 + $halo) * $units)}]
set east_margin $margin
set row_width [expr {4 * $width + 3 * $gap}]
set x [expr {(([$core xMax] - $east_margin - $row_width) / $site) * $site}]
set y [expr {(([$core yMax] - $margin - $height) / $track) * $track}]
foreach inst $srams {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  puts "macro [$inst getName] at [expr {$x / double($units)}] [expr {$y / double($units)}] R0"
  set x [expr {$x + $width + $gap}]
}

# hold buffers for the SRAM inputs need free rows right under the pins
set strip [expr {round(4 * 3.78 * $units)}]
set bottom [expr {$y - round($halo * $units)}]
foreach inst $srams {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] [expr {$bottom - $strip}] [$box xMax] $bottom]
  $blockage setSoft
}

# The SRAMs block metal1 to metal4 and metal5 runs across, so logic in the rows north of them could
# reach the rest only over the SRAMs, where no vertical track is free. Those rows are kept empty.
set west [expr {[[[lindex $srams 0] getBBox] xMin] - round($halo * $units)}]
set north [expr {[[[lindex $srams 0] getBBox] yMax] + round($halo * $units)}]
odb::dbBlockage_create $block $west $north [$core xMax] [$core yMax]
