source /opt/signoff/sdc.tcl

create_clock -name scan_clk -period 40.000 [get_ports smp_clk]
set_clock_uncertainty -setup 0.26 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift is timed with scan_mode and scan_en held high, so every flop takes its scan input
# and every clock gate is open
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

set channel_clocks {scan_clk}
source [file join [file dirname [info script]] dpdcap_channel_ports.tcl]
