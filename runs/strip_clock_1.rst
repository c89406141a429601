Strip clock 1
=============

Both levels laid out again from the channel's global route on, with the
readout's output clock gate moved below the foot of the last SRAM
(release 1.6). The channel's synthesis, floorplan, placement and clock
tree are those of run diodes-1, reused through their stamps; everything
from the channel's global route on, and the whole top, was made again.
Detailed routing ran at eight threads and the rest of the flow at four.

Steps
-----

#. Trial global routes of the channel (below), each ``make -f
   $FLOW_HOME/Makefile ... do-grt`` under a ``FLOW_VARIANT`` of its own,
   from a copy of run diodes-1's clock-tree database, with a changed copy
   of the global-route hook; read with ``scripts/clock_guides.tcl``.
#. ``make all`` at commit a108860, in a clone of the checkout with a build
   folder that held a copy of run diodes-1's (channel from its global
   route to its views, then the top from synthesis to its functional ECO),
   20:58 to about 22:30.
#. ``signoff run signoff/dpdcap_channel.toml -j 5 --record`` on that
   channel, and ``make channel-clock-slew``.
#. ``make -k own-checks`` and the top's sign-off on that top, both stopped
   once flat timing had shown the top's clock miss (below).
#. ``make all`` again with the top's clock balance of commit 09525db (top
   from its clock tree on). Its functional ECO failed (below), and the
   balance was put back (commit 631dcf9).
#. ``make all`` a third time at commit 631dcf9 (top from its clock tree
   on), which gave the top of step 2 again; ``signoff run
   signoff/dpdcap_top_eco.toml -j 8 --record`` and ``make -k own-checks``
   on it, and ``make -o flat-timing views-check``. Every figure of the
   top below is from this step.
#. ``make images``: ``runs/dpdcap_channel.png``, ``runs/dpdcap_top.png``
   and ``runs/dpdcap_top_small.png``. It writes the top's ECO picture to
   ``runs/eco_fix_3.png``, which belongs to run eco-fix-3; this run's copy
   is ``runs/strip_clock_1_eco.png``.

Trial global routes
-------------------

Run diodes-1's channel missed the SDC's 0.25 ns clock-path slew limit at
one pin, ``u_readout/u_out_gate/u_cell/CLK`` (0.428 ns at the slow
corner). That gate stood at (2,542.1, 317.5) um, in the rows east of the
last SRAM (x 2,120.2 to 2,536.8 um, foot at y 289.8 um) and 28 um above
its foot; its leaf buffer ``clkbuf_leaf_4_smp_clk`` stands at
(2,234.9, 272.2) um, below the foot. The rows east of that SRAM reach the
rest of the core only through the 30 um between its foot and the east
edge (x 2,536.8 to 2,567.0 um), and the supply's via stacks from TopMetal1
to the rails stand in that width at x 2,542.2, 2,548.9 and 2,558.3 um
(1.1, 3.9 and 4.0 um wide), in every row. Metal4 and Metal5 are used to 17%
and 12% over the whole channel, so the layers are not short of tracks; the
crossing at the foot is.

Each trial started from the same clock-tree database. The first one, with
the hook as released, reproduced run diodes-1's global-route database bit
for bit (the same SHA-1), so the trials compare like with like. Clock nets
listed by ``scripts/clock_guides.tcl`` (guides over three times the
half perimeter of the pins plus 200 um); "repairs" is the hook's report
after its last incremental route.

.. list-table::
   :header-rows: 1

   * - trial
     - change to the hook
     - clock nets listed
     - repairs
   * - t0
     - none
     - ``clknet_leaf_4_smp_clk``: 1,915 um of guides, pins within a half
       perimeter of 435 um
     - no slew or load miss, +0.59 / +0.10 ns
   * - t2
     - clock nets on Metal2 to Metal5
     - ``clknet_leaf_4_smp_clk``: 1,973 um
     - no miss, +0.58 / +0.10 ns
   * - t3
     - clock nets on Metal3 to Metal5
     - ``clknet_leaf_4_smp_clk``: 1,951 um
     - no miss, +0.57 / +0.10 ns
   * - t4
     - the gate moved to y 278.5 um, below the foot
     - ``clknet_3_7_1_smp_clk_regs``: 2,432 um, half perimeter 523 um
       (it feeds three leaf buffers in the east rows and had been routed
       straight before)
     - no miss, +0.59 / +0.10 ns
   * - t5
     - t4, and clock nets on Metal2 to Metal5
     - none
     - 9 pins over the 0.86 ns slew limit on one scan-enable net (1.36 ns),
       after the legalization that follows the repair moved a cell by up
       to 214 um
   * - t6
     - t4, and the gate's gated-tree root buffer
       ``clkbuf_0_u_readout/out_clk`` moved with it, one row lower
     - none (the gate's leaf: 519 um, half perimeter 404 um)
     - no miss, +0.59 / +0.10 ns
   * - t7
     - t6, and clock nets on Metal2 to Metal5
     - none
     - 9 pins over the slew limit on the same scan-enable net (1.37 ns),
       with a legalizing move of up to 223 um

Giving the clock nets more layers left the gate's leaf round the SRAMs.
Moving the gate alone made its leaf straight, but then the gated clock
crossed the foot on the gate's own output, and another clock net lost the
crossing. With the root buffer moved too, the gated clock crosses on the
``sg13g2_buf_16``'s output, as many clock nets cross as before, and no
clock net goes round. The global-route hook now does what t6 did, for any
clock gate standing in those rows above the foot whose leaf is driven from
below it. The flow's global route at commit a108860 gave the same database
as t6 (the same SHA-1), and ``scripts/clock_guides.tcl`` lists no clock
net on it.

Channel
-------

The channel's global route took 320 s: no overflow, worst slack
+0.59 / +0.10 ns after the repairs, no slew or load miss. Detailed routing
ended with 0 violations. The ECO stage removed three delay buffers of the
``smp_w`` tree and ended "no slack, hold or clock slew misses left": setup
+0.452 ns (wide, slow), hold +0.055 ns (fast), clock arrival spread at
the slow corner 0.363 ns over 3,956 pins.

Its sign-off::

   PASS  electrical   28 of 28 items passed, 722 s
   PASS  slack        63 of 63 items passed, 722 s
   PASS  mutants      2 of 2 items passed, 1799 s
   PASS  drc          3 of 3 items passed, 2140 s
   SIGNOFF PASS dpdcap_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.452 ns (wide, slow), hold +0.055 ns (fast), IR drop 0.033%,
37,869 placed cells, DRC 0, mutants 93% (28 of 30) and the control draw
70% (14 of 20). The lock check passed in the same run.

``make channel-clock-slew`` (the channel alone, ``smp_clk`` driven by the
SDC's ``sg13g2_buf_4``)::

   clock slew PASS wide slow: 6636 clock pins, worst 0.2422 ns at clkbuf_leaf_23_smp_clk_regs/A, limit 0.2500 ns, 0 over
   clock slew PASS wide typ: 6636 clock pins, worst 0.1954 ns at clkbuf_leaf_23_smp_clk_regs/A, limit 0.2500 ns, 0 over
   clock slew PASS wide fast: 6636 clock pins, worst 0.1663 ns at clkbuf_leaf_23_smp_clk_regs/A, limit 0.2500 ns, 0 over

and the same in ``narrow`` and ``shift``. Its first run in this build
folder, before the abstract stage had written the new corner SPEFs, read
run diodes-1's SPEFs beside the new netlist and printed that run's
0.4283 ns at ``u_readout/u_out_gate/u_cell/CLK``; the check now depends on
the abstract stage. The strict antenna deck on the channel's GDS: 0
markers in 31 categories (8 minutes).

Top: the clock balance that was not kept
----------------------------------------

Flat timing of the first top found, at the slow corner in every mode, one
net over the SDC's clock-path limit::

   pin                          edge     slew    limit clock      cell
   clock_balance_7/A            rise    0.254   0.2500 smp_w      sg13g2_buf_16
   clock_balance_8/X            rise    0.254   0.2500 smp_w      sg13g2_dlygate4sd3_1

``clock_balance_7`` is the ``sg13g2_buf_16`` at the head of the top's
sample register tree, legalized at (2,604.0, 2,082.8) um, about 100 um
from the scan mux where the clock balance inserts its cells (the first
round's legalization moved a cell by 123.4 um); ``clock_balance_8``, the
chain's one ``sg13g2_dlygate4sd3_1``, stood at (2,617.0, 2,181.1) um and
drove that wire. Sign-off's electrical check of the top passes, since the
timer's slew check leaves clock-path limits out.

Commit 09525db put each later cell of the chain beside the cell it
drives. The clock tree stage then placed the chain at x 2,599.7 to
2,604.0 um, y 2,082.8 to 2,094.1 um, and the balance took 8 rounds (0.104
ns early at the end). The top's ECO stage ended without misses, but its
functional ECO stopped::

   still failing:
     narrow slow: 1 pins over a slew or capacitance limit: u_fifo_ram_0/u_macro/A_DIN[31]
   eco_fix: the patched top misses timing or a slew or capacitance limit

The net ``u_fifo_ram_0/net3103``, from the hold cell ``hold3112``
(``sg13g2_dlygate4sd3_1``) to the SRAM's ``A_DIN[31]`` and a diode, is not
among the ECO's 27 nets, but its extracted capacitance rose from 0.0498
to 0.0590 pF at the slow corner after the ECO's detailed route, and the
pin's slew from 0.539 to 0.622 ns against the SRAM's 0.60 ns. The balance
was put back, and the top of the first ``make all`` was built again.

Top
---

The top's ECO stage ended "no slack, hold or clock slew misses left" and
its functional ECO with "no slack misses and no new pins over a slew or
capacitance limit": 8 spare gates in groups 2, 4, 5 and 9, 27 nets routed
again, 0 routing violations, patched top setup +0.648 ns (narrow, slow),
hold +0.087 ns (shift, fast).

Sign-off of the top::

   PASS  frozen       7 of 7 items passed, 112 s
   PASS  electrical   28 of 28 items passed, 464 s
   PASS  slack        60 of 60 items passed, 465 s
   PASS  ir           2 of 2 items passed, 649 s
   PASS  lvs          11 of 11 items passed, 789 s
   OPEN  mutants      1 of 2 items passed, 1320 s
   PASS  drc          3 of 3 items passed, 4098 s
   SIGNOFF OPEN dpdcap_top (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

Setup +0.648 ns (narrow, slow), hold +0.087 ns (shift, fast), IR drop
0.120%, 11,867 placed cells, DRC 0 (the channel checked as a black box on
its own passing sign-off), and the frozen figures: cells added, removed,
resized and moved 0, nets rerouted 30 against the goal of 34. Mutants: 24
of 30 caught (80%, at least 85), the six survivors of release 1.3, which
stand in signoff/pending; the control draw 85%. Every other check passed.

Own checks
----------

``make -k own-checks`` on this layout, every bad input failing as it
must:

* ``flat-timing``: FAIL in the 3 slow-corner runs, on clock-network slew
  alone: ``clock_balance_8/X`` and ``clock_balance_7/A`` at 0.254 ns
  rising (above). No channel pin is over. Setup +0.452 ns (wide, slow),
  hold +0.055 ns (shift, fast), every loaded net annotated. Sample
  insertion 4.411 ns (``smp_w``) and 4.056 ns (``scan_clk``) at the slow
  corner; skew 0.531 ns (``smp_w``, ``smp_n``) and 0.564 ns
  (``scan_clk``) at the slow corner, 0.300 ns at the fast, from the top's
  ``u_fifo_ram_0`` clock at 3.669 ns to a flop of channel 2 at 4.200 ns.
* ``channel-clock-slew``: PASS in all 9 runs (above).
* ``antenna-gds``: FAIL. The channel's GDS has no marker. The top's has 37,
  all in its own cell, on three nets, from the layer given up to
  TopMetal2: ratio 201.3 from Metal2 at the two gates of
  ``u_fifo_ram_1/hold3102`` (``sg13g2_dlygate4sd3_1``, net ``net1882``,
  driven by the repair buffer ``max_length1883``), 200.2 from Metal3 at
  the three gates of ``wire3084`` (``sg13g2_buf_4``, behind the port
  ``apb_pwdata[1]``) and 201.8 from Metal3 at two gates of
  ``u_framer/data_seen[122]`` (``sg13g2_sdfrbpq_2``). On the channel of
  run diodes-1 the router's own antenna check put a gate that this deck
  measured at 200.4 at 196.5; ``repair_antennas -ratio_margin 10`` (and
  60) on that routed channel, in a session of its own, found no violation,
  so a margin on the routed database was not used.
* ``check-tm2``, ``check-utilization``, ``scan-flush`` and
  ``reset-xcheck`` pass; ``abstract-check`` passes (396 of the top's
  inputs into the channels judged against the antenna rule, none over).
* ``switchover``: the routed top passes at both corners (shortest low
  phase at the mux output 4.281 ns slow and 4.325 ns fast, equal to
  ``smp_w``'s own), the captures match the model, and the mutant fails
  with a short phase at both corners.
* ``views-check`` is skipped by ``make -k own-checks`` while flat timing
  fails; it was run with ``make -o flat-timing views-check``: FAIL, 1
  failure, 36 sessions in 11.0 minutes. Every session loads and times
  (channel +0.452 / +0.055 ns, top +0.648 / +0.087 ns), and the worst
  converter paths agree with flat timing (setup +1.399 ns at
  ``u_channel_0/cnv_tx[17]``, wide, slow; hold +0.328 ns at
  ``u_channel_2/cnv_tx[3]``, wide, fast). Through the channel's model,
  ``u_channel_0/scan_in[7]`` differs from flat timing by 0.021 ns (setup,
  ``shift``, typical corner), over the check's 0.020 ns.
