# The channels' registers sit behind their own trees, which the top's tree builder cannot see. Delay
# cells go in front of the top's own sample register tree until its mean latency matches a channel
# pin's latency plus the channel's internal latency, and in front of the scan_clk inputs of the link
# and APB scan muxes until those trees match the sample tree in shift.
set block [ord::get_db_block]
set ::coarse_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set ::fine_master [[ord::get_db] findMaster sg13g2_buf_4]
set ::balance_limit 24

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

# the routed channel's mean latency at the slow corner
set stream [open $::env(CHANNEL_LATENCY)]
lassign [gets $stream] - - ::channel_late
close $stream
proc channel_target {} {
  set total 0.0
  foreach pin [get_pins u_channel_*/smp_clk] {
    set total [expr {$total + [pin_mean $pin smp_w]}]
  }
  return [expr {$total / 4 + $::channel_late}]
}
proc top_sample {} {
  return [group_mean smp_w]
}

# the top's whole sample tree, behind one chain at the root
# The chain sits between the sample root and every load but the channel trunk, so that the gated
# branches and the SRAM clocks move with the register tree. A chain in front of the register tree's
# root alone left the FIFO SRAMs' sample clocks at 2.66 ns against up to 6.91 ns for the top's other
# sinks (run top-route-1).
set ::sample_root [[[$block findInst u_clocking/u_smp_scan_mux/u_cell] findITerm X] getNet]
# The first cell drives the whole tree, so it is a strong buffer, and each later one goes in front
# of the chain.
set ::root_master [[ord::get_db] findMaster sg13g2_buf_16]
proc balance_root {label target_proc actual_proc} {
  for {set round 1} {$round <= $::balance_limit} {incr round} {
    estimate_parasitics -placement
    set gap [expr {[$target_proc] - [$actual_proc]}]
    puts [format "clock balance %s round %d: %.3f ns early" $label $round $gap]
    if {$gap < 0.15} {
      return
    }
    if {$round == 1} {
      set master $::root_master
    } else {
      set master [expr {$gap > 0.9 ? $::coarse_master : $::fine_master}]
    }
    delay_after $::sample_root $master {channel_trunk_0}
    detailed_placement
  }
}
balance_root sample channel_target top_sample

# link and APB trees in shift, on their scan muxes' scan_clk inputs
proc sample_shift {} {
  return [group_mean scan_clk smp_w]
}
proc link_shift {} {
  return [group_mean scan_clk lnk_clk]
}
proc apb_shift {} {
  return [group_mean scan_clk pclk]
}
balance link [[$block findInst u_clocking/u_lnk_scan_mux/u_cell] findITerm A1] sample_shift link_shift
balance apb [[$block findInst u_clocking/u_pclk_scan_mux/u_cell] findITerm A1] sample_shift apb_shift
puts "clock balance: $::balance_added cells"
# The chains are held where the legalizer put them. In run closure-4 the detailed placer's optimization
# later pulled the root chain's buf_16 125 um away from the delay cell in front of it, which then drove
# that wire with 0.252 ns of clock slew at the slow corner.
foreach inst [$block getInsts] {
  if {[string match clock_balance_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
global_connect
