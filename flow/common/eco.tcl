# ECO on the routed database: port buffers, clock leaf buffers and hold cells, then an incremental route
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set_thread_count $::env(ECO_CORES)

set ::block [ord::get_db_block]
set ::eco_nets {}
set ::eco_insts {}
set ::eco_count 0

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc new_net {name type} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType $type
  lappend ::eco_nets $net
  return $net
}

proc new_inst {cell name x y} {
  set inst [odb::dbInst_create $::block [master_of $cell] $name]
  set core [$::block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_insts $inst
  return $inst
}

# the database keeps the brackets of a bus bit escaped, as in the netlist
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_iterm {inst_name pin_name} {
  set inst [$::block findInst [db_name $inst_name]]
  # the tree builder names its buffers after hierarchical nets, and the database keeps their slashes escaped
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {/ \\/} [db_name $inst_name]]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin_name on $inst_name"
  }
  return $iterm
}

# A port whose net also reaches other pins, or is driven by something else than a buffer, gets a buffer
# of its own. The port keeps its net, and everything else moves to a new one behind the buffer.
proc port_needs_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  set iterms {}
  foreach iterm [$net getITerms] {
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_tie* $name]} {
      return 0
    }
    if {![string match sg13g2_antenna* $name]} {
      lappend iterms $iterm
    }
  }
  if {[llength [$net getBTerms]] != 1 || [llength $iterms] != 1} {
    return 1
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  return [expr {![string match sg13g2_buf_* [$master getName]]}]
}

proc port_buffer {bterm cell} {
  set net [$bterm getNet]
  set index [incr ::eco_count]
  set inside [new_net eco_port_net_$index [$net getSigType]]
  set moved [$net getITerms]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $inside
  }
  set box [$bterm getBBox]
  set buffer [new_inst $cell eco_port_buf_$index [$box xMin] [$box yMin]]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inside
  } else {
    [$buffer findITerm A] connect $inside
    [$buffer findITerm X] connect $net
  }
  lappend ::eco_nets $net
  puts "eco: port buffer [$buffer getName] on [$bterm getName], [llength $moved] pins moved"
  # An output whose driver stands far from its pin, such as a scan chain's last flop in the channel,
  # gets an sg13g2_buf_8 beside that driver as well, so that the flop's weak output does not drive the
  # wire to the pin. In run diodes-1 an sg13g2_sdfrbpq_1 400 um from scan_out[6] gave 1.357 ns of
  # transition at the port buffer.
  if {[$bterm getIoType] eq "OUTPUT"} {
    foreach driver [$inside getITerms] {
      if {![$driver isOutputSignal] || [$driver getInst] eq $buffer} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double([$::block getDbUnitsPerMicron])}]
      if {$distance <= $::port_reach} {
        continue
      }
      set far [new_net eco_port_far_$index [$net getSigType]]
      set carried 0
      foreach iterm [$inside getITerms] {
        if {$iterm ne $driver} {
          $iterm disconnect
          $iterm connect $far
          incr carried
        }
      }
      set repeater [new_inst sg13g2_buf_8 eco_port_drive_$index $x $y]
      [$repeater findITerm A] connect $inside
      [$repeater findITerm X] connect $far
      puts [format "eco: port drive [$repeater getName] on [$bterm getName], %d pins moved, driver %.0f um from the pin" \
        $carried $distance]
    }
  }
}
# how far an output's driver may stand from its pin before it gets a buffer of its own, in um
set ::port_reach 150.0

# A buffer near a group of far clock pins, so that the long trunk wire drives one input instead of them.
proc clock_buffer {net_name pins cell x y} {
  set net [$::block findNet [db_name $net_name]]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  set index [incr ::eco_count]
  set leaf [new_net eco_clock_net_$index CLOCK]
  foreach pin $pins {
    set iterm [find_iterm {*}$pin]
    if {[$iterm getNet] ne $net} {
      error "eco: [join $pin /] is not on $net_name"
    }
    $iterm disconnect
    $iterm connect $leaf
  }
  set buffer [new_inst $cell eco_clock_buf_$index $x $y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  lappend ::eco_nets $net
  puts "eco: clock buffer [$buffer getName] on $net_name for [llength $pins] pins"
}

# A buffer beside the driver takes over a net whose far pins see too much slew or load.
proc drive_buffer {inst_name pin_name} {
  set net [[find_iterm $inst_name $pin_name] getNet]
  if {[lsearch $::eco_nets $net] >= 0 || [$net getSigType] ne "SIGNAL"} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "eco: no driver on [$net getName]"
  }
  set index [incr ::eco_count]
  set far [new_net eco_drive_net_$index SIGNAL]
  set moved 0
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $far
      incr moved
    }
  }
  lassign [$driver getAvgXY] found x y
  set buffer [new_inst sg13g2_buf_8 eco_drive_buf_$index $x $y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $far
  lappend ::eco_nets $net
  puts "eco: drive buffer [$buffer getName] on [$net getName], $moved pins moved"
}

# a buffer right in front of one clock pin, to make it later
proc clock_delay {inst_name pin_name cell} {
  set load [find_iterm $inst_name $pin_name]
  set net [$load getNet]
  lassign [$load getAvgXY] found x y
  set index [incr ::eco_count]
  set delayed [new_net eco_clock_net_$index CLOCK]
  set buffer [new_inst $cell eco_clock_delay_$index $x $y]
  $load disconnect
  $load connect $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $delayed
  lappend ::eco_nets $net
  puts "eco: clock delay [$buffer getName] in front of $inst_name/$pin_name"
}

# A net is routed again from scratch. Its last load is disconnected and connected again, so that the
# incremental global route takes the net up, with the load's and the net's dont_touch lifted for that moment.
proc reroute_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {/ \\/} [db_name $name]]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  set iterm [lindex [$net getITerms] end]
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  set net_held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  lappend ::eco_nets $net
  puts "eco: $name routed again"
}

# hold cells in a chain in front of one data pin
proc hold_cells {inst_name pin_name cell count} {
  set load [find_iterm $inst_name $pin_name]
  set net [$load getNet]
  lassign [$load getAvgXY] found x y
  lappend ::eco_nets $net
  for {set step 0} {$step < $count} {incr step} {
    set index [incr ::eco_count]
    set padded [new_net eco_hold_net_$index SIGNAL]
    set pad [new_inst $cell eco_hold_$index $x $y]
    $load disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $padded
    $load connect $padded
    set net $padded
  }
  puts "eco: $count $cell in front of $inst_name/$pin_name"
}

# routing state and placement held
source $::env(FASTROUTE_TCL)
remove_fillers
set held {}
foreach inst [$::block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental

# Nets that lost a buffer in the removal session are touched here, so that the incremental route
# takes them up. Buffers are removed in a session of their own, because cells destroyed while the
# incremental route was active left the instance table unusable for the filler placer.
if {[info exists ::env(ECO_REMOVED_NETS)]} {
  set list [open $::env(ECO_REMOVED_NETS)]
  foreach name [split [string trim [read $list]] \n] {
    if {$name eq ""} {
      continue
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name"
    }
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
    lappend ::eco_nets $net
  }
  close $list
}

# edits
if {[info exists ::env(ECO_PORT_BUFFERS)]} {
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] in $::env(ECO_PORT_BUFFERS) && [port_needs_buffer $bterm]} {
      port_buffer $bterm sg13g2_buf_4
    }
  }
}
source $::env(ECO_EDITS)
puts "eco: [llength $::eco_insts] cells added"

# new cells only are legalised
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $::eco_insts {
  lassign [$inst getLocation] x y
  puts "eco: [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
check_placement -verbose

# the touched nets are routed again
foreach net [lsort -unique $::eco_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args

# rerouted nets can break the antenna rule again
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {[check_antennas]} {
  error "eco: antenna violations remain"
}
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
set drc [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
puts "eco: $violations routing violations"
if {$violations > 0} {
  error "eco: $violations routing violations remain"
}

# Fillers go in from a fresh session: after instances were destroyed here, the filler placer spent
# over 15 minutes in the instance name table.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
