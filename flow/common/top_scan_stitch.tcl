source $::env(FLOW_DIR)/common/scan_stitch.tcl

# chains through the channels
# Each top chain ends at its own scan_out port after stitching. It is cut there and led through
# channels 0 to 3 in turn. A lockup latch, open while the sample clock is low, sits on every link
# into, between and out of the partitions, so that a partition whose tree runs late still captures the
# bit of the previous edge. One latch on a link between two channels serves as the exit of one and
# the entry of the next.
set block [ord::get_db_block]
set db [ord::get_db]
set ::latch_master [$db findMaster sg13g2_dllrq_1]
set ::tie_master [$db findMaster sg13g2_tiehi]
set sample_clock [[[$block findInst u_channel_0] findITerm smp_clk] getNet]
set channels {u_channel_0 u_channel_1 u_channel_2 u_channel_3}

proc lockup_latch {block name data clock location} {
  set latch [odb::dbInst_create $block $::latch_master $name]
  set tie [odb::dbInst_create $block $::tie_master ${name}_tie]
  set high [odb::dbNet_create $block ${name}_reset_n]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  foreach inst [list $latch $tie] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  return $latch
}

proc pin_location {iterm offset} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x + $offset}] $y]
}

set units [$block getDbUnitsPerMicron]
set latches 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set data [$port getNet]
  if {$data eq "NULL"} {
    error "scan: scan_out\[$chain\] has no chain"
  }
  $port disconnect
  foreach channel $channels {
    set scan_in [[$block findInst $channel] findITerm "scan_in\[$chain\]"]
    set tied [$scan_in getNet]
    if {$tied ne "NULL"} {
      $scan_in disconnect
      # drop the tie cell that held the input low once it drives nothing
      foreach driver [$tied getITerms] {
        set inst [$driver getInst]
        if {[string match *tie* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    set latch [lockup_latch $block "scan_lockup_${chain}_${channel}" $data $sample_clock \
      [pin_location $scan_in [expr {20 * $units}]]]
    set link [odb::dbNet_create $block "scan_link_${chain}_${channel}"]
    [$latch findITerm Q] connect $link
    $scan_in connect $link
    incr latches

    set scan_out [[$block findInst $channel] findITerm "scan_out\[$chain\]"]
    set data [$scan_out getNet]
    if {$data eq "NULL"} {
      set data [odb::dbNet_create $block "scan_return_${chain}_${channel}"]
      $scan_out connect $data
    }
  }
  set latch [lockup_latch $block "scan_lockup_${chain}_out" $data $sample_clock \
    [pin_location [[$block findInst u_channel_3] findITerm "scan_out\[$chain\]"] [expr {30 * $units}]]]
  set link [odb::dbNet_create $block "scan_link_${chain}_out"]
  [$latch findITerm Q] connect $link
  $port connect $link
  incr latches
}
puts "scan: $latches lockup latches on the links through the channels"
