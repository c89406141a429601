# mean register clock latency from the clock port, late at the slow corner and early at the fast one,
# for the top to balance its own registers against
set late 0.0
set early 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set late [expr {$late + [get_property $pin arrival_max_rise]}]
  set early [expr {$early + [get_property $pin arrival_min_rise]}]
  incr count
}
if {$count == 0} {
  error "clock latency: no register clock pins"
}
set stream [open $::env(RESULTS_DIR)/clock_latency.txt w]
puts $stream [format "registers %d late %.3f early %.3f" $count [expr {$late / $count}] [expr {$early / $count}]]
close $stream
puts [format "clock latency: %d registers, mean late %.3f ns, mean early %.3f ns" $count [expr {$late / $count}] [expr {$early / $count}]]
