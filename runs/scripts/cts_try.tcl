# Clock tree probe of run skew-trim-1: builds the tree on the placed channel with CTS_TRY_ARGS and
# reports the sample clock's arrival spread at the slow corner with placement parasitics. With CTS_TRIM
# set, cts_trim.tcl takes out balancing buffers first. Run through the flow's "run" target with
# CORNERS=slow, RUN_SCRIPT set to this file, and CTS_TRY_OUT naming the arrival listing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PRE_CTS_TCL)
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_TRY_ARGS)
detailed_placement
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/clock_wires.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(CTS_TRIM)]} { source [file join [file dirname [info script]] cts_trim.tcl]; estimate_parasitics -placement }
set times {}
set out [open $::env(CTS_TRY_OUT) w]
foreach pin [get_pins -hierarchical */* -filter "is_register_clock==1"] {
  set clocks [lmap c [get_property $pin clocks] {get_name $c}]
  if {"smp_w" ni $clocks} continue
  set t [get_property $pin arrival_max_rise]
  lappend times $t
  puts $out "[get_full_name $pin]\t$t"
}
close $out
set times [lsort -real $times]
set n [llength $times]
puts [format "CTS_TRY %s: %d sinks, %.3f to %.3f, spread %.3f, 1%%-99%% %.3f" $::env(CTS_TRY_OUT) $n [lindex $times 0] [lindex $times end] [expr {[lindex $times end]-[lindex $times 0]}] [expr {[lindex $times [expr {int(0.99*$n)}]]-[lindex $times [expr {int(0.01*$n)}]]}]]
set cnt 0
foreach inst [[ord::get_db_block] getInsts] { if {[string match *delaybuf* [$inst getName]]} {incr cnt} }
puts "CTS_TRY delaybufs $cnt"
