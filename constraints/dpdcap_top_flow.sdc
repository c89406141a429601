source /opt/signoff/sdc.tcl

# Read again after the tree, this file keeps the clocks that exist, since OpenSTA crashes on port
# delays that referred to a clock it has replaced.
set defined {}
foreach clock [all_clocks] {
  lappend defined [get_name $clock]
}
foreach {name period} {smp_w 8.680 smp_n 17.360 lnk_clk 10.000 pclk 20.000 scan_clk 40.000} {
  if {$name ni $defined} {
    create_clock -name $name -period $period [get_ports $name]
  }
}
# one setup figure for every clock. narrow's 0.52 ns is left to its mode SDC, and the 0.5 ns of setup
# that the repair keeps in hand covers the difference.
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

# scan links into the channels
# the lockup latches run on the sample tree, so the functional clocks also time them into the channels'
# scan inputs, which feed only scan data inputs and matter in shift alone. scan_clk keeps its checks.
set_false_path -from [get_clocks {smp_w smp_n}] -to [get_pins u_channel_*/scan_in*]


# converter inputs across the two sample clocks
# the flow lets smp_w and smp_n both reach the sample tree, so an input delayed against one is also
# taken into registers and channel pins of the other under the crossing bound between them. only one
# clocks the tree in each mode, so these paths do not exist. the bound had also kept the hold repair
# off the frame strobe (-3.3 ns left at its port register, run top-route-2).
set_false_path -from [get_clocks smp_w] -through [get_ports {cnv_*}] -to [get_clocks smp_n]
set_false_path -from [get_clocks smp_n] -through [get_ports {cnv_*}] -to [get_clocks smp_w]
