# frame strobe hold at each corner
# The strobe's port register is clocked at the channels' latency, about 5 ns after the port clock at
# the slow corner, while the strobe may change 0.4 ns after it. The flow's repair met hold on it at
# global route, and sign-off still read -0.546 ns at the slow corner and -0.124 ns at the fast one
# (run top-route-3), so delay cells go in front of the register until each corner keeps its margin,
# measured on that corner alone as the converter padding of the channel does.
set pad_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
# The flow read +1.01 ns at the slow corner where sign-off then read -0.13 ns, and -0.01 ns at the
# typical corner, with the mux beside the ports (run closure-1), so each corner keeps its own margin.
set pad_margins {slow 1.3 typ 0.6 fast 0.3}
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
  estimate_parasitics -placement
  set worst_hold 1e9
  set short 0
  foreach scene {slow typ fast} {
    set path [lindex [find_timing_paths -to $endpoint -path_delay min -scenes $scene -group_path_count 1] 0]
    if {$path eq ""} {
      error "frame padding: no hold path to [get_full_name $endpoint] at $scene"
    }
    set slack [get_property $path slack]
    set worst_hold [expr {min($worst_hold, $slack)}]
    if {$slack < [dict get $pad_margins $scene]} {
      set short 1
    }
  }
  set setup_path [lindex [find_timing_paths -to $endpoint -path_delay max -scenes slow -group_path_count 1] 0]
  set setup [get_property $setup_path slack]
  puts [format "frame padding round %d: worst hold %.3f, slow setup %.3f" $round $worst_hold $setup]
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
