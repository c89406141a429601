# mean sample clock latency of the routed channel's registers from its clock pin, for the top to
# balance its own registers against
# measured from the pin without the port driver, as the timing views are
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc
source $::env(FLOW_DIR)/common/corner_spef.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [corner_spef $corner]
}
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

set slow [mean_clock_arrival smp_w slow]
set fast [mean_clock_arrival smp_w fast]
if {$slow <= 0.0 || $fast <= 0.0} {
  error "clock latency: no propagated smp_w latency"
}
set stream [open $::env(RESULTS_DIR)/clock_latency.txt w]
puts $stream [format "mean slow %.3f fast %.3f" $slow $fast]
close $stream
puts [format "clock latency: mean %.3f ns at the slow corner, %.3f ns at the fast corner" $slow $fast]
