# A top net that ends on a channel input is judged at the top from the gate area in the channel's
# abstract, but the top cannot put a diode on the pin. The east inputs come from the top's region
# across the 40 um channel beside the column, so each gets an sg13g2_antennanp beside its pin.
# The converter inputs on the west edge are driven from the top's port strip a few um away.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "channel diodes: sg13g2_antennanp not found"
}
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set diode_width [$diode_master getWidth]

# signal inputs on the east edge
set inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[[$bterm getBBox] xCenter] > $middle} {
    lappend inputs $bterm
  }
}

# Each diode starts at its pin and the legalizer takes it to the nearest free site. Held FIRM at the
# pin instead, it pushed 22 port buffers more than 5 um aside.
set diode_height [$diode_master getHeight]
set diodes 0
foreach bterm $inputs {
  set pin [$bterm getBBox]
  set x [expr {min([$pin xCenter], [$core xMax] - $diode_width)}]
  set y [expr {min(max([$pin yCenter] - $diode_height / 2, [$core yMin]), [$core yMax] - $diode_height)}]

  set diode [odb::dbInst_create $block $diode_master "input_diode_$diodes"]
  [$diode findITerm A] connect [$bterm getNet]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "channel diodes: $diodes diodes at the east inputs"

global_connect
detailed_placement
check_placement -verbose

# every east input must reach its diode
set units [$block getDbUnitsPerMicron]
set farthest 0.0
foreach bterm $inputs {
  set pin [$bterm getBBox]
  set found 0
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    set found 1
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])) / double($units)}]
    set farthest [expr {max($farthest, $distance)}]
  }
  if {!$found} {
    error "channel diodes: no diode on [$bterm getName]"
  }
}
puts [format "channel diodes: every east input has its diode, the farthest %.1f um from its pin" $farthest]
