# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# converter inputs
# the top's window of 0.4 to 4.3 ns counts from its own clock port. it is moved to the smp_clk pin by the
# top trunk latency of each corner, as derived in Timing constraints, Channel converter inputs.
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}
set converter_window {
  function {slow {-1.46 2.76} typical {-0.77 3.34} fast {-0.36 3.68}}
  shift {slow {-1.07 3.11} typical {-0.52 3.56} fast {-0.20 3.82}}
}
set converter_ports [get_ports {cnv_tx[*] cnv_obs[*] cnv_valid}]
set add {}
foreach clock $channel_clocks {
  set kind [expr {$clock eq "scan_clk" ? "shift" : "function"}]
  lassign [dict get $converter_window $kind $role] earliest latest
  set_input_delay -clock $clock -min $earliest $converter_ports {*}$add
  set_input_delay -clock $clock -max $latest $converter_ports {*}$add
  set add -add_delay
}

# control, readout and results
# the top registers these ports next to the partition on a tree balanced to the channel's,
# and takes 40% of the period for its clock-to-output, the route and its setup
set inputs [get_ports {ctl_* rd_ready smp_rst_n scan_in[*]}]
set outputs [get_ports {rd_data[*] rd_valid rd_last res_* scan_out[*]}]
set add {}
foreach clock $channel_clocks {
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set reference [at_mean_arrival $clock]
  set_input_delay {*}$reference -min 0.0 $inputs {*}$add
  set_input_delay {*}$reference -max $budget $inputs {*}$add
  set_output_delay {*}$reference -min 0.0 $outputs {*}$add
  set_output_delay {*}$reference -max $budget $outputs {*}$add
  set add -add_delay
}
