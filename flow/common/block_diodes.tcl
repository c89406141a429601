# Antenna diodes at the hardened blocks
# The kit's antenna rule sums a net's metal, layer by layer, over the gate area that the net reaches,
# and a driver or diode protects it only from the metal that joins it. The gates inside a hardened
# block (an SRAM, or a channel seen from the top) sit at the end of wire that this level's router
# does not see, and an SRAM's own wire takes up to 41% of the limit. So every net into a block gets
# diffusion joined at its lowest metal on both sides of the block's pin:
# - an sg13g2_antennanp beside every signal input of an SRAM,
# - one beside every standard-cell gate that an output of a block instance drives,
# - and in the channel, which the top uses as a block, one beside every gate that a signal input
#   drives, so that the top places none at a channel's inputs. The rule judges gates, and each of
#   these joins its gate's net below any wire that reaches the pin, so the pin needs none of its own.
# Each pass gives a diode to every such pin or gate that has none of its own net within 40 um, or
# within 10 um of those placed in the same pass, so a later pass covers pins that a repair moved onto
# a new net. The pass after the resizer leaves the
# clock nets out (block_diode_nets signal), because the tree builder's latency balancing crashed on
# a diode in a clock net (a segmentation fault in its graph of the net).
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "block diodes: sg13g2_antennanp not found"
}
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set skipped {POWER GROUND}
if {[info exists ::block_diode_nets] && $::block_diode_nets eq "signal"} {
  lappend skipped CLOCK

  # the resizer's buffers stand where it put them, some over the SRAMs, so the cells are legalized
  # before the diodes go beside them
  detailed_placement
}

# nearest diode of the net, of those placed before this pass or of those placed in it
proc nearest_diode {net x y {kind any}} {
  set nearest ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    set new [expr {[$inst getPlacementStatus] ne "FIRM"}]
    if {($kind eq "new" && !$new) || ($kind eq "old" && $new)} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# standard-cell gates on a net
proc gate_loads {net} {
  set loads {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$inst isBlock] || [[$load getMTerm] getIoType] ne "INPUT" || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    lappend loads [list $net $load "[$inst getName]/[[$load getMTerm] getName]"]
  }
  return $loads
}

# where a block pin or gate stands
proc point {object} {
  if {[[$object getInst] isBlock]} {
    set box [$object getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  lassign [$object getAvgXY] found x y
  return [list $x $y]
}

# what must have a diode: net, object and name
set protected {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in $skipped} {
      continue
    }
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT" && [[$inst getMaster] getName] ne "dpdcap_channel"} {
      lappend protected [list $net $iterm "[$inst getName]/[[$iterm getMTerm] getName]"]
    } elseif {$direction eq "OUTPUT"} {
      lappend protected {*}[gate_loads $net]
    }
  }
}
if {$::env(DESIGN_NAME) eq "dpdcap_channel"} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in $skipped} {
      continue
    }
    lappend protected {*}[gate_loads $net]
  }
}

# a diode beside each that has none, started on the point and legalized
set width [$diode_master getWidth]
set height [$diode_master getHeight]
set added 0
foreach entry $protected {
  lassign $entry net object what
  lassign [point $object] x y
  set placed [nearest_diode $net $x $y old]
  set new [nearest_diode $net $x $y new]
  if {($placed ne "" && $placed <= 40 * $units) || ($new ne "" && $new <= 10 * $units)} {
    continue
  }
  set index [llength [$block getInsts]]
  while {[$block findInst "block_diode_$index"] ne "NULL"} {
    incr index
  }
  set diode [odb::dbInst_create $block $diode_master "block_diode_$index"]
  [$diode findITerm A] connect $net
  set left [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set bottom [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $diode setLocation $left $bottom
  $diode setPlacementStatus PLACED
  incr added
}
puts "block diodes: $added diodes added for [llength $protected] pins and gates"
# held once legalized, since the placer's later passes took diodes up to 105 um from the converter pins
if {$added} {
  global_connect
  detailed_placement
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      $inst setPlacementStatus FIRM
    }
  }
}

# each must keep its diode within 40 um once legalized
set distances {}
foreach entry $protected {
  lassign $entry net object what
  lassign [point $object] x y
  lappend distances [list [expr {[nearest_diode $net $x $y] / double($units)}] $what]
}
set distances [lsort -real -decreasing -index 0 $distances]
foreach entry [lrange $distances 0 2] {
  puts [format "block diodes: nearest diode %.1f um from %s" {*}$entry]
}
# After the repairs on the global route the rows east of the SRAM row have no room left near some
# gates, so that pass lists what is farther than 40 um, and the strict antenna check of the GDS
# judges those nets.
set far {}
foreach entry $distances {
  if {[lindex $entry 0] > 40.0} {
    lappend far $entry
  }
}
if {[llength $far] && [info exists ::block_diode_nets] && $::block_diode_nets eq "routed"} {
  foreach entry $far {
    puts [format "block diodes: warning, the nearest diode is %.1f um from %s" {*}$entry]
  }
} elseif {[llength $far]} {
  lassign [lindex $distances 0] farthest where
  error [format "block diodes: the nearest diode is %.1f um from %s, more than 40 um" $farthest $where]
}
