ECO fix 1
=========

The first run of the functional ECO stage (``make fix-top``) of release 1.3,
on release 1.2's top rebuilt by ``make finish-top`` from rtl/ (the release's
RTL, frozen) in the build folder of this session, with the patches of eco/
applied to the copy in build/eco. The stage was run by its own command
line, because the build folder's stamps had been disturbed by a second
``make`` started in it by mistake while the top's clock tree was built. The
rebuilt top's figures below equal those of run closure-5, the release run.

Changed registers
-----------------

``flow/common/eco_fix.py`` read both synthesized netlists of the top
(release 1.2's ``base/1_2_yosys.v`` and the patched ``fix/1_2_yosys.v``)
with the libraries as black boxes, and compared the next state of every
register and macro input pin over 2,048 random patterns::

   registers and outputs compared: 6940 released, 6940 fixed
   changed: u_framer/reset_pending$_DFFE_PN1P_/D u_linkout/reset_pending$_DFFE_PN1P_/D
   cone in the fixed synthesis: 6 gates, u_framer/_1485_(sg13g2_inv_1) u_framer/_2874_(sg13g2_inv_1)
     u_framer/_2875_(sg13g2_nand3b_1) u_linkout/_1301_(sg13g2_inv_1) u_linkout/_1363_(sg13g2_inv_1)
     u_linkout/_2258_(sg13g2_nand2_1)

Both flags are stored inverted in a flop that resets to 0, so each D pin is
the OR of the stored value and the new release condition. ABC mapped the
two cones onto the spare kinds in five gates::

   cone 0: inv leaf:u_framer/clear_state[3]$_DFF_PN0_/Q -> node:9
   cone 0: nor leaf:u_framer/reset_pending$_DFFE_PN1P_/Q leaf:u_framer/clear_state[1]$_DFF_PN0_/Q -> node:11
   cone 0: nand node:9 node:11 -> node:7
   cone 1: nor leaf:u_linkout/reset_pending$_DFFE_PN1P_/Q leaf:u_linkout/clear_ack$_DFF_PN0_/Q -> node:10
   cone 1: inv node:10 -> node:8

Spares and routing
------------------

Each cone takes the spare group nearest the flops that it feeds and reads.
Group 5, at about (2,905, 693) um, is the nearest for both, about 200 um
from the framer's and the link side's flops::

   spare_5_inv_0 (sg13g2_inv_2) at 2915.52 693.63: A=u_framer/clear_state\[3\] -> eco_fix_9
   spare_5_nor_1 (sg13g2_nor2_2) at 2913.60 704.97: A=u_linkout/_0000_ B=clear_ack -> eco_fix_10
   spare_5_inv_1 (sg13g2_inv_2) at 2918.40 704.97: A=eco_fix_10 -> eco_fix_8
   spare_5_nor_0 (sg13g2_nor2_2) at 2912.64 701.19: A=u_framer/_0000_ B=u_framer/clear_state\[1\] -> eco_fix_11
   spare_5_nand_0 (sg13g2_nand2_2) at 2904.00 701.19: A=eco_fix_9 B=eco_fix_11 -> eco_fix_7
   u_framer/reset_pending$_DFFE_PN1P_/D: u_framer/_0242_ -> eco_fix_7
   u_linkout/reset_pending$_DFFE_PN1P_/D: u_linkout/_0251_ -> eco_fix_8
   nets routed again: 14
   routing violations: 0

The detailed router ended with 0 violations after three passes, and
``check_antennas`` found 0 net and 0 pin violations, so no diode was
needed. The old D nets (``u_framer/_0242_``, ``u_linkout/_0251_``) keep
their drivers and now drive nothing. Group 5 keeps one NAND and both
buffers, and the other eleven groups are untouched.

Timing before and after
-----------------------

The stage's own measurement, with the database extracted as sign-off
reads it (worst slack in ns, all endpoints):

.. list-table::
   :header-rows: 1

   * - corner
     - mode
     - released setup
     - released hold
     - patched setup
     - patched hold
   * - slow
     - wide
     - +0.799
     - +0.225
     - +0.799
     - +0.224
   * - slow
     - narrow
     - +0.664
     - +0.225
     - +0.665
     - +0.224
   * - slow
     - shift
     - +2.460
     - +0.225
     - +2.462
     - +0.224
   * - typ
     - wide
     - +2.027
     - +0.172
     - +2.027
     - +0.173
   * - fast
     - wide
     - +2.643
     - +0.104
     - +2.643
     - +0.104
   * - fast
     - shift
     - +3.253
     - +0.102
     - +3.254
     - +0.102

Sign-off on the patched top
---------------------------

``signoff run signoff/dpdcap_top_eco.toml --only frozen,goals,structure,equiv,rtl``
on this run's databases::

   PASS  equiv        6 of 6 items passed, 8 s
   PASS  structure    7 of 7 items passed, 9 s
   PASS  rtl          6 of 6 items passed, 36 s
   PASS  frozen       7 of 7 items passed, 39 s

with the figures cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 15. The goals check failed in that run
only on the figures that ``--only`` left out (die area and the bench's).
The testbench, gate simulation and the layout checks were not run on this
database. The whole sign-off is in the release run.
