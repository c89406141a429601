proc read_port_loads {path} {
  set loads [dict create]
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[llength $line]} {
      dict set loads [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $stream
  if {![dict size $loads]} {
    error "no output loads in $path"
  }
  return $loads
}

# ports whose paths the mode bounds by set_max_delay, as the session wrote its constraints
proc bounded_ports {sdc} {
  set stream [open $sdc]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^set_max_delay\s.*\s-(?:rise_|fall_)?from\s+(.*)$} $line -> from]} {
      continue
    }
    regsub {\s-(?:rise_|fall_)?(?:to|through)\s.*$} $from {} from
    foreach {match listed single} [regexp -all -inline {get_ports\s+(?:\{([^\}]*)\}|([^\s\]\}]+))} $from] {
      foreach port [concat $listed $single] {
        lappend found $port
      }
    }
  }
  return [lsort -unique $found]
}

# inputs that reach an output without passing a register or latch
proc through_paths {outputs clock_ports} {
  set found {}
  foreach port $outputs {
    foreach pin [get_fanin -to $port -flat -startpoints_only -trace_arcs enabled] {
      set name [get_full_name $pin]
      if {[$pin is_top_level_port] && [get_property $pin direction] eq "input"
          && [lsearch -exact $clock_ports $name] < 0} {
        lappend found [list $name [get_full_name $port]]
      }
    }
  }
  return $found
}

proc reread_outputs {spef} {
  sta::redirect_string_begin
  set failed [catch {read_spef $spef} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  if {[regexp -line {^(Warning|Error).*$} $text line]} {
    error "reading the output nets again: $line"
  }
}

# worst arrival at each output from each clock edge at its port, late and early
proc read_arrivals {stream clock_slew loaded} {
  sta::find_requireds
  set count 0
  foreach entry $loaded {
    lassign $entry port load
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach rf {rise fall} {
      foreach side {max min} {
        set found {}
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock mark]} {
            continue
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set clock [sta::find_clock $clock]
          set value [expr {[$path arrival] - [$clock time $edge]}]
          set key [list [get_full_name [lindex [$clock sources] 0]] $edge]
          if {![dict exists $found $key] || ($side eq "max" && $value > [dict get $found $key])
              || ($side eq "min" && $value < [dict get $found $key])} {
            dict set found $key $value
          }
        }
        $paths finish
        dict for {key value} $found {
          puts $stream [format "output %s %s {%s} %s %s %s %s %.6f" $clock_slew $load $name {*}$key $rf $side \
            [sta::time_sta_ui $value]]
          incr count
        }
      }
    }
  }
  return $count
}

# Sets the external load of each output at one point of its list, and reads the output nets again.
proc load_outputs {loads point outputs_spef nets} {
  set loaded {}
  dict for {name list} $loads {
    if {$point < [llength $list]} {
      set port [get_ports $name]
      if {$port eq ""} {
        error "output $name of the model is not a port of the design"
      }
      set load [lindex $list $point]
      set_load [sta::capacitance_sta_ui [expr {$load * 1e-12}]] $port
      lappend loaded [list $port $load]
    }
  }
  # a port load set after the parasitics is timed with the old load until they are read again
  reread_outputs $outputs_spef
  foreach entry $loaded {
    lassign [dict get $nets [get_full_name [lindex $entry 0]]] net capacitance
    if {abs([$net wire_capacitance [sta::cmd_scene] max] - $capacitance) > 1e-19 + 1e-5 * $capacitance} {
      error "reading the output nets again changed the wire capacitance of [get_full_name $net]"
    }
  }
  return $loaded
}

# The top's model at the points of its tables, measured on the flat design as view_tables.tcl measured it
# on the top with the channels' views. Slews are ideal edges at the ports.
proc measure_top_model {stem slews clock_slews loads_path outputs_spef} {
  if {![llength $slews] || ![llength $clock_slews]} {
    error "no slews to measure the model at"
  }
  lassign [view_ports] clock_ports inputs
  set clock_names [lmap port $clock_ports {get_full_name $port}]
  set outputs [all_outputs]
  set clocks [all_clocks]
  set stream [open $stem.arcs w]
  puts $stream "slews $slews"
  puts $stream "clock_slews $clock_slews"

  # reset ports keep write_timing_model's arcs in the model
  set bounded [bounded_ports $stem.sdc]
  foreach port $bounded {
    puts $stream "bounded {$port}"
  }

  # A port that the mode's case analysis holds constant reads a required time of zero, as an unread
  # input does, so it is left out.
  set timed {}
  set constants {}
  foreach port $inputs {
    if {[sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]] in {0 1}} {
      lappend constants [get_full_name $port]
      puts $stream "constant {[get_full_name $port]}"
    } else {
      lappend timed $port
    }
  }
  set inputs $timed

  # setup and hold
  # every input gets a zero delay from every clock and every pair of clocks is cut, as for the model.
  # the derates of the mode stay, since the model's check tables carry them.
  set add {}
  foreach clock $clocks {
    set_input_delay 0 -clock $clock $inputs {*}$add
    set add -add_delay
  }
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch ne $capture} {
        set_false_path -from $launch -to $capture
      }
    }
  }
  set_false_path -to $outputs
  set_clock_uncertainty 0 $clocks
  foreach clock_slew $slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $slews {
      set_input_transition $data_slew $inputs
      read_margins $stream "table $clock_slew $data_slew" $inputs
    }
  }
  foreach clock $clocks {
    unset_input_delay -clock $clock $inputs
  }
  set_input_transition 0 $inputs

  # clock to output, without derates as the model's output tables were read
  set through [through_paths $outputs $clock_names]
  foreach path $through {
    puts $stream "through {[lindex $path 0]} {[lindex $path 1]}"
  }
  unset_timing_derate
  set nets {}
  foreach port $outputs {
    set net [[[sta::find_pin [get_full_name $port]] term] net]
    dict set nets [get_full_name $port] [list $net [$net wire_capacitance [sta::cmd_scene] max]]
  }
  set loads [read_port_loads $loads_path]
  set points 0
  dict for {name list} $loads {
    set points [expr {max($points, [llength $list])}]
  }

  # every load at every clock slew, the output nets read once for each load
  set arrivals 0
  for {set point [expr {$points - 1}]} {$point >= 0} {incr point -1} {
    set loaded [load_outputs $loads $point $outputs_spef $nets]
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew $clock_ports
      incr arrivals [read_arrivals $stream $clock_slew $loaded]
    }
  }
  close $stream
  return [dict create inputs [llength $inputs] constant_inputs [llength $constants] outputs [llength $outputs] \
    clock_ports [llength $clock_ports] bounded [llength $bounded] through [llength $through] load_points $points \
    output_arrivals $arrivals]
}
