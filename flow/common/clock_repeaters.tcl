# repeaters on long clock wires from the root
# The tree builder leaves the wire from a clock port or a scan mux to its root buffers alone. The SDC
# holds every clock pin to 0.25 ns of transition at every corner. The channel's smp_clk pin is driven,
# as the channel's constraints state for every input, by an sg13g2_buf_4, and the link and APB scan
# muxes are sg13g2_mux2_2 cells: neither can drive a tree's roots over hundreds of um within that.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::clock_repeaters 0

proc new_repeater {input x y} {
  set name "clock_repeater_$::clock_repeaters"
  set cell [odb::dbInst_create [ord::get_db_block] $::repeater_master_global $name]
  set output [odb::dbNet_create [ord::get_db_block] "${name}_net"]
  $output setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr ::clock_repeaters
  return $output
}
set ::repeater_master_global $repeater_master

# every load farther than the reach from the net's driver gets repeaters spaced evenly on the way
proc repeat_far_loads {net reach x y} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [$load getAvgXY] found load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    set count [expr {int(ceil(double($distance) / $reach)) - 1}]
    if {$count < 1} {
      continue
    }
    $load disconnect
    set feed $net
    for {set step 1} {$step <= $count} {incr step} {
      set fraction [expr {double($step) / ($count + 1)}]
      set feed [new_repeater $feed [expr {int($x + ($load_x - $x) * $fraction)}] [expr {int($y + ($load_y - $y) * $fraction)}]]
    }
    $load connect $feed
  }
}

# a strong buffer beside a weak clock driver, in front of all its loads
proc buffer_driver {iterm} {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set output [odb::dbNet_create [ord::get_db_block] "clock_repeater_${::clock_repeaters}_net"]
  $output setSigType CLOCK
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $output
    }
  }
  set cell [odb::dbInst_create [ord::get_db_block] $::repeater_master_global "clock_repeater_$::clock_repeaters"]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr ::clock_repeaters
}

# a strong buffer beside a clock pin, in front of all its loads, so that the pin carries only its input
proc buffer_port {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$::repeater_master_global getWidth])}]
  set y [expr {min(max([$pin yCenter] - [$::repeater_master_global getHeight] / 2, [$core yMin]), \
    [$core yMax] - [$::repeater_master_global getHeight])}]
  set output [odb::dbNet_create $block "clock_repeater_${::clock_repeaters}_net"]
  $output setSigType CLOCK
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $output
    }
  }
  set cell [odb::dbInst_create $block $::repeater_master_global "clock_repeater_$::clock_repeaters"]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr ::clock_repeaters
  return $output
}

if {$::env(DESIGN_NAME) eq "dpdcap_channel"} {
  set port [$block findBTerm smp_clk]
  lassign [$port getFirstPinLocation] found x y
  repeat_far_loads [buffer_port $port] [expr {600 * $units}] $x $y
} else {
  foreach mux {u_clocking/u_lnk_scan_mux/u_cell u_clocking/u_pclk_scan_mux/u_cell} {
    buffer_driver [[$block findInst $mux] findITerm X]
  }
}
detailed_placement
global_connect
puts "clock repeaters: $::clock_repeaters sg13g2_buf_16"
