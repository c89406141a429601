set block [ord::get_db_block]

# First synchronizer stages stay plain flops, so that no chain ends on one, and so do the registers of
# the glitch-free clock mux, which sit in the clock path.
set plain {*/stage1* u_clocking/*enable* u_clocking/u_sync_select_*}
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![[$inst getMaster] isSequential]} {
    continue
  }
  foreach pattern $plain {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend kept $inst
      break
    }
  }
}

set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

foreach inst $kept {
  $inst setDoNotTouch 0
}
puts "scan: [llength $kept] synchronizer first stages and clock mux registers left unscanned"
