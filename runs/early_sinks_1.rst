Early sinks 1
=============

A trace of the ``sg13g2_buf_2`` cells that the top's ECO stage put in
front of 76 sample registers in run closure-5 (5 in run closure-4), on
release 1.2's top rebuilt in this session, whose ECO report and flat
timing equal run closure-5's to the picosecond. No flow stage was changed.

The rule
--------

The cells come from ``plan_early_sinks`` in ``flow/common/eco.py``, the
top's skew rule of run closure-3. It reads every clock pin of the top that
only ``smp_w`` clocks (register ``CLK`` pins and the FIFO SRAMs) at the
slow corner in ``wide``, late derated, and puts one buffer at each pin that
arrives between 0.5 and 0.1 ns before the median of those pins (3.926 ns,
so from 3.426 to 3.826 ns). Replayed on the stage's own timing file, the
rule picks exactly the 76 pins of its edit list. No other rule of the
stage made an edit in this run.

Seventy-two of the pins are the whole gated branches of
``u_apb/word_clk[5]`` and ``u_apb/word_clk[7]`` (the upper bits of the
correlator results), which arrive 0.11 to 0.15 ns before the other result
words. The other four sit alone on a leaf of the main tree:
``u_apb/res_data_seen[55]`` and ``[110]``, ``u_apb/event_flags[1]`` and
``u_framer/queue_strobes[19]``. Each buffer has a fanout of one, delays its
register by 0.10 to 0.12 ns and drives at most 0.043 ns of slew.

What they buy
-------------

Flat timing (``scripts/flat_timing.py``) of the routed top before its ECO
stage and of the finished top, with the channel's final netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - flat skew of ``smp_w`` and ``smp_n`` (ns)
     - slow
     - typical
     - fast
   * - before the top's ECO stage
     - 0.500
     - 0.356
     - 0.288
   * - after it (as run closure-5)
     - 0.448
     - 0.324
     - 0.257

Setup and hold in ``wide`` and ``narrow`` do not move. Without the buffers
the earliest register is ``u_apb/res_data_seen[110]`` at 3.613 ns, ahead of
the earliest channel register at 3.665 ns, and each of the 76 alone would
set the skew between 0.471 and 0.500 ns, over the closure budget of
0.45 ns. In ``shift`` the top's hold at the fast corner is +0.088 ns without
them and +0.102 ns with them, and the skew of ``scan_clk`` 0.500 and
0.492 ns. The requirement's limit of 0.6 ns and the locked limits need
none of them. The next full rebuild therefore keeps the rule (Design plan,
Clock trees as built).

Not done: a rebuild with the rule taken out (the figures above take the
database before the ECO stage in its place), sign-off of that database,
and delays at the two clock gates in place of 72 buffers.
