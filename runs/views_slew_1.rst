Views slew 1
============

The top's hand-off Liberty got a clock slew axis on its clock-to-output
tables, and the views check was run on the views of the old and the new
writers. The layout is release 1.4's (run release-1-4), the ECO'd top of
commit 778827b, in a copy of that run's build folder. No layout stage ran
again.

Cause
-----

The views check (Verification, Top timing model) failed on every output of
the top at every corner and mode. The model's clock-to-output tables were
indexed by the load alone, measured at zero slew at the clock port, while
flat timing's clock to output grows with the slew there, as in run
release-1-4::

   slow   wide   clock to output, late    154    462    0.009 scan_out[5] fall smp_w 0.0186/1.44          5.331    5.323     0  pass
   slow   wide   clock slew, late         154    616    0.215 m_axis_tdata[17] rise lnk_clk 0.6408/0.001    1.874    2.089   616  FAIL: 616 over 0.020 ns
   views check: FAIL, 18 failures, 36 sessions in 20.6 min

Fix
---

* ``flow/common/clock_slew_tables.tcl`` runs after each of the top's
  abstract sessions, in a session of its own for the same corner. It loads
  the abstract session's constraints and parasitics and times every output
  at each of its seven load points, at zero clock slew and at the check
  tables' five slews (0.0186 to 0.6408 ns) at every clock port. At zero slew
  each reading must equal the abstract session's own within 0.5 ps.
* ``flow/common/views_clock_slews.py`` writes ``cell_rise``, ``cell_fall``,
  ``rise_transition`` and ``fall_transition`` of every clock-edge arc as
  tables over the clock slew (``index_1``) and the total output capacitance
  (``index_2``) on the template ``clock_output_slews``. Each delay table is
  shifted so that it gives the delay behind an ``sg13g2_buf_16`` at the
  clock port at the slew that the buffer gives there, as the check tables
  are. The first axis is ``input_net_transition``, because OpenSTA rejects
  ``related_pin_transition`` on a delay table (warning 1251, unsupported
  model axis) and drops the arc.
* The channel's abstract and its views are unchanged, so the channel's
  abstract stage, which the top's synthesis follows, kept its stamp, and
  every flow stage of both levels reported its inputs unchanged.
* The views check reads the two-dimensional tables at their own points.
  Flat timing now reads every clock slew at each of the three loads, where
  it had read the other clock slews at the smallest load only. A new bad
  input, the slow Liberty with the sharpest clock edge's delays at every
  clock slew, must fail at the other clock slews and pass at the sharpest.

Reports
-------

::

   clock slew tables: 77 outputs at 6 clock slews and 7 load points
   views clock slews: 324 clock to output arcs on 5 clock slews by their load points, shifted by -3.8277 to -0.0047 ns for the clock ports' drivers, .../dpdcap_top_slow.lib
   slow   wide   clock to output, late    154    462    0.017 apb_prdata[2] rise pclk 0.0186/0.0638       2.077    2.094     0  pass
   slow   wide   clock slew, late         154   1848    0.017 apb_prdata[23] rise pclk 0.0966/0.2582      2.119    2.136     0  pass
   views check: PASS, 0 failures, 36 sessions in 16.3 min

Results
-------

Largest difference between the top's Liberty and flat timing in ns, late
and early, over every mode of the corner. Setup and hold did not change
(0.016 and 0.018 ns at the slow corner). Before the change the other clock
slews were compared at the smallest load only.

.. list-table::
   :header-rows: 1

   * - corner
     - clock slew (ns)
     - before
     - after
   * - slow
     - 0.0186
     - 0.011 / 0.015
     - 0.017 / 0.016
   * - slow
     - 0.0966
     - 0.040
     - 0.017
   * - slow
     - 0.6408
     - 0.218
     - 0.017
   * - typical
     - 0.0186
     - 0.007 / 0.006
     - 0.012 / 0.010
   * - typical
     - 0.6408
     - 0.171
     - 0.012
   * - fast
     - 0.0186
     - 0.008 / 0.007
     - 0.008 / 0.007
   * - fast
     - 0.6408
     - 0.128
     - 0.008

What remains at the slow corner is the allowance for the clock pin's
driver. It puts every late ``pclk`` arc 0.017 ns earlier than flat timing,
``lnk_clk`` 0.008 ns and ``scan_clk`` 0.005 ns, at every clock slew. With
a sharp edge the old tables read closer, because they were measured at zero
slew and shifted to the buffer's slew, which the check's ideal edges do not
give.

Every bad input of ``make views-check`` failed or passed as it must. The
top's Liberty with 50 ps less setup at ``cnv_tx_1[20]`` and 50 ps less
clock to output at ``m_axis_tdata[0]`` failed at both ports, now also at
the other clock slews (24 points over). The Liberty with the sharpest
edge's delays at every clock slew failed at 1,848 points of the other clock
slews at every output and passed at the sharpest edge.

Run times, in minutes:

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - ``make abstract-top``, three corners
     - 8.8
     - 16.7
   * - clock slew session, each corner
     -
     - 1.9 to 2.3
   * - one slow-corner flat session of the check alone
     - 6.1
     - 7.1
   * - the three slow-corner flat sessions together
     - 5.4
     - 8.3
   * - whole views check, 36 sessions
     - 20.6
     - 16.3

The two whole checks ran beside the top's sign-off of run release-1-4, with a
load average of 11 to 14 during the first and a lower one during the
second, so they do not compare. The session alone and the three slow ones
ran back to back for each version on a quieter machine.

What failed or was not checked
------------------------------

* The 16 arcs from the falling edge of ``smp_w`` to ``scan_out`` read about
  3.8 ns later without a driver at the clock port than behind one, in the
  old tables as in the new. The driver shift brings them to flat timing
  within 0.005 ns. The cause was not looked into.
* The ``pclk`` arcs leave 0.003 ns of the check's 0.02 ns at the slow
  corner.
* The Liberty files were read by OpenSTA alone, once in a small chip netlist
  that showed ``m_axis_tdata[17]`` at 1.858, 1.898 and 2.077 ns for clock
  edges of 0.0186, 0.0966 and 0.6408 ns at ``lnk_clk``.
* ``make signoff`` was not run, and neither was the rest of ``own-checks``.
