# placed timing of one mode at one corner, each in a session of its own
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "mode $::env(SIGNOFF_MODE) corner $::env(CORNERS)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 2
report_tns -min -digits 2
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
