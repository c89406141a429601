# frame strobe slack at each corner
# The strobe crosses the empty gap between channels 1 and 2 on Metal3, where its nets extract at
# 0.079 fF/um and 0.44 ohm/um, against the platform's 0.173 fF/um for signal wires and 0.183 fF/um for
# Metal3. On the platform's figures the strobe's hold read 0.8 ns better than sign-off at the slow
# corner (run closure-3), so the nets of its data path are estimated again on their own figures before
# it is timed. Every other net, the clock tree included, keeps the flow's own estimate.
set ::frame_wire {resistance 0.44e-3 capacitance 0.079e-3}

# {corner {hold slack setup slack}} of the register's data pin, worst over its clocks
proc frame_slacks {endpoint estimate} {
  estimate_parasitics $estimate

  # nets of the data path
  # Path groups come back one per clock with scan_clk's first, so every list is sorted by slack. The
  # path objects must be read before the next timing command, which frees them.
  set path [lindex [find_timing_paths -to $endpoint -path_delay min -scenes slow -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "frame strobe: no hold path to [get_full_name $endpoint]"
  }
  set nets {}
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net ne "" && $net ni $nets} {
      lappend nets $net
    }
  }

  foreach corner $::env(CORNERS) {
    set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set_wire_rc -corner $corner -signal -resistance [dict get $::frame_wire resistance] \
      -capacitance [expr {[dict get $::frame_wire capacitance] * $factor}]
  }
  foreach net $nets {
    est::estimate_parasitic_net $net
  }
  sta::delays_invalid

  set slacks {}
  foreach corner $::env(CORNERS) {
    foreach {check delay} {hold min setup max} {
      set path [lindex [find_timing_paths -to $endpoint -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        error "frame strobe: no $check path to [get_full_name $endpoint] at $corner"
      }
      dict set slacks $corner $check [get_property $path slack]
    }
  }

  source $::env(FLOW_DIR)/common/corner_rc.tcl
  estimate_parasitics $estimate
  return $slacks
}
