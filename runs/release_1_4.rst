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
   ``make -k own-checks`` beside it. That run had not ended when the first
   landing was made (DRC still running). Run again in the next session on
   the same database, it failed the electrical check on one net of the
   ECO (run eco-fix-3).
#. ``make fix-top`` at commit d7913db in the same build folder (the ECO
   stage again with its new choice of support and spares, run eco-fix-3).
#. ``signoff run signoff/dpdcap_top_eco.toml -j 8`` at commit d7913db, with
   ``make -k own-checks`` beside it. The later commits change documents,
   records, ``make images`` and ``flow/floorplan/eco_image.py``, which no
   stage or check reads.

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

The top's sign-off on the layout of run eco-fix-3 ended with::

   PASS  electrical   28 of 28 items passed, 219 s
   PASS  frozen       7 of 7 items passed, 221 s
   PASS  lvs          11 of 11 items passed, 1389 s
   OPEN  mutants      1 of 2 items passed, 1923 s
   PASS  drc          3 of 3 items passed, 8781 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN dpdcap_top (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults

Every other check passed as well: lock, size, design, structure, equiv (6
of 6), crossings, placement, antenna, parasitics, slack (60 of 60),
corners, bench (19 of 19), constrained, clocks, exceptions, sdc, routing,
grid, power, gatesim (24 of 24), macros, IR (VSS 0.094%, VDD 0.086%),
coverage and rtl. DRC ran 862 KLayout rules with 0 markers in 146 minutes,
with no shape or cell of the database missing from the GDS. The record
check compares with ``runs/signoff.csv``, which keeps release 1.2's
figures for the top: hold 0.10033 against 0.10191 ns, setup 0.66153
against 0.66426 ns and wire length 1.0345e6 against 1.0288e6 um, all
within its 2%.

Worst slack of sign-off's reports, in ns (setup over register and output
paths, hold likewise):

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - ``wide``
     - +0.799 / +0.225
     - +2.027 / +0.173
     - +2.643 / +0.105
   * - ``narrow``
     - +0.662 / +0.225
     - +2.557 / +0.173
     - +3.609 / +0.105
   * - ``shift``
     - +2.464 / +0.225
     - +2.943 / +0.173
     - +3.255 / +0.100

The frozen figures: cells added 0, removed 0, resized 0, moved 0 and nets
rerouted 29, against the ECO's goal of 34. The mutants check caught 24 of
30 (80%, 85% needed), with release 1.3's six survivors, and stands open in
signoff/pending. The control draw passed (17 of 20).

A trial configuration, not kept, that included
``signoff/dpdcap_top_eco.toml`` and set ``patience = 5``, which the
command's help says multiplies every tool's time-out, ran ``--only mutants
-j 4`` to see whether longer proofs settle any survivor. It gave the same
24 of 30 with the same six survivors, in 1,112 s.

The run before it, on the layout of run eco-fix-2 and in this session,
failed electrical (a 1.37 ns transition at the slow corner on the old D
net of ``clear_ack``) and was stopped in its DRC, once the layout was to be
replaced.

Own checks
----------

``make -k own-checks`` on the layout of run eco-fix-3 passed, every bad
input failing as it must:

* ``flat-timing``: 9 of 9 pass. Setup +0.586 ns (wide, slow), hold
  +0.063 ns (shift, fast), sample insertion 4.319 ns, skew 0.448 ns
  (``smp_w`` and ``smp_n``) and 0.477 ns (``scan_clk``) at the slow corner,
  clock-network slew at most 0.241 ns.
* ``switchover``: the routed top passes at both corners (shortest low
  phase at the mux output 4.281 ns slow and 4.325 ns fast, equal to
  ``smp_w``'s own), captures match the model, and the mutant fails with a
  short phase at both corners. The fast simulation took 1,473 s.
* ``views-check``: PASS in 36 sessions. Clock to output of the top's model
  within 0.017 ns of flat timing at every clock slew from 0.0186 to
  0.6408 ns. Worst converter paths through the model and flat: setup
  +0.799 / +0.803 ns (``u_channel_1/cnv_tx[14]``, wide, slow), hold
  +0.418 / +0.414 ns (``u_channel_2/cnv_tx[6]``, wide, fast).
* ``abstract-check``, ``scan-flush``, ``reset-xcheck``, ``check-tm2`` and
  ``check-utilization`` pass.

CI
--

``.ci/run`` in a fresh clone of commit e3dcce5 with an empty HOME and
build folder passed in 37 minutes with ``CI_JOBS=4`` and ``CI_CORES=4``
beside the top's DRC, and again in a fresh clone of commit 1cdc72b with
``CI_JOBS=8`` and ``CI_CORES=8`` (exit status 0). The top's mutants check
in it stands open through the pending row.
