# one corner and mode of a routed level, read as sign-off reads it, for the ECO stage
# Each session loads a single corner, since with several loaded a clock's latency mixes them.
set level $::env(ECO_LEVEL)
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set project $::env(ECO_PROJECT)
set out [open $::env(ECO_OUT) w]

set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell_corner.lib]
if {$level eq "channel"} {
  lappend libs $sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
} else {
  lappend libs $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
  lappend libs $project/build/flow/results/ihp-sg13g2/dpdcap_channel/base/dpdcap_channel_$corner.lib
}

suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ECO_DB)
read_spef $::env(ECO_SPEF)
set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
set ::env(SIGNOFF_CORNER) $stdcell_corner
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $project/constraints/dpdcap_${level}_$mode.sdc

proc emit {args} {
  puts $::out [join $args \t]
}

proc slack_of {paths} {
  if {[llength $paths] == 0} {
    return inf
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}

# Nets whose extracted network leaves a load on a wire piece joined to nothing, by their driver's net.
# In run closure-4 the extractor's ordering of one spare tie net's wire left one input so, while LVS
# found the net whole; sign-off's parasitics check fails on such a net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  if {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      error "eco timing: no net of the partly annotated driver $name"
    }
    emit partial [get_full_name $net]
  }
}
if {$section eq ""} {
  error "eco timing: no annotation report"
}

# worst slack of the mode
emit setup [slack_of [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]]
emit hold [slack_of [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]]

# hold paths below the bound, with their endpoints
set bound $::env(ECO_HOLD_BOUND)
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $bound] {
  set end [get_property $path endpoint]
  emit hold_end [get_full_name $end] [format %.4f [get_property $path slack]]
}

# clock at the channels' smp_clk pins and data at their converter pins, against the channel's window
if {$level eq "top" && $mode eq "wide"} {
  proc arrival_range {pin transitions} {
    set vertex [lindex [$pin vertices] 0]
    set range {}
    foreach side {min max} {
      set times {}
      foreach transition $transitions {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          lappend times [expr {1e9 * [[$paths next] arrival]}]
        }
        $paths finish
      }
      if {![llength $times]} {
        error "eco timing: no $side arrival at [get_full_name $pin]"
      }
      lappend range [format %.4f [expr {$side eq "min" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]]
    }
    return $range
  }
  sta::worst_slack_cmd max
  foreach pin [get_pins u_channel_*/smp_clk] {
    emit channel_clock [get_full_name $pin] {*}[arrival_range $pin rise]
  }
  foreach pin [get_pins u_channel_*/cnv_*] {
    emit channel_data [get_full_name $pin] {*}[arrival_range $pin {rise fall}]
  }
}

# pins over Liberty's slew or capacitance limit
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
    emit limit_pin $pin
  }
}

# clock pins of registers and macros over the slew bound
# Clock pins that no clock reaches are left out here and below. They are the spare flops, whose clock is
# tied, and their arrival of -inf would pull down the median that the skew plan keeps to.
set clock_pins {}
foreach pin [get_pins -hierarchical */* -filter "is_register_clock==1"] {
  if {[llength [get_property $pin clocks]]} {
    lappend clock_pins $pin
  }
}
set slew_bound $::env(ECO_SLEW_BOUND)
set over 0
set count 0
foreach pin $clock_pins {
  incr count
  set slew [get_property $pin slew_max]
  if {$slew > $slew_bound} {
    set db_pin [sta::sta_to_db_pin $pin]
    lassign [$db_pin getAvgXY] found x y
    emit slew_pin [get_full_name $pin] [format %.4f $slew] [[$db_pin getNet] getName] $x $y
    incr over
  }
}
emit clock_pins $count
emit slew_over $over

# clock arrival at every register and macro clock pin, and the cone of each balancing buffer of the tree
if {[info exists ::env(ECO_CONES)]} {
  foreach pin $clock_pins {
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    emit arrival [get_full_name $pin] [format %.4f [get_property $pin arrival_max_rise]] [join $clocks ,]
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set from [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    set to [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    emit delaybuf [$inst getName] [format %.4f [expr {$to - $from}]]
    set queue [list [[$inst findITerm X] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] || [string match *lgcp* $master]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        } elseif {![string match sg13g2_antenna* $master]} {
          emit cone [$inst getName] [string map {\\[ [ \\] ]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
}

# setup slack at each endpoint that the ECO may touch
if {[info exists ::env(ECO_WATCH)]} {
  foreach name $::env(ECO_WATCH) {
    set pins [get_pins $name]
    if {[llength $pins] != 1} {
      error "eco timing: $name matches [llength $pins] pins"
    }
    emit watch_setup [get_full_name $pins] [slack_of [find_timing_paths -to $pins -path_delay max -group_path_count 1]]
    emit watch_hold [get_full_name $pins] [slack_of [find_timing_paths -to $pins -path_delay min -group_path_count 1]]
  }
}

# delay of one hold cell at this corner, from the padding already in the design
set delays {}
foreach cell [lrange [get_cells -quiet -hierarchical * -filter "ref_name==sg13g2_dlygate4sd3_1"] 0 39] {
  set from [get_property [get_pins [get_full_name $cell]/A] arrival_min_rise]
  set to [get_property [get_pins [get_full_name $cell]/X] arrival_min_rise]
  if {[string is double -strict $from] && [string is double -strict $to] && $to > $from && $to < 1e6} {
    lappend delays [expr {$to - $from}]
  }
}
if {[llength $delays]} {
  emit hold_cell_delay [format %.4f [lindex [lsort -real $delays] 0]]
}
close $out
