# The flow SDC adds the scan clock only once the tree is built, and the stock repair after the tree is
# skipped so that it runs here against the whole SDC.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/clock_wires.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/clock_repeaters.tcl
estimate_parasitics -placement

if {[info exists ::env(CONVERTER_PADDING)] && $::env(CONVERTER_PADDING)} {
  source $::env(FLOW_DIR)/common/converter_padding.tcl
}
if {[info exists ::env(CHANNEL_LATENCY)]} {
  source $::env(FLOW_DIR)/common/clock_procs.tcl
  source $::env(FLOW_DIR)/common/top_scan_root.tcl
  source $::env(FLOW_DIR)/common/top_channel_clock.tcl
  source $::env(FLOW_DIR)/common/top_clock_balance.tcl
}

source $::env(LEVEL_SDC)
if {[info exists ::env(FRAME_PADDING)] && $::env(FRAME_PADDING)} {
  source $::env(FLOW_DIR)/common/top_frame_padding.tcl
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
