# The flow session holds both corners under one SDC, so it cannot see that the converter inputs arrive
# earlier at the slow corner than at the fast one. Each cnv_* path gets delay cells here until its hold
# is met at both corners against that corner's own window, with the slow setup kept positive.
set pad_cell sg13g2_dlygate4sd3_1
set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster $pad_cell]
# the first routed channel read up to 0.43 ns less hold on these paths than the flow's estimate
set pad_margin 0.35
set pad_limit 14

# This runs on smp_w alone, before the SDC is read again after the tree. Only the converter delays are
# set again for each role, since they have no reference pin and OpenSTA can replace them. The shift
# window is later than the functional one on the same tree, so it needs no padding of its own.
proc converter_slack {role scene delay} {
  set ::converter_role $role
  set channel_clocks {smp_w}
  source [file join [file dirname $::env(LEVEL_SDC)] dpdcap_channel_converter.tcl]
  set slacks {}
  foreach port [get_ports {cnv_tx[*] cnv_obs[*] cnv_valid}] {
    set paths [find_timing_paths -from $port -path_delay $delay -scenes $scene -group_path_count 1]
    if {[llength $paths] == 0} {
      error "converter padding: no $delay path from [get_full_name $port]"
    }
    set path [lindex $paths 0]
    lappend slacks [get_full_name $port] [get_property $path slack] [get_property $path endpoint]
  }
  return $slacks
}

# Cells go in through the database, because timing crashed after insert_buffer in this session. Their
# nets get names of their own, since a net named like an instance breaks the SPEF.
set added 0
for {set round 1} {$round <= $pad_limit} {incr round} {
  estimate_parasitics -placement
  set hold_slow [converter_slack slow slow min]
  set setup_slow [converter_slack slow slow max]
  set hold_fast [converter_slack fast fast min]
  set hold_typical [converter_slack typical typ min]
  set inserted 0
  set worst_hold 1e9
  set worst_setup 1e9
  foreach {port slow_slack endpoint} $hold_slow {port_f fast_slack endpoint_f} $hold_fast \
          {port_t typical_slack endpoint_t} $hold_typical {port_s setup_slack endpoint_s} $setup_slow {
    set hold [expr {min($slow_slack, $fast_slack, $typical_slack)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    set worst_setup [expr {min($worst_setup, $setup_slack)}]
    if {$hold >= $pad_margin} {
      continue
    }
    if {$setup_slack < 1.0} {
      puts "converter padding: $port keeps hold $hold, setup $setup_slack leaves no room"
      continue
    }
    set load [sta::sta_to_db_pin $endpoint]
    set net [$load getNet]
    lassign [$load getAvgXY] found x y
    set pad [odb::dbInst_create $block $pad_master "converter_pad_$added"]
    set padded [odb::dbNet_create $block "converter_pad_net_$added"]
    $load disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $padded
    $load connect $padded
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    incr added
    incr inserted
  }
  puts [format "converter padding round %d: worst hold %.3f, worst slow setup %.3f, %d cells added" \
    $round $worst_hold $worst_setup $inserted]
  if {$inserted == 0} {
    break
  }
  detailed_placement
}
puts "converter padding: $added cells of $pad_cell"
global_connect
set ::converter_role flow
