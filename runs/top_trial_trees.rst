Top clock trees and global route on trial views
===============================================

Before the channel was routed, the top was taken through its clock tree and
global route with the channel's views written from the channel's own clock
tree (runs top-cts-trial and top-grt-trial, variant ``trial``). The top's
placement came from the channel's placed abstract, so these runs decided
the method and gave estimates, not sign-off figures.

Channel clock pins
------------------

The stock tree builder put the four channel pins on a macro tree and
balanced it with the top's register tree, so the pins came 3.0 ns after the
clock port. The top's registers must stand about 2 ns later still, level
with the channels' own registers, which would have put them at about 5.5 ns
against the limit of 5.1 ns. The pins now come off the tree before it is
built and get their own trunk after it: ``sg13g2_buf_16`` stages from the
sample root down the vertical channel, a tap beside each pin, and delay in
front of the early taps. The sample root itself is late. The mux cells take
1.9 ns in the placed top::

   u_clocking/u_smp_w_gate/u_cell/CLK 0.545
   u_clocking/u_smp_or/u_cell/X 1.090
   u_clocking/u_smp_scan_mux/u_cell/X 1.906

With Metal5 clock wires the trunk reached the four pins at::

   u_channel_0 slow/min 2.707 fast/min 1.186 slow/max 3.003 fast/max 1.314
   u_channel_3 slow/min 2.669 fast/min 1.192 slow/max 2.962 fast/max 1.320

These figures replaced the plan's 1.7 ns in the channel's ``cnv_*`` window
(Timing constraints, Channel converter inputs).

Equalizing the pins with a delay cell directly in front of each pin made the
arrivals chase each other, from 3.0 ns to 6.0 ns in 30 rounds, because a
delay cell driving the pin's long wire into the channel is slower than it
is in front of the tap. The cells now go in front of the taps, and a pin
within 0.16 ns of the latest is left alone.

Global route
------------

Channel 0 lies wholly beside the PLL keep-out, so its east-edge nets, the
north clock and reset ports and the trunk all run down the 40 um channel
beside the column. With the tree's non-default rules on the clock nets and
the floorplan's layer adjustments (0.65 on Metal2, 0.5 on Metal3) the route
overflowed by 2,869 and then, without the diodes beside the channel inputs,
by 3,542, nearly all of it on nets such as ``rd_data`` and ``res_data``
forced over channel 0 and the keep-out::

   Metal2          116174         33580           28.90%             0 /  2 / 1738
   Total          1099920        158940           14.45%             3 /  5 / 3542

.. list-table::
   :header-rows: 1

   * - change before global route
     - overflow
   * - none
     - 2,869
   * - diodes beside the channel inputs left out
     - 3,542
   * - clock nets without non-default rules as well
     - 1,360
   * - Metal2 and Metal3 adjusted by 0.3
     - 134
   * - Metal2 and Metal3 by 0.15, Metal4 and Metal5 by 0.05
     - 0

Leaving out the diodes beside the channel inputs did not lower the overflow.
They stay out all the same, because they would stand in that same channel,
and the nets into channel inputs rely on the router's own antenna repair at
the top; this is listed as a weakness.
