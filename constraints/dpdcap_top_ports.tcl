# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# slew limits
source [file join [file dirname [info script]] dpdcap_slew.tcl]

# converter inputs
# the front end's window counts from the sample clock at this block's own port, so no reference pin
# is used. in shift the tester drives these ports and its window counts from the mean arrival.
set converter_ports [get_ports {cnv_tx_* cnv_obs_* cnv_valid_* cnv_frame}]
set add {}
foreach clock $sample_clocks {
  set reference [list -clock $clock]
  if {$clock eq "scan_clk"} {
    set reference [at_mean_arrival $clock]
  }
  set_input_delay {*}$reference -min 0.4 $converter_ports {*}$add
  set_input_delay {*}$reference -max 4.3 $converter_ports {*}$add
  set add -add_delay
}

# stream
set add {}
foreach clock $link_clocks {
  set reference [at_mean_arrival $clock]
  set_input_delay {*}$reference -min 0.0 [get_ports m_axis_tready] {*}$add
  set_input_delay {*}$reference -max 4.0 [get_ports m_axis_tready] {*}$add
  set_output_delay {*}$reference -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}] {*}$add
  set_output_delay {*}$reference -max 4.5 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}] {*}$add
  set add -add_delay
}

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set add {}
foreach clock $apb_clocks {
  set reference [at_mean_arrival $clock]
  set_input_delay {*}$reference -min 0.0 $apb_inputs {*}$add
  set_input_delay {*}$reference -max 8.0 $apb_inputs {*}$add
  set_output_delay {*}$reference -min 0.0 $apb_outputs {*}$add
  set_output_delay {*}$reference -max 8.0 $apb_outputs {*}$add
  set add -add_delay
}

# scan chain ends
# the scan ports get 40% of the period outside the block, as the channel boundary does
set add {}
foreach clock $scan_clocks {
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set reference [at_mean_arrival $clock]
  set_input_delay {*}$reference -min 0.0 [get_ports {scan_in[*]}] {*}$add
  set_input_delay {*}$reference -max $budget [get_ports {scan_in[*]}] {*}$add
  set_output_delay {*}$reference -min 0.0 [get_ports {scan_out[*]}] {*}$add
  set_output_delay {*}$reference -max $budget [get_ports {scan_out[*]}] {*}$add
  set add -add_delay
}

# resets
# each reset port is asserted at any time and released through reset synchronizers, so its paths are
# bounded instead of timed against a clock. the bound is one period of the fastest clock whose
# synchronizers it reaches, which is smp_w for rst_lnk_n too because of the joint fifo reset.
foreach {port limit} {rst_smp_n 8.680 rst_lnk_n 8.680 rst_apb_n 20.000} {
  set_max_delay -ignore_clock_latency $limit -from [get_ports $port]
  set_false_path -hold -from [get_ports $port]
}

# clock domain crossings
# each pair is asynchronous, and every path between them ends on a synchronizer or on held data that
# a synchronized flag qualifies. the path is bounded to one period of the faster clock.
foreach pair $crossings {
  lassign $pair launch capture
  set limit [expr {min([get_property [get_clocks $launch] period], [get_property [get_clocks $capture] period])}]
  set_max_delay -ignore_clock_latency $limit -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
