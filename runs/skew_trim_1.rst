Skew trim 1
===========

Attempts 2 and 3 of release 1.2 at the sample tree's skew budget (0.45 ns
at the slow corner, Design plan, Clock trees as built), on the databases
of run closure-4. Attempt 1, a leaf delay rule in the channel's ECO stage,
is in run closure-4.

Where the spread comes from
---------------------------

The channel's routed tree of run closure-4 (ECO stage, slow corner, wide)
spreads from 2.078 to 2.519 ns, median 2.255 ns. The latest registers,
``u_txdelay/g_stage[3].previous[*]`` at 2.516 ns and the ``u_fracfilter``
partial sums, sit behind a chain of five ``sg13g2_buf_16`` balancing
buffers (``delaybuf_38`` to ``delaybuf_42``, 0.10 to 0.12 ns each) that the
tree builder put in front of a leaf buffer feeding clock gates, then a
clock gate (0.20 ns) and three levels of the gated tree. The earliest,
``u_control/apply_phase[3]`` at 2.078 ns and ``u_txdelay/line[*]`` from
2.107 ns, sit behind no balancing buffer or a short chain. The builder's
latency balancing therefore overshoots on some gated branches.

Probes at the tree (not in any build)
-------------------------------------

``runs/scripts/cts_try.tcl`` builds the tree on the placed channel of run
closure-4 (its ``3_place.odb``) and reports the sample clock's arrivals at
the slow corner with placement parasitics, alone in its session.

.. list-table::
   :header-rows: 1

   * - probe
     - sinks
     - earliest to latest (ns)
     - spread (ns)
     - 1% to 99% (ns)
     - balancing buffers
   * - the flow's arguments
     - 3,956
     - 2.173 to 2.667
     - 0.493
     - 0.310
     - 49
   * - the same with ``-balance_levels``
     - 3,956
     - 2.173 to 2.667
     - 0.493
     - 0.310
     - 49
   * - the flow's arguments, then ``runs/scripts/cts_trim.tcl``
     - 3,956
     - 2.173 to 2.667
     - 0.493
     - 0.310
     - 49

``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and changed
nothing, so it does not count as an attempt. The trim at the tree took
nothing out: on the placed tree the latest registers (``u_capture``
address registers) are not behind balancing buffers. The tree's spread
before routing does not show where the routed tree's spread lies.

Attempt 2: balancing buffers out after routing
----------------------------------------------

The channel's ECO stage removes balancing buffers. Its rule up to run
closure-4 took one out only while its whole cone stayed at or above the
median arrival; it took out ``delaybuf_16``, ``delaybuf_17``, ``delaybuf_4``
and ``delaybuf_5`` and left the spread at 0.438 ns. The new rule takes out,
one at a time, the balancing buffer that lowers the latest arrival most,
as long as no register of its cone then arrives before the earliest
register of the tree. It was run as the channel's ECO stage (the
``flow/common/eco.py`` of commit 74ad8aa) on a copy of closure-4's routed
channel (``5_3_fillcell.odb``), with the stage's other edits as they came:
an output port buffer on ``scan_out[7]``, a drive buffer, and
``spare_32_low`` routed again.

It took out ``delaybuf_16``, ``delaybuf_38``, ``delaybuf_19`` and
``delaybuf_41``. The stage's timing after the edits (extracted, scaled per
corner, one session per mode and corner):

.. list-table::
   :header-rows: 1

   * - figure
     - closure-4's ECO stage (median rule)
     - skew-trim-1 (new rule)
   * - sample tree, slow, earliest to latest (ns)
     - 2.078 to 2.516
     - 2.079 to 2.389
   * - spread (ns)
     - 0.438
     - 0.310
   * - setup, wide, slow (ns)
     - +0.569
     - +0.561
   * - hold, slow / typical / fast (ns)
     - +0.234 / +0.127 / +0.054
     - +0.191 / +0.108 / +0.041
   * - clock pins over 0.140 ns at the typical corner
     - 0
     - 0
   * - partly annotated nets
     - 0 (after the manual reroute of ``spare_32_low``)
     - 0
   * - routing violations
     - 0
     - 0

The channel's spread is most of the flat skew (0.527 ns in run
closure-4, with 0.441 ns of it the channel's), so the rule went into the
build at commit 74ad8aa. Run closure-5 gives the flat figure. This copy was
not finished, abstracted or signed off.

Attempt 3
---------

Not made. In run closure-5, which has the new rule, flat skew of ``smp_w``
and ``smp_n`` is 0.448 ns at the slow corner and meets the budget, while
``scan_clk`` in ``shift`` has 0.492 ns, set by the link tree's balancing in
front of its scan mux rather than by the channel (run closure-5).
