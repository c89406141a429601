# The channels' clock pins leave the tree builder's net, which would balance them with the top's
# registers. They get their own trunk after the tree.
set block [ord::get_db_block]
foreach channel {u_channel_0 u_channel_1 u_channel_2 u_channel_3} {
  [[$block findInst $channel] findITerm smp_clk] disconnect
}
puts "clock: channel clock pins taken off the sample tree"

# The sample scan mux leaves scan_clk's net as well. Left on it, the tree's root stood halfway to the
# link and APB scan muxes in the south, and scan_clk left the sample mux 0.43 ns after smp_w (1.23
# against 0.80 ns late-derated at the slow corner, run closure-3). A buffer at the pin feeds it after
# the tree.
[[$block findInst u_clocking/u_smp_scan_mux/u_cell] findITerm A1] disconnect
puts "clock: sample scan mux taken off the scan_clk tree"

source $::env(FLOW_DIR)/common/clock_wires.tcl
