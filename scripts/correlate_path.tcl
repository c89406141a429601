proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty file $path"
  }
  return $path
}

set project [file normalize [file join [file dirname [info script]] ..]]
set design [setting CORRELATE_DESIGN dpdcap_channel]
set model [setting CORRELATE_MODEL ""]
set mode [setting CORRELATE_MODE wide]
set corner [setting CORRELATE_CORNER slow]
set sdc_kind [setting CORRELATE_SDC mode]
set from [setting CORRELATE_FROM ""]
set to [setting CORRELATE_TO ""]
set build [file normalize [setting CORRELATE_BUILD $project/build]]
set results $build/flow/results/ihp-sg13g2/$design/base
set signoff $build/signoff/$design

if {$model ni {place cts grt final signoff} || $from eq "" || $to eq ""
    || $design ni {dpdcap_channel dpdcap_top} || $sdc_kind ni {mode flow}} {
  puts stderr "usage: CORRELATE_MODEL=place|cts|grt|final|signoff CORRELATE_FROM=pin CORRELATE_TO=pin\
    \[CORRELATE_DESIGN=dpdcap_channel|dpdcap_top CORRELATE_MODE=wide|narrow|shift CORRELATE_CORNER=slow|typ|fast\
    CORRELATE_SDC=mode|flow CORRELATE_GROUP=path_group CORRELATE_RC=file CORRELATE_SPEF_OUT=file CORRELATE_ENDPOINTS=file CORRELATE_BUILD=dir\]\
    openroad -no_init -exit scripts/correlate_path.tcl"
  exit 2
}

# libraries by corner
# The fast SRAM views are characterized at -55 C, beside the cells' -40 C.
set corners {
  slow {cells slow_1p08V_125C sram slow_1p08V_125C extracted slow_1p08V_125C role slow}
  typ {cells typ_1p20V_25C sram typ_1p20V_25C extracted typ_1p20V_25C role typical}
  fast {cells fast_1p32V_m40C sram fast_1p32V_m55C extracted fast_1p32V_m40C role fast}
}
if {![dict exists $corners $corner]} {
  error "unknown corner $corner"
}
set views [dict get $corners $corner]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $views cells].lib \
  $sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist_[dict get $views sram].lib \
  $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_[dict get $views sram].lib]
if {$design eq "dpdcap_top"} {
  lappend libraries $build/flow/results/ihp-sg13g2/dpdcap_channel/base/dpdcap_channel_$corner.lib
}
foreach library $libraries {
  read_liberty [need_file $library]
}

# database and parasitics source
set spef ""
switch $model {
  place { set database $results/3_place.odb }
  cts { set database $results/4_cts.odb }
  grt { set database $results/5_1_grt.odb }
  final {
    set database $results/6_final.odb
    set spef $results/6_final.spef
  }
  signoff {
    set database $signoff/layout/final.odb
    set spef $signoff/parasitics/[dict get $views extracted].spef
  }
}
read_db [need_file $database]

proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

if {$spef ne ""} {
  read_parasitics [need_file $spef]
}

# wire rc for the estimates
# The clock wire setting is read only where the flow read it, before and after the tree. The global
# route estimate takes each segment's own layer.
set rc_file [setting CORRELATE_RC $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
if {$spef eq ""} {
  source [need_file $rc_file]
  if {$model in {place cts}} {
    source [need_file $project/flow/common/clock_wires.tcl]
  }
}

# constraints as sign-off reads them
if {$sdc_kind eq "mode"} {
  set sdc [need_file $project/constraints/${design}_$mode.sdc]
} else {
  set sdc [need_file $project/constraints/${design}_flow.sdc]
}
if {$model ne "place"} {
  set ::clock_tree_built 1
}
foreach {name value} [list SIGNOFF_CORNER [dict get $views extracted] SIGNOFF_ROLE [dict get $views role] SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $project
source $sdc
cd $here
if {$model ne "place"} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The timer keeps each net's reduced model from the first arrival that the SDC asked for, so the
# parasitics are set again once the constraints are in.
set spef_out [setting CORRELATE_SPEF_OUT ""]
switch $model {
  place -
  cts {
    estimate_parasitics -placement {*}[expr {$spef_out eq "" ? "" : [list -spef_file $spef_out]}]
  }
  grt {
    if {![grt::have_routes]} {
      error "$database holds no global route"
    }
    estimate_parasitics -global_routing {*}[expr {$spef_out eq "" ? "" : [list -spef_file $spef_out]}]
  }
  default {
    read_parasitics $spef
  }
}

# every endpoint's worst setup slack, for comparing models beyond one path
set endpoints_out [setting CORRELATE_ENDPOINTS ""]
if {$endpoints_out ne ""} {
  set table [open $endpoints_out w]
  foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
    puts $table [format "%s\t%s\t%.4f" [get_full_name [$path_end pin]] [$path_end check_role] [expr {[$path_end slack] * 1e9}]]
  }
  close $table
}

proc find_point {name} {
  foreach finder {get_pins get_ports} {
    set found [$finder -quiet $name]
    if {[llength $found] == 1} {
      return $found
    }
  }
  error "no single pin or port named $name"
}

set start [find_point $from]
set end [find_point $to]

# the path
# The report is read line by line. A line of another shape stops the script, so that no figure is
# taken from a misread report.
set_cmd_units -time ns -capacitance pF
sta::redirect_string_begin
set group [setting CORRELATE_GROUP ""]
report_checks -path_delay max -from $start -to $end -format full_clock_expanded \
  -fields {slew cap fanout input_pin net} -digits 6 {*}[expr {$group eq "" ? "" : [list -path_group $group]}]
set text [sta::redirect_string_end]
if {![regexp -line {^Startpoint: (\S+)} $text -> startpoint] || ![regexp -line {^Endpoint: (\S+)} $text -> endpoint]} {
  error "no path from $from to $to"
}

set sections {launch {} data {} capture {}}
set section launch
set figures {}
set ruled 0
foreach line [split $text \n] {
  set line [string trimright $line]
  if {[string match ---* $line]} {
    incr ruled
    continue
  }
  if {!$ruled || $line eq ""} {
    continue
  }
  if {[regexp {^\s*(\S+) \(net\)$} $line -> net]} {
    set points [dict get $sections $section]
    if {![llength $points]} {
      error "net $net before any pin"
    }
    set last [lindex $points end]
    dict set last net $net
    lset points end $last
    dict set sections $section $points
    continue
  }
  if {![regexp {^\s*((?:-?[0-9.]+\s+)*)(-?[0-9.]+)\s+(.*)$} $line -> numbers time rest]} {
    error "unread line: $line"
  }
  set numbers [concat $numbers $time]
  if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $rest -> clock]} {
    if {$section eq "data"} {
      set section capture
    }
    dict set figures ${section}_edge $time
    continue
  }
  if {[regexp {^([\^v]) (\S+) \(([^)]*)\)$} $rest -> edge pin cell]} {
    set point [dict create pin $pin cell $cell time $time delay [lindex $numbers end-1]]
    set count [llength $numbers]
    if {$count >= 3} {
      dict set point slew [lindex $numbers end-2]
    }
    if {$count == 5} {
      dict set point fanout [lindex $numbers 0]
      dict set point cap [lindex $numbers 1]
    }
    if {$section eq "capture" && [dict exists $figures uncertainty]} {
      continue
    }
    dict lappend sections $section $point
    if {$section eq "launch" && [string first $startpoint/ $pin] == 0} {
      set section data
    }
    continue
  }
  regsub {^[\^v] } $rest {} rest
  switch -regexp -- $rest {
    {^clock source latency$} {}
    {^clock network delay \((ideal|propagated)\)$} { dict set figures ${section}_network $time }
    {^input external delay$} {
      dict set figures external [lindex $numbers end-1]
      set section data
    }
    {^output external delay$} { dict set figures external [lindex $numbers end-1] }
    {^clock uncertainty$} { dict set figures uncertainty [lindex $numbers end-1] }
    {^clock reconvergence pessimism$} { dict set figures crpr [lindex $numbers end-1] }
    {^library (setup|recovery) time$} { dict set figures check [lindex $numbers end-1] }
    {^data arrival time$} {
      if {![dict exists $figures arrival]} {
        dict set figures arrival $time
      }
      if {$section eq "data"} {
        set section capture
      }
    }
    {^data required time$} { dict set figures required $time }
    {^slack \((MET|VIOLATED)\)$} { dict set figures slack $time }
    default { error "unread line: $line" }
  }
}
foreach key {launch_edge capture_edge arrival required slack check} {
  if {![dict exists $figures $key]} {
    error "the report of the path from $from to $to has no $key"
  }
}

# Clock latency counts from the edge to the register's clock pin. A path from a port counts from the
# reference pin of its input delay.
proc latency {section} {
  set points [dict get $::sections $section]
  if {[dict exists $::figures ${section}_network]} {
    set reached [dict get $::figures ${section}_network]
  } elseif {[llength $points]} {
    set reached [dict get [lindex $points end] time]
  } else {
    error "no $section clock in the report"
  }
  return [list [expr {$reached - [dict get $::figures ${section}_edge]}] \
    [expr {[llength $points] ? [dict get [lindex $points end] pin] : "ideal"}]]
}
lassign [latency launch] launch_latency launch_pin
lassign [latency capture] capture_latency capture_pin

# Each driver's net is measured in the form that the model holds: the pins' box before routing,
# the global route's segments, or the routed wire.
set scratch [file join [pwd] correlate_[pid]]
file mkdir $scratch

proc route_lengths {net} {
  set switch [dict get {place "" cts "" grt -global_route final -detailed_route signoff -detailed_route} $::model]
  if {$switch eq ""} {
    return {}
  }
  set table $::scratch/lengths.txt
  file delete $table
  # the per-layer columns come with -verbose, which also prints them to the log
  utl::redirectStringBegin
  report_wire_length -net [list $net] $switch -verbose -file $table
  utl::redirectStringEnd
  set channel [open [need_file $table]]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set layers [lrange [lindex $lines 0] 5 end]
  set values [lindex $lines 1]
  if {[llength $lines] != 2 || [lindex $values 1] ne $net} {
    error "cannot read the wire length of $net"
  }
  set found [list total [lindex $values 2] vias [lindex $values 4]]
  foreach layer $layers length [lrange $values 5 end] {
    if {$length > 0} {
      lappend found [string map {_wl ""} $layer] $length
    }
  }
  return $found
}

proc find_net {name} {
  set found [get_nets -quiet $name]
  if {[llength $found] != 1} {
    error "no single net named $name"
  }
  return $found
}

proc box_length {net} {
  set db_net [sta::sta_to_db_net [find_net $net]]
  set places [concat [lmap term [$db_net getITerms] { $term getAvgXY }] \
    [lmap term [$db_net getBTerms] { $term getFirstPinLocation }]]
  set box {}
  foreach place $places {
    lassign $place valid x y
    if {!$valid} {
      error "no location for a pin of $net"
    }
    if {![llength $box]} {
      set box [list $x $y $x $y]
    }
    lassign $box left bottom right top
    set box [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] [expr {max($right, $x)}] [expr {max($top, $y)}]]
  }
  lassign $box left bottom right top
  expr {double($right - $left + $top - $bottom) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set unannotated {}
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $annotation] != 2} {
    error "cannot read report_parasitic_annotation"
  }
  foreach line [split $annotation \n] {
    lappend unannotated [string map {\\ {}} [string trim $line]]
  }
}

# one row a driver, with the load pin that the path takes
proc stage_rows {points} {
  set rows {}
  foreach point $points {
    if {[dict exists $point cap]} {
      if {![dict exists $point net]} {
        error "no net after [dict get $point pin]"
      }
      set net [dict get $point net]
      if {[dict get $point pin] in $::unannotated} {
        error "$net has no parasitics from $::spef"
      }
      set wire [expr {[[find_net $net] wire_capacitance [sta::cmd_scene] max] * 1e12}]
      lappend rows [dict merge $point [dict create wire $wire box [box_length $net] route [route_lengths $net]]]
    } elseif {[llength $rows] && ![dict exists [lindex $rows end] load]} {
      set last [lindex $rows end]
      dict set last load [dict get $point pin]
      dict set last load_slew [dict get $point slew]
      dict set last wire_delay [dict get $point delay]
      lset rows end $last
    }
  }
  return $rows
}

proc print_rows {title rows} {
  puts "\n$title"
  puts [format "%-46s %-16s %4s %8s %8s %8s %8s %8s %9s %8s  %s" driver cell fo total_fF wire_fF slew_ns cell_ns \
    wire_ns load_slew box_um route_um]
  foreach row $rows {
    set route [dict get $row route]
    set layers ""
    if {[llength $route]} {
      set layers [format "%.1f (%s)" [dict get $route total] \
        [join [lmap {layer length} [lrange $route 4 end] { format "%s %.1f" $layer $length }] {, }]]
    }
    puts [format "%-46s %-16s %4d %8.2f %8.2f %8.4f %8.4f %8.4f %9.4f %8.1f  %s" [dict get $row pin] [dict get $row cell] \
      [dict get $row fanout] [expr {[dict get $row cap] * 1e3}] [expr {[dict get $row wire] * 1e3}] [dict get $row slew] \
      [dict get $row delay] [expr {[dict exists $row wire_delay] ? [dict get $row wire_delay] : 0}] \
      [expr {[dict exists $row load_slew] ? [dict get $row load_slew] : 0}] [dict get $row box] $layers]
  }
}

set data_rows [stage_rows [dict get $sections data]]
set launch_rows [stage_rows [dict get $sections launch]]
set capture_rows [stage_rows [dict get $sections capture]]
file delete -force $scratch

# report
set title "model $model design $design mode $mode corner $corner sdc [file tail $sdc]"
if {$spef ne ""} {
  append title " parasitics [file tail $spef]"
} else {
  append title " rc [file tail $rc_file]"
}
puts "\n$title"
puts "startpoint $startpoint endpoint $endpoint"
puts [format "launch clock pin %s latency %.4f" $launch_pin $launch_latency]
puts [format "capture clock pin %s latency %.4f" $capture_pin $capture_latency]
set optional {}
foreach key {external uncertainty crpr} {
  lappend optional $key [expr {[dict exists $figures $key] ? [dict get $figures $key] : 0}]
}
puts [format "arrival %.4f required %.4f external %.4f uncertainty %.4f crpr %.4f check %.4f slack %.4f" \
  [dict get $figures arrival] [dict get $figures required] {*}[dict values $optional] \
  [dict get $figures check] [dict get $figures slack]]
print_rows "data path" $data_rows
print_rows "launch clock" $launch_rows
print_rows "capture clock" $capture_rows

# one line for tables, with the data stage of the slowest slew
set worst [lindex [lsort -real -decreasing -index 1 [lmap row $data_rows { list $row [dict get $row slew] }]] 0 0]
set route [dict get $worst route]
puts [format "\nsummary model=%s design=%s mode=%s corner=%s slack=%.4f launch=%.4f capture=%.4f check=%.4f\
  worst_net=%s cap_fF=%.2f slew_ns=%.4f cell_ns=%.4f wire_ns=%.4f route_um=%s box_um=%.1f" \
  $model $design $mode $corner [dict get $figures slack] $launch_latency $capture_latency [dict get $figures check] \
  [dict get $worst net] [expr {[dict get $worst cap] * 1e3}] [dict get $worst slew] [dict get $worst delay] \
  [dict get $worst wire_delay] [expr {[llength $route] ? [dict get $route total] : "-"}] [dict get $worst box]]
