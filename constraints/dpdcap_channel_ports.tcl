# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# slew limits
source [file join [file dirname [info script]] dpdcap_slew.tcl]

# converter inputs
source [file join [file dirname [info script]] dpdcap_channel_converter.tcl]

# control, readout and results
# the top registers these ports next to the partition on a tree balanced to the channel's,
# and takes 40% of the period for its clock-to-output, the route and its setup. the scan ports take the
# same figure in every mode so that each port has a budget, though only shift uses them.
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
