Closure 1
=========

Both levels from an empty build folder at commit 6d669d3, with the channel's
timing views written without port drivers from commit 25f6772 on (the channel
reached its abstract stage after that commit), through ``make signoff``.
Changes against runs channel-route-3 and top-route-3: the sample mux cells
fixed under the clock ports, the channel pins held in a band of 2.0 to 2.45 ns,
tree repeaters every 500 um in both levels, a 500 um bound on wires in the
placement repair, a second repair after antenna repair at global route, hold
margin 0.1 ns, the keep-out on the site grid, and frame strobe padding per
corner.

Results
-------

Worst slack of ``signoff`` per mode and corner, setup / hold (ns):

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - slow
     - typical
     - fast
   * - channel
     - wide
     - -0.116 / +0.243
     - +2.260 / +0.114
     - +2.928 / +0.033
   * - channel
     - narrow
     - +5.596 / +0.243
     - +7.208 / +0.114
     - +8.120 / +0.033
   * - channel
     - shift
     - +19.440 / +0.243
     - +21.052 / +0.114
     - +21.964 / +0.033
   * - top
     - wide
     - +0.564 / -0.131
     - +1.941 / -0.009
     - +2.438 / +0.028
   * - top
     - narrow
     - +0.304 / -0.120
     - +2.365 / -0.005
     - +3.511 / +0.028
   * - top
     - shift
     - +2.290 / +0.146
     - +2.831 / +0.071
     - +3.169 / +0.005

The channel's readout net that failed by 1.33 ns in run channel-route-3 now
meets. Its one setup miss is the reset retime register into the delay line's
clock gate. Both levels are DRC clean (the 414 off-grid shapes at the
keep-out edge are gone), LVS clean, and pass antenna and IR drop (channel
0.03%, top 0.20%, which now counts the channels' power in the top).

``signoff`` failures::

    channel electrical: fanout 12 pins over; worst clkbuf_0_u_control/result_clk/X 32 (at most 8)
    channel electrical: capacitance input525/X 710.8 fF (at most 600) at the slow corner
    channel clocks: slew 155.26 ps (at most 150), u_correlator/window_index[2]$_DFFE_PN0P_/CLK, typical
    channel slack: setup -0.116 ns, u_reset_retime/stage$_DFF_PN0_/Q to u_delay/u_line_gate/u_cell/GATE
    top electrical: fanout 5 pins over; worst clkbuf_0_apb_root_clk/X 32 (at most 8)
    top electrical: port_buffers 260 ports meet logic with no buffer or pad between
    top slack: hold -0.1306 ns, cnv_frame to u_trigger/frame_port$_DFF_PN0_/D

The fanout misses at both levels come from the tree repeaters every 500 um,
which leave the roots of the gated branches driving 16 to 32 buffers
(Closure trials, Channel tree repeaters). The flow read +1.01 ns of hold on
the frame strobe after the tree where sign-off read -0.13 ns, so the strobe
got no padding.

Flat timing and clock stages
----------------------------

Flat, slow corner: setup +0.392 ns in ``wide``, +0.508 ns in ``narrow``,
hold -0.135 ns and -0.124 ns (the frame strobe); shift fast hold -0.014 ns.
Every net annotated. Sample insertion 3.93 ns slow and 1.93 ns fast, skew
0.523 ns slow and 0.375 ns fast, against 5.39 ns and 0.650 ns in run
top-route-3; ``scan_clk`` 4.10 ns and 0.569 ns slow.

Stages of ``smp_w`` at the slow corner in ``wide`` (mean, ns)::

    mux output                     0.748
    u_channel_0/smp_clk            1.849   trunk 1.101, registers 3.251 to 3.822, inside 1.402 to 1.880
    u_channel_2/smp_clk            1.950   trunk 1.202, registers 3.352 to 3.928, inside 1.402 to 1.880

The same at the fast corner: mux output 0.322 ns, trunk 0.466 to 0.539 ns,
inside 0.696 to 1.025 ns. The routed pins arrive at 1.82 to 1.95 ns, up to
0.18 ns before the band's lower edge that the flow estimate had met (2.01
to 2.11 ns), which the window's 0.15 ns allowance nearly covers.

Not checked
-----------

The own checks stopped at the failing flat timing in this run, since the
sign-off target did not yet keep going past a failing check. The layout was
not carried further: run closure-2 followed with the fixes.
