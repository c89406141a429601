Closure 3
=========

Both levels rebuilt on the release 1.0 flow with an ECO stage after
routing, a strip of port buffer rows west of the channel column, and the
testbench's link clock stop. This is the layout of release 1.1.

How it was run
--------------

The run was incremental in the build folder of run closure-2. The change
of the outline script for the port strip also changed an input of the
channel's floorplan stage, so the channel ran again from its floorplan on
unchanged synthesis (commit ce0030b). Its ECO stage ran three times as the
stage was mended: fillers from a fresh session (commit 4b59a47), buffer
removal in a session of its own (commit b2a7874), and the driver buffer for
limit misses (commit dfc1a9c), which is the channel of this run. The top
then ran from synthesis on that channel's views through its ECO stage.
After its flat skew read 0.609 ns, the top's ECO stage was run again at
commit a58ac88 with the early-register rule, by its own command
(``flow/common/eco.py --level top``) and the flow's ``do-finish`` and
``do-gds``, and its views with the commands of ``make views``. The stamps
of the build folder therefore do not match this layout, and ``make`` would
run the channel's ECO stage and everything after it again.

The channel rebuilt from the same synthesis and settings did not repeat
the layout of run closure-2: it had no clock pin over 0.140 ns of slew at
the typical corner (two in run closure-2), a register arrival spread of
0.472 ns at the slow corner (0.574 ns), and one pin of the delay line
0.03 ns over its slew limit at the slow corner.

Sign-off
--------

``dpdcap_channel``: SIGNOFF PASS, 30 passed (not applicable: frozen,
rebuilt, levels, faults). Setup +0.546 ns and hold +0.043 ns at worst, DRC,
LVS and antenna clean, IR drop 0.029% on VSS and 0.027% on VDD, 36,084
placed cells, die 1,309,961 um2.

``dpdcap_top``: 30 passed, failed ``record`` only: ``hold_slack_ns 0.066626,
recorded as -0.47956``, since ``runs/signoff.csv`` held the figures of run
closure-2. Setup +0.457 ns and hold +0.067 ns at worst, crossings 12 of 12,
electrical 28 of 28, DRC (the latch-up deck included), LVS and antenna
clean, IR drop 0.116% on VSS and 0.081% on VDD, mutants 26 of 30 and 17 of
20, 10,676 placed cells, die 7,309,764 um2. The figures of both levels were
then written with ``--only slack,size,power,routing,placement --record`` on
the same layouts, and the top's full run was repeated: SIGNOFF PASS, 31
passed (not applicable: frozen, rebuilt, faults).

A first top run failed ``crossings`` as well: the new placement ended scan
chain 6 on ``u_apb.align_delay[12]``, an APB-domain flop, ahead of the
lockup latch into channel 0. The scan-only crossing entry, which named
link-domain flops alone, now names APB-domain ones too.

Own checks
----------

Flat timing passes in every mode and corner (table below). Switchover
passes at both corners: the shortest low phase at the mux output is 4.290
ns slow and 4.325 ns fast, equal to ``smp_w``'s own, and all 16 captures
match the model; the unsynchronized mutant fails. Scan flush, four-state
reset, TopMetal2 spacing and partition utilization pass, each with its bad
input rejected. The views check fails as before on the channel's
clock-to-output arcs at the large loads of the model's tables (99 of 1,064
arcs over 0.05 ns at the slow corner, up to 2.03 ns on ``scan_out[2]`` at
2.4 pF), while the views loaded as an integrator loads them give sign-off's
worst slacks at every corner and mode.

ECO edits
---------

.. list-table::
   :header-rows: 1

   * - level
     - edit
     - cause
   * - channel
     - ``sg13g2_buf_4`` on ``scan_out[6]`` and ``scan_out[7]``
     - the chain-end flop drove the port and a second pin; a hold cell drove the other port
   * - channel
     - ``delaybuf_16``, ``17`` and ``18`` of the SRAM and readout branch removed
     - their cones arrived at or above the median without them; 195 clock pins came 0.07 to 0.18 ns earlier
   * - channel
     - ``sg13g2_buf_8`` beside the driver of ``u_delay/_0975_``
     - ``u_delay/wire2246/A`` at 2.539 ns of slew against 2.507 ns at the slow corner
   * - top
     - one ``sg13g2_dlygate4sd3_1`` in front of ``u_trigger/frame_port``
     - frame strobe hold -0.261 ns slow, -0.095 typical, +0.003 fast before the edit (margins 0.15, 0.10, 0.08)
   * - top
     - ``sg13g2_buf_2`` in front of the clock pins of three APB flops and ``u_fifo_ram_1``
     - 0.11 to 0.13 ns before the median arrival of the top's sample registers

The port buffers and the removals were in place from the first ECO pass.
A first pass of the channel, on the layout of run closure-2, had also put
a ``sg13g2_buf_8`` near its two slow clock pins, which took their typical
slew from 162.5 ps to under 140 ps; its sign-off then failed only on the two
pending rows that had nothing left under them.

ECO timing of the final layouts (ns, setup / hold, each mode and corner in
a session of its own, equal to sign-off's figures):

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - slow
     - typical
     - fast
   * - channel
     - wide
     - +0.546 / +0.217
     - +2.004 / +0.126
     - +2.766 / +0.043
   * - channel
     - narrow
     - +6.825 / +0.217
     - +7.999 / +0.126
     - +8.670 / +0.043
   * - channel
     - shift
     - +20.669 / +0.217
     - +21.843 / +0.126
     - +22.514 / +0.043
   * - top
     - wide
     - +0.457 / +0.240
     - +2.009 / +0.187
     - +2.766 / +0.094
   * - top
     - narrow
     - +0.598 / +0.240
     - +2.532 / +0.187
     - +3.599 / +0.094
   * - top
     - shift
     - +2.406 / +0.228
     - +2.904 / +0.137
     - +3.224 / +0.067

The frame strobe register reads +0.285, +0.250 and +0.239 ns of hold at the
slow, typical and fast corners in ``wide``.

Port strip
----------

The strip holds the 260 buffers of the converter inputs, one beside each
pin (``cnv_frame`` keeps its buffer in the gap that leads to the trigger).
At placement of a trial top, ``check_power_grid`` found every shape and
instance of VDD and VSS connected, with TopMetal1 straps in pairs 2 um
apart. The die is 3,300.00 x 2,215.08 um.

Flat timing
-----------

Both final netlists with each level's SPEF, scaled by sign-off's factor at
each corner (``make flat-timing``):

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
     - +0.003
     - +0.240
     - 4.236
     - 0.532
   * - wide
     - fast
     - +2.615
     - +0.074
     - 1.928
     - 0.319
   * - narrow
     - slow
     - +0.598
     - +0.240
     - 4.222
     - 0.532
   * - narrow
     - fast
     - +3.599
     - +0.074
     - 1.926
     - 0.319
   * - shift
     - slow
     - +2.577
     - +0.240
     - 4.664 (``scan_clk``)
     - 0.548
   * - shift
     - fast
     - +3.356
     - +0.038
     - 2.114
     - 0.354

Stages of the sample tree at the slow corner (mean arrival): mux output
0.762 ns, trunk 1.039 to 1.114 ns (channel pins at 1.801 to 1.876 ns),
channel pin to registers 1.727 to 2.265 ns. At the fast corner 0.321 ns,
0.440 to 0.493 ns and 0.816 to 1.073 ns. The earliest sample register is
now ``u_apb/result_window[5]`` (3.501 ns early-derated), the latest
``u_channel_3/u_txdelay/g_stage[3].previous[8]`` (4.034 ns). Before the
top's early-register edit the skew was 0.609 ns, set by
``u_apb/event_flags[1]`` at 3.425 ns.

The worst flat setup path is ``cnv_tx_1[20]`` through its port buffer to
``u_channel_1/u_input/tx_word[20]`` at +0.003 ns. It passes, with nothing to
spare.

Clean rebuild
-------------

``make signoff`` in a fresh clone at commit 14e45b1 with an empty build
folder took 2 h 52 min. Its ECO stages planned the same edits, its final
netlists of both levels are identical to this run's, flat timing gave the
same table, and both levels said SIGNOFF PASS (channel 30 passed, top 31
passed). The command exited with an error only because the views check
failed, on the same clock-to-output arcs as above.

