Switchover mutant catch rate
============================

Runs switchover-catch-1 to switchover-catch-3 simulate the layout of run
closure-3. Until then ``make switchover`` drew the phase of ``smp_n`` after
``smp_w`` for each switch anywhere in the 8.68 ns period, read the flow's
nominal SPEF at both corners, and ran the unsynchronized mutant at the slow
corner alone, after the final netlist. With seed 1 the mutant showed six
short low phases at the slow corner, all after switches to wide, so nothing
showed how often another seed would miss it.

Measurement
-----------

Run switchover-catch-1 ran the mutant with seeds 2 to 5 at each corner, 16
switches a run, with the corner SPEF already in place and the phases still
drawn over the whole period. The testbench's new per-switch line gives the
shortest phases at the mux output from one switch to the next (seed 3,
slow)::

   SWITCH 9 to   wide at 623845.569 ns, smp_n 7.672 ns after smp_w, done at 624485.569 ns
   MUX_PHASES 9 shortest_high 4.3890 shortest_low 0.9650

.. list-table::
   :header-rows: 1

   * - corner
     - seed 2
     - seed 3
     - seed 4
     - seed 5
     - total
   * - slow
     - 2 of 8
     - 3 of 8
     - 4 of 8
     - 5 of 8
     - 14 of 32
   * - fast
     - 1 of 8
     - 5 of 8
     - 5 of 8
     - 4 of 8
     - 15 of 32

The figures are switches to wide that gave a short phase. None of the 64
switches to narrow did. Sorted by phase, the result splits cleanly. At the
slow corner every switch to wide from 4.802 to 8.369 ns was caught and none
at 4.056 ns or below, or at 8.413 ns and above, and the low phase was 8.637
ns less the phase in every catch. At the fast corner the caught range was
4.689 to 8.413 ns, with 8.594 ns missed. Pooled, 29 of 64 switches to wide
were caught, with a one-sided 95% lower bound of 0.35 on the rate, so a run
of 16 switches with phases drawn this way misses the mutant with a
probability of about 1% to 3%. Seed 2 at the fast corner came close with a
single catch.

Fix
---

More switches of the same kind would need 34 per run for one miss in a
thousand at the lower bound, about 34 minutes a run, which leaves no room
for the mutant at both corners. The testbench now gives the eight switches
of each direction one phase from each eighth of the period, in random
order. A range of phases covering a fraction p of the period then holds at
least floor(8p) - 1 whole slices, which is 1 at the lower bound and 2 at
the measured ranges, so the count stays at 16. The mutant runs at both
corners beside the final netlist, each run must fail on a short phase at
the mux output, and each corner reads its own SPEF.

Check with the slices
---------------------

Run switchover-catch-2 is ``make switchover`` with seed 1. It ended with
exit 0 after 958 s, with the machine's load average near 20 on its 15
cores. The final netlist passed at both corners and all 32 captures
matched the model. Both mutant runs failed::

   slow: short phase at the mux output after 4 of 8 switches to wide and 0 of 8 to narrow (switches 1, 3, 5, 15)
     mux_output: low phase of 0.3870 ns at 89105.691 ns, shorter than smp_w's own 4.2910 ns
   fast: short phase at the mux output after 4 of 8 switches to wide and 0 of 8 to narrow (switches 1, 3, 5, 15)
     mux_output: low phase of 0.4220 ns at 89105.371 ns, shorter than smp_w's own 4.3240 ns

.. list-table::
   :header-rows: 1

   * - figure
     - closure-3
     - switchover-catch-2
   * - SPEF read
     - nominal at both corners
     - each corner's own (capacitance unit 1.12 pF slow, 0.88 pF fast)
   * - mux output, shortest high and low, slow (ns)
     - 4.390, 4.290
     - 4.389, 4.291
   * - mux output, shortest high and low, fast (ns)
     - 4.355, 4.325
     - 4.356, 4.324
   * - ``smp_w`` port to mux output, slow and fast (ns)
     - 0.550, 0.235
     - 0.553, 0.233
   * - ``smp_w`` port to ``u_channel_0/smp_clk``, slow and fast (ns)
     - 1.892, 0.816
     - 1.905, 0.814
   * - mutant runs
     - slow only, 6 of 8 switches to wide
     - both corners, 4 of 8 at each
   * - wall time of the target
     - about 1,700 s (final netlist, then mutant)
     - 958 s (four runs together)

Each shortest phase of the final netlist equals ``smp_w``'s own phase at
that probe, so no switch shortened a phase. A repeat of the target at
commit 0347835 gave the same figures, captures and mutant catches in
976 s.

Run switchover-catch-3 ran the mutant with the slices and seeds 2 to 5 at
each corner, 834 to 1,042 s a run, four at a time. Every run failed on a
short phase at the mux output, and in every run the 16 captures still
matched the model.

.. list-table::
   :header-rows: 1

   * - corner
     - seed 2
     - seed 3
     - seed 4
     - seed 5
   * - slow
     - 3 of 8
     - 4 of 8
     - 4 of 8
     - 4 of 8
   * - fast
     - 3 of 8
     - 4 of 8
     - 3 of 8
     - 4 of 8

Over the 72 switches to wide of the mutant at each corner in the three
runs, the caught phases form one range with no miss inside it (4.506 to
8.372 ns slow, 4.506 to 8.413 ns fast, with misses at 4.056 and 8.413 ns
slow and at 4.264 and 8.563 ns fast), and the low phase of every catch is
8.637 ns (slow) or 8.672 ns (fast) less the phase.

Not checked
-----------

The final netlist ran with seed 1 alone. The slices guarantee a catch only
for a fault whose short phases occupy one range of phases wider than two
slices (2.17 ns), as the mutant's do. At the slow corner the short low
phase of 0.387 ns at the mux output did not reach ``u_channel_0/smp_clk``,
where the clock tree's inertial delays filtered it, so the channel probe
caught fewer switches than the mux output.
