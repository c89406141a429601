source /opt/signoff/sdc.tcl

create_clock -name smp_w -period 8.680 [get_ports smp_w]
create_clock -name smp_n -period 17.360 [get_ports smp_n]
create_clock -name lnk_clk -period 10.000 [get_ports lnk_clk]
create_clock -name pclk -period 20.000 [get_ports pclk]
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan_mode and scan_en stay free so that one database closes all modes. the root muxes then carry
# scan_clk and the functional clocks into the same trees, but never both at once.
set_clock_groups -logically_exclusive -group scan_clk -group {smp_w smp_n lnk_clk pclk}

set sample_clocks {smp_w smp_n scan_clk}
set link_clocks {lnk_clk scan_clk}
set apb_clocks {pclk scan_clk}
set scan_clocks {scan_clk}
set crossings {
  {pclk smp_w} {smp_w pclk} {pclk smp_n} {smp_n pclk}
  {lnk_clk smp_w} {smp_w lnk_clk} {lnk_clk smp_n} {smp_n lnk_clk}
  {smp_w smp_n} {smp_n smp_w}
}
set constraints [file dirname [info script]]
# orfs reads a copy of this file from its results folder during synthesis
if {![file exists [file join $constraints dpdcap_top_ports.tcl]]} {
  set constraints [file dirname $::env(SDC_FILE)]
}
source [file join $constraints dpdcap_top_ports.tcl]

# scan controls
set reference [at_mean_arrival scan_clk]
set_input_delay {*}$reference -min 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$reference -max 16.0 [get_ports {scan_en scan_mode}]
