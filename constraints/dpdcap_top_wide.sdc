source /opt/signoff/sdc.tcl

create_clock -name smp_w -period 8.680 [get_ports smp_w]
create_clock -name smp_n -period 17.360 [get_ports smp_n]
create_clock -name lnk_clk -period 10.000 [get_ports lnk_clk]
create_clock -name pclk -period 20.000 [get_ports pclk]
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan is off in wide operation. with scan_mode and scan_en held low the root muxes pass the
# functional clocks, the reset synchronizers are not bypassed and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# the narrow side of the glitch-free mux is closed in wide operation. its gate output is held low
# so that only smp_w reaches the sample tree, while the wide gate keeps its enable check.
set_case_analysis 0 [get_pins -hierarchical *u_smp_n_gate*/GCLK]

# the chains pass between clock domains, and the kit's scan flops give their scan data checks no
# condition on the scan enable. those checks are disabled because scan_en is low.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]
# each channel's scan inputs feed only the scan data inputs of its chains' first flops, so their checks
# in the channel's timing view are disabled for the same reason
for {set chain 0} {$chain < 8} {incr chain} {
  set_disable_timing -from smp_clk -to "scan_in\[$chain\]" [get_lib_cells */dpdcap_channel]
}

# scan_in and scan_out take the sample clock outside shift so that every port keeps a budget. scan_in
# feeds only scan data inputs, whose checks are disabled above, and scan_out is not timed below.
set sample_clocks {smp_w}
set link_clocks {lnk_clk}
set apb_clocks {pclk}
set scan_clocks {smp_w}
set crossings {
  {pclk smp_w} {smp_w pclk}
  {lnk_clk smp_w} {smp_w lnk_clk}
  {smp_w smp_n} {smp_n smp_w}
}
source [file join [file dirname [info script]] dpdcap_top_ports.tcl]

# scan outputs outside shift
# scan_out belongs to scan_clk (Interface specification, Top ports), and in functional operation no
# receiver samples it, so its paths under the functional clocks are not timed.
set_false_path -to [get_ports {scan_out[*]}]
