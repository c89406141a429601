source /opt/signoff/sdc.tcl

create_clock -name smp_w -period 8.680 [get_ports smp_w]
create_clock -name smp_n -period 17.360 [get_ports smp_n]
create_clock -name lnk_clk -period 10.000 [get_ports lnk_clk]
create_clock -name pclk -period 20.000 [get_ports pclk]
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift is timed with scan_mode and scan_en held high. the root muxes then pass scan_clk to every
# register except those of the glitch-free mux, every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# the tester drives and reads every port in shift, so every port budget counts from scan_clk
set sample_clocks {scan_clk}
set link_clocks {scan_clk}
set apb_clocks {scan_clk}
set scan_clocks {scan_clk}
# the glitch-free mux and its synchronizers stay on smp_w and smp_n in shift, so their crossings keep
# their bounds
set crossings {
  {scan_clk smp_w} {smp_w scan_clk}
  {scan_clk smp_n} {smp_n scan_clk}
  {smp_w smp_n} {smp_n smp_w}
}
source [file join [file dirname [info script]] dpdcap_top_ports.tcl]
