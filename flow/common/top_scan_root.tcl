# scan_clk root at its pin
# The port drives two sg13g2_buf_16 beside the sample scan mux: one into the mux, which left the tree
# builder's net before the tree, and one in front of the tree that the builder made for the link and
# APB scan muxes. Those two branches are delayed to the sample tree afterwards anyway.
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set port_net [[$block findBTerm scan_clk] getNet]
set mux_input [[$block findInst u_clocking/u_smp_scan_mux/u_cell] findITerm A1]
if {[$mux_input getNet] ne "NULL"} {
  error "scan root: the sample scan mux is still on a net"
}
lassign [$mux_input getAvgXY] found x y

set far [odb::dbInst_create $block $root_master scan_clk_far_root]
set far_net [odb::dbNet_create $block scan_clk_far_net]
$far_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $far_net
}
[$far findITerm A] connect $port_net
[$far findITerm X] connect $far_net
$far setLocation $x $y
$far setPlacementStatus PLACED

set near [odb::dbInst_create $block $root_master scan_clk_sample_root]
set near_net [odb::dbNet_create $block scan_clk_sample_net]
$near_net setSigType CLOCK
[$near findITerm A] connect $port_net
[$near findITerm X] connect $near_net
$mux_input connect $near_net
$near setLocation $x $y
$near setPlacementStatus PLACED

detailed_placement
global_connect
puts "clock: scan_clk root buffers at the pin, [llength [$far_net getITerms]] loads behind the far one"
