ECO fix 2
=========

The functional ECO stage (``make fix-top``) of release 1.4, on release
1.2's top rebuilt by ``make finish-top`` from rtl/ in an empty build
folder, with all patches of eco/ applied to the copy in build/eco. It
builds the changes of release 1.3 and release 1.4 together on the last
signed-off layout. The rebuilt top's timing equals that of runs closure-5
and eco-fix-1.

The first run stopped after a clean route, because the new comparison of
the patched layout with the fixed synthesis also compared the 40 scan pins
(``scan_out`` and the channels' ``scan_in``) where the released layout
itself differs from its synthesis. Those pins are now left out, and the
second run is the one below.

Changed registers
-----------------

Random simulation alone did not see the padding flag's change in a trial
on the early top synthesis, since it needs the frame count at 1027. The
stage now also proves with yosys's SAT solver that every pin whose cone
changed in structure keeps its function::

   registers and outputs compared: 6940 released, 6940 fixed
   unchanged: 6399, those whose cone changed in structure proven in 1 SAT runs
   changed: u_framer/reset_pending$_DFFE_PN1P_/D u_linkout/clear_ack$_DFF_PN0_/D
     u_linkout/padding$_DFFE_PN0P_/D u_linkout/reset_pending$_DFFE_PN1P_/D

Patches
-------

Each pin gets the smallest set of nets of the routed top on which its
fixed function depends, mapped onto the spare kinds by ABC and proven equal
to the fixed synthesis. For the padding flag, the first two supports found
by simulation failed their proofs, and the counterexamples were added to
the patterns::

   u_framer/reset_pending$_DFFE_PN1P_/D: 2 gates over leaf:u_framer/_2899_/Y
     leaf:u_framer/reset_pending$_DFFE_PN1P_/Q leaf:u_framer/clear_state[3]$_DFF_PN0_/Q
   u_linkout/clear_ack$_DFF_PN0_/D: 3 gates over leaf:u_linkout/_2363_/Y leaf:u_linkout/_1330_/Y
     leaf:u_linkout/clear_ack$_DFF_PN0_/Q
   u_linkout/padding$_DFFE_PN0P_/D: a patch over 1 nets failed its proof, the counterexample joins the patterns
   u_linkout/padding$_DFFE_PN0P_/D: a patch over 2 nets failed its proof, the counterexample joins the patterns
   u_linkout/padding$_DFFE_PN0P_/D: 2 gates over leaf:u_linkout/_2344_/X leaf:u_linkout/_2271_/Y
   u_linkout/reset_pending$_DFFE_PN1P_/D: 1 gates over leaf:u_linkout/_1388_/Y leaf:u_linkout/_1330_/Y

Release 1.3's stage built the two ``reset_pending`` cones from flop
outputs alone in five gates. Over the layout's own nets all four cones
take eight.

Spares and routing
------------------

::

   cone 0: spare group 5, 614.6 um from the cone's 3 flops in sum
   cone 1: spare group 4, 1801.3 um from the cone's 3 flops in sum
   cone 2: spare group 9, 629.4 um from the cone's 3 flops in sum
   cone 3: spare group 5, 1120.9 um from the cone's 3 flops in sum
   nets routed again: 24
   routing violations: 0
   patched layout: 6900 register and macro input pins equal the fixed synthesis over 4096 random
     patterns; 40 left out, where the released layout differs from its synthesis

Spares used: ``spare_5_nor_0``, ``spare_5_nand_0``, ``spare_5_nand_1``,
``spare_4_inv_0``, ``spare_4_nand_0``, ``spare_4_nand_1``,
``spare_9_inv_0`` and ``spare_9_nor_0``. 136 of the top's 144 spare cells
are left. ``check_antennas`` found no violation, so no diode was needed.
The comparison with the fixed synthesis rejects the released layout
(``eco_fix.py --check`` on ``base/6_final.v``: 3 pins differ, the padding
flag's change being one that the random patterns miss, which is why
sign-off's ``equiv`` is the proof of the whole netlist).

Timing before and after
-----------------------

The stage's own measurement, worst slack in ns over all endpoints:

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
     - +0.222
   * - slow
     - narrow
     - +0.664
     - +0.225
     - +0.661
     - +0.222
   * - slow
     - shift
     - +2.460
     - +0.225
     - +2.462
     - +0.222
   * - typ
     - wide
     - +2.027
     - +0.172
     - +2.027
     - +0.171
   * - fast
     - wide
     - +2.643
     - +0.104
     - +2.643
     - +0.103
   * - fast
     - shift
     - +3.253
     - +0.102
     - +3.254
     - +0.103

``signoff run signoff/dpdcap_top_eco.toml --only frozen,goals,equiv,structure``
on the patched top::

   PASS  equiv        6 of 6 items passed, 16 s
   PASS  structure    7 of 7 items passed, 18 s
   PASS  frozen       7 of 7 items passed, 61 s

with cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 26. The goals check failed in that run only on the figures
that ``--only`` left out. The whole sign-off is in run release-1-4.

Sign-off's electrical check, run on this layout in run eco-fix-3, fails at
the slow corner: the old D net of ``clear_ack``, which an
``sg13g2_o21ai_1`` drives, reaches spare group 4 with a 1.37 ns transition
against 0.86 ns. This stage's own timing sessions reported the two pins,
and the stage went on. Run eco-fix-3 replaces this layout.
