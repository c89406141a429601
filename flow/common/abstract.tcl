# timing views without the port drivers
# The SDC's driving cells stand for what drives a port at the level's own sign-off. Left in, they put a
# buf_4's delay into every arc of the model (0.3 ns at smp_clk at the slow corner), and the parent adds
# its own driver again, so the views are written from a copy of the SDC without them. Each corner reads
# the routed SPEF with the capacitance factor of sign-off's extraction at that corner.
source $::env(SCRIPTS_DIR)/load.tcl

set source [open $::env(RESULTS_DIR)/6_final.sdc]
set copy [open $::env(RESULTS_DIR)/6_final_views.sdc w]
set dropped 0
foreach line [split [read $source] \n] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
if {$dropped == 0} {
  error "abstract: no driving cells found in 6_final.sdc"
}
puts "abstract: $dropped driving cells left out of the views' SDC"

load_design 6_final.odb 6_final_views.sdc
source $::env(FLOW_DIR)/common/corner_spef.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [corner_spef $corner]
}
set_propagated_clock [all_clocks]
# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]

foreach corner $::env(CORNERS) {
  write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
