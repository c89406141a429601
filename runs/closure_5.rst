Closure 5
=========

Both levels rebuilt from an empty build folder for release 1.2, with the
changes after run closure-4: the channel's converter port buffers held at
their pins, the top's clock balancing chains held where they were
legalized, the ECO stage routing again any net that the extraction leaves
partly annotated, and the channel's balancing buffers taken out down to
the earliest register instead of the median (run skew-trim-1).

How it was run
--------------

``make signoff`` in a fresh clone of commit 74ad8aa with an empty build
folder, detailed routing at eight threads and the rest of the flow at four.
The flow took 80 minutes (channel 45, top 35). The channel's sign-off ran
beside the top's flow, and the own checks beside the top's sign-off.

The channel's sign-off said SIGNOFF FAIL on one item only: its pending row
for the spare tie net's parasitics (run closure-4) had nothing left under
it, and a row under which nothing fails must be removed. Everything else
passed. Commit 55b7f05 removed that row and the top's level row, recorded
the run's figures in ``runs/signoff.csv`` (the top's power now counts the
four channels' own runs: 241.6 mW against 20.5 mW recorded on closure-4,
when the channel's report was not there), and made the top's sign-off
wait for the channel's, whose report it reads. ``make signoff`` was then
run again from an empty build folder at commit 55b7f05 (section Release
run, below). Commit 55b7f05 changes no input of any flow stage, so both
runs build the same layout.

The wrapper shell of the first run was stopped by mistake 30 minutes into
the top's sign-off, which itself ran on and wrote its report; the wrapper's
exit status is therefore not known for that run.

Channel
-------

.. list-table::
   :header-rows: 1

   * - step
     - closure-4
     - closure-5
   * - converter port buffers held at their pins
     - no
     - 65
   * - converter padding cells
     - 474
     - 481
   * - flow's worst slow converter setup after padding (ns)
     - 1.422
     - 1.299
   * - global route overflow, detailed route violations
     - 0, 0
     - 0, 0
   * - ECO: balancing buffers out
     - 4 (median rule)
     - 4 (``delaybuf_18``, ``_38``, ``_19``, ``_30``)
   * - ECO: sample tree at the slow corner, before / after (ns)
     - 2.078 to 2.519 / 2.078 to 2.516
     - 2.082 to 2.552 / 2.081 to 2.407
   * - ECO: spread before / after (ns)
     - 0.441 / 0.438
     - 0.470 / 0.326
   * - ECO: partly annotated nets before / after
     - 1 / 1
     - 0 / 0
   * - placed cells
     - 36,952
     - 36,970

The ECO stage also put four driver buffers on nets over a Liberty limit
(two on converter input buffers, two on control registers). Its timing
after the edits, which equals sign-off's below, kept hold at +0.063 ns at
the fast corner.

Top
---

The clock stage held the 25 balancing cells FIRM. The frame strobe padding
added five ``sg13g2_dlygate4sd3_1`` (hold 0.254, 0.244 and 0.263 ns by the
flow at the slow, typical and fast corners). The ECO stage put a
``sg13g2_buf_2`` in front of 76 early sample registers of the APB result
and event flags and made no other edit; slack did not move (wide slow
+0.799 / +0.225 ns). Its check of the converter basis::

   slow  clock at channel pins 1.828 to 2.162 (basis 1.666 to 2.132), port buffer and wire 0.093 to 0.112 (basis 0.070 to 0.150)
   typ   clock at channel pins 1.145 to 1.362 (basis 1.043 to 1.356), port buffer and wire 0.058 to 0.069 (basis 0.050 to 0.100)
   fast  clock at channel pins 0.768 to 0.919 (basis 0.702 to 0.928), port buffer and wire 0.039 to 0.046 (basis 0.035 to 0.070)

The port paths now lie inside the basis (0.112 ns against 0.150 ns at the
slow corner, 0.354 ns in run closure-4). The latest channel pin's clock is
30 ps past the basis at the slow corner and 6 ps at the typical corner, so
the stage lists the basis as exceeded. Flat timing of every converter path
keeps at least 0.41 ns of hold and 0.80 ns of setup (below).

Flat timing
-----------

``make flat-timing``: PASS in all nine runs, every loaded net annotated,
every SPEF line applied, no clock-network pin over 0.25 ns (worst 0.241 ns
at the slow corner, ``u_channel_0/clkbuf_leaf_23_smp_clk_regs/A``).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - insertion
     - skew
   * - wide
     - slow
     - +0.586
     - +0.215
     - 4.319
     - 0.448
   * - wide
     - typical
     - +2.017
     - +0.137
     - 2.778
     - 0.324
   * - wide
     - fast
     - +2.636
     - +0.072
     - 1.932
     - 0.257
   * - narrow
     - slow
     - +0.664
     - +0.215
     - 4.302
     - 0.448
   * - narrow
     - typical
     - +2.557
     - +0.137
     - 2.770
     - 0.324
   * - narrow
     - fast
     - +3.609
     - +0.072
     - 1.929
     - 0.257
   * - shift
     - slow
     - +2.614
     - +0.215
     - 3.964 (``scan_clk``)
     - 0.492
   * - shift
     - typical
     - +3.066
     - +0.137
     - 2.554
     - 0.340
   * - shift
     - fast
     - +3.350
     - +0.063
     - 1.782
     - 0.257

Other domains (slow / fast): ``lnk_clk`` insertion 1.435 / 0.640 ns, skew
0.159 / 0.088 ns; ``pclk`` 1.106 / 0.474 ns and 0.029 / 0.019 ns.

The skew of ``smp_w`` and ``smp_n`` at the slow corner, 0.448 ns, meets the
closure budget of 0.45 ns (0.527 ns in run closure-4). In ``shift`` the
skew of ``scan_clk`` is 0.492 ns: its earliest register is the link
domain's ``u_linkout/write_pointer_seen[5]`` at 3.282 ns, while the sample
tree's registers start at 3.327 ns. The delay in front of the link and APB
scan muxes is sized in steps until those trees are less than 0.15 ns early,
and the link tree stopped 0.045 ns earlier than the sample tree's earliest
register.

Stages of ``smp_w`` at the slow corner (mean / late, ns)::

   mux output                     0.824 /   0.865
   u_channel_0/smp_clk            1.932 /   2.029  trunk 1.108, registers 3.698 to 4.213, inside 1.766 to 2.184
   u_channel_1/smp_clk            1.900 /   1.995  trunk 1.076, registers 3.665 to 4.179, inside 1.765 to 2.184
   u_channel_2/smp_clk            2.033 /   2.135  trunk 1.210, registers 3.799 to 4.319, inside 1.765 to 2.184
   u_channel_3/smp_clk            1.981 /   2.080  trunk 1.157, registers 3.746 to 4.264, inside 1.765 to 2.184

At the fast corner the mux took 0.339 ns, the trunk 0.456 to 0.521 ns and
the channel 0.810 to 1.028 ns. The channel's own span fell from 1.77 to
2.31 ns in run closure-4 to 1.77 to 2.18 ns.

Worst converter paths, flat (the views check's comparison, ns):

.. list-table::
   :header-rows: 1

   * - corner, ``wide``
     - setup
     - hold
   * - slow
     - +0.803 (``u_channel_1/cnv_tx[14]``, fall)
     - +0.816 (``u_channel_2/cnv_obs[30]``)
   * - typical
     - +2.266
     - +0.564 (``u_channel_2/cnv_tx[27]``)
   * - fast
     - +3.023
     - +0.414 (``u_channel_2/cnv_tx[6]``)

The converter setup fell from +1.114 ns in run closure-4, since the
balancing buffers that came out clocked some converter registers earlier.
The frame strobe's hold is +0.282, +0.275 and +0.289 ns at the slow,
typical and fast corners in ``wide`` (the top's ECO timing).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result on closure-5
   * - flat timing
     - passes in all nine runs (above); its bad inputs fail
   * - views check
     - passes in all 27 sessions: the channel's pins in the top read within 0.007 ns of flat timing at the inputs (0.015 ns at the scan inputs in ``shift``) and 0.022 ns at the outputs; the worst converter path through the views is within 0.005 ns of flat timing at every corner and mode; its bad inputs fail
   * - abstract check
     - passes: the top's LEF takes a keep-out-sized cell in the keep-out, and the top's antenna check judges all 396 channel inputs with no violation; the LEFs in the old style fail
   * - switchover, seed 1
     - passes at both corners: shortest low phase at the mux output 4.281 ns slow and 4.325 ns fast, equal to ``smp_w``'s own; all 16 captures match the model at both corners; the unsynchronized mutant gave a short phase (1.798 ns low at the slow corner) after 3 of 8 switches to wide at the slow corner and 4 of 8 at the fast corner
   * - TopMetal2 spacing, partition utilization, scan flush, four-state reset
     - pass (utilization 52.3% at the floorplan, eight chains of 2,211 flops and five lockup latches), each bad input fails

Sign-off
--------

``dpdcap_channel``: 29 checks passed, among them DRC (0), LVS, antenna,
parasitics' own items, electrical, clocks, IR and record; FAIL only on the
stale pending row (above). Setup / hold per mode (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - wide
     - +0.586 / +0.215
     - +2.259 / +0.137
     - +2.999 / +0.063
   * - narrow
     - +7.078 / +0.215
     - +8.085 / +0.137
     - +8.665 / +0.063
   * - shift
     - +20.922 / +0.215
     - +21.929 / +0.137
     - +22.509 / +0.063

IR drop 0.03% on VSS and 0.02% on VDD, 36,970 placed cells, die
1,309,961 um2, sample clock skew at the channel's registers 0.310 ns by
sign-off's own measure.

``dpdcap_top``: 29 checks passed, DRC among them (0 violations, with the
channel's GDS taken as checked by the channel's run; 74 minutes) and LVS;
``levels`` was open on the stale pending row, since the channel's run said
FAIL, and ``record`` failed on the top's power against the 20.5 mW recorded
on closure-4 (both mended in commit 55b7f05). Setup / hold per mode, through
the channel's views (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - wide
     - +0.799 / +0.225
     - +2.027 / +0.172
     - +2.643 / +0.104
   * - narrow
     - +0.664 / +0.225
     - +2.557 / +0.172
     - +3.609 / +0.104
   * - shift
     - +5.460 / +0.225
     - +6.622 / +0.173
     - +7.164 / +0.102

IR drop 0.09% on VSS and on VDD, 11,216 placed cells, cell area
233,707 um2, die 7,309,764 um2, power 241.6 mW with the four channels.

Worst paths (sign-off's slack items)::

   dpdcap_channel setup wide slow  +0.586  g_sram[0].u_sram/u_macro/A_DOUT[30] to u_readout/g_held[0].word[30]/D
   dpdcap_channel hold  wide fast  +0.063  u_readout/g_held[3].word[0]/Q to u_readout/g_held[2].word[26]/SCD
   dpdcap_top     setup narrow slow +0.664 m_axis_tready to u_linkout/frame_count[10]/D
   dpdcap_top     setup wide slow  +0.799  cnv_tx_1[14] to u_channel_1/cnv_tx[14]
   dpdcap_top     hold  wide fast  +0.104  u_framer/write_data[26]/Q to u_fifo_ram_0/u_macro/A_DIN[26]

DRC at both levels: 862 KLayout rules run, 0 markers, 0 database shapes
missing from the GDS. Global route of both levels ended with 0 overflow
after the router's extra iterations, and detailed routing with 0
violations. The layout pictures ``runs/dpdcap_channel.png``,
``runs/dpdcap_top.png`` and ``runs/dpdcap_top_small.png`` are of this run.

Release run
-----------

``make signoff`` in a fresh clone of commit 55b7f05 with an empty build
folder, started at 16:56 and ended at about 19:35 (2 h 40 min, beside other
work on the machine). The channel's and the top's DEF came out
byte-identical to those of the first run, and every figure below equals
the first run's. Both levels said SIGNOFF PASS:

* ``dpdcap_channel``: SIGNOFF PASS, 30 passed (frozen, rebuilt, levels and
  faults not applicable); DRC in 31 minutes, record passed against the
  figures recorded from the first run.
* ``dpdcap_top``: SIGNOFF PASS, 31 passed (frozen, rebuilt and faults not
  applicable), levels passed on the channel's report; DRC in 71 minutes.

The own checks passed: flat timing in all nine runs with the same table as
above, views check (27 sessions), abstract check, switchover at both
corners with its mutant caught, TopMetal2, utilization, scan flush and the
four-state reset check, each bad input rejected. The make log ends without
an error line, so ``make signoff`` exited 0.
