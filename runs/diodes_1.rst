Diodes 1
========

Both levels laid out again from rtl/ with antenna diodes beside the
hardened blocks' pins, an ``sg13g2_buf_16`` at the channel's ``smp_clk``
pin, and release 1.4's functional ECO of the top made again on the new top
(release 1.5). The build folder was empty at the start. The steps were
run one by one, with detailed routing at eight threads and the rest of the
flow at four:

#. ``make abstract-channel`` at commit 31f7886 with the changes of commit
   8286c5c uncommitted (channel from rtl/ to its views, 14:18 to 16:03).
   Its first global route stopped (see below); the second passed.
#. ``make fix-top`` beside it, on that channel: a trial top, which was
   replaced once the channel changed. Its GDS went through the strict
   antenna check (below).
#. ``signoff run signoff/dpdcap_channel.toml`` on that channel failed
   electrical (below) and was stopped.
#. The channel's ECO stage, finish and abstract again with the change of
   commit 2a48083, in a second build folder that held a copy of the first
   one's channel up to its route (16:41 to 17:01), then ``make fix-top``
   there (17:03 to 18:10). That build folder is the one of every figure
   below.
#. ``signoff run signoff/dpdcap_channel.toml -j 5 --record`` in a clone
   of the checkout that sat outside the project's parent folder, so its
   lock check had nothing to compare (N/A), and ``signoff run
   signoff/dpdcap_channel.toml --only lock`` in the checkout, which passed.
#. ``make -k own-checks`` and ``signoff run signoff/dpdcap_top_eco.toml``
   without its ``drc`` and ``mutants`` checks, at commit 52069e0;
   ``make flat-timing`` again with the bad-input generator of commit
   2d88fc2, and ``make -o flat-timing views-check``.
#. ``make images``. It writes the top's ECO picture to
   ``runs/eco_fix_3.png``, which belongs to run eco-fix-3; this run's copy
   is ``runs/diodes_1_eco.png`` and the other was put back.

Channel global route
--------------------

The first global route failed in the post-route hook, in the incremental
route inside ``repair_antennas``::

   [WARNING GRT-0115] Global routing finished with congestion.
   block diodes: 19 diodes added for 851 pins and gates
   block diodes: warning, the nearest diode is 63.0 um from input526/A
   [INFO GRT-0015] Inserted 2 diodes.
   [ERROR GRT-0232] Routing congestion too high.

The first route and the stock repairs had no overflow. The repairs on the
final guides (16 buffers, 10 cells resized, a legalizing move of up to
227 um) left horizontal overflow of 1 to 3 tracks at x 2,477 to 2,534 um and
y 288 to 446 um, which lies over the east end of the last SRAM
(x 2,120 to 2,537 um, y 290 to 481 um), where horizontal capacity is 0. The
nets there (``net555``, ``net564``, ``net518``, ``net561`` and others)
start and end in the 25 um of rows east of that SRAM: readout flops to
output buffers, and port buffers to control flops. Those rows held 23 of
the pass's diodes, 92 buffers, 18 hold cells and 30 flops, 3,672 of their
5,995 um2.

Global routing of the channel now keeps all of Metal2 and Metal3 east of
the last SRAM from 60 um below its foot (x above 2,536.8 um, y above
229.8 um), and 0.5 and 0.3 elsewhere as before. The second route passed
in 6.5 minutes with no overflow in any incremental route, 0 antenna
violations after repair, worst slack +0.59 / +0.10 ns, and the farthest
diode 37.8 um from its gate (``hold4347/A``). Diodes: 846 after the
resizer, 73 before global routing, 9 after the repairs, and 18 from
``repair_antennas``.

Channel ECO and sign-off
------------------------

Sign-off of the first channel failed electrical::

   FAIL  electrical   25 of 28 items passed, 1169 s
   fail slew/wide/slow_1p08V_125C: 4 pins over; worst eco_port_buf_1/A 1.357 ns (at most 0.86),
        ANTENNA_28/A 1.357 ns (at most 0.86)

and the same in ``narrow`` and ``shift``. The ECO stage had put a port
buffer at ``scan_out[6]``, whose driver, the chain's last flop
``u_correlator/multiply_first`` (an ``sg13g2_sdfrbpq_1``), stands 416 um
away. The stage now puts an ``sg13g2_buf_8`` beside such a driver as well.
On the second channel its report ends "no slack, hold or clock slew
misses left", and sign-off says::

   PASS  electrical   28 of 28 items passed, 336 s
   PASS  slack        63 of 63 items passed, 336 s
   PASS  mutants      2 of 2 items passed, 1695 s
   PASS  drc          3 of 3 items passed, 1905 s
   SIGNOFF PASS dpdcap_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.452 ns and hold +0.028 ns (the ECO stage's own figures: +0.452,
wide, slow, and +0.028, fast), IR drop 0.033%, 37,869 placed cells,
mutants 93% (28 of 30) and the control draw 70% (14 of 20). The lock check,
run on its own in the checkout: PASS, 2 of 2.

Channel clock-network slew
--------------------------

``make channel-clock-slew`` (the channel alone, ``smp_clk`` driven by the
SDC's ``sg13g2_buf_4``) fails in every mode::

   clock slew FAIL wide slow: 6636 clock pins, worst 0.4283 ns at u_readout/u_out_gate/u_cell/CLK, limit 0.2500 ns, 2 over
   clock slew FAIL wide typ: 6636 clock pins, worst 0.3610 ns at u_readout/u_out_gate/u_cell/CLK, limit 0.2500 ns, 2 over
   clock slew FAIL wide fast: 6636 clock pins, worst 0.3011 ns at u_readout/u_out_gate/u_cell/CLK, limit 0.2500 ns, 2 over

The two misses are the rising and falling edge of one pin. The pins of
release 1.4's misses, ``clock_repeater_0/A`` and ``delaybuf_44_smp_w/A``,
are not over. The readout's output clock gate stands in the rows east of
the last SRAM at (2,548, 320) um and its leaf buffer at (2,240, 274) um;
the global route took the leaf net west to the gap between the second and
third SRAMs, over the SRAMs on the blocked band above them and down the
east rows, about 1,770 um, and its slow SPEF has 0.341 pF on it. A trial of
the ECO stage that routed the net again from scratch, not kept, gave the
same route (0.341 pF).

Strict antenna check
--------------------

The kit's deck with the three edits of the issue, on each GDS:

* channel (13 minutes): 18 markers, on two nets. Ratio 200.3 on Metal3 and
  every layer above at the two gates of ``u_correlator/_11226_``
  (``sg13g2_nand2_1``, net ``u_correlator/net2713``, driven by an
  ``sg13g2_buf_8``), and 200.4 from Metal4 up at
  ``converter_pad_208`` (``sg13g2_dlygate4sd3_1``, net
  ``converter_pad_net_143``). Neither net reaches a block pin.
* trial top, on the first channel (20 minutes): the same 18 markers in the
  cell ``dpdcap_channel`` and none in the top's own cell. The nets of the
  issue, into ``u_fifo_ram_1``, carry no marker.
* top of this run: see Own checks.

Top
---

The top's global route had no overflow: 976 diodes after the resizer, 11
before global routing, 6 after the repairs and 19 from ``repair_antennas``,
worst slack +0.63 / +0.11 ns. Detailed routing ended with 0 violations. The
base ECO stage's report (the flow's own timing, not sign-off's): setup
+0.624 ns (narrow, slow), hold +0.055 ns (fast), no clock pin over 0.140 ns
at the typical corner, and the channel clock pins at 1.808 to 2.106 ns at
the slow corner, inside the converter basis of 1.666 to 2.132 ns. The
functional ECO routed 27 nets again over 8 spare gates (groups 2, 4, 5 and
9), with no new pin over a slew or capacitance limit.

Sign-off of the top, without ``drc`` and ``mutants`` (``--only`` with every
other check), on this layout::

   PASS  frozen       7 of 7 items passed, 140 s
   PASS  electrical   28 of 28 items passed, 163 s
   PASS  slack        60 of 60 items passed, 165 s
   PASS  antenna      1 of 1 items passed, 247 s
   PASS  ir           2 of 2 items passed, 632 s
   PASS  lvs          11 of 11 items passed, 737 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PARTIAL dpdcap_top (not signed off): 30 passed; not run: mutants, drc, rebuilt, faults

Setup +0.618 ns (narrow, slow), hold +0.055 ns (fast), IR drop 0.085%,
11,732 placed cells, and the frozen figures: cells added 0, removed 0,
resized 0, moved 0, nets rerouted 29 against the goal of 34. Every other
check passed as well: lock, size, design, structure, crossings, placement,
equiv, parasitics, corners, grid, routing, clocks, constrained,
exceptions, bench (19 of 19), sdc, macros, coverage, power, gatesim, rtl,
levels and goals. DRC was not run: at the top it took 146 minutes in run
release-1-4, more than this session had left. The mutants check was not
run either; the RTL and its patches are those of release 1.4, whose
survivors stand in signoff/pending.

Own checks
----------

``make -k own-checks`` on this layout, every bad input failing as it
must:

* ``flat-timing``: FAIL in all 9 runs, on clock-network slew alone: the
  readout's output clock gate of each channel, 0.428 ns rising at the slow
  corner (8 pin transitions over 0.25 ns in every run). Setup +0.452 ns
  (wide, slow), hold +0.028 ns (fast), every loaded net annotated. Sample
  insertion 4.392 ns (``smp_w``) and 4.021 ns (``scan_clk``) at the slow
  corner; skew 0.474 ns (``smp_w``, ``smp_n``) and 0.516 ns (``scan_clk``)
  at the slow corner, 0.284 ns at the fast. Its bad input first stopped
  with "too few plain nets to plant the faults in", since every channel
  input net now carries diodes; it now takes an input net whose loads are
  one gate and its diodes, and every planted fault was reported.
* ``channel-clock-slew``: FAIL, as in Channel clock-network slew above.
* ``antenna-gds``: FAIL, 18 markers in each GDS, all in the cell
  ``dpdcap_channel``, on the two nets above (ratios 200.3 and 200.4); none
  in the top's own cell. The bad GDS failed with a ratio of 4000.4 on
  Metal2.
* ``check-tm2``, ``check-utilization`` and ``scan-flush`` pass.
* ``reset-xcheck`` and ``abstract-check`` pass (the abstract check judged
  396 of the top's inputs into the channels against the antenna rule, none
  over).
* ``switchover``: the routed top passes at both corners (shortest low phase
  at the mux output 4.282 ns slow and 4.326 ns fast, equal to ``smp_w``'s
  own), the 32 captures match the model, and the mutant fails with a short
  phase at both corners. The simulations took 578 and 591 s.
* ``views-check`` is not run by ``make -k own-checks`` while flat timing
  fails, since flat timing is its prerequisite; it was run by hand with
  ``make -o flat-timing views-check``. Its first run overlapped the own
  checks' rebuild of ``build/views`` for the abstract check, and five of
  the top's sessions stopped with an error; it was run again alone.
* ``views-check``: FAIL, 5 failures, 36 sessions in 9.9 minutes. Every session loads and times (channel +0.452 /
  +0.028 ns, top +0.618 / +0.055 ns), and the worst converter paths agree
  with flat timing (setup +1.351 ns at ``u_channel_0/cnv_tx[17]``, wide,
  slow; hold +0.354 ns at ``u_channel_2/cnv_tx[3]``, wide, fast). In
  ``shift`` the channel's scan inputs through the model differ from flat
  timing by up to 0.028 ns at ``u_channel_0/scan_in[3]`` (3 pins over
  0.020 ns for setup and 2 for hold at the slow corner, and likewise at the
  typical and fast corners). The cause was not traced.
