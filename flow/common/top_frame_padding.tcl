# frame strobe hold at each corner
# The strobe's port register is clocked about 3.7 ns after the port clock at the slow corner, while the
# strobe may change 0.4 ns after it. Delay cells go in front of the register until each corner keeps
# the ECO stage's margin and 0.05 ns more for the estimate, so that the ECO stage finds nothing to add.
source $::env(FLOW_DIR)/common/frame_hold.tcl
set pad_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set pad_margins {slow 0.20 typ 0.15 fast 0.13}
set pad_limit 12
set block [ord::get_db_block]
set added 0

# paths are searched to the register, since a search from a port whose delay counts from a clock pin
# behind the mux does not end
set endpoint [get_pins {u_trigger/frame_port*/D}]
if {[llength $endpoint] != 1} {
  error "frame padding: expected one strobe register data pin, found [llength $endpoint]"
}

for {set round 1} {$round <= $pad_limit} {incr round} {
  set slacks [frame_slacks $endpoint -placement]
  set worst_hold 1e9
  set short 0
  set figures {}
  dict for {corner values} $slacks {
    set hold [dict get $values hold]
    set worst_hold [expr {min($worst_hold, $hold)}]
    if {$hold < [dict get $pad_margins $corner]} {
      set short 1
    }
    lappend figures [format "%s %.3f" $corner $hold]
  }
  set setup [dict get $slacks slow setup]
  puts [format "frame padding round %d: hold %s, slow setup %.3f" $round [join $figures {, }] $setup]
  if {!$short || $setup < 1.5} {
    break
  }

  # cells go in through the database, with nets named apart from their instances
  set load [sta::sta_to_db_pin $endpoint]
  set net [$load getNet]
  lassign [$load getAvgXY] found x y
  set pad [odb::dbInst_create $block $pad_master "frame_pad_$added"]
  set padded [odb::dbNet_create $block "frame_pad_net_$added"]
  $load disconnect
  [$pad findITerm A] connect $net
  [$pad findITerm X] connect $padded
  $load connect $padded
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  incr added
  detailed_placement
}
puts "frame padding: $added cells of [$pad_master getName]"
if {$worst_hold < 0} {
  error "frame padding: hold still fails by [format %.3f [expr {-$worst_hold}]] ns"
}
global_connect
