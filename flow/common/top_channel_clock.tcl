# Own trunk for the channels: buffers from the sample root down the vertical channel, one tap beside each
# channel's clock pin, then delay in front of the early taps until the four pins are within 0.16 ns.
set block [ord::get_db_block]

set units [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::trunk_added 0
set spacing [expr {400 * $units}]

proc trunk_buffer {input x y} {
  set name "channel_trunk_$::trunk_added"
  set cell [odb::dbInst_create [ord::get_db_block] $::trunk_master $name]
  set output [odb::dbNet_create [ord::get_db_block] "${name}_net"]
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $output setSigType CLOCK
  incr ::trunk_added
  return $output
}

set mux [$block findInst u_clocking/u_smp_scan_mux/u_cell]
set root [[$mux findITerm X] getNet]
lassign [[$mux findITerm X] getAvgXY] found x y
set net [trunk_buffer $root $x $y]

# trunk, north to south
foreach channel {u_channel_0 u_channel_1 u_channel_2 u_channel_3} {
  set pin [[$block findInst $channel] findITerm smp_clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set trunk_x [expr {$pin_x + 20 * $units}]
  set run [expr {abs($x - $trunk_x) + abs($y - $pin_y)}]
  set repeaters [expr {int($run / $spacing)}]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set fraction [expr {double($step) / ($repeaters + 1)}]
    set net [trunk_buffer $net [expr {int($x + ($trunk_x - $x) * $fraction)}] [expr {int($y + ($pin_y - $y) * $fraction)}]]
  }
  set x $trunk_x
  set y $pin_y
  set net [trunk_buffer $net $x $y]
  set tap [trunk_buffer $net [expr {$pin_x + 6 * $units}] $pin_y]
  $pin connect $tap
  set ::trunk_tap($channel) [[ord::get_db_block] findInst "channel_trunk_[expr {$::trunk_added - 1}]"]
}
detailed_placement
global_connect
puts "clock: channel trunk of $::trunk_added buffers"

# equal arrival at the four pins
# Delay goes in front of each tap, which keeps driving the pin's wire into the channel, one cell a round
# because a cell's delay depends on where the placer puts it. The smallest cell adds about 0.13 ns, so
# a pin within 0.16 ns of the latest is left, or the latest would keep moving.
set fine [[ord::get_db] findMaster sg13g2_buf_4]
set coarse [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set round 1} {$round <= 30} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  foreach channel {u_channel_0 u_channel_1 u_channel_2 u_channel_3} {
    lappend arrivals [pin_mean [get_pins $channel/smp_clk] smp_w]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts "clock: channel pins round $round at [join [lmap value $arrivals {format %.3f $value}] {, }] ns"
  set changed 0
  foreach channel {u_channel_0 u_channel_1 u_channel_2 u_channel_3} arrival $arrivals {
    set gap [expr {$latest - $arrival}]
    if {$gap > 0.16} {
      delay_before [$::trunk_tap($channel) findITerm A] [expr {$gap > 0.5 ? $coarse : $fine}]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement
}

# pins into the band of the channel's converter window
# The channel's converter window counts from its smp_clk pin and was derived for pin arrivals inside
# CHANNEL_PIN_BAND at the slow corner (Timing constraints, Channel converter inputs). Early pins get
# delay up to its lower edge, and a pin past its upper edge stops the flow, because the channel would
# then have been closed against the wrong window.
lassign $::env(CHANNEL_PIN_BAND) band_low band_high
for {set round 1} {$round <= 30} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  foreach channel {u_channel_0 u_channel_1 u_channel_2 u_channel_3} {
    lappend arrivals [pin_mean [get_pins $channel/smp_clk] smp_w]
  }
  puts "clock: channel pins against the band at [join [lmap value $arrivals {format %.3f $value}] {, }] ns"
  set changed 0
  foreach channel {u_channel_0 u_channel_1 u_channel_2 u_channel_3} arrival $arrivals {
    set gap [expr {$band_low - $arrival}]
    if {$gap > 0} {
      delay_before [$::trunk_tap($channel) findITerm A] [expr {$gap > 0.5 ? $coarse : $fine}]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement
}
if {[tcl::mathfunc::max {*}$arrivals] > $band_high} {
  error "clock: channel pins at [join [lmap value $arrivals {format %.3f $value}] {, }] ns, past the band's $band_high ns"
}
