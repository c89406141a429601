# repeaters on long wires
# The stock repair splits no wire by length, so a weak gate kept driving a long net as long as the
# placement estimate stayed under the slew limit. MAX_WIRE_LENGTH bounds every net, and the value is
# derived in the Design plan (Timing budgets, Long wires).
source $::env(FLOW_DIR)/common/corner_rc.tcl

proc ::repair_design_helper {} {
  puts "Perform buffer insertion and gate resizing..."
  set arguments [list -verbose -max_wire_length $::env(MAX_WIRE_LENGTH)]
  append_env_var arguments CAP_MARGIN -cap_margin 1
  append_env_var arguments SLEW_MARGIN -slew_margin 1
  append_env_var arguments MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  log_cmd repair_design {*}$arguments
}
