# A diode is placed beside every gate that a channel output drives. These date from abstracts without
# antenna areas, when the router could not judge those nets, and stay until a routed top shows them
# unneeded. The channel's east inputs have diodes of their own inside the channel, so the 40 um
# channel beside the column takes none.
set block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set units [$block getDbUnitsPerMicron]
set diodes 0

proc place_diode {block net location name} {
  set diode [odb::dbInst_create $block $::diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation {*}$location
  $diode setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dpdcap_channel"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || [[$load getMTerm] getIoType] ne "INPUT" || [[$load getInst] isBlock]} {
          continue
        }
        lassign [$load getAvgXY] found x y
        place_diode $block $net [list $x $y] "channel_diode_$diodes"
        incr diodes
      }
    }
  }
}
puts "antennas: $diodes diodes beside the gates that the channels drive"

global_connect
detailed_placement
check_placement -verbose
