Channel clock tree probe
========================

A first clock tree was built on the trial-3 placement of the channel, as a
separate flow variant, to see what the full pass will meet. It is not part
of ``make``: the settings were given on the command line
(``CTS_CLUSTER_SIZE = 8``, ``CTS_BUF_DISTANCE = 100``,
``HOLD_SLACK_MARGIN = 0.05``, ``SKIP_CTS_REPAIR_TIMING = 1``), with a
pre-tree hook that deleted ``scan_clk`` and a post-tree hook that read the
flow SDC again with ``clock_tree_built`` set and then repaired timing. The
figures are at the slow corner with placement parasitics.

The stock flow SDC stops the tree builder, because ``smp_w`` and
``scan_clk`` are both defined on the ``smp_clk`` port::

   [ERROR CTS-0114] Clock scan_clk overlaps a previous clock.

The flow SDC must therefore create ``scan_clk`` only once the tree is
built.

With that worked round, the tree reached the registers at about 2.47 ns,
against the 1.6 ns inside a channel that the plan budgets, and the clock
gates' clock pins at about 1.20 ns::

   2.48 source latency u_input/sample_valid$_DFF_PN0_/CLK ^
  -1.20 target latency u_txdelay/u_line_gate/u_cell/CLK ^

Hold repair then put up to 11 ``sg13g2_dlygate4sd3_1`` on a ``cnv_*``
input (8.8 ns at the slow corner), and setup into the port registers
failed::

   u_input/tx_word[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   10.31   11.59   -1.29 (VIOLATED)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

.. list-table::
   :header-rows: 1

   * - figure
     - trial-3 placement
     - after the tree
   * - setup WNS (ns)
     - -0.08
     - -1.29
   * - hold WNS (ns)
     - -1.37
     - -0.09
   * - hold buffers
     - 0
     - 285

The delay cells are about twice as fast at the fast corner, so fixing the
fast-corner minimum of the ``cnv_*`` window with them costs twice that delay
at the slow corner, where the window's maximum binds. The input window only
closes if the insertion delay to the 65 port registers is held near the
plan's figure, for example by a short branch of the tree for them. This is
the first item of the clock tree work; nothing here was changed in the
flow.
