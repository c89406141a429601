proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project [file normalize [file join [file dirname [info script]] ..]]
set results $project/build/flow/results/ihp-sg13g2
set mode [setting FLAT_MODE wide]
set corner [setting FLAT_CORNER slow]
set task [setting FLAT_TASK timing]
set out [file normalize [setting FLAT_OUT $project/build/flat_timing]]
set stem [file join $out ${mode}_$corner]
file mkdir $out
file delete -force $stem.txt

set figures [dict create mode $mode corner $corner]
set stage start

proc write_summary {status} {
  set line "flat_timing status=$status"
  dict for {key value} $::figures {
    append line " $key=$value"
  }
  set summary [open $::stem.txt w]
  puts $summary $line
  close $summary
  puts $line
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty file $path"
  }
  return $path
}

# the top must be read first and nothing reduced, because each channel's half of a boundary net is
# added to the network that the top's half left on the net above the port
proc read_parasitics {top_spef channel_spef channels} {
  sta::redirect_string_begin
  set failed [catch {
    read_spef $top_spef
    foreach channel $channels {
      read_spef -path $channel $channel_spef
    }
  } message]
  set text [sta::redirect_string_end]
  set log [open $::stem.parasitics.log w]
  puts -nonewline $log $text
  close $log
  if {$failed} {
    error $message
  }
  set warnings [regexp -all -line {^(Warning|Error)} $text]
  dict set ::figures spef_warnings $warnings
  if {$warnings} {
    set ::failed 1
    puts "SPEF lines not applied: $warnings, listed in $::stem.parasitics.log"
  }
}

proc read_inventory {path} {
  set diodes {}
  set caps {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
      diode {
        lappend diodes [lrange $fields 1 end]
      }
      net {
        lappend caps [lrange $fields 1 end]
      }
      default {
        error "unparsed line '$line' in $path"
      }
    }
  }
  close $file
  return [list $diodes $caps]
}

# a SPEF name with an unescaped divider is also tried as a flat name, as the SPEF reader does
proc find_spef_net {path} {
  set net [sta::find_net $path]
  if {$net eq "NULL"} {
    set matches [get_nets -quiet $path]
    if {[llength $matches] == 1} {
      set net [lindex $matches 0]
    }
  }
  return $net
}

proc place_diodes {diodes parent} {
  set prefix [expr {$parent eq "" ? "" : "$parent/"}]
  set parent_instance [expr {$parent eq "" ? [sta::top_instance] : [sta::find_instance $parent]}]
  foreach diode $diodes {
    lassign $diode name pin cell net_name
    set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
    if {$lib_cell eq ""} {
      error "antenna cell $cell has no Liberty view"
    }
    foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
      if {[get_property $lib_pin direction] ne "input"} {
        error "antenna cell $cell has a pin [get_name $lib_pin] that is not an input"
      }
    }
    set net [find_spef_net $prefix$net_name]
    if {$net eq "NULL"} {
      error "net $prefix$net_name of antenna diode $prefix$name not found"
    }
    set instance [sta::find_instance $prefix$name]
    if {$instance eq "NULL"} {
      set instance [sta::make_instance_cmd $name $lib_cell $parent_instance]
    } elseif {[[$instance liberty_cell] name] ne $cell} {
      error "$prefix$name is already a [[$instance liberty_cell] name]"
    }
    set existing [$instance find_pin $pin]
    if {$existing ne "NULL" && [$existing net] ne "NULL"} {
      if {[[$existing net] highest_connected_net] ne [$net highest_connected_net]} {
        error "$prefix$name/$pin is already on net [get_full_name [$existing net]]"
      }
      continue
    }
    sta::connect_pin_cmd $instance [[$instance cell] find_port $pin] $net
  }
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# clock network pins reachable from start, across live edges only
proc clock_network {start} {
  set seen [dict create]
  set queue [list $start]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set pin [lindex $queue $index]
    set name [sta::get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name $pin
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set next [$edge to_pin]
        if {[$edge role] in {wire combinational} && ![$edge is_disabled_constant] && [sta::is_clock $next]} {
          lappend queue $next
        }
      }
      $edges finish
    }
  }
  return $seen
}

# edge that clocks a register or macro pin, empty for a pin that drives more clock network
proc active_edge {pin} {
  set active ""
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role in {wire combinational} && [sta::is_clock [$edge to_pin]]} {
        set active ""
        break
      }
      if {$role in {"Reg Clk to Q" "Latch En to Q"} || ($active eq "" && $role in {setup hold})} {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
  }
  return $active
}

# {clock {early late}} of the active edge at a sink, from the clock's source edge
proc sink_arrivals {pin edge} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
      set index [expr {$side eq "min" ? 0 : 1}]
      set times [expr {[dict exists $found $clock] ? [dict get $found $clock] : [list {} {}]}]
      set old [lindex $times $index]
      if {$old eq "" || ($side eq "min" && $time < $old) || ($side eq "max" && $time > $old)} {
        dict set found $clock [lreplace $times $index $index $time]
      }
    }
    $paths finish
  }
  return $found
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

set failed 0
if {[catch {
  # libraries of the corner
  set stage liberty
  set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  switch $corner {
    slow {
      set stdcell sg13g2_stdcell_slow_1p08V_125C
      set sram_corner slow_1p08V_125C
    }
    typ {
      set stdcell sg13g2_stdcell_typ_1p20V_25C
      set sram_corner typ_1p20V_25C
    }
    fast {
      set stdcell sg13g2_stdcell_fast_1p32V_m40C
      set sram_corner fast_1p32V_m55C
    }
    default {
      error "unknown corner $corner"
    }
  }
  sta::set_thread_count [setting FLAT_THREADS 4]
  read_liberty [need_file $kit/$stdcell.lib]
  foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty [need_file $sram_views/${sram}_$sram_corner.lib]
  }

  # netlists
  # the channel's own netlist defines dpdcap_channel, so its abstract Liberty must not be read here
  set stage netlist
  read_verilog [need_file [setting FLAT_TOP_NETLIST $results/dpdcap_top/fix/6_final.v]]
  read_verilog [need_file [setting FLAT_CHANNEL_NETLIST $results/dpdcap_channel/base/6_final.v]]
  link_design dpdcap_top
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
  set channels [lsort [lmap cell [get_cells -filter "ref_name == dpdcap_channel" *] {get_full_name $cell}]]
  dict set figures channels [llength $channels]
  if {[llength $channels] != 4} {
    error "expected four dpdcap_channel instances, found [llength $channels]"
  }

  # antenna diodes
  # the final netlists leave the diodes out while the SPEF still routes through their pins, so they are
  # placed from the SPEF's own list. without them the wire beyond a diode is lost and its loads cut off.
  set stage diodes
  lassign [read_inventory [need_file [setting FLAT_TOP_INVENTORY ""]]] top_diodes top_caps
  lassign [read_inventory [need_file [setting FLAT_CHANNEL_INVENTORY ""]]] channel_diodes channel_caps
  place_diodes $top_diodes ""
  foreach channel $channels {
    place_diodes $channel_diodes $channel
  }
  dict set figures diodes [expr {[llength $top_diodes] + [llength $channels] * [llength $channel_diodes]}]

  # parasitics, the channel's once for each instance
  set stage parasitics
  set top_spef [need_file [setting FLAT_TOP_SPEF $results/dpdcap_top/fix/6_final.spef]]
  set channel_spef [need_file [setting FLAT_CHANNEL_SPEF $results/dpdcap_channel/base/6_final.spef]]
  read_parasitics $top_spef $channel_spef $channels

  # constraints of the mode
  # the sign-off variables are set as in sign-off's own sessions. with clock_tree_built set, the SDC's
  # port budgets count from the mean arrival over the whole flat design, so the parasitics come first.
  # the SDC's port loads are then timed wrongly until the parasitics are read once more.
  set stage constraints
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
  if {$task eq "views"} {
    # the top's model is written from constraints whose port delays name their clock alone and that
    # drive no port, so the mode is read the same way to measure it
    set ::clock_tree_built 0
    rename ::set_driving_cell ::flat_set_driving_cell
    proc ::set_driving_cell {args} {}
    read_sdc [need_file [setting FLAT_SDC $project/constraints/dpdcap_top_$mode.sdc]]
    rename ::set_driving_cell {}
    rename ::flat_set_driving_cell ::set_driving_cell
  } else {
    set ::clock_tree_built 1
    read_sdc [need_file [setting FLAT_SDC $project/constraints/dpdcap_top_$mode.sdc]]
  }
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $stem.sdc
  # The views task reads the parasitics once and sets its own port loads. Read a second time without the
  # timing update that the budgets make here, the channels' SPEF doubled every channel net's capacitance.
  if {$task ne "views"} {
    set stage parasitics
    read_parasitics $top_spef $channel_spef $channels
  }

  # annotation of every loaded net
  # a driver without loads (a dummy clock load, an unused SRAM output or input port) carries no wire
  # and is left out. a partly annotated driver always counts.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set unannotated {}
  set partial_loads [dict create]
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
      set section [expr {$partial eq "" ? "whole" : "partial"}]
      continue
    }
    if {$section eq "partial" && [regexp {^  (\S.*)$} $line -> load]} {
      dict lappend partial_loads $name $load
      continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    if {$section eq "partial"} {
      dict set partial_loads $name {}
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
      lappend unannotated "$name ($loads loads)"
    }
  }
  if {$section eq ""} {
    error "no annotation report"
  }
  dict for {name loads} $partial_loads {
    lappend unannotated "$name (partly, not reaching [join $loads {, }])"
  }
  dict set figures unannotated [llength $unannotated]
  set listing [open $stem.unannotated.rpt w]
  puts $listing [join $unannotated \n]
  close $listing
  if {[llength $unannotated]} {
    set failed 1
    puts "unannotated loaded drivers: [llength $unannotated], listed in $stem.unannotated.rpt"
  }

  # wire capacitance of every net against its SPEF total
  # a boundary net is one net here, so the totals of its halves in the two files are added
  set stage capacitance
  set expected [dict create]
  set missing {}
  set sources [list "" $top_caps]
  foreach channel $channels {
    lappend sources $channel/ $channel_caps
  }
  foreach {prefix caps} $sources {
    foreach entry $caps {
      lassign $entry name cap
      set net [find_spef_net $prefix$name]
      if {$net eq "NULL"} {
        lappend missing $prefix$name
        continue
      }
      set flat [$net highest_connected_net]
      dict set expected $flat [expr {$cap + ([dict exists $expected $flat] ? [dict get $expected $flat] : 0.0)}]
    }
  }
  set scene [sta::cmd_scene]
  set mismatches {}
  set spef_total 0.0
  set read_total 0.0
  dict for {net cap} $expected {
    set read [$net wire_capacitance $scene max]
    set spef_total [expr {$spef_total + $cap}]
    set read_total [expr {$read_total + $read}]
    # the reduction to a pi model in single precision moves a total by up to about 5e-6 of it
    if {abs($read - $cap) > 1e-19 + 1e-5 * $cap} {
      lappend mismatches [list [get_full_name $net] $cap $read [expr {abs($read - $cap)}]]
    }
  }
  dict set figures cap_mismatches [expr {[llength $mismatches] + [llength $missing]}]
  dict set figures wire_cap_spef_pf [format %.3f [expr {$spef_total * 1e12}]]
  dict set figures wire_cap_read_pf [format %.3f [expr {$read_total * 1e12}]]
  set listing [open $stem.capacitance.rpt w]
  puts $listing [format "%-60s %12s %12s" net "SPEF (fF)" "read (fF)"]
  foreach mismatch [lsort -real -decreasing -index 3 $mismatches] {
    lassign $mismatch name cap read
    puts $listing [format "%-60s %12.4f %12.4f" $name [expr {$cap * 1e15}] [expr {$read * 1e15}]]
  }
  foreach name $missing {
    puts $listing [format "%-60s %12s %12s" $name "" "not found"]
  }
  close $listing
  if {[llength $mismatches] || [llength $missing]} {
    set failed 1
    puts "nets whose wire capacitance differs from the SPEF: [dict get $figures cap_mismatches], listed in $stem.capacitance.rpt"
  }

  # the top's timing model at its own table points, for the views check
  if {$task eq "views"} {
    set stage views
    source [need_file $project/flow/common/view_tables.tcl]
    source [need_file $project/scripts/views_flat.tcl]
    set figures [dict merge $figures [measure_top_model $stem [setting FLAT_VIEWS_SLEWS ""] \
      [setting FLAT_VIEWS_CLOCK_SLEWS ""] [need_file [setting FLAT_VIEWS_LOADS ""]] \
      [need_file [setting FLAT_VIEWS_SPEF ""]]]]
    write_summary [expr {$failed ? "fail" : "pass"}]
    exit $failed
  }

  # slack
  set stage timing
  foreach {check side} {setup max hold min} {
    dict set figures ${check}_wns [format %.3f [sta::worst_slack -$side]]
    dict set figures ${check}_tns [format %.3f [sta::total_negative_slack -$side]]
    dict set figures ${check}_violators [sta::endpoint_violation_count $side]
    report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > $stem.$check.rpt
  }

  # slack through each pin of the channels, read at the leaf pins inside on the pin's net (the loads of
  # an input, the driver of an output), for the views check
  set stage boundary
  set listing [open $stem.boundary w]
  foreach channel $channels {
    foreach pin [get_pins $channel/*] {
      set port [get_full_name $pin]
      set direction [get_property $pin direction]
      if {$direction ni {input output}} {
        continue
      }
      set net [sta::find_net $port]
      if {$net eq "NULL"} {
        error "no net inside the channel at $port"
      }
      set loads {}
      foreach load [get_pins -quiet -of_objects $net] {
        if {![get_property $load is_hierarchical] && [get_property $load direction] eq $direction
            && [string first $channel/ [get_full_name $load]] == 0} {
          lappend loads $load
        }
      }
      if {![llength $loads]} {
        error "no leaf pin inside the channel on $port"
      }
      if {[sta::is_clock [lindex $loads 0]]} {
        continue
      }
      foreach side {max min} {
        foreach rf {rise fall} {
          set slack inf
          foreach load $loads {
            set slack [expr {min($slack, [get_property $load slack_${side}_$rf])}]
          }
          puts $listing "$side $port $rf $slack $direction"
        }
      }
    }
  }
  converter_port_arrivals $listing
  close $listing

  # clock sinks of the mode
  # a domain is every sink behind the scan mux at a root, keyed by the clock that arrives there.
  # sinks that no root reaches (the glitch-free mux's own registers) form a domain of their own
  # source clock.
  set stage clocks
  set roots {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*" *_scan_mux*] {
    lappend roots [get_pins -of_objects $cell -filter "direction == output"]
  }
  if {[llength $roots] != 3} {
    error "expected a scan mux at each of the three clock roots, found [llength $roots]"
  }
  set rooted [dict create]
  foreach root $roots {
    set rooted [dict merge $rooted [clock_network [lindex $root 0]]]
  }
  set network [dict create]
  foreach clock [sta::all_clocks] {
    foreach source [$clock sources] {
      dict for {name pin} [clock_network $source] {
        dict lappend network $name [sta::get_name $clock]
      }
    }
  }

  # every pin that the timer places in a clock network must be one that the walk reached, since the
  # slew judgement below reads only those. a pin that case analysis holds constant carries no clock.
  set missed {}
  set iterators [list [[sta::top_instance] pin_iterator]]
  set instances [sta::leaf_instance_iterator]
  while {[$instances has_next]} {
    lappend iterators [[$instances next] pin_iterator]
  }
  $instances finish
  foreach pins $iterators {
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[sta::is_clock $pin] && [sta::pin_sim_logic_value $pin] ni {0 1}
          && ![dict exists $network [sta::get_full_name $pin]]} {
        lappend missed [sta::get_full_name $pin]
      }
    }
    $pins finish
  }
  if {[llength $missed]} {
    error "[llength $missed] clock network pins not reached from a clock source, such as [lrange $missed 0 3]"
  }
  dict set figures clock_pins [dict size $network]

  # clock-path slew limits as read
  set limits [dict create]
  set written [open $stem.sdc]
  set constraints_text [read $written]
  close $written
  foreach line [split $constraints_text \n] {
    if {![regexp {^set_max_transition\s.*-clock_path} $line]} {
      continue
    }
    if {![regexp {^set_max_transition\s.*-clock_path.*?\s([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]*)} $line -> value names]} {
      error "unparsed clock-path limit '$line'"
    }
    foreach name $names {
      if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
        dict set limits $name $value
      }
    }
  }
  # with any clock limited, a clock without a figure would leave its pins unjudged
  if {[dict size $limits]} {
    foreach clock [sta::all_clocks] {
      if {![dict exists $limits [sta::get_name $clock]]} {
        error "clock [sta::get_name $clock] has no clock-path slew limit while others have one"
      }
    }
  }

  set domains [dict create]
  set worst_slew 0.0
  set worst_slew_pin ""
  set slew_misses {}
  dict for {name clocks} $network {
    set pin [sta::find_pin $name]
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [sta::time_sta_ui [$vertex slew $edge max]]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_slew_pin $name
        }
        foreach clock [lsort -unique $clocks] {
          if {[dict exists $limits $clock] && $slew > [dict get $limits $clock]} {
            lappend slew_misses [list $slew $name $edge [dict get $limits $clock] $clock]
          }
        }
      }
    }
    set edge [active_edge $pin]
    if {$edge eq ""} {
      continue
    }
    set part top
    foreach channel $channels {
      if {[string first $channel/ $name] == 0} {
        set part $channel
      }
    }
    dict for {clock times} [sink_arrivals $pin $edge] {
      lassign $times early late
      if {$early eq "" || $late eq ""} {
        continue
      }
      set domain [expr {[dict exists $rooted $name] ? $clock : "$clock.source"}]
      dict lappend domains $domain [list $name $part [expr {($early + $late) / 2}] $late]
    }
  }
  if {![dict size $domains]} {
    error "no clock reaches a register"
  }
  dict set figures worst_clock_slew [format %.3f $worst_slew]

  # insertion and skew by domain
  # insertion is the latest late-derated arrival from the clock port. skew is the spread of the arrivals
  # midway between early and late, which with equal derates either way is the arrival without derates.
  set insertion_limit [setting FLAT_INSERTION_LIMIT 5.1]
  set skew_limit [setting FLAT_SKEW_LIMIT 0.6]
  set table [open $stem.clocks.rpt w]
  puts $table [format "%-16s %-12s %7s %9s %9s %9s" domain part sinks "min (ns)" "max (ns)" "late (ns)"]
  foreach domain [lsort [dict keys $domains]] {
    set sinks [dict get $domains $domain]
    set by_mean [lsort -real -index 2 $sinks]
    set earliest [lindex $by_mean 0]
    set latest [lindex $by_mean end]
    set slowest [lindex [lsort -real -index 3 $sinks] end]
    set insertion [sta::time_sta_ui [lindex $slowest 3]]
    set skew [sta::time_sta_ui [expr {[lindex $latest 2] - [lindex $earliest 2]}]]
    dict set figures insertion_$domain [format %.3f $insertion]
    dict set figures skew_$domain [format %.3f $skew]
    dict set figures sinks_$domain [llength $sinks]
    if {$insertion > $insertion_limit || $skew > $skew_limit} {
      set failed 1
    }
    foreach part [concat top $channels] {
      set members [lsearch -all -inline -exact -index 1 $sinks $part]
      if {![llength $members]} {
        continue
      }
      set means [lsort -real [lmap member $members {lindex $member 2}]]
      set lates [lsort -real [lmap member $members {lindex $member 3}]]
      puts $table [format "%-16s %-12s %7d %9s %9s %9s" $domain $part [llength $members] \
        [ns [lindex $means 0]] [ns [lindex $means end]] [ns [lindex $lates end]]]
    }
    puts $table [format "%-16s %-12s %7d %9s %9s %9s  skew %.3f" $domain all [llength $sinks] \
      [ns [lindex $earliest 2]] [ns [lindex $latest 2]] [ns [lindex $slowest 3]] $skew]
    puts $table "  earliest [lindex $earliest 0]"
    puts $table "  latest   [lindex $latest 0]"
    puts $table "  slowest  [lindex $slowest 0]"
  }
  puts $table ""

  # stages of the sample tree: mux output, channel pins, channel registers
  set sample ""
  foreach clock {smp_w smp_n scan_clk} {
    if {[dict exists $domains $clock] && ($sample eq "" ||
        [llength [dict get $domains $clock]] > [llength [dict get $domains $sample]])} {
      set sample $clock
    }
  }
  set mux [sta::find_pin u_clocking/u_smp_scan_mux/u_cell/X]
  if {$sample eq "" || $mux eq "NULL" || $mux eq ""} {
    error "no sample tree or no scan mux output for the stage table"
  }
  proc stage_arrival {pin clock} {
    set times [sink_arrivals $pin rise]
    if {![dict exists $times $clock]} {
      error "no $clock arrival at [sta::get_full_name $pin]"
    }
    lassign [dict get $times $clock] early late
    return [list [expr {($early + $late) / 2}] $late]
  }
  lassign [stage_arrival $mux $sample] mux_mean mux_late
  puts $table [format "stages of %s (mean / late, ns)" $sample]
  puts $table [format "  %-28s %7s / %7s" "mux output" [ns $mux_mean] [ns $mux_late]]
  foreach channel $channels {
    # the pin is hierarchical in the flat netlist, so its arrival is read at the driver of its net
    set driver {}
    foreach candidate [get_pins -of_objects [get_nets -of_objects [get_pins $channel/smp_clk]]] {
      if {![get_property $candidate is_hierarchical] && [get_property $candidate direction] eq "output"} {
        lappend driver $candidate
      }
    }
    if {[llength $driver] != 1} {
      error "no single driver of $channel/smp_clk"
    }
    lassign [stage_arrival $driver $sample] pin_mean pin_late
    set members [lsearch -all -inline -exact -index 1 [dict get $domains $sample] $channel]
    set means [lsort -real [lmap member $members {lindex $member 2}]]
    set lates [lsort -real [lmap member $members {lindex $member 3}]]
    puts $table [format "  %-28s %7s / %7s  trunk %s, registers %s to %s, inside %s to %s" "$channel/smp_clk" \
      [ns $pin_mean] [ns $pin_late] [ns [expr {$pin_mean - $mux_mean}]] [ns [lindex $means 0]] [ns [lindex $lates end]] \
      [ns [expr {[lindex $means 0] - $pin_mean}]] [ns [expr {[lindex $lates end] - $pin_late}]]]
    dict set figures trunk_$channel [ns [expr {$pin_mean - $mux_mean}]]
  }
  dict set figures mux_$sample [ns $mux_mean]
  puts $table ""
  if {[dict size $limits]} {
    puts $table "clock-path slew limits: $limits, [llength $slew_misses] pin transitions over"
    foreach miss [lrange [lsort -real -decreasing -index 0 $slew_misses] 0 49] {
      lassign $miss slew name edge limit
      puts $table [format "  %s %s %.3f > %s" $name $edge $slew $limit]
    }
  } else {
    puts $table "clock-path slew is not measured against a limit, because the mode SDC sets no clock-path max transition"
  }
  puts $table [format "worst clock-network slew %.3f ns at %s" $worst_slew $worst_slew_pin]
  close $table

  if {[dict size $limits]} {
    dict set figures clock_slew_misses [llength $slew_misses]
    set listing [open $stem.clock_slew.rpt w]
    puts $listing [format "%-64s %-4s %8s %8s %-10s %s" pin edge "slew" limit clock cell]
    foreach miss [lsort -real -decreasing -index 0 $slew_misses] {
      lassign $miss slew name edge limit clock
      set pin [sta::find_pin $name]
      set cell [expr {[$pin is_top_level_port] ? "port" : [[[$pin instance] liberty_cell] name]}]
      puts $listing [format "%-64s %-4s %8.3f %8s %-10s %s" $name $edge $slew $limit $clock $cell]
    }
    close $listing
    if {[llength $slew_misses]} {
      set failed 1
    }
  } else {
    dict set figures clock_slew_misses not_limited
    puts "note: the mode SDC sets no clock-path max transition, so clock slew is reported but not judged"
  }

  foreach check {setup hold} {
    if {[dict get $figures ${check}_wns] < 0} {
      set failed 1
    }
  }
} message]} {
  puts "error in $stage: $message"

  dict set figures stage $stage
  write_summary error
  exit 1
}

write_summary [expr {$failed ? "fail" : "pass"}]
exit $failed
