# Setup and hold of every input against each clock, read from the required times at the input with
# zero input delay. Every pair of different clocks is cut first, so that the required time of a clock's
# arrival comes from that clock's own registers only, as the arcs of write_timing_model do. The margin is
# the period less the required time for setup and the required time for hold, which assumes that every
# check is on a rising edge. The writer compares each arc with the model's, which would catch one that is
# not.
proc read_margins {stream label inputs} {
  sta::find_requireds
  foreach port $inputs {
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach rf {rise fall} {
      foreach side {max min} {
        set found {}
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set required [$path required]
          if {abs($required) > 1e-3 || ![regexp {^\S+ \S+ [v^](?:max|min) (\S+) \^ } [$path tag] -> clock]} {
            continue
          }
          set clock [sta::find_clock $clock]
          set margin [expr {$side eq "max" ? [sta::time_ui_sta [get_property $clock period]] - $required : $required}]
          set related [get_full_name [lindex [$clock sources] 0]]
          if {![dict exists $found $related] || $margin > [dict get $found $related]} {
            dict set found $related $margin
          }
        }
        $paths finish
        dict for {related margin} $found {
          puts $stream [format "%s {%s} %s rise %s %s %.6f" $label $name $related $side $rf [sta::time_sta_ui $margin]]
        }
      }
    }
  }
}

proc view_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [$clock sources] {
      dict set clock_ports [get_full_name $pin] [get_ports [get_full_name $pin]]
    }
  }
  # an input without loads (an unread bus bit) shows a required time of zero, so it is left out
  set inputs {}
  foreach port [all_inputs] {
    set edges [[lindex [[sta::find_pin [get_full_name $port]] vertices] 0] out_edge_iterator]
    if {![dict exists $clock_ports [get_full_name $port]] && [$edges has_next]} {
      lappend inputs $port
    }
    $edges finish
  }
  return [list [dict values $clock_ports] $inputs]
}

proc write_check_tables {path slews derates} {
  lassign [view_ports] clock_ports inputs
  set clocks [all_clocks]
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
  set_false_path -to [all_outputs]
  set_clock_uncertainty 0 $clocks
  set stream [open $path w]
  puts $stream "slews $slews"

  # without derates and at zero slew the arcs must equal the model's own, which ties every table to
  # an arc that write_timing_model wrote
  unset_timing_derate
  set_input_transition 0 [concat $inputs $clock_ports]
  read_margins $stream plain $inputs
  foreach line $derates {
    eval $line
  }

  foreach clock_slew $slews {
    foreach data_slew $slews {
      set_input_transition $clock_slew $clock_ports
      set_input_transition $data_slew $inputs
      read_margins $stream "table $clock_slew $data_slew" $inputs
    }
  }
  close $stream
  puts "check tables: [llength $inputs] inputs at [llength $slews] by [llength $slews] slews"
}

# Clock to output of every output at each load of its list, read at the port with the wire in place.
# write_timing_model takes the driver's own table from the cell pin, so a long wire between the driver
# and the port was missing from its arcs (2.0 ns at scan_out[2] of the channel under 2.4 pF).
proc read_outputs {stream label point loads} {
  dict for {name list} $loads {
    if {$point >= [llength $list]} {
      continue
    }
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach rf {rise fall} {
      set found {}
      set paths [$vertex path_iterator $rf max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock mark]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set clock [sta::find_clock $clock]
        set delay [expr {[$path arrival] - [$clock time $edge]}]
        set key [list [get_full_name [lindex [$clock sources] 0]] $edge]
        if {![dict exists $found $key] || $delay > [dict get $found $key]} {
          dict set found $key $delay
        }
      }
      $paths finish
      set slew [sta::time_sta_ui [$vertex slew $rf max]]
      dict for {key delay} $found {
        puts $stream [format "%s {%s} %s %s %s %d %.6f %.6f" $label $name {*}$key $rf $point \
          [sta::time_sta_ui $delay] $slew]
      }
    }
  }
}

proc write_output_tables {path loads corner spef} {
  set points 0
  dict for {name list} $loads {
    set points [expr {max($points, [llength $list])}]
  }
  set stream [open $path w]
  for {set point 0} {$point < $points} {incr point} {
    dict for {name list} $loads {
      if {$point < [llength $list]} {
        set_load [lindex $list $point] [get_ports $name]
      }
    }
    # a port load set after the parasitics is timed with the old load until they are read again
    read_spef -corner $corner $spef
    sta::worst_slack -max
    read_outputs $stream plain $point $loads
  }
  close $stream
}

# The parent drives a pin of the model as a lumped capacitance, while inside, the pin's net can be a
# long wire, whose resistance shields the parent's driver. Timed as one net, the channel's clock
# arrived 0.04 ns earlier at the slow corner than the parent reads it through the tables. So the arcs
# are read again behind drivers like the top's (an sg13g2_buf_16 as on its trunk at each clock port, an
# sg13g2_buf_8 as in its port strip at each input, each with an input slew of 0.05 ns), then each
# driver's delay into its pin taken as lumped, and the writer shifts each table by the difference.
proc write_driven_tables {checks outputs loads corner spef derates} {
  lassign [view_ports] clock_ports inputs
  set_driving_cell -lib_cell sg13g2_buf_16 -pin X -input_transition_rise 0.05 -input_transition_fall 0.05 $clock_ports
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X -input_transition_rise 0.05 -input_transition_fall 0.05 $inputs
  set stream [open $checks a]
  read_margins $stream driven $inputs

  # clock to output at the first load point, without derates, as write_output_tables reads it
  unset_path_exceptions -to [all_outputs]
  unset_timing_derate
  dict for {name list} $loads {
    if {[llength $list]} {
      set_load [lindex $list 0] [get_ports $name]
    }
  }
  read_spef -corner $corner $spef
  sta::worst_slack -max
  set output_stream [open $outputs a]
  read_outputs $output_stream driven 0 $loads
  close $output_stream

  # with a load on each net in place of its parasitics, the whole of the driver's delay into the
  # lumped capacitance shows at the net's loads
  set block [ord::get_db_block]
  set first_loads {}
  foreach port [concat $clock_ports $inputs] {
    set name [get_full_name $port]
    set db_net [[$block findBTerm $name] getNet]
    set net [sta::find_net [$db_net getName]]
    set_load [sta::capacitance_sta_ui [$net wire_capacitance [sta::cmd_scene] max]] $net
    foreach iterm [$db_net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set first_loads $name [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        break
      }
    }
    if {![dict exists $first_loads $name]} {
      error "driven tables: port $name has no load"
    }
  }
  foreach label {nominal derated} {
    if {$label eq "derated"} {
      foreach line $derates {
        eval $line
      }
    }
    sta::find_requireds
    dict for {name load} $first_loads {
      set vertex [lindex [$load vertices] 0]
      set port_vertex [lindex [[sta::find_pin $name] vertices] 0]
      foreach rf {rise fall} {
        set arrivals {}
        foreach side {min max} {
          set arrival {}
          set paths [$vertex path_iterator $rf $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock mark]} {
              continue
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set value [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
            if {$arrival eq "" || ($side eq "min" && $value < $arrival) || ($side eq "max" && $value > $arrival)} {
              set arrival $value
            }
          }
          $paths finish
          lappend arrivals $arrival
        }
        if {[lindex $arrivals 0] ne "" && [lindex $arrivals 1] ne ""} {
          puts $stream [format "lumped %s {%s} %s %.6f %.6f %.6f" $label $name $rf {*}$arrivals \
            [sta::time_sta_ui [$port_vertex slew $rf max]]]
        }
      }
    }
  }
  close $stream
}
