# wire capacitance per corner
# Sign-off extracts the slow corner with 12% more capacitance and the fast corner with 12% less than
# the nominal extraction, so the flow's estimates take the same factors, on the platform's own figures
# or on the level's WIRE_CAPACITANCE overrides (layer and pF/um pairs).
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set layer_rc {}
foreach line [split $rc_text \n] {
  if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
    dict set layer_rc $layer [list $resistance $capacitance]
  }
}
if {[dict size $layer_rc] < 5} {
  error "corner rc: found [dict size $layer_rc] layers in the platform's setRC.tcl"
}
if {[info exists ::env(WIRE_CAPACITANCE)]} {
  foreach {layer capacitance} $::env(WIRE_CAPACITANCE) {
    dict set layer_rc $layer [list [lindex [dict get $layer_rc $layer] 0] $capacitance]
  }
}
regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $rc_text -> signal_r signal_c

foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
  if {[lsearch -exact $::env(CORNERS) $corner] < 0} {
    continue
  }
  dict for {layer values} $layer_rc {
    lassign $values resistance capacitance
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
  }
  set_wire_rc -corner $corner -signal -resistance $signal_r -capacitance [expr {$signal_c * $factor}]
  set_wire_rc -corner $corner -clock -layer Metal5
}
