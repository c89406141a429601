Channel placement: utilization estimate
=======================================

The first placement of the channel RTL used an outline of 2,629.44 by
517.86 um. At the floorplan the check read::

   FAIL utilization: 49.7% of 988398 um2 of rows at the floorplan (target 52 +/- 2%)

The outline is sized from the synthesized cell counts. Its estimate of the
floorplan area added one tie cell for each flop, as had been seen on the
temporary netlist, whose flops had no reset. The RTL's flops all have a
reset, and the floorplan held 452 tie cells, not 3,914. With the tie term
removed the estimate is 488,000 um2 against 491,225 um2 measured, and the
outline became 2,579.52 by 506.52 um.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - channel outline (um)
     - 2,629.44 x 517.86
     - 2,579.52 x 506.52
   * - rows (um2)
     - 988,398
     - 933,781
   * - utilization at the floorplan
     - 49.7%
     - 52.6%

Timing at placement, before the fix, at the slow corner with ideal clocks
and placement parasitics::

   worst slack max -0.929
   u_fracfilter/g_part[1].product_0_high[18]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    8.09    9.02   -0.93 (VIOLATED)
   u_correlator/lag_operand[10]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.88    7.84    0.04 (MET)

The smaller outline changed the placement, and the next run is read in its
own record.
