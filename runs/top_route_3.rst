Top route 3: the top of the full pass
=====================================

Run top-route-3 is the top of the first full pass, on the views of run
channel-route-3. It took 35 minutes from synthesis to GDS. After the tree
the flow read::

   clock: channel pins round 4 at 2.897, 2.821, 2.796, 2.858 ns
   clock balance: 28 cells
   worst slack max 0.52
   worst slack min 0.05

The balance chain now stands between the sample root and every load but
the channel trunk, so the FIFO SRAM clocks and the gated branches move
with the register tree, and the frame strobe is padded by the flow's own
hold repair, which the crossing bound between ``smp_w`` and ``smp_n`` on
the converter inputs had kept off it before. Global routing had no
overflow and detailed routing ended with 0 violations.

Flat timing
-----------

``make flat-timing``, both netlists linked, the channel's SPEF read for each
instance (ns)::

   mode    corner    setup       tns     n     hold       tns     n insertion domain      skew domain
   wide    slow     -0.472    -1.883     4   -0.484    -0.484     1     5.385 smp_w      0.650 smp_w
   wide    fast      2.669     0.000     0   -0.115    -0.115     1     2.466 smp_w      0.301 smp_w
   narrow  slow      0.536     0.000     0   -0.574    -0.574     1     5.459 smp_n      0.634 smp_n
   narrow  fast      3.454     0.000     0   -0.155    -0.155     1     2.506 smp_n      0.301 smp_n
   shift   slow      1.959     0.000     0   -0.015    -0.030     3     4.973 scan_clk   0.610 scan_clk
   shift   fast      3.116     0.000     0    0.012     0.000     0     2.335 scan_clk   0.301 scan_clk

   wide    slow   lnk_clk             389     1.477  0.055
   wide    slow   pclk                180     0.954  0.016

Against run top-route-1 the sample domain's skew fell from 4.25 ns to
0.65 ns and its insertion from 7.26 ns to 5.39 ns. Both still miss their
limits at the slow corner, by 0.05 ns and 0.29 ns; the fast corner meets
both. The setup misses are the channels' one long readout net (run
channel-route-3), and the hold misses the frame strobe. 78 nets were only
partly annotated, most of them at the channel's output buffers and on
nets whose names carry an escaped hierarchy separator, so flat timing
fails on annotation too.

Sign-off, recorded
------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, equiv, goals, placement, grid, parasitics, bench, corners, routing, coverage, constrained, clocks, exceptions, sdc, power, gatesim, macros, ir, rtl, lvs
     - pass (IR drop 0.06% on VDD and 0.07% on VSS with each rail fed at all of its pins)
   * - slack
     - setup meets everywhere (worst +0.316 ns, ``narrow`` at the slow corner); hold -0.444 ns in ``wide`` and -0.546 ns in ``narrow`` at the slow corner, -0.124 ns at the fast corner, all on the frame strobe register, and -0.005 ns in ``shift`` at the fast corner on a FIFO SRAM data input
   * - electrical
     - 268 converter ports meet the channel pins with no buffer between; one FIFO SRAM output at 65.9 fF against 64 fF
   * - antenna
     - one net at a ratio of 287 against 200, at the sample reset synchronizer's second stage
   * - crossings
     - the lockup crossing entry named domains that no chain end came from in this layout; with the link domain alone it passes (``--only crossings``, run after)
   * - mutants
     - open: 25 of 30 (26 needed), as listed in ``signoff/pending``
   * - levels
     - fails because the channel's run fails
   * - drc
     - 278 Metal1, 68 TopMetal2 and 68 TopMetal2 pin shapes off the 5 nm grid at x = 2,644.5 to 2,646.3 um, along the PLL keep-out's west edge, whose position (one fifth of the die width from the east, 2,646.528 um) is off the grid; the latch-up deck alone took 78 minutes

The frame strobe's hold repair now works, but it was made on the flow's
estimates and left 0.44 to 0.55 ns at the slow corner. Its hold needs the
same kind of margin as the channel's converter inputs, or an ECO.

