source $::env(FLOW_DIR)/common/corner_rc.tcl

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
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
