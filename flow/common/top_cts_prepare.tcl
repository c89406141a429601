# The channels' clock pins leave the tree builder's net, which would balance them with the top's
# registers. They get their own trunk after the tree.
set block [ord::get_db_block]
foreach channel {u_channel_0 u_channel_1 u_channel_2 u_channel_3} {
  [[$block findInst $channel] findITerm smp_clk] disconnect
}
puts "clock: channel clock pins taken off the sample tree"

source $::env(FLOW_DIR)/common/clock_wires.tcl
