Channel synthesis: generic ABC pass stalled
===========================================

The first synthesis of the channel RTL (``NUM_CORRELATORS`` = 4) did not
finish. Yosys's own ``synth -run fine:`` maps the design to generic gates
with ABC before the flow's technology mapping, and that pass ran for over
17 minutes of CPU time on one module without finishing::

   7.6. Executing ABC pass (technology mapping using ABC).
   7.6.5. Extracting gate netlist of module `\channel_fracfilter$dpdcap_channel.u_fracfilter' ...
   28988  16:29  00:16:27  /usr/local/bin/yosys-abc -s

The script of that pass starts with ``&fraig -x`` and ``scorr``, which
sweep for equivalent nodes by SAT. On the filter's 16 x 16 multipliers this
is very slow. The run was stopped and ``SYNTH_ARGS = -noabc`` was set at
both levels, so that the flow's mapping pass with ``ABC_AREA = 1`` is the
only ABC pass. Synthesis then took 15 s.

Cell count
----------

The counts are from the synthesized netlist, before the floorplan removes
the synthesis buffers and replaces the flops by scan flops.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - buffers
     - area (um2)
     - planned cells
   * - ``channel_fracfilter``
     - 16,999
     - 724
     - 691
     - 192,982
     - 7,500
   * - ``channel_correlator``
     - 9,489
     - 1,365
     - 427
     - 140,324
     - 6,300
   * - ``channel_delay``
     - 2,006
     - 550
     - 114
     - 38,910
     - 1,500
   * - ``channel_magnitude``
     - 1,357
     - 33
     - 16
     - 13,398
     - 300
   * - ``channel_txdelay``
     - 736
     - 736
     - 0
     - 36,056
     - 1,200
   * - ``channel_readout``
     - 428
     - 185
     - 20
     - 11,170
     - 400
   * - ``channel_capture``
     - 218
     - 93
     - 2
     - 5,777
     - 400
   * - ``channel_control``
     - 213
     - 163
     - 0
     - 8,461
     - 200
   * - ``channel_input``
     - 65
     - 65
     - 0
     - 3,184
     - 100
   * - clock gates and top module
     - 36
     - 0
     - 8
     - 898
     -
   * - total
     - 31,559
     - 3,914
     - 1,278
     - 451,159
     - 17,000

The four capture SRAMs come on top (79,742 um2 each in their Liberty
view). Without the synthesis buffers the channel has 30,281 cells and
431,100 um2, and the scan flops add 56,800 um2 at the floorplan.

The channel is 1.8 times the planned size, and the filter alone is 2.3
times its estimate, so ``NUM_CORRELATORS`` cannot bring the placed total
near 79,000 cells. At 2 correlators the correlator would lose at most
half of its cells (about 4,700), which leaves about 27,000 a channel.
