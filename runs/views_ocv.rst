Views OCV
=========

The timing views of both levels were written again on the layout of run
closure-3 (release 1.1), which did not change. The channel's views were
then compared with flat timing at every channel pin, through the top's own
timing sessions, and the top's sign-off timing was run on them.

How it was run
--------------

The abstract sessions of ``flow/common/abstract.tcl`` ran one corner each
through the flow's ``run`` target, with the settings of the Makefile's
abstract stages, first for the channel's three corners and then for the
top's. ``make views`` itself was not run, because the changed abstract
stamps would have sent the top back to synthesis. The Liberty files were
copied into ``build/views`` by hand, and the other views are those of run
closure-3. Flat timing ran in every mode at the slow, typical
and fast corners (``scripts/flat_timing.py``), the views check on the new
views and, for the comparison, on the views of release 1.1, and sign-off
with ``--only timing``.

Cause
-----

The channel's slow model asked 5.280 ns of setup at ``cnv_tx[20]`` (fall)
from ``smp_clk``, where the flat path needs 5.686 ns. Three effects add up.

``write_timing_model`` sets the SDC's derates aside, and the top's
``-cell_delay`` and ``-net_delay`` derates reach only the top's own paths,
never a macro's setup and hold arcs. The 5% OCV of the channel's data path
(6.7 ns of delay cells after the port) and of its clock (2.0 ns) was lost,
0.44 ns on this arc. The arcs were scalars measured at zero slew at the
input and at ``smp_clk``, while the top presents 0.055 ns at the input and
0.13 ns at the clock pin. Last, the top drives ``smp_clk`` as a lumped
0.25 pF, while inside the channel it is a long wire to the first clock
buffer, whose resistance shields the top's trunk buffer. Flat timing
sees the channel's clock about 0.04 ns earlier than the top's timer reads
it through the model.

At the outputs the model took each driver's own delay table and the delay
up to the driver, and left out the route from the driver to the port. That
is right only at the session's own load. The views check compared the
tables at points without the pin's own capacitance, which the parent adds,
and at 2.4 pF on ``scan_out[2]``, where the 0.35 pF route with its
resistance behind a ``sg13g2_buf_8`` makes the flat delay 2.0 ns longer.

Fix
---

After ``write_timing_model`` the same session measures what the model got
wrong, and ``flow/common/views_liberty.py`` writes it into the final
Liberty.

* Setup and hold come from the required times at each input with zero input
  delay, every pair of different clocks cut, with the SDC's derates, over a
  5 by 5 grid of the kit's first input slews at the clock port and at the
  input. Without derates and at zero slew each arc must equal the model's
  own within 0.5 ps, which it does for all 390 channel arcs and 3,488 top
  arcs. The 11 arcs of the top's reset ports, bounded by ``set_max_delay``,
  do not and stay as written.
* Each table is then shifted by the difference that drivers like the top's
  make: an ``sg13g2_buf_16`` at each clock port and an ``sg13g2_buf_8`` at
  each input (0.05 ns input slew), timed once through the routed net and
  once into the net's capacitance taken as lumped.
* Clock-to-output is timed at the port with the route, at external loads
  that put the parent's total load on the model's table points, and shifted
  for the clock pin's driver in the same way.
* Every output declares the ``max_capacitance`` and ``max_transition`` of
  its driving cell pin. In the channel these are ``sg13g2_buf_8`` with 2.4 pF
  on ``scan_out[0]`` to ``[5]``, ``sg13g2_buf_4`` with 1.2 pF on
  ``scan_out[6]`` and ``[7]`` and ``sg13g2_buf_1`` with 0.3 pF on the others,
  each with the library's 2.5074 ns.

Reports
-------

::

   views liberty: 390 check arcs on 5 by 5 slews, 152 clock to output arcs measured at the port, 76 outputs with their drivers' limits
   views liberty: 11 check arcs kept as the model wrote them, because their margin is not the period less the required time, on rst_apb_n, rst_lnk_n, rst_smp_n
   FAIL  slack        59 of 60 items passed, 106 s
         fail setup/wide/slow_1p08V_125C: -0.003784 ns (at least 0), cnv_tx_1[20] to u_channel_1/cnv_tx[20]; 1 of 2438 endpoints miss, by 0.003784 ns in all
   slow   wide   setup inputs      352    0.012 u_channel_2/ctl_phase[1] rise    4.479    4.491     0  pass (0.020)
   slow   wide   setup outputs     304    0.025 u_channel_0/scan_out[5] rise    2.066    2.041     0  pass (0.050)
   views check: PASS, 0 failures, 27 sessions in 5.6 min

The views check on the views of release 1.1, with the same flat timing::

   slow   wide   setup inputs      352    0.530 u_channel_3/cnv_tx[17] rise    1.068    0.538   700  FAIL: 700 over 0.020 ns
   views check: FAIL, 40 failures, 9 sessions in 0.5 min

Results
-------

Worst converter paths in ``wide``, slack in ns: the top's sign-off timing
through the channel's views against flat timing of both netlists.

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - pin
     - flat
     - release 1.1 views
     - new views
   * - slow
     - setup
     - ``u_channel_1/cnv_tx[20]``
     - +0.003
     - +0.457 (+0.453)
     - -0.004 (-0.007)
   * - slow
     - hold
     - ``u_channel_3/cnv_obs[7]``
     - +1.750
     - +2.102 (+0.353)
     - +1.759 (+0.009)
   * - typical
     - setup
     - ``u_channel_1/cnv_tx[20]``
     - +1.728
     - +2.009 (+0.281)
     - +1.721 (-0.007)
   * - typical
     - hold
     - ``u_channel_3/cnv_obs[7]``
     - +1.148
     - +1.372 (+0.224)
     - +1.157 (+0.009)
   * - fast
     - setup
     - ``u_channel_1/cnv_tx[20]``
     - +2.645
     - +2.832 (+0.187)
     - +2.637 (-0.008)
   * - fast
     - hold
     - ``u_channel_3/cnv_tx[18]``
     - +0.788
     - +0.925 (+0.137)
     - +0.798 (+0.010)

``narrow`` gives the same differences, and ``shift`` too once the reference
of its converter budget is moved back (below). Over every channel pin,
mode and corner the views check reads the new views against flat timing as
follows (ns), where the views of release 1.1 were up to 0.530 ns apart at
the inputs and 0.220 ns at the outputs.

.. list-table::
   :header-rows: 1

   * - pins
     - slow
     - typical
     - fast
   * - converter inputs
     - 0.011
     - 0.009
     - 0.010
   * - other inputs behind a buffer or register
     - 0.013
     - 0.014
     - 0.014
   * - scan inputs driven straight from a lockup latch
     - 0.056
     - 0.012
     - 0.020
   * - outputs
     - 0.025
     - 0.017
     - 0.015

The channel's clock-to-output arcs agree with its own timing within 0.010
ns at every table point inside the declared loads (2.03 ns before, at a
load beyond them).

The top's own Liberty was read once behind ``sg13g2_buf_4`` cells at
``cnv_tx_1[20]``, ``cnv_frame`` and ``smp_w``. Setup at ``cnv_tx_1[20]``
reads +0.002 ns at the slow corner (flat +0.003 ns, release 1.1's Liberty
+0.520 ns) and +2.640 ns at the fast corner (flat +2.645 ns).

What failed or was not checked
------------------------------

* The top's sign-off timing now fails by 0.004 ns at ``cnv_tx_1[20]``
  (wide, slow), where flat timing leaves 0.003 ns. The release's +0.457 ns
  hid that margin, and the new views are 0.007 ns pessimistic there.
* The residual is a driver effect. The tables assume a ``sg13g2_buf_16`` at
  the channel's clock pin, while the top's trunk buffer drives it through
  its own resistive route, and flat timing sees the channel's clock
  about 0.008 ns later than the corrected model gives. Behind a weaker
  driver the shielding is larger than the tables allow for.
* In ``shift`` the converter budget counts from the mean register arrival,
  which the top's sessions take over the top's registers alone and flat
  timing over the channels' as well. The views check moves the converter
  pins' slack back by that difference (about 0.15 ns at the slow corner)
  before comparing. Sign-off's ``shift`` figures keep it.
* The lockup latches that drive five scan inputs of each channel without a
  buffer leave 0.056 ns between the views and flat timing at the slow
  corner in ``shift``, with over 15 ns of slack. The views check holds
  those inputs to 0.1 ns.
* The top's own Liberty was compared with flat timing only at the pins
  above, and only at the slow and fast corners.
* ``make views-check`` was not run as one target, because ``make views``
  would have rebuilt the top. Its commands were run one by one on the same
  folders, with the results above.
