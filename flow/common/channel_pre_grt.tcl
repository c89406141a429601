source $::env(FLOW_DIR)/common/corner_rc.tcl

# The rows east of the last SRAM are reached from the rest of the core only through the 30 um between
# the SRAM's foot and the east edge, and the supply's via stacks take a third of that width. The
# global route there is full: a clock net that has to cross it may lose and go round the SRAMs. In run
# diodes-1 the readout's output clock gate stood just above the foot, and its smp_clk leaf came from
# below and was routed over about 1,770 um round the SRAMs, giving 0.428 ns at its CLK pin against the
# SDC's 0.25 ns. Such a gate therefore moves down to the rows below the foot, beside its leaf, and the
# buffer at the root of its gated tree goes with it: the gated clock then crosses on that buffer's
# strong output, and no more clock nets cross than before. Trial global routes (without the root
# buffer moved, another clock net went round instead) are in run strip-clock-1.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set last {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] && ($last eq {} || [[$inst getBBox] xMax] > [[$last getBBox] xMax])} {
    set last $inst
  }
}
set east [[$last getBBox] xMax]
set foot [[$last getBBox] yMin]
set row [[lindex [$block getRows] 0] getSite]
set row [$row getHeight]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $east || [$box yMin] < $foot} {
    continue
  }
  set driver {}
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || [[$driver getBBox] yMax] > $foot} {
    continue
  }
  set y [expr {$foot - 3 * $row}]
  puts [format "clock gate %s moves from %.2f %.2f to %.2f %.2f, its clock driven by %s" [$inst getName] \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMin] / double($units)}] [expr {$y / double($units)}] [$driver getName]]
  $inst setLocation [$box xMin] $y
  incr moved
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMaster] getName] eq "sg13g2_buf_16"} {
    set root [lindex $loads 0]
    set rbox [$root getBBox]
    puts [format "  and its root buffer %s from %.2f %.2f" [$root getName] \
      [expr {[$rbox xMin] / double($units)}] [expr {[$rbox yMin] / double($units)}]]
    $root setLocation [$rbox xMin] [expr {$y - $row}]
  }
}
if {$moved > 0} {
  detailed_placement
  check_placement
}

set ::block_diode_nets all
source $::env(FLOW_DIR)/common/block_diodes.tcl

# clock nets on the upper layers, as the tree was estimated
set_routing_layers -clock Metal4-Metal5

# The tree's non-default rules stopped the incremental route of a clock net during antenna repair
# (GRT-0183, heap underflow), so clock nets take the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The finer clock tree and the repair against the slow corner's capacitance left 17 overflows after 30
# rounds of the first global route (run closure-2, first attempt), in the 30 um of rows between the
# last SRAM and the east edge, where the readout and control pins' buffers stand. The lower layers keep
# more of their tracks here than the floorplan's adjustments give them, and the router gets more rounds.
# With the SDC's 0.86 ns data slew limit and the spare cells, the same rows left 4 to 9 overflows after
# 60 rounds (run closure-4), so Metal3 and Metal5 keep more of their tracks as well.
# The strip of rows east of the last SRAM carries the east pins' nets and their port buffers, flops
# and diodes, and the SRAM beside it has no horizontal capacity. After the repairs on the global route
# the router overflowed there, over the SRAM's east edge, on nets that start and end in the strip. Its
# Metal2 and Metal3 therefore keep all their tracks there, from 60 um below the SRAM's foot, where the
# first overflow of the trials stood, and the rest of the core keeps 0.5 and 0.3.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# the east edge of the last SRAM and its foot
set last {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] && ($last eq {} || [[$inst getBBox] xMax] > [[$last getBBox] xMax])} {
    set last $inst
  }
}
set strip_x [[$last getBBox] xMax]
set strip_y [[$last getBBox] yMin]
set strip_x [expr {$strip_x / double($units)}]
set strip_y [expr {$strip_y / double($units) - 60.0}]
set die_x [expr {[$die xMax] / double($units)}]
set die_y [expr {[$die yMax] / double($units)}]
puts [format "global route: Metal2 and Metal3 keep all their tracks east of x = %.2f um above y = %.2f um" $strip_x $strip_y]
set_global_routing_layer_adjustment Metal2 0
set_global_routing_layer_adjustment Metal3 0
foreach region [list [list 0.001 0.001 $strip_x $die_y] [list $strip_x 0.001 $die_x $strip_y]] {
  set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.5
  set_global_routing_region_adjustment $region -layer Metal3 -adjustment 0.3
}
# With the antenna diodes beside the SRAM and east inputs, the stock repair's incremental route left 2
# overflows south-east of the last SRAM and stopped there, asking for Metal4 and Metal5 at 0. Those
# layers carry a fifth of their tracks at most.
set_global_routing_layer_adjustment Metal4 0
set_global_routing_layer_adjustment Metal5 0
