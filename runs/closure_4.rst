Closure 4
=========

Both levels rebuilt for release 1.2: the converter window taken from the
routed top of run closure-3 with the top's port buffer, the channel's port
buffers at its pins, the SDC slew limits (0.86 ns data, 0.25 ns clock
networks), repeaters and root buffers on the long clock root wires, the
``scan_clk`` root at its pin, spare cells at both levels, the frame strobe
padding timed as sign-off times it, and the timing views and abstracts
written anew.

How it was run
--------------

The run used the build folder of release 1.1's clean rebuild, so synthesis
of both levels was reused where its inputs had not changed. The channel ran
from its floorplan; the top ran from synthesis on the channel's new views,
through its ECO stage, and then ``make signoff``. Detailed routing used
eight threads, the rest of the flow four. The layout is that of the flow at
commit def1460, whose stamps match it. Commit f4d8954 then changed the
channel's placement (the port buffers held at their pins), and a later
commit reworded a comment of the top's frame padding hook, so ``make``
after them would rebuild both levels.

Channel
-------

.. list-table::
   :header-rows: 1

   * - step
     - closure-3
     - closure-4
   * - converter padding cells
     - 575
     - 474
   * - flow's worst slow converter setup after padding (ns)
     - 0.596
     - 1.422
   * - spare cells
     - 0
     - 480 in 40 groups (6,459 um2)
   * - clock repeaters on the port wire
     - 0
     - 1
   * - worst setup / hold after the tree, flow (ns)
     - 0.45 / 0.10
     - 0.68 / 0.10
   * - global route overflow
     - 0
     - 0
   * - detailed route violations
     - 0
     - 0

Channel global route
--------------------

The channel's global route failed four times before it passed, always in
the rows between the last SRAM and the east pins, where the nets of the 60
pins above ``smp_clk`` run down past the SRAM row.

.. list-table::
   :header-rows: 1

   * - pass
     - rows east of the SRAMs
     - input diodes
     - result
   * - 1
     - 20 um
     - 34, at the east pins
     - first route 0 overflow; after the stock repair (71 buffers for the 0.86 ns slew limit) the incremental route stopped, 46 gcells over capacity (GRT-0232)
   * - 2
     - 40 um
     - 34
     - first route 9 overflow (GRT-0116)
   * - 3
     - 40 um
     - none
     - first route 4 overflow
   * - 4
     - 40 um
     - none
     - Metal3 and Metal5 adjustments lowered to 0.3 and 0.05: 3 overflow
   * - 5
     - 20 um
     - none
     - adjustments as in pass 4: first route 0 overflow, and the route after repair and antenna repair passed

The overflows sat in the column of gcells that the SRAM's east edge cuts,
which has no horizontal capacity, on readout and correlator nets::

   violation type: Horizontal congestion
           srcs: net:u_readout/net856
           comment: capacity:0 usage:1 overflow:1
           bbox = (2512.8000, 417.6000) - (2520.0000, 424.8000)

The wider rows drew 48 readout, correlator and port buffer cells right
beside the SRAM's edge. The rows went back to 20 um and the diodes stayed
out.

ECO stage of the channel
------------------------

The ECO stage first ran with a rule that put one or two ``sg13g2_buf_2``
in front of every leaf buffer whose registers all arrived more than
0.28 ns before the latest clock pin, planned on the measured arrivals and
guarded by the hold slack of every register behind the leaf. It planned 247
buffers on 241 leaves and predicted a spread of 0.30 ns. The routed result
(eco_report.txt)::

   before: slow clock arrival at 3956 pins: 2.078 to 2.519, median 2.255 (spread 0.441)
   after:  slow clock arrival at 3956 pins: 2.233 to 2.637, median 2.310 (spread 0.404)
   fast    wide    +3.141   -0.033   0 of 3956

Several leaves came out 0.41 ns later instead of 0.11 ns (for example the
leaf of ``u_control/apply_phase[*]``, 2.224 to 2.637 ns), since a
``sg13g2_buf_2`` legalized away from the leaf drives its input over a
longer wire than the plan assumed. Hold at the fast corner fell to
-0.033 ns on ``u_readout/fetch[2]``, whose clock moved 0.27 ns at the slow
corner. The rule was taken out and the stage run again, with the removal
of four late balancing buffers and one driver buffer only:

.. list-table::
   :header-rows: 1

   * - corner, mode ``wide``
     - setup before / after (ns)
     - hold before / after (ns)
   * - slow
     - +0.660 / +0.569
     - +0.235 / +0.234
   * - typical
     - +2.499 / +2.499
     - +0.128 / +0.127
   * - fast
     - +3.141 / +3.141
     - +0.054 / +0.054

The channel's slow clock arrivals span 2.078 to 2.516 ns (0.438 ns, 0.472
ns in run closure-3).

The channel's first sign-off run (with a stale pending row for its
electrical check, since removed) failed only ``parasitics``::

   fail slow_1p08V_125C: 1 of 36533 loaded nets have no or partial parasitics (unrouted or open?): spare_32_low

In the extracted network of that net (both sign-off's and the flow's own
SPEF) the input of ``spare_32_inv_0`` hangs on a wire piece that joins no
other node, while LVS, which reads the GDS, finds the net whole. Flat
timing reports the same net as partly annotated in every channel. The
cause is not traced, and the net is listed as pending.

Top
---

The top's clock tree stage put the four channel pins at 1.98 to 2.12 ns by
its own estimate and delayed the earliest to the band's 2.0 ns. The frame
strobe padding, now timed as sign-off times it, added five
``sg13g2_dlygate4sd3_1`` and ended at 0.237, 0.238 and 0.263 ns of hold
(slow, typical, fast), so the ECO stage added no strobe cell. The ECO stage
put a ``sg13g2_buf_2`` in front of five early sample registers and made no
other edit::

   slow    wide    +0.874   +0.125   0 of 1990
   fast    wide    +2.806   +0.055   0 of 1990

Its check of the converter basis found the routed top outside it at every
corner, mostly on the port paths::

   slow  clock at channel pins 1.847 to 2.155 (basis 1.666 to 2.132), port buffer and wire 0.092 to 0.354 (basis 0.070 to 0.150)
   typ   clock at channel pins 1.162 to 1.358 (basis 1.043 to 1.356), port buffer and wire 0.058 to 0.208 (basis 0.050 to 0.100)
   fast  clock at channel pins 0.777 to 0.917 (basis 0.702 to 0.928), port buffer and wire 0.039 to 0.125 (basis 0.035 to 0.070)

The channel's port buffers had been moved to the pins after global
placement, but the detailed placer's optimization pulled some of them back
up to 140 um, so the channel's pins carried 3 to 56 fF. The buffers are
now held in place after they are legalized at the pins (not in this
layout). Flat timing, which times the real port paths, still leaves every
converter path well inside its budget (below).

Flat timing
-----------

Flat timing of both final netlists with each corner's scaled SPEF fails in
all nine runs, because the four copies of ``spare_32_low`` are partly
annotated, and in the three slow runs also because two pins of the top's
sample balancing chain are 2 ps over the clock figure::

   u_channel_0/spare_32_tielo_0/L_LO (partly, not reaching u_channel_0/spare_32_inv_0/A)
   clock_balance_7/A                                                rise    0.252   0.2500 smp_w      sg13g2_buf_16
   clock_balance_8/X                                                rise    0.252   0.2500 smp_w      sg13g2_dlygate4sd3_1

Slack, insertion and skew (ns):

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
     - +0.569
     - +0.125
     - 4.435
     - 0.527
   * - wide
     - typical
     - +2.298
     - +0.164
     - 2.840
     - 0.346
   * - wide
     - fast
     - +2.798
     - +0.055
     - 1.952
     - 0.241
   * - narrow
     - slow
     - +0.614
     - +0.125
     - 4.422
     - 0.527
   * - narrow
     - typical
     - +2.528
     - +0.164
     - 2.834
     - 0.346
   * - narrow
     - fast
     - +3.594
     - +0.055
     - 1.950
     - 0.241
   * - shift
     - slow
     - +2.633
     - +0.125
     - 4.076 (``scan_clk``)
     - 0.547
   * - shift
     - typical
     - +3.079
     - +0.144
     - 2.614
     - 0.366
   * - shift
     - fast
     - +3.354
     - +0.055
     - 1.800
     - 0.251

Stages of ``smp_w`` at the slow corner (mean, ns)::

   mux output                     0.813 /   0.854
   u_channel_0/smp_clk            1.921 /   2.018  trunk 1.109, registers 3.696 to 4.323, inside 1.775 to 2.306
   u_channel_2/smp_clk            2.028 /   2.130  trunk 1.216, registers 3.802 to 4.435, inside 1.773 to 2.305

At the fast corner the mux took 0.34 ns, the trunk 0.47 to 0.52 ns and the
channel 0.81 to 1.05 ns. ``scan_clk`` insertion fell from 4.664 to 4.076 ns
with its root at the pin. The skew of 0.527 ns is still set by the
channel's own spread (1.77 to 2.31 ns) and the trunk's 0.11 ns between
channels. Worst converter paths through the channel pins (flat, ns):

.. list-table::
   :header-rows: 1

   * - corner, ``wide``
     - setup
     - hold
   * - slow
     - +1.114 (``u_channel_0/cnv_tx[10]``)
     - +0.852
   * - typical
     - +2.446
     - +0.566
   * - fast
     - +3.129
     - +0.433 (``u_channel_2/cnv_obs[26]``)

The frame strobe's hold is +0.179, +0.213 and +0.251 ns at the slow,
typical and fast corners in ``wide`` (the top's ECO timing, which equals
sign-off's).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result on closure-4
   * - flat timing
     - fails on the annotation of ``spare_32_low`` and on two clock pins at 0.252 ns (above); its bad inputs fail
   * - views check
     - fails on the annotation of ``spare_32_low`` at every corner and mode; the channel's pins in the top read within 0.020 ns of flat timing at the inputs and 0.050 ns at the outputs; the top's timing through the views gives setup +0.614 ns and hold +0.055 ns at worst; its bad inputs fail
   * - abstract check
     - passes: the top's LEF takes a keep-out-sized cell in the keep-out, and the top's antenna check judges all 396 channel inputs with no violation; the LEFs in the old style fail
   * - switchover, seed 1
     - passes at both corners: shortest low phase at the mux output 4.281 ns slow and 4.315 ns fast, equal to ``smp_w``'s own; the unsynchronized mutant gave a short phase after 3 of 8 switches to wide at the slow corner and 4 of 8 at the fast corner
   * - TopMetal2 spacing, partition utilization, scan flush, four-state reset
     - pass (utilization 52.3% at the floorplan), each bad input fails

The views check was run by its own commands after ``make -k own-checks``,
since its target depends on flat timing, which failed.

Sign-off
--------

The figures of both levels were renewed in ``runs/signoff.csv`` with
``--only slack,size,power,routing,placement --record`` before their full
runs, since closure-4 moved them by more than the record check's 2%.

``dpdcap_channel``: SIGNOFF OPEN, 29 passed, open on ``parasitics``
(``spare_32_low``, pending), not applicable: frozen, rebuilt, levels,
faults. Setup and hold per mode (slow, typical, fast, ns):

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - wide
     - +0.569 / +0.234
     - +2.499 / +0.127
     - +3.141 / +0.054
   * - narrow
     - +6.772 / +0.234
     - +7.875 / +0.127
     - +8.504 / +0.054
   * - shift
     - +20.616 / +0.234
     - +21.719 / +0.127
     - +22.348 / +0.054

DRC 0, LVS clean, antenna and electrical pass, IR drop 0.028% on VSS and
0.025% on VDD, 36,952 placed cells, die 1,309,961 um2.

``dpdcap_top``: every check that had reported when this record was written
passed, among them slack, electrical, clocks, parasitics, antenna, grid,
IR, crossings, equivalence, the benches, coverage and mutants. DRC (with
the latch-up deck), LVS, levels, record, goals and faults were still
running. Setup and hold per mode (slow, typical, fast, ns), through the
channel's new views:

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - wide
     - +0.874 / +0.125
     - +2.308 / +0.167
     - +2.806 / +0.055
   * - narrow
     - +0.614 / +0.125
     - +2.528 / +0.167
     - +3.594 / +0.055
   * - shift
     - +2.507 / +0.125
     - +2.969 / +0.167
     - +3.265 / +0.055

IR drop 0.091% on VSS and 0.079% on VDD, 11,072 placed cells, die
7,309,764 um2. The top's ``levels`` check can only be open, since the
channel's run is.

Not run: ``make signoff`` from an empty build folder at the landed commit,
whose flow also holds the channel's port buffers at their pins, which this
layout does not.
