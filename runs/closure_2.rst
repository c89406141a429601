Closure 2
=========

Both levels through ``make signoff`` from an empty build folder, the layout
of release 1.0. The run started at commit 0ee707e and stopped in the
channel's first global route with 17 overflows in the 30 um of rows between
the last SRAM and the east edge. Commit 05bc5ff gave the router more tracks
on Metal2 to Metal4 and more rounds, which changed the channel's
configuration, so every channel stage ran again from synthesis. Commit
ecbc4e3 (frame strobe margins per corner) was in place before the top's
first stage. Changes against run closure-1: tree repeaters every 150 um in
the channel and every 100 um in the top, the flow's wire capacitance
scaled per corner like sign-off's extraction (slow 1.12, fast 0.88), the
channel's Metal5 at 0.188 fF/um, and timing views and channel latency from
per-corner SPEF files.

Flow: channel global route 0 overflow (capacity 582,509, usage 36.3%),
detailed route 13 minutes to 0 violations, 582 converter padding cells,
mean register latency from ``smp_clk`` 1.938 ns slow and 0.909 ns fast. Top
global route 0 overflow, detailed route 16 minutes to 0 violations, channel
pins at 2.02 to 2.12 ns in the flow's estimate, frame strobe padding 0
cells (the flow read +0.94 ns of hold on it at its worst corner).

Sign-off
--------

Worst slack per mode and corner, setup / hold (ns):

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - slow
     - typical
     - fast
   * - channel
     - wide
     - +0.404 / +0.283
     - +1.914 / +0.151
     - +2.708 / +0.069
   * - channel
     - narrow
     - +6.478 / +0.283
     - +7.799 / +0.151
     - +8.546 / +0.069
   * - channel
     - shift
     - +20.322 / +0.283
     - +21.643 / +0.151
     - +22.390 / +0.069
   * - top
     - wide
     - +0.490 / -0.480
     - +2.028 / -0.234
     - +2.841 / -0.090
   * - top
     - narrow
     - +0.516 / -0.470
     - +2.485 / -0.229
     - +3.588 / -0.087
   * - top
     - shift
     - +2.364 / +0.187
     - +2.875 / +0.180
     - +3.206 / +0.071

The channel meets setup and hold everywhere, and passes DRC, LVS, antenna,
IR drop (0.030%), gate simulation and mutants. Its two misses::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[6]
    fail slew/wide/typ_1p20V_25C: 162.53 ps (at most 150), u_correlator/window_index[2]$_DFFE_PN0P_/CLK; 2 of 3952 pins over

``scan_out[6]`` is driven straight from the chain's last register, whose
output also feeds logic, because the timing repair removed the port buffer
(``assign scan_out[6] = \u_correlator/multiply_first``). The fanout misses
of run closure-1 are gone.

The top's misses::

    fail port_buffers: 260 ports meet logic with no buffer or pad between: cnv_obs_0[0], ...
    fail hold/wide/slow_1p08V_125C: -0.47956 ns (at least 0), cnv_frame to u_trigger/frame_port$_DFF_PN0_/D
    fail hold/wide/typ_1p20V_25C: -0.23371 ns (at least 0), cnv_frame to u_trigger/frame_port$_DFF_PN0_/D
    fail hold/wide/fast_1p32V_m40C: -0.089579 ns (at least 0), cnv_frame to u_trigger/frame_port$_DFF_PN0_/D

The frame strobe's register is now clocked 0.34 ns later than in run
closure-1, because the top's registers are balanced to the channel's
latency read from the slow corner's scaled SPEF (1.938 ns against 1.598
ns), and the flow still read +0.94 ns of hold on the strobe, so its padding
added nothing. The fanout misses of run closure-1 are gone, and the top
passes antenna, clocks, IR drop (VDD 0.17%, VSS 0.08%) and LVS. Its DRC is clean (3 of 3 items, 1,971 s).

Verdicts: ``dpdcap_channel`` SIGNOFF FAIL (27 passed; failed clocks and
electrical); ``dpdcap_top`` SIGNOFF FAIL (26 passed; failed slack,
electrical and levels; mutants open). Placed cells: 36,128 in the channel
and 10,418 in the top, 154,930 over all levels.

Flat timing and clock stages
----------------------------

Flat, with each corner's capacitance factor (ns):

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
     - +0.026
     - -0.480
     - 4.547
     - 0.703
   * - wide
     - fast
     - +2.651
     - -0.090
     - 2.029
     - 0.357
   * - narrow
     - slow
     - +0.516
     - -0.470
     - 4.538
     - 0.703
   * - narrow
     - fast
     - +3.588
     - -0.087
     - 2.026
     - 0.357
   * - shift
     - slow
     - +2.532
     - +0.187
     - 4.973
     - 0.792
   * - shift
     - fast
     - +3.329
     - +0.015
     - 2.216
     - 0.429

Stages of ``smp_w`` at the slow corner in ``wide`` (mean, ns)::

    mux output                     0.787
    u_channel_0/smp_clk            1.892  trunk 1.104, registers 3.688 to 4.461, inside 1.796 to 2.475
    u_channel_3/smp_clk            1.973  trunk 1.186, registers 3.768 to 4.547, inside 1.795 to 2.475

At the fast corner: mux output 0.33 ns, trunk 0.46 to 0.53 ns, inside 0.85
to 1.17 ns. Against run closure-1 the channel's own tree is 0.35 ns slower
and 0.18 ns wider, with a repeater every 150 um instead of 500 um, so the
insertion rose from 3.93 to 4.55 ns and the skew from 0.52 to 0.70 ns. The
earliest sinks are top registers (``u_apb``), the latest the channels' SRAM
clocks. The frame strobe's hold miss is the one the top's sign-off shows.

Own checks
----------

Run from the sign-off target beside the top's sign-off, and again for the
flat timing (with the corner factor), switchover and views check after the
fixes to their scripts at commits d2da31c, dedf2dd and 0e5cd4c:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``flat-timing``
     - fails (figures above); its two bad inputs were rejected
   * - ``switchover``
     - passes: shortest high / low at the mux output 4.390 / 4.290 ns slow and 4.345 / 4.335 ns fast, at ``u_channel_0/smp_clk`` 4.490 / 4.190 ns slow and 4.375 / 4.305 ns fast, each equal to ``smp_w``'s own phase there; 16 captures match the model at both corners; the unsynchronized mux fails (1.101 ns low)
   * - ``views-check``
     - fails: the views load and give sign-off's worst slacks at every corner and mode, the channel's input arcs match its own timing exactly, and 121 of 1,064 clock-to-output arcs at the slow corner are over 0.05 ns at the tables' large loads (up to 1.58 ns on ``scan_out`` at 2.4 pF); the bad Liberty was rejected
   * - ``check-tm2``
     - passes, 0 TM2.bR violations; the bad GDS was rejected
   * - ``check-utilization``
     - passes, channel 52.3% at the floorplan; the bad floorplan was rejected
   * - ``scan-flush``
     - passes, 8 chains of 494 flops in the channel, 8 of 2,211 flops and 5 lockup latches at the top; both bad netlists were rejected
   * - ``reset-xcheck``
     - passes at the channel and the top; the top without ``rst_lnk_n`` was rejected

The switchover run inside the sign-off target failed first because the
script gave ``vvp`` a relative path from another folder; after the fix it
passed. The views check failed first because it timed the channel's arcs
with the port drivers that the views now leave out.

Not checked
-----------

No ECO stage was run on either level. The switchover simulation and flat
timing use the flow's one SPEF, flat timing scaled per corner and the
switchover's delays not.
