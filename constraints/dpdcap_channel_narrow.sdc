source /opt/signoff/sdc.tcl

create_clock -name smp_n -period 17.360 [get_ports smp_clk]
set_clock_uncertainty -setup 0.52 [get_clocks smp_n]
set_clock_uncertainty -hold 0.05 [get_clocks smp_n]

# scan is off in narrow operation, so scan_mode and scan_en are held low and only the
# functional inputs of the scan flops and clock gates are timed
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set channel_clocks {smp_n}
source [file join [file dirname [info script]] dpdcap_channel_ports.tcl]
