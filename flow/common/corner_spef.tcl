# the routed SPEF of one corner, with the capacitance factor that sign-off's extraction of that corner
# carries (slow 1.12, fast 0.88), written once beside the nominal one
proc corner_spef {corner} {
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set nominal $::env(RESULTS_DIR)/6_final.spef
  set scaled $::env(RESULTS_DIR)/6_final_$corner.spef
  set source [open $nominal]
  set text [read $source]
  close $source
  if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $factor PF\n" text] != 1} {
    error "corner spef: no *C_UNIT 1 PF line in $nominal"
  }
  set copy [open $scaled w]
  puts -nonewline $copy $text
  close $copy
  return $scaled
}
