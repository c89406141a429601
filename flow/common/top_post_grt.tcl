source $::env(FLOW_DIR)/common/post_grt.tcl

# frame strobe on its own wire figures
source $::env(FLOW_DIR)/common/frame_hold.tcl
set slacks [frame_slacks [get_pins {u_trigger/frame_port*/D}] -global_routing]
set figures [lmap {corner values} $slacks {format "%s %.3f" $corner [dict get $values hold]}]
puts "frame strobe hold at global route: [join $figures {, }]"
