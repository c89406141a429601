source /opt/signoff/sdc.tcl

create_clock -name smp_w -period 8.680 [get_ports smp_clk]
create_clock -name scan_clk -period 40.000 [get_ports smp_clk] -add
set_clock_uncertainty -setup 0.26 [get_clocks {smp_w scan_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {smp_w scan_clk}]

# both clocks arrive on smp_clk but never together, because the top selects one of them
set_clock_groups -physically_exclusive -group smp_w -group scan_clk

# smp_n is left out because narrow times the same paths at twice the period with the same hold
# figures. scan_en and scan_mode stay free so that the shift paths are repaired too.
set channel_clocks {smp_w scan_clk}
set constraints [file dirname [info script]]
# orfs reads a copy of this file from its results folder during synthesis
if {![file exists [file join $constraints dpdcap_channel_ports.tcl]]} {
  set constraints [file dirname $::env(SDC_FILE)]
}
source [file join $constraints dpdcap_channel_ports.tcl]

# scan controls
set reference [at_mean_arrival scan_clk]
set_input_delay {*}$reference -min 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$reference -max 16.0 [get_ports {scan_en scan_mode}]
