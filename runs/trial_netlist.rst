Trial netlist: sizing, result bus, reset retiming and partition gaps
====================================================================

These runs took both levels through detailed placement after the RTL was
complete. All are at 8.68 ns with scan flops, the slow and fast corners,
5% OCV derates and the locked uncertainty, at 4 threads, with ideal clocks
and placement parasitics. Top figures rest on the channel's abstract and on
timing views written from the placed channel, one corner per session, and
are estimates.

Sizing
------

The first synthesis counted the channel at both allowed sizes that were
tried. The flow's synthesis (``SYNTH_HIERARCHICAL``, ``ABC_AREA``) gives more
cells than a flat generic mapping, and its figure is the one that counts.

.. list-table::
   :header-rows: 1

   * - synthesis
     - ``NUM_CORRELATORS``
     - channel cells
     - top cells
   * - flat generic mapping (Yosys ``synth -flatten``)
     - 4
     - 24,279
     - 4,916
   * - flat generic mapping
     - 2
     - 20,564
     - 4,916
   * - flow synthesis, trial-3
     - 2
     - 31,784 (4 SRAMs included)
     - see below

The filter is 16,999 cells against the plan's 7,500 and the correlators
9,489 against 6,300. Even at 2, the smallest allowed value, four channels
and the top exceed the 79,000 cells of the estimate, so ``NUM_CORRELATORS``
is 2. Placed, after scan replacement, taps and timing repair:

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - instances
     - total
   * - ``dpdcap_channel``
     - 33,969
     - 4
     - 135,876
   * - ``dpdcap_top``
     - 8,613
     - 1
     - 8,613
   * - all levels
     -
     -
     - 144,489

The design is therefore about 1.8 times the size of the estimate. The
filter's multipliers are split into half products for the slow corner,
which adds adders; a narrower coefficient path (taps 0 and 3 need 11 bits
of magnitude, taps 1 and 2 are never negative) is the first place to look
for area, and was not tried.

Result bus (trial-1)
--------------------

In top-place-3 the top's global route overflowed by 4,281, most of it in
the vertical channel beside the keep-out. Channel 0 lies wholly beside the
keep-out, and its 209 east-edge pins, 138 of them parallel result outputs,
had to pass about 115 signal tracks. The channel now returns its results one
32-bit word per cycle (design review I1)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          1120205        137419           12.27%             0 /  0 /  0

Reset retiming (trial-2)
------------------------

Trial-1 left the sample reset short at both levels, with the reset trees
not yet repaired::

   Startpoint: smp_rst_n (input port clocked by smp_w)
   Endpoint: u_delay/line[20]$_DFF_PN0_
                                       -1.345   slack (VIOLATED)
   u_channel_2/smp_rst_n (dpdcap_channel)    2.41    4.77   -2.36 (VIOLATED)

The channel took the reset straight from its pin into 3,914 flops, and the
top's route to channel 2 is over 2 mm long. A ``reset_retime`` flop at each
partition's pin, and one for the top's own sample logic, splits the path
(design review I2). Both recovery groups then met::

   u_correlator/tx_line[133]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    8.09    7.13    0.96 (MET)
   u_framer/queue_drops[7]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)    8.06    5.02    3.04 (MET)

Partition gaps (trial-3)
------------------------

The horizontal channels were 40.32 um, over the specification's 40 um, and
the floorplan check allowed it with a tolerance on both sides. The gap is
now 39.90 um and the check fails any gap over 40 um. The first attempt
stopped in the floorplan because the core is cut to whole rows, which left
the column 2.5 um short; the column height is now rounded up to a row.
The die is 3,318.24 by 2,199.96 um (1.51:1) and each channel 2,594.40 by
506.52 um, at 52.6% utilization of its rows.

Placed slack per mode
---------------------

From ``make mode-reports`` on trial-3, one session per mode and corner with
the sign-off SDC of the mode (ns).

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - channel
     - ``wide``
     - -0.080
     - -1.176
     - +3.402
     - -0.273
   * - channel
     - ``narrow``
     - +7.555
     - -1.176
     - +8.350
     - -0.273
   * - channel
     - ``shift``
     - +21.399
     - -0.786
     - +22.194
     - -0.113
   * - top
     - ``wide``
     - +0.297
     - -0.089
     - +2.523
     - -0.021
   * - top
     - ``narrow``
     - +0.037
     - -0.089
     - +2.486
     - -0.021
   * - top
     - ``shift``
     - -0.705
     - -0.089
     - +0.035
     - -0.021

The channel's worst setup path runs from ``u_correlator/window_index[3]``
through the lag select into ``u_correlator/lag_operand[6]``, within the
trial's goal of -0.43 ns. Its hold misses are the ``cnv_*`` port registers
(``u_input/obs_word[*]``), which need the planned delay cells once the
clock tree is built, so they are expected here. The top's worst paths are
the scan outputs in ``shift`` (``scan_out[5]``, unbuffered at placement)
and in ``narrow``, and the write data of the FIFO SRAMs for hold.

Not checked
-----------

No clock tree was built, so insertion delay, skew and the hold repair are
not measured. Nothing was routed. The top's chains run through its own
flops only and do not yet pass through the channels.
