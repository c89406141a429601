# The top's window of 0.4 to 4.3 ns counts from its own clock port. It is moved to the smp_clk pin by the
# latency of the top's channel trunk at each corner, late for the earliest arrival and early for the
# latest, with 0.15 ns for the route (Timing constraints, Channel converter inputs). Shift takes the
# functional window, which is the stricter, since scan_clk skips the glitch-free mux.
# The flow times both corners in one session with one window. It takes the fast corner's earliest
# arrival, which binds hold there, and the slow corner's latest, which binds setup. The slow corner's
# earlier arrival is then met by the converter hold padding after the clock tree, which checks each
# corner against its own window (role slow or fast in ::converter_role).
set role slow
if {[info exists ::converter_role]} {
  set role $::converter_role
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}
set converter_window {slow {-2.75 1.83} typical {-1.63 2.81} fast {-1.07 3.29} flow {-1.07 1.83}}
set converter_ports [get_ports {cnv_tx[*] cnv_obs[*] cnv_valid}]
set add {}
foreach clock $channel_clocks {
  lassign [dict get $converter_window $role] earliest latest
  set_input_delay -clock $clock -min $earliest $converter_ports {*}$add
  set_input_delay -clock $clock -max $latest $converter_ports {*}$add
  set add -add_delay
}
