Channel placement: rows north of the SRAMs
==========================================

With the corrected outline (2,579.52 by 506.52 um) the channel met the
utilization target, but a global route of the placed cells overflowed::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           47911         34154           71.29%             1 /  2 / 1305
   Metal3          151691         89376           58.92%             2 /  1 / 372
   Metal4          127737         33426           26.17%             1 /  2 / 761
   Metal5          203316         42715           21.01%             2 /  0 / 71
   Total           530655        199671           37.63%             6 /  5 / 2509

Of the 2,260 congested cells of the routing grid, 2,159 had no capacity
at all and 1,830 of them were vertical, all over the SRAM row. The SRAMs
block Metal1 to Metal4, and Metal5, the top layer of the channel, runs
horizontally, so nothing can cross an SRAM from north to south. The
placer had put 700 cells (12,951 um2) into the 20 um of rows between the
SRAMs and the north edge, and their nets crossed the SRAMs.

Those rows are now covered by a placement blockage from the west end of
the SRAM row to the east edge of the core. The rows east of the SRAMs stay
open, because they connect to the rest along the east edge. Metal5 over
the SRAMs had also been thinned from an 18.9 um to a 37.8 um strap pitch
in the same step. That made no difference to the overflow and was kept.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, ideal clocks)
     - before
     - after
   * - cells north of the SRAMs
     - 700
     - 0
   * - global route overflow
     - 2,509
     - see the table of runs
   * - setup WNS, ``smp_w`` group (ns)
     - -0.36
     - +0.19
   * - recovery WNS, ``smp_rst_n`` (ns)
     - -1.18
     - -2.04
   * - setup TNS, all groups (ns)
     - -601
     - -1,861
   * - hold WNS at the fast corner (ns)
     - -1.37
     - -1.37

The worst ``smp_w`` path before the fix ended in the filter's product
register ``u_fracfilter/g_part[1].product_0_high[17]``, and after it runs
from ``u_correlator/window_index[1]`` to ``u_correlator/lag_operand[29]``
(1.26 ns of clock-to-output into a fanout of 6 at a 1.38 ns slew, then the
lag select). Both are within the placement goal of -0.43 ns.

The recovery paths from ``smp_rst_n`` are not repaired at placement. The
flow's ``repair_design`` built the reset's fanout tree of 3,914 flops from
``sg13g2_buf_1`` cells with slews up to 1.67 ns, and the port budget
leaves 4.6 ns for it. Timing repair after the clock tree sizes that tree,
so this figure is not a judgement of the RTL. The hold misses are the
``cnv_*`` port registers (-1.37 ns at ``u_input/obs_word[17]``), which
wait for the delay cells that hold repair adds after the clock tree.
