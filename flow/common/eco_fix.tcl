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

# Each gate goes on a spare of its kind in one of the four groups nearest the cells that it reads and feeds.
# Of all such assignments the one is taken whose worst net has the smallest drive times half-perimeter, the
# estimate of its transition, and then the smallest sum of them: a weak driver gets the short wire.
set units [$block getDbUnitsPerMicron]
set drives [dict create {*}[concat {*}$::fix_drives]]
set group_xy [dict create]
dict for {group kinds} $free {
  dict set group_xy $group [center [lindex [dict values $kinds] 0 0]]
}
set root_iterms {}
foreach root $::fix_roots {
  lappend root_iterms [find_iterm [lindex $root 0]]
}

# every net of the plan: its driver's drive and the points of the pins that stay on it
set net_drive [dict create]
set net_points [dict create]
foreach gate $::fix_gates {
  lassign $gate cone kind inputs output
  foreach signal [concat $inputs [list $output]] {
    if {[dict exists $net_drive $signal]} {
      continue
    }
    set points {}
    if {[string match leaf:* $signal]} {
      if {![dict exists $drives $signal]} {
        error "eco_fix: no drive for $signal"
      }
      dict set net_drive $signal [dict get $drives $signal]
      foreach iterm [[[find_iterm [string range $signal 5 end]] getNet] getITerms] {
        if {[lsearch -exact $root_iterms $iterm] < 0} {
          lappend points [center [$iterm getInst]]
        }
      }
    } elseif {[string match node:* $signal]} {
      dict set net_drive $signal $::spare_drive
    } else {
      error "eco_fix: no spare cell reads $signal"
    }
    foreach root $::fix_roots iterm $root_iterms {
      if {[lindex $root 1] eq $signal} {
        lappend points [center [$iterm getInst]]
      }
    }
    dict set net_points $signal $points
  }
}

# each gate's candidate groups, by the distance to the fixed points of its nets weighted by their drives
set gate_candidates {}
foreach gate $::fix_gates {
  lassign $gate cone kind inputs output
  set ranked {}
  dict for {group kinds} $free {
    if {![dict exists $kinds $kind] || ![llength [dict get $kinds $kind]]} {
      continue
    }
    lassign [dict get $group_xy $group] gx gy
    set cost 0.0
    foreach signal [concat $inputs [list $output]] {
      foreach point [dict get $net_points $signal] {
        lassign $point px py
        set cost [expr {$cost + [dict get $net_drive $signal] * (abs($px - $gx) + abs($py - $gy))}]
      }
    }
    lappend ranked [list $cost $group]
  }
  lappend gate_candidates [lmap item [lrange [lsort -real -index 0 $ranked] 0 3] {lindex $item 1}]
}

proc plan_cost {assignment} {
  global net_drive net_points group_xy
  set points $net_points
  foreach gate $::fix_gates group $assignment {
    lassign $gate cone kind inputs output
    foreach signal [concat $inputs [list $output]] {
      dict lappend points $signal [dict get $group_xy $group]
    }
  }
  set worst 0.0
  set sum 0.0
  set nets {}
  dict for {signal list} $points {
    set xs [lmap point $list {lindex $point 0}]
    set ys [lmap point $list {lindex $point 1}]
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set estimate [expr {[dict get $net_drive $signal] * $hpwl}]
    set worst [expr {max($worst, $estimate)}]
    set sum [expr {$sum + $estimate}]
    lappend nets [list $signal [dict get $net_drive $signal] $hpwl $estimate]
  }
  return [list $worst $sum $nets]
}

proc plan_search {index assignment used} {
  global gate_candidates free best best_cost
  if {$index == [llength $::fix_gates]} {
    set cost [plan_cost $assignment]
    if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0] - 1e-6 ||
        (abs([lindex $cost 0] - [lindex $best_cost 0]) <= 1e-6 && [lindex $cost 1] < [lindex $best_cost 1])} {
      set best $assignment
      set best_cost $cost
    }
    return
  }
  set kind [lindex $::fix_gates $index 1]
  foreach group [lindex $gate_candidates $index] {
    set key $group,$kind
    set count [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
    if {$count >= [llength [dict get $free $group $kind]]} {
      continue
    }
    plan_search [expr {$index + 1}] [concat $assignment [list $group]] [dict replace $used $key [expr {$count + 1}]]
  }
}

set best ""
set best_cost {}
plan_search 0 {} [dict create]
if {$best eq ""} {
  error "eco_fix: the spare groups near the plan's gates do not hold them"
}
lappend report [format "spare assignment: worst net %.3f, sum %.3f (drive in ns/pF times half-perimeter in mm)" \
  [expr {[lindex $best_cost 0] / $units / 1000.0}] [expr {[lindex $best_cost 1] / $units / 1000.0}]]
foreach item [lsort -real -decreasing -index 3 [lindex $best_cost 2]] {
  lassign $item signal drive hpwl estimate
  lappend report [format "  %s: drive %.2f ns/pF, half-perimeter %.1f um, estimate %.3f" $signal $drive \
    [expr {double($hpwl) / $units}] [expr {$estimate / $units / 1000.0}]]
}
set gate_inst {}
foreach gate $::fix_gates group $best {
  set kind [lindex $gate 1]
  set list [dict get $free $group $kind]
  lappend gate_inst [lindex $list 0]
  dict set free $group $kind [lrange $list 1 end]
  lappend report "cone [lindex $gate 0] $kind: spare group $group (candidates [lindex $gate_candidates [expr {[llength $gate_inst] - 1}]])"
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
foreach gate $::fix_gates inst $gate_inst {
  lassign $gate cone kind inputs output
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
