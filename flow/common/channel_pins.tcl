source $::env(FLOW_DIR)/common/pins.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] yMax] / double($units)}]
set middle [expr {$height / 2.0}]

# converter inputs on the west edge
set converter [concat [matching_pins {cnv_tx*}] [matching_pins {cnv_obs*}] [matching_pins {cnv_valid}]]
place_edge_pins $converter west 20.0 [expr {$height - 20.0}]

# sample clock alone at mid-height of the east edge
place_pin -pin_name smp_clk -layer Metal3 -location [list [expr {[[$block getDieArea] xMax] / double($units)}] $middle] \
  -pin_size {1.0 0.2} -force_to_die_boundary

# results below the clock, readout and control above it
set lower [matching_pins {res_*}]
set upper [concat [matching_pins {rd_*}] [matching_pins {ctl_*}] [matching_pins {smp_rst_n}] [matching_pins {scan_*}]]
place_edge_pins $lower east 10.0 [expr {$middle - 5.0}]
place_edge_pins $upper east [expr {$middle + 5.0}] [expr {$height - 10.0}]

set placed [llength [concat $converter $lower $upper smp_clk]]
set total 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr total
  }
}
if {$placed != $total} {
  error "channel pins: placed $placed of $total"
}
