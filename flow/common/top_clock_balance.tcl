# The channels' registers sit behind their own trees, which the top's tree builder cannot see. Delay
# cells go in front of the top's own sample register tree until its mean latency matches a channel
# pin's latency plus the channel's internal latency, and in front of the scan_clk inputs of the link
# and APB scan muxes until those trees match the sample tree in shift.
set block [ord::get_db_block]
set coarse_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set fine_master [[ord::get_db] findMaster sg13g2_buf_4]
set balance_limit 24
set balance_added 0

# Latencies of each register's active edge per clock, from the sign-off SDC helper that the flow SDC
# also reads. Pin properties were no use here, since their rise arrival follows scan_clk's falling
# edge wherever one reaches the pin.
source /opt/signoff/sdc.tcl
proc group_late {clock {of ""}} {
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
  set delayed [odb::dbNet_create [ord::get_db_block] $name]
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delayed
  $iterm connect $delayed
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr ::balance_added
}

proc balance {label input target_proc actual_proc} {
  for {set round 1} {$round <= $::balance_limit} {incr round} {
    estimate_parasitics -placement
    set gap [expr {[$target_proc] - [$actual_proc]}]
    puts [format "clock balance %s round %d: %.3f ns early" $label $round $gap]
    if {$gap < 0.15} {
      return
    }
    delay_before $input [expr {$gap > 0.9 ? $::coarse_master : $::fine_master}]
    detailed_placement
  }
}

# channel latency, late at the slow corner
set stream [open $::env(CHANNEL_LATENCY)]
lassign [gets $stream] - - - ::channel_late
close $stream
proc channel_target {} {
  set total 0.0
  foreach pin [get_pins u_channel_*/smp_clk] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / 4 + $::channel_late}]
}
proc top_sample {} {
  return [group_late smp_w]
}

# the top's sample registers, behind the register tree's root buffer
set root [$block findInst clkbuf_regs_1_smp_w]
if {$root eq "NULL"} {
  error "clock balance: no register tree root clkbuf_regs_1_smp_w"
}
balance sample [$root findITerm A] channel_target top_sample

# link and APB trees in shift, on their scan muxes' scan_clk inputs
proc sample_shift {} {
  return [group_late scan_clk smp_w]
}
proc link_shift {} {
  return [group_late scan_clk lnk_clk]
}
proc apb_shift {} {
  return [group_late scan_clk pclk]
}
balance link [[$block findInst u_clocking/u_lnk_scan_mux/u_cell] findITerm A1] sample_shift link_shift
balance apb [[$block findInst u_clocking/u_pclk_scan_mux/u_cell] findITerm A1] sample_shift apb_shift
puts "clock balance: $balance_added cells"
global_connect
