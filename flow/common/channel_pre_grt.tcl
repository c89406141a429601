source $::env(FLOW_DIR)/common/corner_rc.tcl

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
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.05
