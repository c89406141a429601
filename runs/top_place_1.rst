Top placement: converter inputs and the vertical channel
========================================================

The top was placed around the four channels, using the channel's abstract
and its per-corner timing views written from the placed channel
(channel-place-3). All top figures are therefore estimates. The die is
3,300.00 by 2,195.76 um (1.50:1), the channels are 2,579.52 by 506.52 um,
and the checker passed every floorplan item on both runs::

   PASS horizontal channels: gaps [40.32, 40.32, 40.32] um
   PASS keep-out empty: 0 instances inside
   PASS FIFO SRAMs: 2 found, R90 with pins east, inside the top region
   PASS scan flops: 1737 of 1789 flops scanned, 52 exempt

Converter inputs
----------------

The first run overflowed badly in a global route::

   Metal2          118162         48514           41.06%             0 /  7 / 10834
   Metal3          236453         67622           28.60%             5 /  0 / 8855
   Metal4          292237         72937           24.96%             0 /  5 / 3820

Of the 17,381 congested cells of the routing grid, 17,236 had no
capacity, most of them along the west edge. The flow buffers every port,
and the buffer of a ``cnv_*`` input cannot stand in the 10 um between the
die edge and the channel, so it was placed east of the column and its net
crossed a channel, which blocks every layer up to TopMetal1. The
``cnv_*`` nets are now marked do-not-touch before placement, so they run
straight from the pin to the channel's pin, and the horizontal channels
carry a soft placement blockage. Input port buffers fell from 295 to
34, and the 69 output buffers stayed.

The first run had the top's scan flops unstitched, with 3,474 floating
scan pins. The second run stitches the top's own flops into the 8 chains
on the top's scan ports, as in the channel.

The third run leaves the registers of the glitch-free clock mux
unscanned, as the plan asks (60 plain flops in place of 52). Nothing else
changed, and the differences to the second run are placement noise, since
global placement is not timing driven.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, ideal clocks)
     - top-place-1
     - top-place-2
     - top-place-3
   * - global route overflow
     - 23,758
     - 3,913
     - 4,281
   * - worst register path, ``smp_w`` (ns)
     - +1.55
     - +1.03
     - -0.52
   * - worst register path, ``lnk_clk`` (ns)
     - +0.14
     - +0.05
     - -0.64
   * - worst register path, ``pclk`` (ns)
     - +1.25
     - +3.28
     - +2.37
   * - sample reset into the channels (ns)
     - -2.34
     - -4.01
     - -5.33
   * - hold WNS at the fast corner (ns)
     - -0.12
     - -0.09
     - -0.09
   * - standard cells at placement
     -
     - 8,296 (169,396 um2)
     - 8,293 (169,256 um2)

In the third run the worst ``lnk_clk`` paths run from the
``m_axis_tready`` port (input delay 4.0 ns) into the enables of the 32
output data registers, such as ``u_linkout/m_axis_tdata[9]`` (-0.64 ns).
The worst ``smp_w`` register path runs from ``u_framer/write_pointer[0]``
to ``u_framer/write_enable[1]`` (-0.52 ns). Both miss by a little more
than 5% of their period here and met in the second run, so they swing by
about 0.6 ns with the placement. They are the places to shorten in the
RTL, ``m_axis_tready`` first, because its fanout to the whole output word
sits behind a 4.0 ns input delay. The hold misses are SRAM data inputs
(``u_fifo_ram_0/u_macro/A_DIN[19]``, -0.02 ns), which hold repair covers
after the clock tree.

Sample reset
------------

The failing paths start at ``u_clocking/u_reset_sync_smp/stage2`` and end
at the channels' ``smp_rst_n`` pins, worst for ``u_channel_2`` and
``u_channel_3``. The channel's view asks for the reset 1.75 ns after the
clock edge, because inside the placed channel the reset tree to 3,914
flops is still unrepaired (see ``channel_place_2``). The top's own route
to channel 2 takes 5.75 to 7.07 ns through ``sg13g2_buf_1`` fanout
buffers. Both
ends are repaired only after the clock tree, so the figure stands until
then.

Vertical channel
----------------

The remaining overflow lies next to the keep-out, on the nets of channel
0 (``rd_data``, ``rd_valid``, ``rd_last``, ``res_sum_tx``,
``applied_phase``, ``applied_delay``). Channel 0 stands wholly beside the
keep-out, so all 208 of its east-edge signals must run down the 40.32 um
vertical channel. With the global-route adjustments the channel offers
about 29 Metal2, 71 Metal4 and 15 TopMetal1 tracks, about 115 in all,
which is about half of what channel 0 needs. The router then runs them
through the keep-out, where they count as overflow. This cannot route as
planned. Either the vertical channel must widen to about 100 um beside
channel 0, or the channel's results bus (220 bits held between windows)
must be narrowed in the RTL.

Not run
-------

No clock tree, routing or sign-off was run at either level, and the top's
chains do not yet run through the channels. The ``scan_in`` inputs of the
channels are tied low in the RTL, and no lockup latch is placed.
