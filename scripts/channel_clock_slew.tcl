# clock-network transitions of the channel on its own, with its inputs driven as its constraints state
# OpenSTA's slew check leaves clock-path limits out, and flat timing drives the channel's clock pin from
# the top's tree, so neither judges the port net that the channel's own constraints describe.
proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty file $path"
  }
  return $path
}

# the SDC sources scripts of its own, so the run's settings are read from the environment where used
set stem $::env(CLOCK_SLEW_OUT)/$::env(CLOCK_SLEW_MODE)_$::env(CLOCK_SLEW_CORNER)
file mkdir $::env(CLOCK_SLEW_OUT)
file delete -force $stem.txt

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set names [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $names $::env(CLOCK_SLEW_CORNER)] stdcell sram_corner
read_liberty [need_file $kit/$stdcell.lib]
read_liberty [need_file $sram_views/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib]
read_db [need_file $::env(CLOCK_SLEW_RESULTS)/6_final.odb]
read_spef [need_file $::env(CLOCK_SLEW_RESULTS)/6_final_$::env(CLOCK_SLEW_CORNER).spef]
read_sdc [need_file $::env(CLOCK_SLEW_SDC)]
set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null

# clock-path limits as the timer holds them
set stem $::env(CLOCK_SLEW_OUT)/$::env(CLOCK_SLEW_MODE)_$::env(CLOCK_SLEW_CORNER)
write_sdc -no_timestamp $stem.sdc
set limit ""
set file [open $stem.sdc]
foreach line [split [read $file] \n] {
  if {![regexp {^set_max_transition\s.*-clock_path} $line]} {
    continue
  }
  if {![regexp {^set_max_transition\s.*-clock_path.*?\s([0-9.]+)\s+\[get_clocks} $line -> value]} {
    error "unparsed clock-path limit '$line'"
  }
  if {$limit eq "" || $value < $limit} {
    set limit $value
  }
}
close $file
if {$limit eq ""} {
  error "the SDC sets no clock-path max transition"
}

# every pin that the timer puts on a clock network, both edges
set pins 0
set worst 0.0
set worst_pin ""
set misses {}
set iterators [list [[sta::top_instance] pin_iterator]]
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  lappend iterators [[$instances next] pin_iterator]
}
$instances finish
foreach iterator $iterators {
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![sta::is_clock $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    incr pins
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [sta::time_sta_ui [$vertex slew $edge max]]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [sta::get_full_name $pin]
        }
        if {$slew > $limit} {
          lappend misses [list $slew [sta::get_full_name $pin] $edge]
        }
      }
    }
  }
  $iterator finish
}
if {$pins == 0} {
  error "no clock network pin found"
}

set status [expr {[llength $misses] ? "FAIL" : "PASS"}]
set report [open $stem.txt w]
puts $report [format "clock slew %s %s %s: %d clock pins, worst %.4f ns at %s, limit %s ns, %d over" \
  $status $::env(CLOCK_SLEW_MODE) $::env(CLOCK_SLEW_CORNER) $pins $worst $worst_pin $limit [llength $misses]]
foreach miss [lrange [lsort -real -decreasing -index 0 $misses] 0 19] {
  puts $report [format "  %-60s %-4s %.4f ns over the limit" [lindex $miss 1] [lindex $miss 2] [lindex $miss 0]]
}
close $report
puts [exec cat $stem.txt]
