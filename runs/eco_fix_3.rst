ECO fix 3
=========

The functional ECO stage (``make fix-top``) of release 1.4 run again, in
the build folder of run release-1-4 (release 1.2's top rebuilt by ``make
finish-top``, the patches of eco/ in build/eco), after sign-off's
electrical check failed on the layout of run eco-fix-2. The RTL, the fixed
synthesis and the four changed registers are those of run eco-fix-2.

Why
---

Sign-off of the top (``signoff run signoff/dpdcap_top_eco.toml``) on the
layout of run eco-fix-2, run again in this session::

   FAIL  electrical   25 of 28 items passed, 956 s
   fail slew/wide/slow_1p08V_125C: 2 pins over; worst spare_4_inv_0/A 1.368 ns (at most 0.86),
        u_linkout/_2363_/Y 1.367 ns (at most 0.86)

and the same at the slow corner of ``narrow`` and ``shift``. The record of
run release-1-4 lists electrical among the checks that had passed in that
run on the same database, with the same configuration and the same
version of the command (1.6d). That cannot be checked now, since a run
empties its folder; this session's run is the one that counts.

The first plan built the new ``clear_ack`` of the link output from its old
D net, ``u_linkout/_0266_``, which an ``sg13g2_o21ai_1`` at (3196, 747)
drives. Spare group 5, the nearest to the link output, had too few NAND
gates left after the framer's cone, so the cone went to group 4 at
(2655, 701), and the net grew to 581 um of half-perimeter and 75.6 fF in
sign-off's slow SPEF. The ECO stage's own timing sessions had reported both
pins (``limit_pin``) and the stage had gone on, since only a negative slack
stopped it.

What changed in the stage
-------------------------

* The drive of each cell's outputs is read from the slow Liberty: the
  steepest growth of its transition tables between the third and fifth
  load points (39 to 108 fF), in ns/pF. ``sg13g2_o21ai_1`` has 14.49,
  ``sg13g2_inv_1`` 6.20, ``sg13g2_sdfrbpq_1`` 6.17, ``sg13g2_nand2_2`` 4.66,
  ``sg13g2_buf_2`` 3.11 and ``sg13g2_sdfrbpq_2`` 3.06.
* A patch reads only nets whose drivers have at most 7.0 ns/pF, as strong
  as an ``sg13g2_inv_1``, wherever such a patch exists over the candidate
  nets; else the smallest patch is taken and the report says so. The bound
  comes from the nets of run eco-fix-2: ``sg13g2_inv_1`` nets of 357 and
  631 um half-perimeter had 0.454 and 0.768 ns at the slow corner.
* Each gate goes on a spare of its kind in one of the four groups nearest
  the pins of its nets, weighted by their drivers' drives, and of all such
  assignments the one is taken whose worst net has the smallest drive times
  half-perimeter, then the smallest sum. A cone may now use more than one
  group.
* A pin over a Liberty slew or capacitance limit that the released top did
  not have stops the stage, as a negative slack did. ``eco_fix.py --judge
  DB`` times a given database in the same way.

The judgement seen to fail on the layout of run eco-fix-2 (its database,
kept in another build folder)::

   eco_fix.py ... --judge .../dpdcap_top/fix/6_1_fill.odb
   still failing:
     narrow slow: 2 pins over a slew or capacitance limit: spare_4_inv_0/A u_linkout/_2363_/Y
     shift slow: 2 pins over a slew or capacitance limit: spare_4_inv_0/A u_linkout/_2363_/Y
     wide slow: 2 pins over a slew or capacitance limit: spare_4_inv_0/A u_linkout/_2363_/Y
   eco_fix: the patched top misses timing or a slew or capacitance limit

The patches
-----------

Three cones are as in run eco-fix-2. ``clear_ack``'s now reads the
reset flag's and its own flop outputs, the buffer ``wire1411`` and the
inverter ``_1186_`` instead of the old D net, and takes three NAND gates
instead of an inverter and two NAND gates; the first attempt over four nets
failed its proof and its counterexample joined the patterns::

   u_linkout/clear_ack$_DFF_PN0_/D: 3 gates over leaf:u_linkout/reset_pending$_DFFE_PN1P_/Q
     leaf:u_linkout/clear_ack$_DFF_PN0_/Q leaf:u_linkout/wire1411/X leaf:u_linkout/_1186_/Y,
     proven equal to the fixed synthesis, more than one spare group holds
     cone 1: nand leaf:u_linkout/wire1411/X leaf:u_linkout/reset_pending$_DFFE_PN1P_/Q -> node:1_7
     cone 1: nand leaf:u_linkout/clear_ack$_DFF_PN0_/Q node:1_7 -> node:1_8
     cone 1: nand leaf:u_linkout/_1186_/Y node:1_8 -> node:1_6

Spare assignment, with the estimate of each net (drive times
half-perimeter, ns/pF times mm)::

   spare assignment: worst net 3.728, sum 33.582
     leaf:u_linkout/_1186_/Y: drive 6.20 ns/pF, half-perimeter 601.6 um, estimate 3.728
     leaf:u_framer/_2899_/Y: drive 6.20 ns/pF, half-perimeter 482.9 um, estimate 2.993
     node:1_6: drive 4.67 ns/pF, half-perimeter 607.7 um, estimate 2.835
   spare_5_nor_0 (sg13g2_nor2_2) at 2912.64 701.19: A=u_framer/_0000_ B=u_framer/clear_state\[3\] -> eco_fix_0_6
   spare_2_nand_0 (sg13g2_nand2_2) at 2901.12 432.81: A=u_framer/_1237_ B=eco_fix_0_6 -> eco_fix_0_5
   spare_5_nand_0 (sg13g2_nand2_2) at 2904.00 701.19: A=u_linkout/net1410 B=u_linkout/_0000_ -> eco_fix_1_7
   spare_4_nand_0 (sg13g2_nand2_2) at 2651.52 701.19: A=clear_ack B=eco_fix_1_7 -> eco_fix_1_8
   spare_4_nand_1 (sg13g2_nand2_2) at 2648.64 701.19: A=u_linkout/_0856_ B=eco_fix_1_8 -> eco_fix_1_6
   spare_9_inv_0 (sg13g2_inv_2) at 3171.84 1513.89: A=u_linkout/_0265_ -> eco_fix_2_5
   spare_9_nor_0 (sg13g2_nor2_2) at 3161.28 1513.89: A=eco_fix_2_5 B=u_linkout/_0798_ -> eco_fix_2_4
   spare_5_nand_1 (sg13g2_nand2_2) at 2901.12 701.19: A=u_linkout/_0991_ B=u_linkout/_1040_ -> eco_fix_3_4
   nets routed again: 27
   routing violations: 0
   patched layout: 6900 register and macro input pins equal the fixed synthesis over 4096 random
     patterns; 40 left out, where the released layout differs from its synthesis

Eight spare gates in groups 2, 4, 5 and 9, 136 of 144 left. The five NAND
gates that the four cones need are more than the two of group 5, the only
group within 350 um of the link output, so three stand 600 um away, in
groups 2 and 4. The old D nets of ``u_framer/reset_pending``,
``u_linkout/clear_ack`` and ``u_linkout/reset_pending`` keep their drivers
and lose their only load, and have no wire left.

Transitions at the slow corner on the ECO's nets, from the stage's SPEF
(capacitance scaled to sign-off's slow factor), read with OpenSTA in the
``wide`` mode: the worst is ``u_linkout/_0856_`` (``sg13g2_inv_1``,
to group 4) at 0.781 ns, then ``u_linkout/_1040_`` 0.643, the link flag's
output 0.582 and ``clear_ack`` 0.572 ns, against 0.86 ns. The stage's
timing of the patched top, one session a corner and mode::

   corner  mode    setup    hold     clock pins over 0.140
   slow    wide    +0.799   +0.225   0 of 1990
   slow    narrow  +0.661   +0.225   0 of 1990
   slow    shift   +2.464   +0.225   0 of 1990
   typ     wide    +2.027   +0.173   0 of 1990
   typ     narrow  +2.557   +0.173   0 of 1990
   typ     shift   +2.943   +0.173   0 of 1990
   fast    wide    +2.643   +0.105   0 of 1990
   fast    narrow  +3.609   +0.105   0 of 1990
   fast    shift   +3.255   +0.100   0 of 1990
   no slack misses and no new pins over a slew or capacitance limit

The picture ``eco_fix_3.png`` (``make images``) shows the window from
(2580, 380) to (3320, 1560) um: cells grey, the spare gates used orange,
rerouted nets blue and new nets red. The tall grey block is the FIFO's
SRAM column; the link output logic is right of it, the framer's left of it.

.. image:: eco_fix_3.png

Weak points
-----------

* 0.079 ns of the 0.86 ns limit are left on ``u_linkout/_0856_``. A spare
  buffer near the link output would shorten the weak drivers' wires, but
  the nearest group is 350 um away, and the stage does not insert
  repeaters.
* The drive bound and the estimate rest on the nets of two runs and are not
  a timing model: the stage's own timing sessions, and sign-off, judge the
  result.
* The ECO touches 27 nets instead of 24, and its goal of rerouted nets in
  ``signoff/dpdcap_top_eco.toml`` rises from 30 to 34.
