# window row by corner role
set role slow
if {[info exists ::converter_role]} {
  set role $::converter_role
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}

# basis of each row, from the routed top of run closure-3 read as sign-off reads it
# Per corner: the earliest and latest derated sample clock arrival at the four smp_clk pins, widened by
# an allowance for the rebuilt top (0.10 ns slow, scaled for the other corners), then the least and
# most delay of the top's port buffer and its wire up to a channel pin. The top's ECO stage checks
# its routed trunk and port buffers against these figures (Timing constraints, Channel converter
# inputs).
set converter_basis {
  slow    {1.666 2.132 0.070 0.150}
  typical {1.043 1.356 0.050 0.100}
  fast    {0.702 0.928 0.035 0.070}
}
set converter_window {}
dict for {corner basis} $converter_basis {
  lassign $basis clock_early clock_late strip_early strip_late
  dict set converter_window $corner [list [expr {0.4 + $strip_early - $clock_late}] [expr {4.3 + $strip_late - $clock_early}]]
}
# the flow holds all corners in one session, so its row takes the fast minimum and the slow maximum,
# and the padding after the tree checks each corner against its own row
dict set converter_window flow [list [lindex [dict get $converter_window fast] 0] [lindex [dict get $converter_window slow] 1]]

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
