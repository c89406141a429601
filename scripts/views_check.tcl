proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty file $path"
  }
  return $path
}

# the driver attributes each warning in the log to the step printed before it
proc step {name} {
  set ::stage $name
  puts "views_check step $name"
}

proc ns {seconds} {
  return [format %.5f [sta::time_sta_ui $seconds]]
}

proc write_summary {status figures} {
  set line "views_check status=$status"
  dict for {key value} $figures {
    append line " $key=$value"
  }
  set summary [open $::stem.txt w]
  puts $summary $line
  close $summary
  puts $line
}

# each corner's SPEF carries sign-off's capacitance factor for that corner
proc read_parasitics {views level corner} {
  read_spef [need_file $views/dpdcap_$level/dpdcap_${level}_$corner.spef]
}

proc load_views {views level corner macros} {
  set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  }
  lassign [dict get $corners $corner] stdcell sram_corner

  # physical views
  step kit_lef
  read_lef [need_file $kit/lef/sg13g2_tech.lef]
  read_lef [need_file $kit/lef/sg13g2_stdcell.lef]
  foreach macro $macros {
    read_lef [need_file $sram/lef/$macro.lef]
  }
  if {$level eq "top"} {
    step view_lef
    read_lef [need_file $views/dpdcap_channel/dpdcap_channel.lef]
  }

  # timing views of the corner
  step kit_liberty
  read_liberty [need_file $kit/lib/$stdcell.lib]
  foreach macro $macros {
    read_liberty [need_file $sram/lib/${macro}_$sram_corner.lib]
  }
  if {$level eq "top"} {
    step view_liberty
    read_liberty [need_file $views/dpdcap_channel/dpdcap_channel_$corner.lib]
  }

  # netlist
  step netlist
  read_verilog [need_file $views/dpdcap_$level/dpdcap_$level.v]
  link_design dpdcap_$level
  set black_boxes {}
  set instances [sta::leaf_instance_iterator]
  while {[$instances has_next]} {
    set instance [$instances next]
    if {[$instance liberty_cell] eq "NULL"} {
      lappend black_boxes "[sta::get_full_name $instance] ([[$instance cell] name])"
    }
  }
  $instances finish
  if {[llength $black_boxes]} {
    error "[llength $black_boxes] instances have no Liberty view, such as [lrange $black_boxes 0 3]"
  }

  step parasitics
  read_parasitics $views $level $corner
}

proc read_mode_constraints {views level corner mode} {
  set roles {slow slow typ typical fast fast}
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) [dict get $roles $corner]
  set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
  read_sdc [need_file $views/dpdcap_$level/dpdcap_${level}_$mode.sdc]
  set_propagated_clock [all_clocks]
}

# loaded drivers without parasitics, and drivers with some loads outside their parasitic network
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set found {}
  set unloaded 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
      set section [expr {$partial eq "" ? "whole" : "partial"}]
      continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    if {$section eq "partial"} {
      lappend found "$name (partly)"
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "unparsed annotation report line '$line'"
    }
    set loads 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr loads
        }
      }
      $edges finish
    }
    if {$loads} {
      lappend found "$name ($loads loads)"
    } else {
      incr unloaded
    }
  }
  if {$section eq ""} {
    error "no annotation report"
  }
  return [list $found $unloaded]
}

# arrival at each converter port of the top, the budget's own reference included
proc converter_port_arrivals {listing} {
  foreach port [get_ports cnv_*] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach side {max min} {
      foreach rf {rise fall} {
        set arrival {}
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set value [sta::time_sta_ui [[$paths next] arrival]]
          if {$arrival eq "" || ($side eq "max" && $value > $arrival) || ($side eq "min" && $value < $arrival)} {
            set arrival $value
          }
        }
        $paths finish
        if {$arrival ne ""} {
          puts $listing "$side $name $rf $arrival port"
        }
      }
    }
  }
}

proc check_timing {views level corner mode macros} {
  load_views $views $level $corner $macros

  # constraints as sign-off reads them
  # with clock_tree_built set the port budgets count from the mean clock arrival, so the
  # parasitics come first, and they are read again so that the SDC's port loads take effect
  step constraints
  set ::clock_tree_built 1
  read_mode_constraints $views $level $corner $mode
  step parasitics
  read_parasitics $views $level $corner

  step annotation
  lassign [unannotated_drivers] unannotated unloaded
  set listing [open $::stem.unannotated.rpt w]
  puts $listing [join $unannotated \n]
  close $listing
  set figures [dict create unannotated [llength $unannotated] unloaded_unannotated $unloaded]

  step slack
  foreach {check side} {setup max hold min} {
    dict set figures ${check}_wns [format %.3f [sta::worst_slack -$side]]
    dict set figures ${check}_violators [sta::endpoint_violation_count $side]
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 3 > $::stem.$check.rpt
  }

  # slack at each channel pin, the model's arcs as the top's conditions present them, for the
  # comparison with flat timing
  if {$level eq "top"} {
    step boundary
    set listing [open $::stem.boundary w]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == dpdcap_channel" *]] {
      if {[sta::is_clock $pin]} {
        continue
      }
      set driver -
      if {[get_property $pin direction] eq "input"} {
        foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
          if {[get_property $other direction] eq "output"} {
            set driver [get_property [get_cells -of_objects $other] ref_name]
          }
        }
      }
      foreach side {max min} {
        foreach rf {rise fall} {
          puts $listing "$side [get_full_name $pin] $rf [get_property $pin slack_${side}_$rf] [get_property $pin direction] $driver"
        }
      }
    }
    converter_port_arrivals $listing
    close $listing
  }

  # the level's own views, as the next integrator reads them
  step own_views
  read_lef [need_file $views/dpdcap_$level/dpdcap_$level.lef]
  read_liberty [need_file $views/dpdcap_$level/dpdcap_${level}_$corner.lib]

  return $figures
}

proc measure_inputs {stream inputs clocks edges} {
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach side {max min} {
        set kind [expr {$side eq "max" ? "setup" : "hold"}]
        foreach clock $clocks {
          foreach edge $edges {
            # each query frees the path ends of the one before, so they are read here
            set ends [find_timing_paths -${rf}_from $port -${edge}_to $clock -path_delay $side \
              -group_path_count 1 -endpoint_path_count 1]
            foreach path_end $ends {
              set endpoint [get_full_name [$path_end pin]]
              if {[$path_end is_output_delay]} {
                puts $stream "through $name $rf $edge - - - $endpoint"
                continue
              }
              set arrival [$path_end data_arrival_time]
              set latency [$path_end target_clk_delay]
              set margin [$path_end margin]
              if {$side eq "max"} {
                set value [expr {$arrival - $latency + $margin}]
              } else {
                set value [expr {$latency - $arrival + $margin}]
              }
              puts $stream "$kind $name $rf $edge - [ns $value] [string map {{ } _} [$path_end check_role]] $endpoint"
            }
          }
        }
      }
    }
  }
}

proc measure_outputs {stream outputs clocks edges load} {
  foreach port $outputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach side {max min} {
        set kind [expr {$side eq "max" ? "late" : "early"}]
        foreach clock $clocks {
          foreach edge $edges {
            set ends [find_timing_paths -${edge}_from $clock -${rf}_to $port -path_delay $side \
              -group_path_count 1 -endpoint_path_count 1]
            foreach path_end $ends {
              set value [expr {[$path_end data_arrival_time] - [$clock time $edge]}]
              puts $stream "$kind $name $rf $edge $load [ns $value] - -"
            }
          }
        }
      }
    }
  }
}

proc measure_arcs {views corner mode macros} {
  load_views $views channel $corner $macros

  # port budgets without reference pins
  # with clock_tree_built unset every port delay of the SDC names only its clock, so the
  # delays below can replace them
  # the views are written from the SDC without its driving cells, so they are left out here too
  step constraints
  set ::clock_tree_built 0
  rename ::set_driving_cell ::views_check_set_driving_cell
  proc ::set_driving_cell {args} {}
  read_mode_constraints $views channel $corner $mode
  rename ::set_driving_cell {}
  rename ::views_check_set_driving_cell ::set_driving_cell

  # the conditions under which write_timing_model characterizes the arcs
  # it sets port delays, port loads and derates aside and counts no uncertainty
  step conditions
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]
  set clocks [all_clocks]
  set sources {}
  foreach clock $clocks {
    foreach pin [$clock sources] {
      dict set sources [get_full_name $pin] 1
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {![dict exists $sources [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set add {}
  foreach clock $clocks {
    set_input_delay 0 -clock $clock $inputs {*}$add
    set_output_delay 0 -clock $clock $outputs {*}$add
    set add -add_delay
  }
  set edges {}
  foreach edge {rise fall} {
    if {[llength [all_registers -${edge}_clock $clocks]]} {
      lappend edges $edge
    }
  }
  if {![llength $edges]} {
    error "no register is clocked in mode $mode"
  }

  # each output takes the loads of its own table, one point for each reading of the parasitics.
  # a port load set after the parasitics is timed with the old load until they are read again.
  set table_loads [dict create]
  set points 0
  set listing [open [need_file [setting VIEWS_LOADS]]]
  foreach line [split [read $listing] \n] {
    if {[llength $line]} {
      dict set table_loads [lindex $line 0] [lrange $line 1 end]
      set points [expr {max($points, [llength $line] - 1)}]
    }
  }
  close $listing
  set stream [open $::stem.arcs w]
  for {set point 0} {$point < $points} {incr point} {
    step "load point $point"
    set loaded {}
    foreach port $outputs {
      set name [get_full_name $port]
      set port_loads [expr {[dict exists $table_loads $name] ? [dict get $table_loads $name] : {0}}]
      if {$point < [llength $port_loads]} {
        set load [lindex $port_loads $point]
        set_load [sta::capacitance_sta_ui [expr {$load * 1e-12}]] $port
        lappend loaded [list $port $load]
      }
    }
    read_parasitics $views channel $corner
    if {$point == 0} {
      measure_inputs $stream $inputs $clocks $edges
    }
    foreach entry $loaded {
      lassign $entry port load
      measure_outputs $stream [list $port] $clocks $edges $load
    }
  }
  close $stream

  return [dict create inputs [llength $inputs] outputs [llength $outputs] clocks [llength $clocks] \
    edges [join $edges ,] load_points $points]
}

set task [setting VIEWS_TASK]
set views [file normalize [setting VIEWS_DIR]]
set level [setting VIEWS_LEVEL]
set corner [setting VIEWS_CORNER]
set mode [setting VIEWS_MODE]
set ::stem [setting VIEWS_STEM]
set macros [expr {[info exists ::env(VIEWS_MACROS)] ? $::env(VIEWS_MACROS) : ""}]
file delete -force $::stem.txt
set ::stage start

if {[catch {
  if {$task eq "timing"} {
    set figures [check_timing $views $level $corner $mode $macros]
  } elseif {$task eq "arcs"} {
    set figures [measure_arcs $views $corner $mode $macros]
  } else {
    error "unknown task $task"
  }
} message]} {
  puts "error in $::stage: $message"
  write_summary error [dict create stage [string map {{ } _} $::stage]]
  exit 1
}

write_summary done $figures
exit 0
