set ::balance_added 0

# Latencies of each register's active edge per clock, from the sign-off command's SDC procedures that the flow SDC
# also reads. Pin properties were no use here, since their rise arrival follows scan_clk's falling
# edge wherever one reaches the pin.
source /opt/signoff/sdc.tcl
proc group_mean {clock {of ""}} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {$of eq ""} {
    set of $clock
  }
  set total 0.0
  set count 0
  dict for {pin corners} [dict get $latencies $of] {
    set name [get_full_name $pin]
    if {[string match u_clocking/u_sync_select_* $name] || [string match u_clocking/*enable* $name] ||
        ![dict exists $latencies $clock $pin slow]} {
      continue
    }
    set total [expr {$total + [dict get $latencies $clock $pin slow]}]
    incr count
  }
  return [expr {1e9 * $total / $count}]
}

# delay cell in front of one input pin, placed at that pin
proc delay_before {iterm master} {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set name "clock_balance_$::balance_added"
  set cell [odb::dbInst_create [ord::get_db_block] $master $name]
  set delayed [odb::dbNet_create [ord::get_db_block] "${name}_net"]
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delayed
  $iterm connect $delayed
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr ::balance_added
}

# slow-corner latency of the clock's rising edge at a pin, midway between early and late like the
# sign-off command's mean
proc pin_mean {pin clock} {
  # arrivals are searched only on demand
  sta::worst_slack_cmd max
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner name mark] &&
          $corner eq "slow" && $name eq $clock && $mark eq "^"} {
        lappend times [expr {1e9 * [$path arrival]}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "clock balance: no $clock arrival at [get_full_name $pin]"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# delay cell between a net and all its loads but those of the excluded instances
proc delay_after {net master exclude} {
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found x y
  set name "clock_balance_$::balance_added"
  set cell [odb::dbInst_create [ord::get_db_block] $master $name]
  set delayed [odb::dbNet_create [ord::get_db_block] "${name}_net"]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $exclude} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delayed
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr ::balance_added
}
