# metal-only ECO of the released top: the plan's gates on spare cells, and only their nets routed again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
set_thread_count $::env(ECO_CORES)
source $::env(ECO_PLAN)
set block [ord::get_db_block]
set report {}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  error "eco_fix: [$inst getName] has no output"
}

proc split_pin {name} {
  set slash [string last / $name]
  return [list [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]]
}

proc find_iterm {name} {
  lassign [split_pin $name] inst_name pin
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    # the database keeps the netlist's bus brackets escaped
    set inst [[ord::get_db_block] findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco_fix: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_fix: no pin $name"
  }
  return $iterm
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# spare gates whose output is still open, by group
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_(nand|nor|inv|buf)_[0-9]+$} [$inst getName] -> group kind]} {
    if {[[output_iterm $inst] getNet] eq "NULL"} {
      if {![dict exists $free $group $kind]} {
        dict set free $group $kind {}
      }
      dict set free $group $kind [concat [dict get $free $group $kind] [list $inst]]
    }
  }
}

# each cone on the group nearest the flops that it feeds and reads
set units [$block getDbUnitsPerMicron]
set cones [lsort -unique [lmap gate $::fix_gates {lindex $gate 0}]]
set chosen [dict create]
foreach cone $cones {
  set wanted [dict create]
  set anchors {}
  foreach gate $::fix_gates {
    lassign $gate gate_cone kind inputs output
    if {$gate_cone ne $cone} {
      continue
    }
    dict incr wanted $kind
    foreach signal $inputs {
      if {[string match leaf:* $signal]} {
        lappend anchors [[find_iterm [string range $signal 5 end]] getInst]
      }
    }
    foreach root $::fix_roots {
      if {[lindex $root 1] eq $output} {
        lappend anchors [[find_iterm [lindex $root 0]] getInst]
      }
    }
  }
  set anchors [lsort -unique $anchors]
  set best ""
  dict for {group kinds} $free {
    set fits 1
    dict for {kind count} $wanted {
      if {![dict exists $kinds $kind] || [llength [dict get $kinds $kind]] < $count} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    lassign [center [lindex [dict get $kinds [lindex [dict keys $wanted] 0]] 0]] gx gy
    set distance 0
    foreach anchor $anchors {
      lassign [center $anchor] ax ay
      incr distance [expr {abs($ax - $gx) + abs($ay - $gy)}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_fix: no spare group holds cone $cone ($wanted)"
  }
  lappend report [format "cone %s: spare group %s, %.1f um from the cone's %d flops in sum" $cone $best \
    [expr {double($best_distance) / $units}] [llength $anchors]]
  dict for {kind count} $wanted {
    set list [dict get $free $best $kind]
    dict set chosen $cone $kind [lrange $list 0 [expr {$count - 1}]]
    dict set free $best $kind [lrange $list $count end]
  }
}
if {[info exists ::env(ECO_DRY_RUN)]} {
  puts [join $report \n]
  exit
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# nets of the plan
set touched {}
set nodes [dict create]
proc signal_net {signal} {
  global nodes block
  if {[string match leaf:* $signal]} {
    set net [[find_iterm [string range $signal 5 end]] getNet]
  } elseif {[string match port:* $signal]} {
    set bterm [$block findBTerm [string range $signal 5 end]]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  } elseif {[string match node:* $signal]} {
    if {![dict exists $nodes $signal]} {
      set net [odb::dbNet_create $block eco_fix_[string range $signal 5 end]]
      $net setSigType SIGNAL
      dict set nodes $signal $net
    }
    set net [dict get $nodes $signal]
  } else {
    error "eco_fix: no spare cell makes $signal"
  }
  if {$net eq "NULL"} {
    error "eco_fix: $signal has no net"
  }
  return $net
}

# gates on spares: the tie nets give up their inputs
foreach gate $::fix_gates {
  lassign $gate cone kind inputs output
  set list [dict get $chosen $cone $kind]
  set inst [lindex $list 0]
  dict set chosen $cone $kind [lrange $list 1 end]
  $inst setDoNotTouch 0
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    error "eco_fix: [$inst getName] has [llength $pins] inputs, the gate [llength $inputs]"
  }
  set names {}
  foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $pins] \
      signal $inputs {
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    lappend touched $tie
    set net [signal_net $signal]
    $iterm connect $net
    lappend touched $net
    lappend names "[[$iterm getMTerm] getName]=[$net getName]"
  }
  set net [signal_net $output]
  [output_iterm $inst] connect $net
  lappend touched $net
  $inst setDoNotTouch 1
  lassign [center $inst] x y
  lappend report [format "%s (%s) at %.2f %.2f: %s -> %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [join $names " "] [$net getName]]
}

# the changed pins move to the new cone
foreach root $::fix_roots {
  lassign $root pin signal
  set iterm [find_iterm $pin]
  set old [$iterm getNet]
  set net [signal_net $signal]
  $iterm disconnect
  $iterm connect $net
  lappend touched $old $net
  lappend report "$pin: [$old getName] -> [$net getName]"
}

# the touched nets are routed again
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
lappend report "nets routed again: [llength $touched] ([join [lmap net $touched {$net getName}] { }])"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_fix_drc.rpt -verbose 1]
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args

# a diode would be a new cell, so an antenna violation stops the ECO
set antennas [check_antennas]
if {$antennas} {
  error "eco_fix: $antennas antenna violations"
}
if {![design_is_routed]} {
  error "eco_fix: unrouted nets remain"
}
set drc [open $::env(REPORTS_DIR)/6_0_eco_fix_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
lappend report "routing violations: $violations"
if {$violations > 0} {
  error "eco_fix: $violations routing violations remain"
}

set out [open $::env(ECO_REPORT) w]
puts $out [join $report \n]
close $out
puts [join $report \n]
write_verilog $::env(RESULTS_DIR)/6_1_fill.v
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
