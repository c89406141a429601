Release 1.4
===========

Release 1.4 is release 1.2's layout with one functional ECO of the top in
the metal and via layers, which carries the RTL patches of releases 1.3 and
1.4. The machine's build folder was empty at the start of this run, and the
steps of ``make signoff`` were run one by one in the project's checkout,
with detailed routing at eight threads and the rest of the flow at four:

#. ``make finish-top`` at commit 3a5e747 (both levels of release 1.2 from
   rtl/, 10:05 to 12:51). No flow input of the channel or of the base top
   changed after that commit.
#. ``signoff run signoff/dpdcap_channel.toml -j 6`` once the channel's
   abstract was written (11:35), beside the top's flow.
#. ``make fix-top`` at commit 778827b (the patched RTL's synthesis and the
   ECO stage, run eco-fix-2). The later commits add the test patch, which
   the fix variant's synthesis does not read, and documents and records.
#. ``signoff run signoff/dpdcap_top_eco.toml -j 8`` at commit b007efa, with
   ``make -k own-checks`` beside it.

``make signoff`` runs the same commands, with the channel's sign-off again.
A fresh clone was not built end to end for this release, since that takes
about four hours.

Channel
-------

SIGNOFF PASS, 30 passed, with frozen, rebuilt, levels and faults not
applicable. Setup +0.586 ns (wide, slow), hold +0.063 ns (fast), IR drop
0.03%, 36,970 placed cells, mutants 93% and the control draw 70%, DRC 0,
LVS clean. Its figures equal those of runs closure-5 and release-1-3.

Top
---

The run of ``signoff/dpdcap_top_eco.toml`` had not ended when this record
was written: its DRC (the deck ``extra4``, started at 13:49) was still
running after 114 minutes, against 104 minutes for the whole DRC check in
run release-1-3, with CI, the own checks and another session's views work
on the machine beside it. Checks passed by then: lock, size, design,
structure, equiv (6 of 6), crossings, antenna, frozen (7 of 7), grid,
placement, bench (19 of 19), routing, parasitics, electrical, slack (60 of
60), corners, macros, gatesim (24 of 24), power, constrained, clocks,
exceptions, sdc, coverage, IR (0.09%), rtl and LVS (11 of 11). The goals,
levels, faults and record checks come after DRC and had not run.

Worst slack of sign-off's reports, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - ``wide``
     - +0.799 / +0.222
     - +2.027 / +0.171
     - +2.643 / +0.103
   * - ``narrow``
     - +0.661 / +0.222
     - +2.556 / +0.171
     - +3.609 / +0.103
   * - ``shift``
     - +2.462 / +0.222
     - +2.942 / +0.171
     - +3.254 / +0.103

The frozen figures: cells added 0, removed 0, resized 0, moved 0 and nets
rerouted 26, against the ECO's goal of 30. The mutants check caught 24 of
30 (80%, 85% needed), with release 1.3's six survivors, and stands open in
signoff/pending. The control draw passed.

Own checks
----------

``make -k own-checks`` failed only on ``views-check``, on its known miss
(the top's clock-to-output tables had no clock-slew axis). Run views-slew-1
later gave the tables that axis on this layout, and the views check then
passed; the figures below are from before that change:

* ``flat-timing``: 9 of 9 pass. Setup +0.586 ns (wide, slow), hold
  +0.063 ns (shift, fast), sample insertion 4.319 ns, skew 0.448 ns
  (``smp_w`` and ``smp_n``) and 0.481 ns (``scan_clk``) at the slow corner,
  clock-network slew at most 0.241 ns. Both bad inputs fail.
* ``switchover``: the routed top passes at both corners (shortest low
  phase at the mux output 4.281 ns slow and 4.325 ns fast, equal to
  ``smp_w``'s own), captures match the model, and the mutant fails with a
  short phase at both corners. The simulations took 1,412 to 1,496 s.
* ``views-check``: the channel's views and every setup and hold arc of the
  top's model pass. The top's clock to output misses by up to 0.040 ns at a
  0.0966 ns clock edge and 0.218 ns at 0.6408 ns, and agrees within
  0.015 ns at 0.0186 ns. Worst converter paths through the model and flat:
  setup +0.799 / +0.803 ns (``u_channel_1/cnv_tx[14]``, wide, slow), hold
  +0.418 / +0.414 ns (``u_channel_2/cnv_tx[6]``, wide, fast). The bad
  inputs fail as they must.
* ``abstract-check``, ``scan-flush``, ``reset-xcheck``, ``check-tm2`` and
  ``check-utilization`` pass, and each bad input fails.

CI
--

``.ci/run`` in a fresh clone of commit 10f29a2 with an empty HOME and
build folder passed in 39 minutes with ``CI_JOBS=4`` and ``CI_CORES=4``
beside the top's sign-off. The top's mutants check in it stands open
through the pending row.
