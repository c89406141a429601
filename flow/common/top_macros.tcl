source $::env(FLOW_DIR)/common/top_column.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [expr {round(0.48 * $units)}]
set track [expr {round(0.42 * $units)}]

proc instances_of {block master_name} {
  set by_name {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set by_name [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}

# place with the lower-left corner of the rotated outline at x y
proc place_fixed {inst orient x y} {
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
  $inst setPlacementStatus LOCKED
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  puts "macro [$inst getName] at [expr {$x / double($units)}] [expr {$y / double($units)}] $orient"
}

# channels in a column on the west side, channel 0 at the north, 40 um apart
set channels [instances_of $block dpdcap_channel]
if {[llength $channels] != 4} {
  error "top macros: expected 4 channels, found [llength $channels]"
}
set channel_width [[[lindex $channels 0] getMaster] getWidth]
# the column stands east of a strip of rows that holds the converter port buffers, as the outline leaves it
set column_west [expr {[$core xMin] + round(15.84 * $units)}]
foreach inst $channels edges [channel_column $block] {
  place_fixed $inst R0 $column_west [lindex $edges 0]
}
set column_east [expr {$column_west + $channel_width}]

# Nothing crosses a channel below TopMetal2, so top logic in the horizontal channels could only reach
# the rest along them. The placer keeps out of them, and repair may still use them.
set edges [channel_column $block]
for {set index 0} {$index < 3} {incr index} {
  set lower [lindex $edges [expr {$index + 1}] 1]
  set upper [lindex $edges $index 0]
  set blockage [odb::dbBlockage_create $block $column_west $lower $column_east $upper]
  $blockage setSoft
}

# PLL keep-out at the north-east corner, a fifth of the width by a quarter of the height, on every layer
# Its edges are snapped down to the site and row grid, since a fifth of the width lies off the
# 5 nm manufacturing grid and the shapes cut along it would too.
set row [expr {round(3.78 * $units)}]
set keepout_x [expr {(([$die xMax] - ([$die xMax] - [$die xMin]) / 5) / $site) * $site}]
set keepout_y [expr {(([$die yMax] - ([$die yMax] - [$die yMin]) / 4) / $row) * $row}]
odb::dbBlockage_create $block $keepout_x $keepout_y [$die xMax] [$die yMax]
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $keepout_x $keepout_y [$die xMax] [$die yMax]
  }
}

# FIFO SRAMs stacked near the east edge, pins facing east to the link side
set srams [instances_of $block RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $srams] != 2} {
  error "top macros: expected 2 FIFO SRAMs, found [llength $srams]"
}
set link_strip [expr {round(100.8 * $units)}]
set sram_width [[[lindex $srams 0] getMaster] getHeight]
set sram_height [[[lindex $srams 0] getMaster] getWidth]
set x [expr {(([$core xMax] - $link_strip - $sram_width) / $site) * $site}]
set y [expr {[$core yMin] + round(5.04 * $units)}]
foreach inst $srams {
  place_fixed $inst R90 $x $y
  set y [expr {$y + $sram_height + round(10.08 * $units)}]
}
if {$y - round(10.08 * $units) > $keepout_y} {
  error "top macros: FIFO SRAMs reach into the keep-out"
}
