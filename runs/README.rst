Runs
====

Every run is at 8.68 ns with scan flops, 5% OCV derates and the locked
uncertainty, at ``NUM_CORES`` = 4 and eight threads for detailed routing.
Placed runs are read at the slow corner for setup and at the fast corner
for hold, with ideal clocks and placement parasitics, and their top figures
rest on the channel's placed views. Routed runs give the worst setup and
hold of ``signoff run`` over every mode and corner, where one was run, and
otherwise the flow's own figure after the tree, marked as such. Recovery
from ``smp_rst_n`` is listed on its own for placed runs. Overflow is that
of the level's global route. ``signoff.csv`` holds the recorded figures of
the last sign-off run of each level.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - recovery WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - channel-synth-1
     - channel
     - synthesis, stopped
     -
     -
     -
     -
     -
     -
     -
     - channel_synth_abc
   * - channel-synth-2
     - channel
     - synthesis
     -
     -
     -
     -
     -
     -
     - 451,159
     - channel_synth_abc
   * - channel-place-1
     - channel
     - detailed placement
     - +0.04
     - -0.93
     - -60.2
     - -1.37
     - 1,687
     - not routed
     - 514,480
     - channel_place_1
   * - channel-place-2
     - channel
     - detailed placement
     - -0.36
     - -1.18
     - -601.1
     - -1.37
     - 2,509
     - not routed
     - 514,516
     - channel_place_2
   * - channel-place-3
     - channel
     - detailed placement
     - +0.19
     - -2.04
     - -1,861.0
     - -1.37
     - 0
     - not routed
     - 514,896
     - channel_place_2
   * - top-place-1
     - top
     - detailed placement
     - +0.14
     - -2.34
     - -4.3
     - -0.12
     - 23,758
     - not routed
     -
     - top_place_1
   * - top-place-2
     - top
     - detailed placement
     - +0.05
     - -4.01
     - -10.2
     - -0.09
     - 3,913
     - not routed
     - 169,396
     - top_place_1
   * - top-place-3
     - top
     - detailed placement
     - -0.64
     - -5.33
     - -31.0
     - -0.09
     - 4,281
     - not routed
     - 169,256
     - top_place_1
   * - trial-1
     - channel
     - detailed placement
     - -0.11
     - -1.35
     - -668.3
     - -1.37
     - 0
     - not routed
     - not kept
     - trial_netlist
   * - trial-1
     - top
     - detailed placement
     - +0.18
     - -2.36
     - -5.8
     - -0.09
     - 0
     - not routed
     - not kept
     - trial_netlist
   * - trial-2
     - channel
     - detailed placement
     - -0.08
     - +0.96
     - -0.1
     - -1.37
     - 0
     - not routed
     - 518,644
     - trial_netlist
   * - trial-2
     - top
     - detailed placement
     - +0.50
     - +3.04
     - 0.0
     - -0.02
     - 0
     - not routed
     - not kept
     - trial_netlist
   * - trial-3
     - channel
     - detailed placement
     - -0.08
     - +0.96
     - -0.1
     - -1.37
     - 0
     - not routed
     - 518,644
     - trial_netlist
   * - trial-3
     - top
     - detailed placement
     - +0.30
     - +2.84
     - 0.0
     - -0.09
     - 0
     - not routed
     - 180,121
     - trial_netlist
   * - channel-cts-probe
     - channel
     - clock tree (probe, not in ``make``)
     - -1.29
     - +0.69
     -
     - -0.09
     -
     - not routed
     -
     - channel_cts_probe
   * - channel-route-1
     - channel
     - GDS, not signed off
     - -0.29 (flow, routed)
     -
     -
     - -0.18 (flow, routed)
     - 0
     - 0
     -
     - channel_route_1
   * - top-cts-trial
     - top
     - clock tree (variant ``trial``)
     -
     -
     -
     -
     -
     - not routed
     -
     - top_trial_trees
   * - top-grt-trial
     - top
     - global route (variant ``trial``)
     -
     -
     -
     -
     - 3,542 to 0
     - not routed
     -
     - top_trial_trees
   * - channel-route-2
     - channel
     - GDS, sign-off
     - -0.922
     -
     - -3.44
     - -0.427
     - 0
     - 0
     - 578,893
     - channel_route_2
   * - top-route-1
     - top
     - GDS, sign-off without DRC
     - -1.14 (``scan_out``)
     -
     -
     - -6.05
     - 0
     - stopped
     -
     - top_route_1
   * - top-route-2
     - top
     - GDS, stopped
     -
     -
     -
     -
     - 0
     - not run
     -
     - top_route_1
   * - channel-route-3
     - channel
     - GDS, sign-off recorded
     - -1.332
     -
     - -1.44
     - -0.021
     - 0
     - 0
     - 580,387
     - channel_route_3
   * - top-route-3
     - top
     - GDS, sign-off recorded
     - +0.316
     -
     -
     - -0.546
     - 0
     - 414 (off-grid)
     - 214,847
     - top_route_3
   * - channel-cts-probe-2
     - channel
     - clock tree
     -
     -
     -
     -
     -
     -
     -
     - closure_trials
   * - channel-grt-trial
     - channel
     - global route
     - +0.57 (flow)
     -
     -
     - +0.10 (flow)
     - 0
     - not routed
     -
     - closure_trials
   * - top-cts-trial-2
     - top
     - clock tree, stopped
     -
     -
     -
     -
     -
     - not routed
     -
     - closure_trials
   * - top-cts-trial-3
     - top
     - clock tree
     -
     -
     -
     -
     -
     - not routed
     -
     - closure_trials
   * - top-floorplan-trial
     - top
     - floorplan, failed
     -
     -
     -
     -
     -
     -
     -
     - closure_trials
   * - closure-1
     - channel
     - GDS, sign-off recorded
     - -0.116
     - +1.125
     -
     - +0.033
     - 0
     - 0
     - 576,936
     - closure_1
   * - closure-1
     - top
     - GDS, sign-off recorded
     - +0.304
     -
     -
     - -0.131
     - 0
     - 0
     - 219,192
     - closure_1
   * - channel-cts-probe-3
     - channel
     - clock tree
     -
     -
     -
     -
     -
     -
     -
     - closure_trials
   * - closure-2
     - channel
     - GDS, sign-off recorded
     - +0.404
     -
     -
     - +0.069
     - 0
     - 0
     - 587,628
     - closure_2
   * - closure-2
     - top
     - GDS, sign-off recorded
     - +0.304
     -
     -
     - -0.480
     - 0
     - 0
     - 224,028
     - closure_2
   * - closure-3
     - channel
     - GDS, sign-off recorded
     - +0.546
     -
     -
     - +0.043
     - 0
     - 0
     - 587,216
     - closure_3
   * - closure-3
     - top
     - GDS, sign-off recorded
     - +0.457
     -
     -
     - +0.067
     - 0
     - 0
     - 226,662
     - closure_3
   * - closure-4-grt-1
     - channel
     - global route, stopped after repair (GRT-0232)
     - +0.68 (flow)
     -
     -
     - +0.10 (flow)
     - 46 gcells
     -
     -
     - closure_4
   * - closure-4-grt-2
     - channel
     - global route, stopped (GRT-0116)
     -
     -
     -
     -
     - 9
     -
     -
     - closure_4
   * - closure-4-grt-3
     - channel
     - global route, stopped (GRT-0116)
     -
     -
     -
     -
     - 4
     -
     -
     - closure_4
   * - closure-4-grt-4
     - channel
     - global route, stopped (GRT-0116)
     -
     -
     -
     -
     - 3
     -
     -
     - closure_4
   * - closure-4
     - channel
     - GDS, sign-off open on parasitics
     - +0.569
     -
     -
     - +0.054
     - 0
     - 0
     - 601,287
     - closure_4
   * - closure-4
     - top
     - GDS, sign-off run without its DRC and LVS results
     - +0.614
     -
     -
     - +0.055
     - 0
     -
     - 232,143
     - closure_4
   * - skew-trim-1
     - channel
     - ECO stage on a copy of closure-4's routed channel
     - +0.561 (ECO timing)
     -
     -
     - +0.041 (ECO timing)
     - 0
     - 0
     -
     - skew_trim_1
   * - closure-5
     - channel
     - GDS, sign-off: all checks pass but a stale pending row
     - +0.586
     -
     -
     - +0.063
     - 0
     - 0
     - 601,200
     - closure_5
   * - closure-5
     - top
     - GDS, sign-off: all checks pass but the level row and the recorded power
     - +0.664
     -
     -
     - +0.102
     - 0
     - 0
     - 233,707
     - closure_5
   * - channel-diodes-trial
     - channel
     - detailed route
     - +0.51 (flow)
     -
     -
     - +0.10 (flow)
     - 0
     - 0
     -
     - abstract_antennas
   * - spare-place-1
     - channel
     - ECO stage, sign-off in part
     - +0.557
     -
     -
     - +0.058
     - 0
     - 0
     - 529,211
     - spare_place_1
   * - spare-place-1
     - top
     - ECO stage
     - +0.509 (ECO stage)
     -
     -
     - +0.000 (ECO stage)
     - 0
     - 0
     - 195,442
     - spare_place_1
   * - early-sinks-1
     - top
     - none, release 1.2's rebuilt top before and after its ECO stage in flat timing
     - +0.586 (flat)
     -
     -
     - +0.215 (flat)
     -
     -
     -
     - early_sinks_1
   * - eco-fix-1
     - top
     - functional ECO in metal only on release 1.2's rebuilt top, sign-off of frozen, equiv, rtl and structure
     - +0.665 (ECO timing)
     -
     -
     - +0.102 (ECO timing)
     - 0
     - 0
     -
     - eco_fix_1
   * - clear-overlap-1
     - top
     - none, testbench only: the FIFO clear overlap on release 1.2's and release 1.3's RTL
     -
     -
     -
     -
     -
     -
     -
     - clear_overlap_1
   * - mutants-eco-1
     - top
     - none, sign-off's mutants check on release 1.3's RTL: 24 of 30 caught, fails
     -
     -
     -
     -
     -
     -
     -
     - mutants_eco_1
   * - stamp-paths-1
     - both
     - none, a second checkout at another path on the same build folder: every stage of both levels unchanged
     -
     -
     -
     -
     -
     -
     -
     - stamp_paths_1
   * - eco-fix-2
     - top
     - functional ECO of releases 1.3 and 1.4 in metal only on release 1.2's rebuilt top, sign-off of frozen, equiv and structure
     - +0.661 (ECO timing)
     -
     -
     - +0.103 (ECO timing)
     - 0
     - 0
     -
     - eco_fix_2
   * - eco-fix-3
     - top
     - the same ECO with supports of strong drivers and spares chosen by estimated transition, after sign-off's electrical check failed on eco-fix-2
     - +0.661 (ECO timing)
     -
     -
     - +0.100 (ECO timing)
     - 0
     - 0
     -
     - eco_fix_3
   * - tests-1-4
     - top
     - none, testbench only: release 1.4's three tests on release 1.3's and release 1.4's RTL
     -
     -
     -
     -
     -
     -
     -
     - tests_1_4
   * - release-1-4
     - both
     - release 1.4: channel sign-off, the top's ECO and its sign-off (DRC unfinished at landing) with the own checks
     - +0.586 (channel), +0.661 (top)
     -
     -
     - +0.063 (channel), +0.103 (top)
     - 0
     - channel 0, top unfinished
     -
     - release_1_4
   * - diodes-1
     - both
     - release 1.5: both levels from rtl/ with the antenna diodes, channel sign-off PASS, the top's ECO and its sign-off without DRC and mutants, own checks
     - +0.452 (channel), +0.618 (top)
     -
     -
     - +0.028 (channel), +0.055 (top)
     - 0
     - channel 0, top not run
     - 605,810 (channel), 236,004 (top)
     - diodes_1
   * - strip-clock-1
     - both
     - release 1.6: the channel from its global route with the output clock gate below the last SRAM's foot, the top from synthesis with its ECO; channel sign-off PASS, top sign-off OPEN (mutants), own checks
     - +0.452 (channel), +0.648 (top)
     -
     -
     - +0.055 (channel), +0.087 (top)
     - 0
     - 0 (channel), 0 (top)
     - 605,828 (channel), 237,059 (top)
     - strip_clock_1
   * - release-1-3
     - both
     - GDS with the ECO, sign-off: channel PASS, top all checks but mutants
     - +0.665
     -
     -
     - +0.103
     - 0
     - 0
     - 233,707
     - release_1_3
   * - slew-check-1
     - both
     - none, the layout of closure-3 timed against the SDC slew limits
     -
     -
     -
     -
     -
     -
     -
     - slew_check_1
   * - views-ocv
     - top
     - timing views of closure-3 written again, sign-off timing only
     - -0.004
     -
     -
     - +0.067
     -
     -
     -
     - views_ocv
   * - views-slew-1
     - top
     - none, the top's timing views written again with a clock slew axis on clock to output
     -
     -
     -
     -
     -
     -
     -
     - views_slew_1

The WNS column is the worst setup slack of the register paths of the
sample clock (``smp_w``) in the channel and of all clocks but the channel
reset in the top. TNS counts every path group, the reset paths included.
The cell area is the standard-cell area at placement,
without the SRAMs, and sign-off's figure of the routed level for the closure
runs.

The floorplan scripts were first run on a temporary netlist before the RTL
existed. Those runs are described in ``channel_floorplan_grid`` and have
no row here.

The switchover runs of ``switchover_catch`` simulate the layout of run
closure-3 and have no row here either.
