# The glitch-free mux's own reset synchronizers run on smp_w and smp_n ahead of the mux, where no scan
# mux reaches, so in shift they would never move. They stay plain flops.
set block [ord::get_db_block]
set mux_resets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![$inst isBlock] && [[$inst getMaster] isSequential] &&
      ([string match u_clocking/u_reset_sync_wide/* $name] || [string match u_clocking/u_reset_sync_narrow/* $name])} {
    $inst setDoNotTouch 1
    lappend mux_resets $inst
  }
}

source $::env(FLOW_DIR)/common/scan_replace.tcl

foreach inst $mux_resets {
  $inst setDoNotTouch 0
}
puts "scan: [llength $mux_resets] reset synchronizer flops of the clock mux left unscanned"
