# Report of clock nets whose global-route guides run far longer than the box of their pins.
# A guide longer than one gcell counts along its layer's direction (Metal2 and Metal4 upright,
# Metal3 and Metal5 across); a net is listed when that length is over three times its half perimeter
# plus 200 um, which leaves out the Steiner trees of small leaves. It reports and judges nothing.
#   ODB=<database after global route> openroad -no_init -exit scripts/clock_guides.tcl
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  error "clock guides: set ODB to a database after global route"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set gcell [expr {7.2 * $units}]
set nets 0
set listed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set guides [$net getGuides]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    continue
  }
  if {[llength $guides] == 0} {
    error "clock guides: net [$net getName] has no guides"
  }
  incr nets
  set length 0
  foreach guide $guides {
    set box [$guide getBox]
    set dx [expr {[$box xMax] - [$box xMin]}]
    set dy [expr {[$box yMax] - [$box yMin]}]
    switch -- [[$guide getLayer] getName] {
      Metal3 - Metal5 { if {$dx > $gcell} { set length [expr {$length + $dx}] } }
      Metal2 - Metal4 { if {$dy > $gcell} { set length [expr {$length + $dy}] } }
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {$length > 3 * $hpwl + 200 * $units} {
    puts [format "clock guides: %s: %.0f um of guides, half perimeter of its pins %.0f um" \
      [$net getName] [expr {$length / double($units)}] [expr {$hpwl / double($units)}]]
    incr listed
  }
}
puts "clock guides: $listed of $nets clock nets listed"
