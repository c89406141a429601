Channel route 2: the first whole sign-off run of the channel
============================================================

Run channel-route-2 took the channel from its clock tree to GDS with the
tree built and routed on Metal4 and Metal5, nets of their own for the
padding cells, the converter window derived from the top's trunk and the
non-default rules taken off the clock nets (the first antenna repair had
stopped on one with GRT-0183). The flow then read::

   converter padding: 534 cells of sg13g2_dlygate4sd3_1
   worst slack max 0.17
   worst slack min 0.05
   clock latency: mean 2.306 ns at the slow corner, 1.052 ns at the fast corner

Global routing had no overflow, detailed routing ended with 0 violations,
and one antenna violation was mended by a diode. The whole sign-off run
(``signoff run signoff/dpdcap_channel.toml``) gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, placement, equiv, rtl, grid, crossings, parasitics, corners, macros, bench, coverage, gatesim, mutants, routing, power, ir, lvs, drc, antenna, constrained, exceptions
     - pass (DRC 0, IR drop 0.047%, 55.0 mW)
   * - slack
     - setup -0.922 ns in ``wide`` at the slow corner (11 endpoints), hold -0.303 ns slow, -0.427 ns typical, -0.093 ns fast
   * - electrical
     - 25 pins over the slew limit (worst 3.04 ns against 2.51 ns) and 15 over the capacitance limit (470 fF against 300 fF) at the slow corner
   * - clocks
     - one clock pin at 160 ps against 150 ps at the typical corner; skew 0.534 ns, mean latency 2.38 ns
   * - sdc
     - the ``cnv_*`` window was read against the mean register arrival, not the clock at the pin
   * - record
     - no row in ``runs/signoff.csv``, since the run was not recorded

The worst setup path shows where the global route misled the repair::

   u_correlator/window_index[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   273.7 fF  1.5310 ns
   u_correlator/_14478_/Y (sg13g2_inv_2)                           159.4 fF  1.1317 ns
   u_correlator/fanout697/X (sg13g2_buf_1) ... four more sg13g2_buf_1
   u_correlator/_14617_/Y (sg13g2_nand2_1)                         128.4 fF  0.9512 ns
                                       -0.9220   slack (VIOLATED)

The flow had read +0.17 ns for the same netlist after the tree. Sign-off
times the slow corner with 12% more capacitance than the extraction's
nominal, the routed nets are longer than the global route's estimate, and
small cells drive them. The hold misses are ``cnv_*`` paths that the
padding had left 0.10 ns above zero on placement parasitics, and internal
paths at the typical corner, which the flow did not load.

What followed (run channel-route-3): all three corners in the flow, 0.5 ns
of setup and a fifth of the slew and capacitance limits kept in hand by
the repair, 0.35 ns of hold kept by the padding at every corner, the
typical converter window scaled from the slow trunk, and the converter
window judged against the clock at the pin.
