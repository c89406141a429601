# converter input buffers at their pins
# Global placement pulls each port buffer toward the delay chain behind it, up to 250 um from the pin,
# and the channel's Liberty then gives the pin that wire (20 to 95 fF in run closure-3), which the
# top's sg13g2_buf_1 drives slowly. Each buffer goes to the core's edge beside its pin, so the pin
# carries only the buffer's input and the buffer drives the wire.
set block [ord::get_db_block]
set core_x [[$block getCoreArea] xMin]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match cnv_* [$bterm getName]]} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "input buffers: [$bterm getName] has [llength $loads] loads, expected its port buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "input buffers: [$bterm getName] drives [[$buffer getMaster] getName], not a port buffer"
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  $buffer setLocation $core_x [expr {$pin_y - [[$buffer getMaster] getHeight] / 2}]
  incr moved
}
if {$moved != 65} {
  error "input buffers: moved $moved port buffers, expected 65"
}

# Left movable, the detailed placer's optimization pulled them back toward their loads, up to 140 um
# inside, and the pins carried up to 56 fF again (run closure-4). They are legalized here and held.
detailed_placement
foreach bterm [$block getBTerms] {
  if {[string match cnv_* [$bterm getName]]} {
    [[lindex [[$bterm getNet] getITerms] 0] getInst] setPlacementStatus FIRM
  }
}
puts "input buffers: $moved converter port buffers beside their pins, held in place"
