Tests 1.4
=========

The testbench runs of release 1.4's three faults, each on release 1.3's RTL
(patches ``release_1_3_fix``, ``release_1_3_test`` and then
``release_1_4_test``) and on release 1.4's RTL (all patches), with
``signoff run signoff/dpdcap_top_eco.toml --only design,bench`` and
``make bench-correlators``.

Long link reset over a completing capture
-----------------------------------------

``test=reset_lnk``, seed 5, on release 1.3's RTL::

   long reset 1: rst_lnk_n low for 150.000 ns from 37.000 ns before the capture of strobe 14 completed
   BENCH FAIL at 767570.000 ns: long reset 1: the set of strobe 14, complete during a link reset of 150.000 ns, never left

A later ``DROP_COUNT`` mismatch in the same run follows from the lost set
in the testbench's own count. Seeds 1 to 24 failed in round 1. On release
1.4's RTL all five rounds print ``set N left whole after the link reset``.

A reset of 300 ns that stayed low only 100 ns past the completion still
delivered the set on release 1.3's RTL, so the rounds keep the reset low at
least 100 to 120 ns past the completion in the 150 ns round and at least
210 ns in the others. Every such placement lost the set on release 1.3's
RTL in scans over four seeds.

Two sample resets at the padding's last word
--------------------------------------------

``test=reset_smp``, seed 4, on release 1.3's RTL, try 10 (second reset
180.74 ns after the first)::

   BENCH FAIL at 1247045.000 ns: try 10: word 0x00000000 at 1246545.000 ns follows the padded frame before any set was started

The frame checker also reported ``header word 0 is 0x00000000``. Seeds 1
to 24 failed, first at tries 10 to 14 (gaps of 180 to 200 ns). On release
1.4's RTL all 20 tries pass. The sweep hits the edge with these seeds and
clock phases; it is not a proof for every phase.

Eight correlators
-----------------

``make bench-correlators`` on release 1.4's RTL::

   [58391.000 ns] set 1, window 2: lags 0 to 7 match in every channel
   [105131.000 ns] set 2, window 3: lags 8 to 15 match in every channel
   [151851.000 ns] set 3, window 0: lags -16 to -9 match in every channel
   BENCH PASS

On release 1.3's RTL (``ECO_PATCHES`` set to release 1.3's patches and
the test patch) 120 of 128 results were wrong, for example::

   RES_0_CORR_0 reads 381170421622 (the correlation at lag -14), expected 376398948869 at lag -8

with ``CORR_2`` to ``CORR_7`` zero in every channel. It builds in 53 s and
runs in under 1 s.

Bench time
----------

All twelve runs simulate 6,408 us against 5,784 us before, and took 33.9 s
of CPU against 30.7 s in two builds run side by side. On release 1.4's RTL
``design,bench,coverage,mutants`` passed the bench and coverage, and the
mutants check caught 24 of 30, with the same six survivors as on release
1.3 (run mutants-eco-1); the control draw passed.
