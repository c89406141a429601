# skew trim after the tree: delay buffers of the tree's latency balancing come out while the latest
# sink sits behind them and their whole cone stays at or above the earliest sink
proc trim_sinks {} {
  set sinks {}
  foreach pin [get_pins -hierarchical */* -filter "is_register_clock==1"] {
    if {"smp_w" in [lmap c [get_property $pin clocks] {get_name $c}]} {
      dict set sinks [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
  return $sinks
}
proc trim_cone {inst} {
  set found {}
  set queue [list [[$inst findITerm X] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] || [string match *lgcp* $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } elseif {![string match sg13g2_antenna* $master]} {
        lappend found [string map {\\[ [ \\] ]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $found
}
set trimmed 0
for {set round 1} {$round <= 40} {incr round} {
  estimate_parasitics -placement
  set sinks [trim_sinks]
  set values [lsort -real [dict values $sinks]]
  set floor [lindex $values 0]
  set top [lindex $values end]
  puts [format "skew trim round %d: %d sinks, %.3f to %.3f, spread %.3f" $round [llength $values] $floor $top [expr {$top - $floor}]]
  set best ""
  set best_size 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set name [$inst getName]
    set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set cone [trim_cone $inst]
    set times {}
    foreach pin $cone { if {[dict exists $sinks $pin]} { lappend times [dict get $sinks $pin] } }
    if {![llength $times]} continue
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if {$high > $top - 0.02 && $low - $delay >= $floor && [llength $times] > $best_size} {
      set best $inst
      set best_size [llength $times]
    }
  }
  if {$best eq ""} break
  set input [[$best findITerm A] getNet]
  set output [[$best findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {$iterm ne [$best findITerm X]} { $iterm disconnect; $iterm connect $input }
  }
  puts "skew trim: [$best getName] out, $best_size sinks"
  odb::dbInst_destroy $best
  odb::dbNet_destroy $output
  incr trimmed
}
puts "skew trim: $trimmed delay buffers out"
