source /opt/signoff/sdc.tcl

# Read again after the tree, this file keeps the clock that exists, since OpenSTA crashes on port
# delays that referred to a clock it has replaced.
set defined {}
foreach clock [all_clocks] {
  lappend defined [get_name $clock]
}
if {"smp_w" ni $defined} {
  create_clock -name smp_w -period 8.680 [get_ports smp_clk]
}
# scan_clk is added only once the tree is built, because the tree builder stops on two clocks at one pin
# (CTS-0114). the hook after the tree sets ::clock_tree_built and reads this file again.
set channel_clocks {smp_w}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  if {"scan_clk" ni $defined} {
    create_clock -name scan_clk -period 40.000 [get_ports smp_clk] -add
  }
  # both clocks arrive on smp_clk but never together, because the top selects one of them
  set_clock_groups -physically_exclusive -group smp_w -group scan_clk
  set channel_clocks {smp_w scan_clk}
}
set_clock_uncertainty -setup 0.26 [get_clocks $channel_clocks]
set_clock_uncertainty -hold 0.05 [get_clocks $channel_clocks]
if {![info exists ::converter_role]} {
  set ::converter_role flow
}

# smp_n is left out because narrow times the same paths at twice the period with the same hold
# figures. scan_en and scan_mode stay free so that the shift paths are repaired too.
set constraints [file dirname [info script]]
# orfs reads a copy of this file from its results folder during synthesis
if {![file exists [file join $constraints dpdcap_channel_ports.tcl]]} {
  set constraints [file dirname $::env(SDC_FILE)]
}
source [file join $constraints dpdcap_channel_ports.tcl]

# scan controls
# they take 40% of the scan_clk period, as every other input from the top does. before the tree they are
# left unconstrained, since only smp_w exists then.
if {"scan_clk" in $channel_clocks} {
  set reference [at_mean_arrival scan_clk]
  set_input_delay {*}$reference -min 0.0 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$reference -max 16.0 [get_ports {scan_en scan_mode}]
}
