source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/top_column.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die xMax] / double($units)}]
set height [expr {[$die yMax] / double($units)}]
set keepout_x [expr {floor($width * 0.8 / 0.48) * 0.48}]
set keepout_y [expr {floor($height * 0.75 / 3.78) * 3.78}]

# converter inputs of channel K on the stretch of the west edge beside channel K, as the channel orders its own
set index 0
foreach edges [channel_column $block] {
  lassign $edges bottom_edge top_edge
  set bottom_edge [expr {$bottom_edge / double($units)}]
  set top_edge [expr {$top_edge / double($units)}]
  set converter [concat [matching_pins "cnv_tx_${index}*"] [matching_pins "cnv_obs_${index}*"] \
    [matching_pins "cnv_valid_${index}"]]
  place_edge_pins $converter west [expr {$bottom_edge + 20.0}] [expr {$top_edge - 20.0}]
  if {$index == 1} {
    set strobe_y [expr {$bottom_edge - 20.16}]
  }
  incr index
}

# frame strobe in the horizontal channel between channels 1 and 2, which leads straight east to the trigger
place_edge_pins [matching_pins cnv_frame] west [expr {$strobe_y - 1.0}] [expr {$strobe_y + 1.0}]

# sample clocks and their reset on the north edge, just west of the keep-out
place_edge_pins [matching_pins {smp_w smp_n scan_clk rst_smp_n}] north [expr {$keepout_x - 12.0}] [expr {$keepout_x - 2.0}]

# stream on the east edge below the keep-out
set link [concat [matching_pins {m_axis_*}] [matching_pins {lnk_clk rst_lnk_n}]]
place_edge_pins $link east [expr {$keepout_y - 500.0}] [expr {$keepout_y - 300.0}]

# APB and scan on the south edge of the top region
set south [concat [matching_pins {apb_*}] [matching_pins {pclk rst_apb_n}] [matching_pins {scan_en scan_mode scan_in* scan_out*}]]
place_edge_pins $south south [expr {$keepout_x + 10.0}] [expr {$width - 30.0}]
