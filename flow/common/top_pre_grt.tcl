source $::env(FLOW_DIR)/common/top_antennas.tcl

# clock nets on the thick and low-resistance layers, as the tree was estimated after the clock tree
set_routing_layers -clock Metal4-TopMetal1
