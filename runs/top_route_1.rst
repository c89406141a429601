Top route 1: the first routed top and its sign-off run
======================================================

Run top-route-1 took the top from synthesis to GDS on the views of run
channel-route-2, with the channel trunk, the clock balance and the global
route settings of the trial runs (``top_trial_trees``). The top routed in
30 minutes at four and eight threads, with no global-route overflow and 0
violations after detailed routing.

Flat timing
-----------

``make flat-timing`` linked both final netlists and read the channel's SPEF
for each instance (ns)::

   mode    corner    setup       tns     n     hold       tns     n insertion domain      skew domain
   wide    slow     -2.641   -27.424    33   -5.964   -11.905    41     7.261 smp_w      4.247 smp_w
   wide    fast     -0.616    -4.436     8   -2.368    -3.523    23     3.181 smp_w      1.848 smp_w
   shift   slow      0.537     0.000     0   -1.178    -7.291    42     6.807 scan_clk   4.209 scan_clk

   smp_w            top             1403     2.664     6.911     7.261
   smp_w            u_channel_0     3956     4.801     5.295     5.561
   smp_w            u_channel_3     3956     4.848     5.342     5.611
     earliest u_fifo_ram_1/u_macro/A_CLK
     latest   scan_lockup_3_u_channel_0/GATE_N

The four channels agree within 0.05 ns, but the top's own sinks spread from
2.66 ns (the FIFO SRAMs' write clocks) to 6.91 ns. The delay chain that
balanced the top stood in front of the register tree's root only, so the
SRAM clocks and the clock gates' branches hung from the root without it,
while the mean that the balance watched included them. The chain grew to
4.2 ns, where the whole-tree chain of the next pass needed 2.5 ns. 46 nets were unannotated in the flat
session. The worst hold was the frame strobe, ``cnv_frame`` into
``u_trigger/frame_port``, at -5.96 ns: its 2.6 mm net was marked
dont_touch with the converter inputs, so the repair could not pad it.

Sign-off
--------

The run was stopped in its DRC after 63 minutes on one deck, so that the
next pass could use the machine. The other DRC decks had found 0 errors.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, placement, grid, bench, parasitics, routing, corners, constrained, exceptions, power, sdc, coverage, macros, gatesim, ir, lvs
     - pass
   * - structure
     - 19 unread inputs not listed (write data bits that no register field uses)
   * - crossings
     - two crossings from the link domain into lockup latches, not listed
   * - antenna
     - one net at a ratio of 267.5 against 200, at a hold buffer
   * - electrical
     - slew up to 2.93 ns on the frame strobe, 87 fF against 64 fF on FIFO SRAM outputs
   * - slack
     - hold -6.02 ns at the frame strobe, -1.14 ns of output setup on ``scan_out`` in ``wide``
   * - clocks
     - port registers on ``scan_out`` 1.65 ns from the mean
   * - equiv, rtl
     - the channels' scan inputs, which the stitch rewires, differ from the synthesized netlist and the RTL
   * - mutants, drc
     - not reached

What followed (run top-route-3): the balance chain between the sample
root and every load but the channel trunk, with a strong buffer driving the
tree; the frame strobe free for repair; the write data bits and lockup
crossings listed; ``scan_out`` untimed outside ``shift``; the channels'
scan inputs held at the RTL's value for equivalence; and the converter
inputs kept out of the crossing bound between ``smp_w`` and ``smp_n`` in the
flow, which had also kept the hold repair off the frame strobe. A second
run (top-route-2) with the first of these changes reached GDS and was
stopped before sign-off when that last cause was found.
