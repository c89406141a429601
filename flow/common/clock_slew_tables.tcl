# clock to output over the slew at the clock port
# The top's clock to output grows by about 0.22 ns from a 0.0186 ns to a 0.6408 ns edge at its clock
# ports at the slow corner. The tables are measured after abstract.tcl in a session of their own, on the
# constraints, parasitics and load points that it wrote, so that the channel's views stay as they are.
source $::env(SCRIPTS_DIR)/load.tcl

if {[llength $::env(CORNERS)] != 1} {
  error "clock slew tables: one corner per session, since with several loaded every view gets the slow delays"
}
set corner $::env(CORNERS)
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner

# the abstract session's conditions for clock to output
load_design 6_final.odb 6_final_views.sdc
source $::env(FLOW_DIR)/common/corner_spef.tcl
set spef [corner_spef $corner]
read_spef -corner $corner $spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

source $::env(FLOW_DIR)/common/view_tables.tcl
lassign [view_ports] clock_ports

# slews of the check tables
set stream [open $view.checks]
set header [gets $stream]
close $stream
if {[lindex $header 0] ne "slews" || [llength $header] < 3} {
  error "clock slew tables: no slews line in $view.checks"
}
set slews [lrange $header 1 end]

set loads {}
set stream [open $view.loads]
foreach line [split [read $stream] \n] {
  if {[llength $line]} {
    dict set loads [lindex $line 0] [lrange $line 1 end]
  }
}
close $stream
set points 0
dict for {name list} $loads {
  set points [expr {max($points, [llength $list])}]
}

# Each load point is read once and then timed at every clock slew. The zero slew comes first, at
# which the abstract session measured its tables, and the writer holds the two sessions to each other
# there.
set stream [open $view.slews w]
for {set point 0} {$point < $points} {incr point} {
  dict for {name list} $loads {
    if {$point < [llength $list]} {
      set_load [lindex $list $point] [get_ports $name]
    }
  }
  # a port load set after the parasitics is timed with the old load until they are read again
  read_spef -corner $corner $spef
  foreach slew [concat 0 $slews] {
    set_input_transition $slew $clock_ports
    sta::worst_slack -max
    read_outputs $stream "table $slew" $point $loads
  }
}
close $stream
puts "clock slew tables: [dict size $loads] outputs at [expr {[llength $slews] + 1}] clock slews and $points load points"

exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/common/views_clock_slews.py --liberty $view.lib --slews $view.slews \
  --outputs $view.outputs --checks $view.checks --loads $view.loads >@ stdout
