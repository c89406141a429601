# The channel's abstract carries no antenna figures, so a net across its edge can break the rule while
# the router's check passes. A diode is placed beside every gate that a channel output drives. Diodes
# beside the channel inputs would stand in the 40 um channel beside the column, whose tracks channel 0
# needs, so those nets rely on the router's own repair at this level.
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
