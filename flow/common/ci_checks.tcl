source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set misses {}

# constraints as written, warnings count as misses
# They are read in their form after the clock tree, with scan_clk and the scan controls, which the flow
# adds only then.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set text [sta::redirect_string_end]
puts $text
foreach line [split $text "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend misses "sdc: $line"
  }
}

# unconstrained endpoints, unclocked registers, loops
# smp_w and scan_clk share the clock port by design, so registers with two clocks are not a miss
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set text [sta::redirect_string_end]
puts $text
foreach line [split $text "\n"] {
  if {[string trim $line] ne ""} {
    lappend misses "check_setup: $line"
  }
}

# macros fixed, inside the core, on the site grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misses "macro $name: not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "macro $name: outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend misses "macro $name: off the site grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend misses "macro $name: overlaps [$other getName]"
    }
  }
}
puts "ci: [llength $macros] macros checked"

# every supply pin on a net, and each net joined to its grid
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend misses "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}

# cells are not legal yet after global placement, so only the grid and the macros are checked
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend misses "supply: $net grid: $message"
  }
}

foreach miss $misses {
  puts "ci miss: $miss"
}
if {[llength $misses] > 0} {
  puts "ci: FAIL, [llength $misses] misses"
  exit 1
}
puts "ci: PASS"
