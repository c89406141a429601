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
