source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 2
report_tns -min -digits 2

# worst setup endpoints at the slow corner, then the worst path in full
report_checks -path_delay max -scene slow -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 3
report_checks -path_delay max -scene slow -path_group smp_w -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scene fast -group_path_count 10 -format end

# congestion from a global route of the placed cells
if {[info exists ::env(REPORT_CONGESTION)] && $::env(REPORT_CONGESTION)} {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt -allow_congestion -verbose
}
