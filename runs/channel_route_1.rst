Channel route 1: converter padding, naming and the routed tree
==============================================================

The first pass of the channel through its clock tree, routing and GDS
(run channel-route-1) used the stock tree on the platform's average clock
wire and the converter window of the plan.

Converter padding
-----------------

The flow holds both corners in one session under one SDC, so it cannot see
that the ``cnv_*`` inputs arrive earlier at the slow corner than at the fast
one. A probe before this run showed the stock hold repair adding up to 11
delay cells to a port and breaking slow setup by 1.29 ns (run
channel-cts-probe). The flow SDC now takes the fast corner's earliest and
the slow corner's latest arrival, and after the tree each ``cnv_*`` path
gets ``sg13g2_dlygate4sd3_1`` cells, one a round, until its hold is met at
both corners against that corner's own window::

   converter padding round 8: worst hold 0.097, worst slow setup 2.140, 2 cells added
   converter padding: 443 cells of sg13g2_dlygate4sd3_1
   worst slack max 0.13
   worst slack min 0.05

Inserting the cells with ``insert_buffer`` crashed OpenSTA at the next
timing update (signal 11 in ``enqueueRefPinInputDelays``), so they are made
through the database.

What the routed channel showed
------------------------------

The route itself was quiet: no global-route overflow, and the detailed
router reached 0 violations in its third iteration, 25 minutes for global
and detailed routing at 8 threads. Reading the routed database with its
SPEF then showed three faults::

   [WARNING STA-1652] 6_final.spef line 535221, pin converter_pad_108:20 not found.
   routed mean smp_w slow 2.111 fast 0.947
      1.82         network latency u_control/apply_phase[0]$_DFF_PN0_/CLK
              3.01 network latency u_readout/rd_data[7]$_DFF_PN0_/CLK
              1.18 skew

* The padding cells and their nets had the same names, which the SPEF
  reader took for instance pins, so those nets were left unannotated. The
  nets now have names of their own.
* The tree's skew was 1.18 ns inside one channel, against 0.6 ns for the
  whole domain. The platform estimates clock wires at 2.49 ohm/um. Built
  and timed on Metal5 wires (0.68 ohm/um), and routed on Metal4 and Metal5
  only, the placed tree estimated 0.53 ns against 0.86 ns for the stock
  tree, with a mean latency of 1.90 ns against 2.35 ns. The option
  ``-balance_levels`` changed nothing, and a buffer distance of 200 um gave
  a shorter tree (1.72 ns) with more skew (0.68 ns).
* The top's trunk came out much later than the plan (see run
  top-cts-trial), so the channel's ``cnv_*`` window was derived again.

The database of this run was not signed off. The next run (channel-route-2)
starts again from the tree.
