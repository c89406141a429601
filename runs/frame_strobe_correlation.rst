Frame strobe hold, flow and sign-off
====================================

The hold of the frame strobe (``cnv_frame`` into ``u_trigger/frame_port``) was timed on the
release 1.1 databases of run closure-3 in the flow's view and in sign-off's, without a rebuild.
The flow's view loads the three corners in one session as the stage does, with the SDC that the
stage reads (3_place.sdc and then the flow SDC after the tree, 4_cts.sdc at global route,
6_final.sdc on the routed database) and the stage's parasitics: placement estimates on 4_cts.odb,
a replay of the global route on 5_1_grt.odb, and the corner SPEF files on 6_final.odb. Sign-off's
view loads one corner with the wide mode SDC and the ECO stage's extraction of 5_3_fillcell.odb,
scaled by 1.12 at the slow corner and 0.88 at the fast one. That view reads the ECO stage's
figures, which equal sign-off's. The strobe's netlist is the same in 4_cts.odb, 5_1_grt.odb and
5_3_fillcell.odb, and 6_final.odb adds the ECO stage's one cell.

The release's clock tree log shows the padding reading the strobe well clear and the stock repair
that followed it reading it far short::

    frame padding round 1: worst hold 0.964, slow setup 33.013
    frame padding: 0 cells of sg13g2_dlygate4sd3_1
            0 |       0 |       0 |            0 |    +0.0% |  -1.602 | -12.595 | u_trigger/frame_port$_DFF_PN0_/D

Path groups
-----------

``find_timing_paths -to u_trigger/frame_port*/D -path_delay min -group_path_count 1`` returns one
path for each clock of the flow SDC's input delays, ``scan_clk`` first. The padding took the first
one. On 4_cts.odb (hold in ns):

===========  ========  ========  ========
Clock        Slow      Typical   Fast
===========  ========  ========  ========
scan_clk     +3.881    +2.554    +1.807
smp_n        +0.571    +0.437    +0.357
smp_w        +0.553    +0.427    +0.351
===========  ========  ========  ========

The ``scan_clk`` input delay counts from a register near the mean scan clock arrival (3.78 ns at
the slow corner on the routed database), so that path holds 1.4 to 3.3 ns more. The padding's
worst hold was the fast ``scan_clk`` path, and its setup guard read the 40 ns ``scan_clk`` period.
This is the 1.1 to 1.4 ns of runs closure-1 and closure-2.

Terms
-----

Worst ``smp_w`` path at the slow corner, netlist before the ECO stage's cell, in ns. Before and
after are the platform's wire figures and ``frame_slacks``.

=============================  ========  ========  ========  ===========  ===========
Term                           Sign-off  Tree,     Tree,     Global       Global
                                         before    after     route,       route,
                                                             before       after
=============================  ========  ========  ========  ===========  ===========
input delay                    0.400     0.400     0.400     0.400        0.400
data path, port to pin D       2.858     3.658     2.844     3.710        2.844
clock source latency           0         0         0         0            0
clock, port to mux output      0.800     0.777     0.777     0.832        0.832
clock, mux output to pin CLK   2.922     2.945     2.945     2.969        2.969
uncertainty                    0.050     0.050     0.050     0.050        0.050
CRPR                           0         0         0         0            0
library hold                   -0.253    -0.266    -0.250    -0.262       -0.250
slack                          -0.261    +0.553    -0.277    +0.521       -0.358
=============================  ========  ========  ========  ===========  ===========

Derates are 0.95 and 1.05 on cells and nets in every view. On 6_final.odb the flow's three-corner
session with the corner SPEF files gives +0.2853, +0.2504 and +0.2388 ns, sign-off's figures to
0.1 ps, and its ``smp_n`` path gives +0.2988 ns at the slow corner, sign-off's narrow figure. Read
with the nominal SPEF at every corner, as the stock final report loads it, it gives +0.2676,
+0.2504 and +0.2439 ns.

Wires
-----

The strobe runs at y = 1,092 um through the 40 um gap between channel 2 (top edge 1,087 um) and
channel 1 (bottom edge 1,127 um), on Metal3 with short Metal2 ends. A fit over all 8,544 routed
nets of the top gives 0.160 fF/um for its Metal3.

=====================  ========  =========  =====  ==========  ==========
Net                    Routed    Extracted  fF/um  Load,       Load,
                       (um)      wire (fF)         sign-off    global
                                                   (fF)        route (fF)
=====================  ========  =========  =====  ==========  ==========
net636                 267.9     21.4       0.080  25.3        55.7
u_trigger/net2453      450.5     35.3       0.078  47.7        101.6
u_trigger/net2450      546.7     48.5       0.089  55.8        113.6
=====================  ========  =========  =====  ==========  ==========

Loads are the driver's at the slow corner, pins included.

Extracted resistance is 0.44 ohm/um on the long Metal3 runs, with about 40 ohm of vias at each
end, against the platform's 2.07 ohm/um for signal wires. Re-estimating only the strobe's own
nets at 0.079 fF/um and 0.44 ohm/um brings the data path within 0.015 ns of sign-off. A trial
that gave every Metal2 and Metal3 segment those figures at global route moved the clock 0.07 ns
earlier as well, since the tree's leaf nets run on those layers, and after the tree the trunk net
into ``wire2875`` is estimated as a signal wire, so only the strobe's nets are changed.

Fix
---

``frame_slacks`` in ``flow/common/frame_hold.tcl`` takes the worst path over all clocks at each
corner (``-sort_by_slack``) and re-estimates the nets of the strobe's data path on their own
figures, then restores the flow's wire model. The padding after the tree uses it with margins of
0.20, 0.15 and 0.13 ns, and the top's global route prints it.

The padding hook itself was run in a session set up as the clock tree stage sets it up:

.. list-table::
   :header-rows: 1

   * - netlist
     - first reading, slow, typical, fast (ns)
     - cells
     - last reading (ns)
   * - 4_cts.odb
     - -0.277, -0.114, -0.014
     - 1
     - +0.267, +0.230, +0.221
   * - 4_cts.odb without the stock repair's three hold cells, as the padding found the strobe
     - -2.200, -1.298, -0.809
     - 5
     - +0.506, +0.396, +0.355

The second row ends with 2.97 ns of setup at the slow corner.

The top's clock tree and global route stages were then replayed with the fix from the release's
3_place.odb in a scratch folder. The tree and its balance came out as in the release (24 balance
cells, channel pins at 2.121, 2.055, 2.030 and 2.091 ns), and the padding read and added as in the
second row::

    frame padding round 1: hold slow -2.203, typ -1.300, fast -0.810, slow setup 6.110
    frame padding round 6: hold slow 0.503, typ 0.394, fast 0.354, slow setup 2.974
    frame padding: 5 cells of sg13g2_dlygate4sd3_1
    [INFO RSZ-0032] Inserted 171 hold buffers.
    frame strobe hold at global route: slow 0.426, typ 0.372, fast 0.360

The stock repair inserted three hold buffers fewer than in the release, where three of its 174 had
gone on the strobe. The replay went on through detailed routing (5_2_route, 0 violations at four
threads), and that layout was extracted and timed as the ECO stage times it, wide mode, one corner
a session:

=======================================  ========  ========  ========
View (ns)                                Slow      Typical   Fast
=======================================  ========  ========  ========
padding after the tree, last reading     +0.503    +0.394    +0.354
global route report                      +0.426    +0.372    +0.360
routed, sign-off's view                  +0.530    +0.421    +0.375
=======================================  ========  ========  ========

The padding's figure is 0.021 to 0.027 ns below the routed one, and the global route figure 0.104 ns
below it at the slow corner. The ECO stage's margins (0.15, 0.10 and 0.08 ns) are met, so it would
add no cell in front of the strobe.

Not run or weak
---------------

- The replay stopped after detailed routing. Neither the ECO stage nor ``signoff`` has run on a
  layout with the fix, and only the wide mode was timed on it.
- Terms were split at the slow corner only. The typical and fast corners were compared as totals.
- The strobe's figures rest on this one layout. After the tree the capture clock agrees only in
  total, since the trunk net into ``wire2875`` reads 0.06 ns late and the tree buffers read a few
  picoseconds early each. At global route the clock reads 0.08 ns late at the slow corner.
- The sessions were run from scripts outside the repository and cannot be rerun from it.
- ``flow/common/eco_timing.tcl`` also takes the first path of ``-group_path_count 1`` for the
  strobe. The mode SDCs give ``cnv_frame`` one clock each, so its figures are right, and it was
  left unchanged to keep the channel's ECO stage inputs as they are.
