source $::env(FLOW_DIR)/common/corner_rc.tcl

set ::block_diode_nets all
source $::env(FLOW_DIR)/common/block_diodes.tcl

# clock nets on the thick and low-resistance layers, as the tree was estimated after the clock tree
set_routing_layers -clock Metal4-TopMetal1

# the tree's non-default rules stop incremental routes of clock nets (GRT-0183), as in the channel
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Channel 0's east-edge nets and the clock and reset ports all run down the 40 um channel beside the
# keep-out, where few cells need pin access, so the layers keep more of their tracks than the
# floorplan's adjustments give them. In run top-grt-trial those overflowed there by 1,360, with 0.3 on
# Metal2 and Metal3 by 134, and with these figures not at all.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
