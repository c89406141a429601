# spare cells for metal-only ECOs, after the placement resizer
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set groups $::env(SPARE_GROUPS)

# one group: kind, cell, count and the tie net of each input
# The flop keeps a tie net of its own and no dont_touch, because the tree builder stops when it must
# rewire a dont_touch flop. Its clock, scan enable and reset are tied low, so it is held in reset and
# on no clock net.
set kinds {
  flop sg13g2_sdfrbpq_1 1 {D flop SCD flop SCE flop CLK flop RESET_B flop}
  nand sg13g2_nand2_2   2 {A high B high}
  inv  sg13g2_inv_2     2 {A low}
  nor  sg13g2_nor2_2    2 {A low B low}
  buf  sg13g2_buf_2     2 {A low}
}
set ties {
  low  sg13g2_tielo L_LO tielo_0
  flop sg13g2_tielo L_LO tielo_1
  high sg13g2_tiehi L_HI tiehi_0
}

set group_cells {}
foreach {tie cell pin suffix} $ties {
  lappend group_cells $suffix $cell
}
foreach {kind cell count inputs} $kinds {
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells ${kind}_$index $cell
  }
}

# footprint of a group, laid out over two rows
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set total 0
foreach {suffix cell} $group_cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spare: no master $cell"
  }
  incr total [$master getWidth]
}
set group_width [expr {(($total / 2 + 4 * $site_width) / $site_width) * $site_width}]
set group_height [expr {2 * $row_height}]

# free spans of each row, without macros, blockages and the keep-out
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_span {spans y x0 x1} {
  if {![dict exists $spans $y]} {
    return 0
  }
  foreach span [dict get $spans $y] {
    lassign $span low high
    if {$x0 >= $low && $x1 <= $high} {
      return 1
    }
  }
  return 0
}

proc group_fits {spans obstacles x y width height row_height} {
  if {![in_span $spans $y $x [expr {$x + $width}]] ||
      ![in_span $spans [expr {$y + $row_height}] $x [expr {$x + $width}]]} {
    return 0
  }
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $y + $height} {
      return 0
    }
  }
  return 1
}

# row area, for the first lattice pitch
set row_area 0.0
dict for {y list} $spans {
  foreach span $list {
    lassign $span low high
    set row_area [expr {$row_area + double($high - $low) * $row_height}]
  }
}

# A square lattice over the core, shrunk until enough of its points hold a whole group. Rows of
# points run in alternate directions, so that dropping the surplus evenly keeps the spread.
set pitch [expr {sqrt($row_area / $groups)}]
while {1} {
  set points {}
  set columns [expr {max(1, int([$core dx] / $pitch))}]
  set lines [expr {max(1, int([$core dy] / $pitch))}]
  set x_step [expr {double([$core dx]) / $columns}]
  set y_step [expr {double([$core dy]) / $lines}]
  for {set line 0} {$line < $lines} {incr line} {
    set y [expr {[$core yMin] + int((($line + 0.5) * $y_step - $group_height / 2) / $row_height) * $row_height}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      lappend order $column
    }
    if {$line % 2} {
      set order [lreverse $order]
    }
    foreach column $order {
      set x [expr {[$core xMin] + int((($column + 0.5) * $x_step - $group_width / 2) / $site_width) * $site_width}]
      if {[group_fits $spans $obstacles $x $y $group_width $group_height $row_height]} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] >= $groups} {
    break
  }
  if {$pitch < $group_width} {
    error "spare: room for [llength $points] of $groups groups"
  }
  set pitch [expr {$pitch * 0.97}]
}
set chosen {}
for {set group 0} {$group < $groups} {incr group} {
  lappend chosen [lindex $points [expr {int(($group + 0.5) * [llength $points] / $groups)}]]
}
puts [format "spare: %d groups on a lattice of %.1f um, %d of its points free" $groups \
  [expr {$pitch / $units}] [llength $points]]

# groups
set kept {}
set created 0
set area 0.0
for {set group 0} {$group < $groups} {incr group} {
  lassign [lindex $chosen $group] x0 y0
  set nets [dict create]
  foreach {tie cell pin suffix} $ties {
    set net [odb::dbNet_create $block spare_${group}_$tie]
    set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${group}_$suffix]
    [$inst findITerm $pin] connect $net
    lappend kept $inst
    dict set nets $tie $net
  }

  foreach {kind cell count inputs} $kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${group}_${kind}_$index]
      foreach {pin tie} $inputs {
        [$inst findITerm $pin] connect [dict get $nets $tie]
      }
      if {$kind ne "flop"} {
        lappend kept $inst
      }
    }
  }

  # placed side by side over two rows, the legalizer takes them from there
  set x $x0
  set y $y0
  foreach {suffix cell} $group_cells {
    set inst [$block findInst spare_${group}_$suffix]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x0 + $group_width} {
      set x $x0
      set y [expr {$y0 + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
    set area [expr {$area + double($width) * $row_height / ($units * $units)}]
    incr created
  }
  foreach tie {low high} {
    lappend kept [dict get $nets $tie]
  }
}

# global_connect skips a dont_touch cell, so the supplies are joined first
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}
puts [format "spare: %d cells in %d groups, %.1f um2" $created $groups $area]
