Clear overlap 1
===============

The sample reset in a link clear of ``test=reset_lnk`` (Verification,
Runs), run first on release 1.2's RTL and then on the RTL of release 1.3.
In each of its 8 rounds a 40 ns link reset starts a FIFO clear, and a
sample reset is asserted 24 to 52 ns after ``rst_lnk_n`` rises, while the
write side waits for the acknowledge. ``lnk_clk`` stands still from the end
of the sample reset until a capture set is complete, and the testbench
times the first word on ``m_axis_tdata`` from the first ``lnk_clk`` edge
after that. One clear handshake puts it at 150 or 160 ns, at most 19
sample clocks (Interface specification, Resets), and a second handshake at
250 to 280 ns.

Release 1.2's RTL
-----------------

``eco/release_1_3_test.patch`` alone applied to the copy in build/eco, and
``signoff run signoff/dpdcap_top_eco.toml --only bench``::

   FAIL  bench        18 of 19 items passed, 85 s
   fail run/test=reset_lnk,seed=5: BENCH FAIL at 254360.000 ns: round 1: first word 270.000 ns after
     lnk_clk ran again, so the FIFO was cleared by 2 handshakes, expected 1

The run stops at the first error. The same case, run outside sign-off with
seeds 1 to 24, failed in round 1 every time, at 250 to 280 ns and 29 to
33 sample clocks.

Release 1.3's RTL
-----------------

Both patches of eco/ applied::

   PASS  bench        19 of 19 items passed, 76 s
   figures: bench_set_link_cycles=4118 bench_strobe_latency_cycles=6 bench_clear_first_word_cycles=19

Every round of ``seed=5`` put the first word at 150 ns, 17 to 19 sample
clocks after ``lnk_clk`` ran again, with one clear handshake.

The rounds come at the narrow rate. At the wide rate the read side of
release 1.2 acknowledges a 40 ns link reset's clear before its own domain
has left reset and asks for a second clear afterwards. With only the write
side's change, a set started between the two clears was discarded in a
copy of the run at the wide rate. Release 1.3 changes the link side's flag
too, but the rounds were not moved back to the wide rate. Gate simulation
of the final netlist is part of the release run.
