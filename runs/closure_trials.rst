Closure trials
==============

Short runs that decided the settings of the closure pass, each started
from a database of the full pass (runs channel-route-3 and top-route-3) in
a work folder of its own. Clock figures are the flow's, at the slow corner
with placement parasitics, unless stated.

Channel tree repeaters (channel-cts-probe-2)
--------------------------------------------

The channel's tree was built again on the placed channel with three
settings. Latency is the rise arrival at the registers from ``smp_clk``,
read with ``report_clock_latency`` on the flow SDC.

.. list-table::
   :header-rows: 1

   * - setting
     - latency (ns)
     - spread (ns)
   * - buffer every 100 um (run channel-route-3)
     - 1.68 to 2.22
     - 0.54
   * - every 300 um
     - 1.34 to 1.92
     - 0.58
   * - every 300 um with ``-balance_levels``
     - 1.34 to 1.92
     - 0.58
   * - every 500 um
     - 1.32 to 1.84
     - 0.52

Every 500 um was taken for run closure-1. The converter padding after that
tree needed 558 cells against about 600 before. ``-balance_levels``
changed nothing. The routed channel of run closure-1 then failed the kit's
fanout limit of eight at twelve branch roots (``clkbuf_0_u_control/result_clk``
and ``clkbuf_0_u_correlator/accumulate_clk`` drive 32 buffers each), which
none of these probes had been checked for. A second probe on the placed
channel of run closure-1 (channel-cts-probe-3) counted clock buffers over
fanout eight after the tree:

.. list-table::
   :header-rows: 1

   * - setting
     - latency (ns)
     - buffers over fanout 8
   * - every 500 um (run closure-1)
     - 1.24 to 1.83
     - 12
   * - every 300 um
     - 1.33 to 1.91
     - 8
   * - every 200 um
     - 1.43 to 2.11
     - 5
   * - every 150 um
     - 1.59 to 2.20
     - 0

Every 150 um was taken for run closure-2.

Long wires and repair at global route (channel-grt-trial)
---------------------------------------------------------

A 500 um bound on every wire in the placement repair inserted 3,160
buffers in 523 nets, against 2,892 in 444 without it. The first form of the
repair after antenna repair applied the same bound on the global-route
guides and then ran a second repair of slew and load after antenna repair.
On the guides the bound found 127 long wires and later 79 more, the new
buffers' own routes broke the slew limit, and the stage ended at -0.54 ns
setup and -0.32 ns hold::

    wire4220/A                              2.51    3.94   -1.43 (VIOLATED)
    fanout1544/X                            0.30    0.55   -0.25 (VIOLATED)
    worst slack max -0.54
    worst slack min -0.32

With the bound kept to placement, and slew, load, timing and antenna
repair once each after the stock antenna repair, the same stage ended
with no slew or load violation and at +0.57 ns setup (0.5 ns margin) and
+0.10 ns hold (0.1 ns margin)::

    [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
    [INFO RSZ-0033] No hold violations found.
    worst slack max 0.57
    worst slack min 0.10

Sample mux at the clock ports (top-cts-trial-2 and top-cts-trial-3)
-------------------------------------------------------------------

Both runs used the channel's views of run channel-route-3. In
top-cts-trial-2 the mux cells stood where the placer put them, and the four
channel pins arrived at 2.83, 2.75, 2.73 and 2.79 ns. Its frame strobe
padding searched paths from the ``cnv_frame`` port, which did not end, and
the run was stopped. The padding now searches to the strobe register.

In top-cts-trial-3 the clock gates, the OR and the scan mux were fixed in
the top row of the vertical channel under the clock ports. A trunk of 12
``sg13g2_buf_16`` brought the pins to 1.41, 1.64, 1.87 and 2.08 ns, and
delay at the taps to 2.10, 2.02, 2.00 and 2.06 ns. The strobe needed no
padding in the flow (hold +0.99 ns). One converter input of the old channel
views missed setup by 0.03 ns in the flow, since those views were closed
against the old window; the channel's window now follows the new trunk
(Timing constraints, Channel converter inputs).

Timing views without port drivers
---------------------------------

Written again from the routed channel of run channel-route-3 with the port
driving cells left out of the SDC, the channel's mean register latency from
its ``smp_clk`` pin fell from 2.306 to 1.918 ns at the slow corner and from
1.054 to 0.935 ns at the fast corner. The buf_4 that the SDC puts on every
port had been counted in each arc of the views and again by the top's own
driver.

Port buffer rows (top-floorplan-trial)
--------------------------------------

A strip of 10.56 um of rows between the west edge and the channels, for
one buffer on each converter port, kept the die at 7,306,331 um2 against
the goal of 7,315,000 um2. The power grid could not reach it: the stock
TopMetal1 pitch leaves no strap pair inside the strip, and a pair of
narrow straps added there left rails unconnected beside the channel
corners (PDN-0179, "Unable to repair all channels"). The strip was left
out of this pass, and the converter ports stay unbuffered.

Not checked
-----------

None of these trials was routed or run through ``signoff``. Their figures
are the flow's estimates, which read better than sign-off on routed
layouts (Verification, Flow and sign-off).
