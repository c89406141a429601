# repair after antenna repair
# The stock repair at global route runs before antenna repair and before the incremental routes that
# follow it, and those can send a net the long way round. In run channel-route-3 a readout net with
# its ends 580 um apart was routed over 2,590 um after repair and reached 561 fF and 7.2 ns of slew.
# Slew, load and timing are repaired again here on the final guides, and antenna repair after them
# keeps 30% of the ratio in hand. The wire length bound stays with placement, since on global-route
# guides it split detours into buffer chains whose own routes broke the slew limit (run channel-grt-trial).
# The incremental routes get the first route's rounds. With the antenna diodes in the east corner of
# the channel, the route after repair stopped there with 2 overflows left, which the detailed router
# can clear, so these routes go on, and congestion_post_repair.rpt names what is left.
set ::incremental_route {-congestion_iterations 60 -allow_congestion}

estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$::incremental_route

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$::incremental_route

# diodes for the block pins and gates that the repairs moved onto new nets
set ::block_diode_nets routed
global_route -start_incremental
source $::env(FLOW_DIR)/common/block_diodes.tcl
global_route -end_incremental {*}$::incremental_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
