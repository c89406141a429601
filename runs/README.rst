Runs
====

Every run is at 8.68 ns with scan flops, the slow and fast corners, 5% OCV
derates and the locked uncertainty, at ``NUM_CORES`` = 4. Timing is read
at the slow corner for setup and at the fast corner for hold, with ideal
clocks and placement parasitics. Recovery from ``smp_rst_n`` is listed on
its own, because placement leaves the reset tree unrepaired. Overflow is
that of a global route of the placed cells. No run has been routed, so no
run has a DRC count. Top figures rest on the channel's abstract and on
timing views written from the placed channel, and are estimates.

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

The WNS column is the worst setup slack of the register paths of the
sample clock (``smp_w``) in the channel and of all clocks but the channel
reset in the top. TNS counts every path group, the reset paths included.
The cell area is the standard-cell area at placement,
without the SRAMs.

The floorplan scripts were first run on a temporary netlist before the RTL
existed. Those runs are described in ``channel_floorplan_grid`` and have
no row here.
