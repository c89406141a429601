Flow and sign-off timing correlation
====================================

The flow's timing model was compared with sign-off's on the routed databases of runs
channel-route-3 and top-route-3. ``scripts/correlate_path.tcl`` times one path in five models:
placement and clock tree (placement parasitics with the platform's layer RC and the project's
Metal5 clock wire setting), global route (``estimate_parasitics -global_routing`` on 5_1_grt),
the flow's own extraction (6_final.odb with 6_final.spef), and sign-off's slow extraction read as
sign-off reads it. Every model uses the same slow libraries, the wide mode SDC, 5% derates,
on-chip variation and propagated clocks after the tree, so only the parasitics and the clock tree
differ. The sign-off model reproduces sign-off's record at every setup endpoint to 0.0001 ns
(8,106 channel and 2,404 top endpoints).

Channel failing path
--------------------

Path u_readout/held_sram[0] to u_readout/rd_data[18], wide, slow corner. The failing net is
u_readout/_024_, driven by u_readout/_362_ (sg13g2_a22oi_1, max capacitance 300 fF, max slew
2.51 ns). Its pins are 637 um apart in x plus y (580 um in x). The flow's clock tree stage of this
run read a worst slack of +0.51 ns, and this path +3.91 ns there.

==================  =======  ======  =======  ======  ======  =====  =====  ======
Model               Slack    Launch  Capture  Setup   Cap     Slew   Cell   Length
                    (ns)     (ns)    (ns)     (ns)    (fF)    (ns)   (ns)   (um)
==================  =======  ======  =======  ======  ======  =====  =====  ======
Placement, ideal    +4.200   0       0        0.638   114.2   1.49   1.27   645
Clock tree          +3.910   1.988   1.720    0.633   114.2   1.49   1.27   645
First global route  +3.946                            118.7                 749
Global route        -0.350   2.073   1.831    1.098   455.3   5.86   4.12   2,887
Flow extraction     -0.550   2.501   2.190    1.146   501.3   6.42   4.65   2,591
Sign-off            -1.332   2.592   2.277    1.224   561.0   7.18   5.20   2,591
==================  =======  ======  =======  ======  ======  =====  =====  ======

The first global route row comes from a replay of the global route stage from 4_cts.odb with the
run's settings The replay ends at exactly the flow's figures (worst setup
+0.477 ns after timing repair and -0.350 ns at the end), so it stands for the run. Lengths are the
routed or global-routed wire. Placement rows give the pins' box.

Where the models part
---------------------

======================  ===========  ===================================================================
Item                    Channel      Finding
                        path (ns)
======================  ===========  ===================================================================
Detour                  4.30         Through both repairs the net stayed at 749 um and 119 fF. Antenna
                                     repair (58, 6 and 2 diodes, ANTENNA_59 on this net, no jumper)
                                     rerouted it over 2,887 um, west to x = 1,282 um and along the north
                                     edge above the SRAM row. The flow's own model then read -0.350 on
                                     this path and 5 slew or capacitance violations, and nothing
                                     repaired after.
Parasitics estimate     0.20         Global route against the flow's extraction of the same layout: net
                                     455 against 501 fF, wire delay 0.81 against 0.55 ns, launch and
                                     capture latency 0.43 and 0.36 ns short.
Wire RC per layer       see below    Metal5 capacitance is 2.2 (typical) to 2.5 (slow) times the
                                     platform's in the channel. Resistance is 3.5
                                     to 5.8 times too high on Metal2 and Metal3 and 1.4 to 1.6 times on
                                     Metal4 and Metal5. Vias are 2 ohm in the estimate, 20 ohm extracted.
Corner capacitance      0.78         The flow's 6_final.spef is identical to sign-off's typical SPEF. The
                                     slow SPEF differs only in ``*C_UNIT 1.12 PF``.
Liberty and corner      0            The same stdcell and SRAM slow libraries in every model.
Derates                 0            5% early and late on cells and nets in both SDCs.
Clock propagation       0.07         Skew between the two clock pins: 0.241 ns at global route, 0.311
                                     extracted, 0.316 sign-off. Insertion is 0.5 to 0.6 ns short before
                                     routing (Metal5, below).
Antenna diodes          about 0.01   ANTENNA_59 adds 1.2 fF. The reroute that came with it is the
                                     detour above.
SDC                     0            The flow SDC (smp_w group) gives the same slack as the mode SDC
                                     at clock tree and global route.
======================  ===========  ===================================================================

Wire RC per layer
~~~~~~~~~~~~~~~~~

Capacitance and resistance per um were fitted by least squares to every net of at least 20 um:
net total (coupling included) against its routed length on each layer, its vias and pins
The same fit applied to the flow's own global-route estimate returns the
platform's capacitance within 7% on Metal3 to Metal5, which checks the method. Metal2 comes back 30%
low, so Metal2 figures are the weakest.

=======  ===========  ==========  ==========  ==========  ===========  ==========
Layer    Platform C   Channel C   Channel C   Top C       Platform R   Extracted
         (fF/um)      typical     slow        slow        (ohm/um)     R (ohm/um)
=======  ===========  ==========  ==========  ==========  ===========  ==========
Metal2   0.169        0.154       0.173       0.174       2.54         0.45
Metal3   0.183        0.173       0.194       0.166       1.54         0.44
Metal4   0.166        0.147       0.164       0.181       0.63         0.44
Metal5   0.086        0.189       0.211       0.089       0.68         0.44
=======  ===========  ==========  ==========  ==========  ===========  ==========

The channel fit covers 10,209 nets (median error 10.8%), the top 3,738. Nets with 90% of their
length on Metal5 confirm the channel's value (208 nets, median 0.208 fF/um slow). The channel's
grid runs on Metal5 and TopMetal1, and the top carries only 4% of its signal length on Metal5 with
no Metal5 grid. The extraction rules give 0.44 ohm/um on Metal2 to Metal5.

Net by net, the global route is 1.42 times the routed length at the median, and the estimate
scatters by about 20% around the extraction whatever the layer values. With the platform's
values, nets over 500 um routed come out at 0.58 of their slow extracted capacitance (median of
214 nets). With the fitted values they come out at 1.01.

Top worst path
--------------

Path m_axis_tready to u_linkout/frame_count[10], wide, slow corner. The top reads the channel
through its Liberty view, and no channel arc lies on this path. The input delay counts from the
mean register arrival, so the launch latency is that mean in each model.

==================  ======  ======  =======  =============  =====
Model               Slack   Launch  Capture  Cap _1344_     Slew
                    (ns)    (ns)    (ns)     (fF)           (ns)
==================  ======  ======  =======  =============  =====
Placement, ideal    0.812   0       0        77.4           0.57
Clock tree          0.673   1.346   1.205    77.4           0.57
Global route        0.543   1.559   1.391    68.3           0.52
Flow extraction     0.796   1.458   1.316    80.8           0.60
Sign-off            0.576   1.499   1.354    88.6           0.66
==================  ======  ======  =======  =============  =====

Global route lands within 0.033 ns of sign-off by offsetting errors. Its data nets are short
(the worst is 310 um on Metal2), and lnk_clk is estimated at 117 fF on Metal4 against 68 fF
extracted. Between the flow's extraction and sign-off there is again the corner factor alone
(0.22 ns).

The channel's slow Liberty view, which the top and sign-off's top timing read, was written from
6_final.spef and therefore also lacks the corner factor. A view written the same way from
sign-off's slow SPEF differs on port arcs by up to 0.50 ns (scan_en setup), 0.18 ns (cnv_tx setup
and hold), 0.17 ns (rd_data clock to output) and 0.14 ns (ctl_phase). The same view from the
typical SPEF matches the flow's view on every arc, which checks the comparison.

Corrections tried
-----------------

Each RC setting was run in the global route model for the two paths and for every setup endpoint
with a sign-off slack under 2 ns (372 in the channel, 150 in the top). The difference is the
model's slack minus sign-off's.

=======================  =======  =========  ======  ===================  ===================
Global route RC          Channel  Channel    Top     Channel endpoints    Top endpoints
                         path     gate path  path    median (10th, 90th)  median (10th, 90th)
=======================  =======  =========  ======  ===================  ===================
Sign-off                 -1.332   0.051      0.576
Platform                 -0.350   2.162      0.543   0.03 (-0.35, 0.78)   0.09 (-0.06, 0.21)
Platform, C x 1.12       -1.107   1.749      0.287   0.01 (-0.65, 0.35)   -0.16 (-0.47, 0.31)
Fitted, channel slow     -0.745   0.648      0.517   -0.07 (-0.94, 0.02)  0.07 (-0.37, 0.39)
Fitted, top slow         0.156    2.172      0.511   0.02 (-0.38, 0.79)   0.07 (-0.01, 0.29)
C x 1.12, Metal5 fitted  -1.399   0.518      0.288   -0.20 (-1.16, 0.02)  -0.16 (-0.64, 0.47)
Flow extraction          -0.550   0.639      0.796   0.23 (0.01, 0.44)    0.22 (-0.09, 0.37)
=======================  =======  =========  ======  ===================  ===================

The gate path is the channel's third endpoint, u_control/apply to u_capture/u_data_gate (clock
gating check). Its net u_capture/_002_ runs 691 um on Metal5 and is estimated at 61 fF against
177 fF signed off.

Conclusion
----------

No choice of layer RC brings the global route model within 0.1 ns on the failing path. The net
loads an sg13g2_a22oi_1 with 1.9 times its capacitance limit at 2.9 times the slew limit. There
the slack moves by about 11 ps per fF (0.68 ns of this stage's delay and setup time for the 60 fF
between the flow's extraction and sign-off), while the estimate of one net scatters by about 20%
(100 fF here). The failing path is a routing change, not a model error. The flow's own model
showed it after antenna repair (-0.350 ns) and nothing repaired it.

The corrections, in order of effect:

1. Repair design and timing again after antenna repair on the final guides, with a maximum wire
   length, so that no net leaves global route in this state. This removes the 4.30 ns detour and
   the amplification that follows it.
2. Scale the flow's extracted capacitance by 1.12 at the slow corner, in the final report and in
   the channel's Liberty views. The flow's routed model then equals sign-off exactly, because the
   two extractions are otherwise the same file. This alone is 0.78 ns on the failing path and
   0.22 ns at the median critical endpoint on both levels.
3. Take the channel's Metal5 capacitance from the extraction (0.21 fF/um slow) for the tree and
   the estimate. The clock tree model then gives 2.49 and 2.18 ns of latency against sign-off's
   2.59 and 2.28, where the platform value gives 1.99 and 1.72.

Items 2 and 3 are measured above. Item 1 is inferred from the replay and was not carried through
detailed routing and extraction, so whether it brings this path within 0.1 ns is not shown.

After the corrections
---------------------

Runs closure-1 and closure-2 carried correction 1, and closure-2 also
corrections 2 and 3 in the flow's estimates and in the channel's timing
views. The worst channel figures of the flow at the end of global route and
of sign-off on the routed channel (slow corner, ``wide``, ns):

.. list-table::
   :header-rows: 1

   * - run
     - flow at global route, setup / hold
     - sign-off, setup / hold
   * - channel-route-3
     - +0.48 / +0.05 after repair, -0.35 at the end
     - -1.332 / +0.078
   * - closure-1
     - +0.57 / +0.10
     - -0.116 / +0.243
   * - closure-2
     - +0.50 / +0.10
     - +0.404 / +0.283

The flow's setup figures are taken with its 0.5 ns repair margin, so a
figure of +0.50 means that every path reached its margin. In closure-2 the
sign-off slack sits 0.10 ns under the flow's, within the 0.5 ns margin. The
top's frame strobe is the exception: the flow read +0.94 ns of hold on it
after the tree where sign-off read -0.480 ns.

Not run or weak
---------------

- Only setup, only the slow corner and only mode wide were compared. Hold, the fast corner and
  modes narrow and shift were not.
- The top model with the top's flow SDC ran for over 30 minutes in the clock tree model and was
  stopped. The top was compared with its mode SDC only.
- The per-layer fits rest on one layout of each level. Metal2 is fitted poorly, and the top's
  Metal5 value rests on 4% of its length.
- The script's line reader was seen to stop once on a bad input (two path groups under the
  flow SDC), which is now selected with CORRELATE_GROUP. It stops on a missing pin, a missing
  path and a missing database too.

Files
-----

``scripts/correlate_path.tcl`` times one path in each model. The per-layer fits, the global route
replay, the endpoint tables and the view comparison were made with analysis scripts kept outside
the repository, so they cannot be rerun from it. The script runs under OpenROAD with its settings
in the environment, for example::

  CORRELATE_MODEL=signoff CORRELATE_DESIGN=dpdcap_channel \
  CORRELATE_FROM='u_readout/held_sram[0]$_DFF_PN0_/CLK' \
  CORRELATE_TO='u_readout/rd_data[18]$_DFF_PN0_/D' \
  openroad -no_init -exit scripts/correlate_path.tcl
