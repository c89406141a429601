# window row by corner role
set role slow
if {[info exists ::converter_role]} {
  set role $::converter_role
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}
# each row is the top's window of 0.4 to 4.3 ns moved to this smp_clk pin by the top's trunk latency at
# that corner, the late trunk for the minimum and the early trunk for the maximum, with 0.15 ns more at
# each end for the routed trunk (Timing constraints, Channel converter inputs). the trunk is held to
# 2.0 to 2.45 ns at the slow corner, which scales to 1.28 to 1.62 ns typical and 0.88 to 1.13 ns fast.
# the flow row takes the fast minimum and the slow maximum, since one session holds both corners, and
# the padding after the tree checks each corner against its own row.
set converter_window {slow {-2.20 2.45} typical {-1.37 3.17} fast {-0.88 3.57} flow {-0.88 2.45}}
set converter_ports [get_ports {cnv_tx[*] cnv_obs[*] cnv_valid}]
set add {}
foreach clock $channel_clocks {
  lassign [dict get $converter_window $role] earliest latest
  # no reference pin, because the window counts from the clock at smp_clk and not from the registers.
  # shift takes the functional row, which is earlier at both ends, and its 40 ns period covers the rest.
  set_input_delay -clock $clock -min $earliest $converter_ports {*}$add
  set_input_delay -clock $clock -max $latest $converter_ports {*}$add
  set add -add_delay
}
