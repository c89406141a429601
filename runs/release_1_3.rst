Release 1.3
===========

``make signoff`` in a fresh clone of commit 2486cf4 at
/var/cache/dpdcap/final with an empty build folder, started at 23:02 and
with detailed routing at eight threads and the rest of the flow at four.
It builds release 1.2's layout from rtl/ (both levels), applies the
patches of eco/ to a copy, synthesizes the patched RTL, runs the metal-only
ECO on release 1.2's routed top, and signs off the channel and the ECO's
configuration of the top, with the own checks beside the top's sign-off.
The commits after 2486cf4 change no input of any flow stage (rtl, tb,
eco, flow, constraints and designs are unchanged), only documents,
records, the views check and the pending rows.

Release 1.2 rebuilt
-------------------

The channel built here equals the one built in this session from the
release commit 55b7f05 itself (a checkout of that commit, ``make
abstract-channel``): ``6_final.v``, ``6_final.def``, the LEF and the three
Liberty views are byte-identical, the SPEF files differ only in their
``*DATE`` line, and the GDS differs only in the time stamps of its
library and structure records (``strmcmp`` finds the layouts equal, and
the files are equal once those stamps are blanked). The release's own
files were not at hand on this machine, so the comparison is with that
rebuild. The top's start database (``dpdcap_top/base/6_final.def`` and
``6_final.v``) is byte-identical to the one built earlier in this session,
and the ECO stage measured it with the figures of run closure-5 (+0.799 ns
slow wide, +0.664 ns slow narrow, +0.102 ns fast shift).

ECO stage
---------

The stage repeated run eco-fix-1 exactly: the same two changed registers,
the same five gates on spare group 5 (``spare_5_inv_0``, ``spare_5_inv_1``,
``spare_5_nor_0``, ``spare_5_nor_1``, ``spare_5_nand_0``), 14 nets routed
again, 0 routing and 0 antenna violations, and the same slacks before and
after.

Sign-off
--------

The channel said SIGNOFF PASS: 29 passed, with lock, frozen, rebuilt,
levels and faults not applicable (lock because the clone had no
../shared/lock beside it; ``signoff run --only lock`` from the project's
own checkout passed for both configurations). Setup +0.586 ns (wide, slow)
and hold +0.063 ns (fast), IR drop 0.03%, 36,970 placed cells, DRC 0, LVS
clean, antenna clean, mutants 93%.

The top's run of ``signoff/dpdcap_top_eco.toml``:

SIGNOFF FAIL on the mutants check alone: 30 passed, failed: mutants,
not applicable: lock, rebuilt and faults. ``frozen`` (base layers,
placement, clock tree, pins, pin order, ports and outline of the rebuilt
release database) and ``equiv`` (the patched top against the patched RTL's
synthesis) passed, as did ``rtl``, ``gatesim`` (24 of 24, the new rounds
on the final netlist included), ``levels`` on the channel's report, the
ECO's goals (8 of 8) and ``record`` (18 of 18). DRC passed in 104 minutes.
The frozen figures: cells added 0, removed 0, resized 0, moved 0, nets
rerouted 15. The mutants check caught 24 of 30 (80%, 85% needed) with the
survivors of run mutants-eco-1; this commit had no pending row for it yet.

Setup / hold per mode through the channel's views (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - wide
     - +0.799 / +0.224
     - +2.027 / +0.173
     - +2.643 / +0.104
   * - narrow
     - +0.665 / +0.224
     - +2.558 / +0.173
     - +3.610 / +0.104
   * - shift
     - +2.462 / +0.224
     - +2.941 / +0.173
     - +3.254 / +0.103

IR drop 0.094%, 11,216 placed cells (none added), cell area 233,707 um2,
power 241.6 mW with the four channels, DRC 0, LVS clean, antenna clean.

Own checks
----------

* Flat timing: all nine runs pass. Setup +0.586 ns (wide, slow), hold
  +0.063 ns (shift, fast); insertion 4.319 ns ``smp_w``, 4.302 ns
  ``smp_n``, 3.964 ns ``scan_clk`` at the slow corner and 1.932, 1.929 and
  1.782 ns at the fast corner; skew 0.448 ns ``smp_w`` and ``smp_n`` and
  0.482 ns ``scan_clk`` at the slow corner, 0.257 ns for each at the fast
  corner; clock-network slew at most 0.241 ns. The link clock spreads
  0.159 ns and ``pclk`` 0.029 ns at the slow corner (1.436 and 1.106 ns of
  insertion), 0.088 and 0.019 ns at the fast corner.
* Converter paths, flat (the views check's comparison): setup +0.803 ns
  (``u_channel_1/cnv_tx[14]``, wide, slow), hold +0.414 ns
  (``u_channel_2/cnv_tx[6]``, wide, fast), as in release 1.2.
* The views check as of commit 2486cf4 (channel views, channel pins in the
  top): PASS, 27 sessions. The check of the top's own model, merged after
  that commit, was not run on this layout. It failed on release 1.2's
  layout rebuilt, with the same port timing, and stands in
  signoff/pending (Verification, Top timing model).
* Abstract check, TopMetal2, utilization, scan flush of both levels and
  the four-state reset check: pass, each with its bad input rejected.
* Switchover: the routed top passed (16 switches, captures match the
  model), and the mutant failed on a short phase at the fast corner, but
  its slow-corner simulation ran past the script's 1,500 s limit on the
  loaded machine, so the check failed. Run again alone at 02:29 with
  ``make switchover``, all three simulations (the good one included) ran
  past the limit, at 1,512 s. The simulation takes about as long as the
  script allows it (the good run of the release run took 1,460 s), so the
  check stands in signoff/pending.

The make log therefore ends with the top's sign-off and the switchover
check failed, and ``make signoff`` exited 1.
