# the top's window of 0.4 to 4.3 ns counts from its own clock port. it is moved to the smp_clk pin by the
# top trunk latency of each corner, as derived in Timing constraints, Channel converter inputs.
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
set converter_window {
  function {slow {-1.46 2.76} typical {-0.77 3.34} fast {-0.36 3.68} flow {-0.36 2.76}}
  shift {slow {-1.07 3.11} typical {-0.52 3.56} fast {-0.20 3.82} flow {-0.20 3.11}}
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
