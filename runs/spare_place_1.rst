Spare cells on release 1.1's placement
======================================

Release 1.1 held no spare cells at either level, so the first metal-only
ECO would have had no gate to use. ``flow/common/spare_cells.tcl`` now adds
them after the placement resizer, and run spare-place-1 tried it on the
global placement of release 1.1 (``3_3_place_gp.odb`` of run closure-3 at
both levels) in a folder of its own, at 4 threads. The run repeated the
resizer, detailed placement, clock tree, global route, detailed route and
ECO stage of both levels. The top read the channel views of release 1.1.

The first try joined no spare cell to the supplies. The hook had set
dont_touch on each cell as it made it, and ``global_connect`` then skipped
every one of them::

   [WARNING ODB-0383] spare_0_tielo_0 is marked do not touch and will be skipped in global connections.

The hook now joins the supplies first and sets dont_touch afterwards. The
second try gave::

   spare: 40 groups on a lattice of 139.7 um, 42 of its points free
   spare: 480 cells in 40 groups, 6459.3 um2
   spare: 12 groups on a lattice of 246.3 um, 13 of its points free
   spare: 144 cells in 12 groups, 1937.8 um2

Detailed placement of both levels then reported no failure and no
placement violation, and the floorplan check passed on both placed
levels::

   PASS spare cells: 40 groups of SPARE_GROUPS 40, 40 flop, 80 nand, 80 inv, 80 nor, 80 buf, 80 tielo, 40 tiehi, 6459 um2
   PASS spare ties: inputs tied within each group, outputs free, dont_touch on all but the flops
   PASS spare spread: cells within 21.2 um of their group centre (at most 30), groups 133 to 148 um apart (at least half of 153 um), 99.8% of the other cells within 153 um of a group

.. list-table::
   :header-rows: 1

   * - figure
     - channel, closure-3
     - channel, spare-place-1
     - top, closure-3
     - top, spare-place-1
   * - cells at detailed placement
     - 33,910
     - 34,390
     - 9,449
     - 9,593
   * - standard-cell area at placement (um²)
     - 522,752
     - 529,211
     - 193,504
     - 195,442
   * - row utilization at placement
     - 55.8%
     - 56.5%
     - 12.8%
     - 12.9%
   * - total legalizing displacement (um)
     - 106,859
     - 109,697
     - 28,789
     - 29,127
   * - legalized HPWL (um)
     - 1,276,124
     - 1,279,805
     - 917,037
     - 917,754
   * - clock sinks at the tree
     - as listed by the tree builder
     - the same nets and counts
     - as listed by the tree builder
     - the same nets and counts
   * - hold buffers at the tree
     - 244
     - 259
     - 174
     - 203
   * - flow's worst setup / hold after the tree (ns)
     - +0.45 / +0.10
     - +0.53 / +0.10
     - +0.38 / +0.10
     - +0.40 / +0.09
   * - flow's worst setup / hold after global route (ns)
     - +0.51 / +0.10
     - +0.48 / +0.10
     - +0.51 / +0.10
     - +0.55 / +0.10
   * - global route wire length (um), overflow
     - 2,153,246, 0
     - 2,186,654, 0
     - 1,243,944, 0
     - 1,247,709, 0
   * - detailed route violations
     - 0
     - 0
     - 0
     - 0
   * - ECO stage, worst setup / hold after its edits (ns)
     - +0.546 / +0.043
     - +0.557 / +0.058
     - +0.457 / +0.067
     - +0.509 / +0.000
   * - ECO stage, cells added
     - 3
     - 3
     - 5
     - 261
   * - ECO stage, slow clock arrival spread over the registers (ns)
     - 0.472
     - 0.508
     - 2.920
     - 3.017

At both levels the tree builder ran with the spare flops in place and
found the same clock nets with the same sink counts as in closure-3, so no
spare flop is a sink. No stage removed or resized a spare cell, and the
floorplan check's spare counts and ties still passed on the databases
after global route. The legalizations after the tree moved 92 of the
channel's 480 spare cells, by up to 50.5 um, most of them in group 0 at the
south-west corner beside the converter port registers and their hold
padding, and 10 of the top's 144 by up to 11.3 um. The spread item, which
is meant for the placement before the tree, would fail on the channel
after global route for that reason (62.0 um from a group centre).

The ECO stage of the channel ran on the routed scratch layout with its
thread count lowered to 4. Its first pass counted the spare flops among the
register clock pins, with no arrival::

   slow clock arrival at 3996 pins: -inf to 2.672, median 2.365 (spread inf)

The ECO's timing script now leaves out clock pins that no clock reaches.
Run again, the stage planned the same edits (four balancing buffers out,
one clock buffer in front of ``u_control/start_request``), read 3,956
pins with a spread of 0.509 ns before and 0.508 ns after, and left nothing
failing. No spare cell moved or went missing in it. The spread is 0.036 ns
wider than closure-3's, which leaves less of the flat skew margin
(0.532 ns against 0.6 ns in closure-3). The channel did not repeat its
clock spread between closure-2 and closure-3 either, so this cannot be put
down to the spare cells alone.

The top's ECO stage also ran, with the same timing fix, on 1,990 clock pins
as in closure-3 (the 12 spare flops left out). Its tree came out
differently from closure-3's: the frame strobe needed two hold cells, and
259 APB registers arrived more than 0.1 ns before the median of the top's
sample registers and got a clock delay buffer each, where closure-3 had
four such buffers.
The stage left nothing failing, but its worst hold was +0.000 ns (fast,
``shift``). No spare cell moved or went missing in either ECO stage.

Sign-off's early run passed on the placed channel and top with the spare
cells (``--early`` on ``3_5_place_dp.odb`` and ``3_place.odb``), with the
same timed endpoints as release 1.1 (32,451 and 13,235). Its constrained
check counts no spare flop clock pin as unclocked, while ``check_setup``
of OpenROAD lists all 40 of the channel's::

   Warning: There are 40 unclocked register/latch pins.
     spare_0_flop_0/CLK

The CI checks read ``3_3_place_gp.odb``, before the hook, so they do not
meet this warning. On the channel after the ECO stage, sign-off passed
every check that needs no GDS and no simulation, through a copy of the
channel's sign-off configuration that pointed at the scratch database::

   PASS  structure    6 of 6 items passed, 13 s
   PASS  placement    3 of 3 items passed, 18 s
   PASS  equiv        6 of 6 items passed, 22 s
   PASS  crossings    4 of 4 items passed, 24 s
   PASS  routing      6 of 6 items passed, 173 s
   PASS  parasitics   3 of 3 items passed, 199 s
   PASS  electrical   28 of 28 items passed, 199 s
   PASS  slack        63 of 63 items passed, 199 s
   PASS  clocks       15 of 15 items passed, 270 s
   figures: die_area_um2=1.31e+06 core_area_um2=1.2857e+06 cell_area_um2=5.9438e+05 wire_length_um=1.5858e+06 period_ns=8.68 setup_slack_ns=0.55706 hold_slack_ns=0.057864

The equivalence proof matched 3,952 of 3,952 registers of the synthesized
netlist, so the spare flops, held in reset with a tied clock, are no
unmatched state.

The scan flush of the placed channel netlist failed with the release's
script, which counts every scan flop on no chain as a fault::

   FAIL 40 scan flops are on no chain, for example spare_0_flop_0, spare_10_flop_0, spare_11_flop_0, spare_12_flop_0, spare_13_flop_0

It now leaves out spare flops whose inputs are all tied and whose output
drives nothing, and passes::

   40 spare flops with tied inputs and no load are left out of the chains
   SCAN_FLUSH PASS

A copy in which ``spare_0_flop_0`` takes a functional data input still
fails (``FAIL 1 scan flops are on no chain, for example spare_0_flop_0``).
The floorplan check also failed the release's top on an item that the port
strip had moved (``FAIL vertical channel``, the column 15.84 um from the
core's west edge), and now expects the strip.

The four-state reset check and the scan flush both passed on the
channel's netlist after the ECO stage (with the physical-only cells left
out, as in the flow's final netlist), the scan flush with 40 spare flops
counted apart. On the placed top with that channel netlist under it, the
reset check passed at both seeds, and the scan flush traced the same 8
chains of 2,211 flops and 5 lockup latches as release 1.1, left out 172
spare flops (40 in each channel and 12 in the top), and passed::

   172 spare flops with tied inputs and no load are left out of the chains
   chain 0: 2291 bits back after 2211 cycles, as traced
   SCAN_FLUSH PASS

CI now takes the channel through the resizer, so that its floorplan check
and its early sign-off run see the spare cells. ``make ci-place
ci-early-channel ci-floorplan-fault`` with ``CI_CORES=4`` and a scratch
``CI_WORK`` took 6.5 minutes from synthesis and gave::

   ci: PASS
   reading .../scratch/ci/results/ihp-sg13g2/dpdcap_channel/base/3_4_place_resized.odb
   PASS spare spread: cells within 10.3 um of their group centre (at most 30), groups 142 to 142 um apart (at least half of 153 um), 99.7% of the other cells within 153 um of a group
   PASS check_floorplan channel: 0 item(s) missed
   SIGNOFF PARTIAL dpdcap_channel (not signed off): 4 passed; not applicable: placement; ...
   FAIL routing layers: MAX_ROUTING_LAYER TopMetal1, wanted Metal5
   FAIL check_floorplan channel: 1 item(s) missed

The last two lines are the faulty configuration, rejected on its layer
item alone. Synthesis in CI gave the same 40 groups.

Not run here: the finishing stage and GDS of either level, sign-off of the
routed top, sign-off's DRC, LVS, antenna, grid, power,
IR drop, gate simulation and RTL checks, flat timing and the switchover
simulation. The spare cells add 1.2% to the channel's cell area as sign-off reads it (594,380 against 587,216 um²) and
its wire length grew by 1.5% (1.5858e6 against 1.5628e6 um), so these
figures are within the record check's 2% but near it.
