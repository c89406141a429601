Integration notes
=================

Savusavu-DPDCAP is delivered as one hard block, ``dpdcap_top``, which
contains the four channel partitions. The chip places it once, beside the
clock generator's PLL, and connects its clocks, resets, the front end on
the west, the baseband link on the east and the APB and test signals on
the south. The behaviour at the ports is given in the Interface
specification, and the structure and budgets behind it in the Design plan.

Hand-off views
--------------

The hand-off views of both levels are built from the final databases into
``build/views/dpdcap_top`` and ``build/views/dpdcap_channel`` by
``make views``, which first builds both levels and their abstracts.
The chip needs only the top's views, because the channel instances are
inside the top's GDS and netlist. The channel's views are delivered for
reference and for flat timing.

.. list-table::
   :header-rows: 1

   * - view
     - ``dpdcap_top``
     - ``dpdcap_channel``
   * - GDS
     - full layout, channels and SRAMs included
     - full layout, SRAMs included
   * - LEF
     - abstract with pins, TopMetal2 supply pins and obstructions
     - abstract with TopMetal1 supply pins
   * - Liberty
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C)
     - same corners
   * - netlist
     - final Verilog, channels as instances of ``dpdcap_channel``
     - final Verilog
   * - SPEF
     - one file, extracted with the kit's nominal rules
     - same
   * - SDC
     - ``wide``, ``narrow``, ``shift``
     - ``wide``, ``narrow``, ``shift``

Each Liberty file is written in a session that holds only that corner, so
that the clock-to-output of one corner does not leak into another. The
session reads the level's final SDC, which drives every input, the clock
port included, through ``sg13g2_buf_4``, so each arc includes that
buffer's delay. The sign-off command extracts its own parasitics at each
corner, with the nominal capacitance scaled by 1.12 at the slow corner and
by 0.88 at the fast one; the delivered SPEF is the flow's nominal one. The Liberty
models are timing models of the block's boundary. A path inside the block
that does not touch a port is not in them, and chip-level timing that needs
it must be run flat from the netlists and SPEF files.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - source
     - frequency
     - edge
   * - ``smp_w``
     - clock generator PLL
     - 115.2 MHz
     - north, west of the keep-out
   * - ``smp_n``
     - clock generator PLL
     - 57.6 MHz
     - north, west of the keep-out
   * - ``lnk_clk``
     - baseband interface block
     - 100 MHz
     - east
   * - ``pclk``
     - APB
     - 50 MHz
     - south
   * - ``scan_clk``
     - test pad
     - 25 MHz
     - north

``smp_w`` and ``smp_n`` must come from the PLL of the clock generator and
must both run without glitches whenever ``rst_smp_n`` is released and
whenever an apply may change the rate. The glitch-free mux turns the old
side off on the old clock before it turns the new side on, so it
waits for ever if the old clock has stopped. No phase relation between the
two is needed.

The block has no clock output. All five clocks are asynchronous to each
other inside the block.

Resets
------

``rst_smp_n``, ``rst_lnk_n`` and ``rst_apb_n`` are asynchronous and active
low. Each must stay low for at least the minimum length given in the
Interface specification, section Resets, and may be asserted at any time,
alone or together. The block synchronizes the release in each domain. The
clock of a domain must run while its reset is released. ``smp_w`` and
``smp_n`` must both run during a sample reset, because the mux enables are
reset through their own synchronizers on those clocks.

PLL keep-out
------------

The north-east corner of the block, one fifth of its width by one quarter
of its height (about 566 by 483 um at the estimated outline), contains no
cell, wire or power strap on any layer. It is meant for the PLL of the
clock generator, and the sample clock pins stand on the north edge just
west of it.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. The SRAMs'
``VDD!`` and ``VDDARRAY!`` pins are joined to ``VDD`` and their ``VSS!``
pins to ``VSS`` inside the block. Its supply
pins are the ends of its horizontal TopMetal2 straps on the west and east
edges, and on the west edge only for the straps that stop at the keep-out.
The chip grid must join both ends of each strap. The block has no core
ring.

The block's static IR-drop limit of 3% per rail counts from these pins, so
the drop in the chip grid up to them is outside it. Chip straps on TopMetal2
that run beside the block's straps must keep the kit's TM2.bR spacing
(5 um between lines wider than 5 um that run side by side for more than
50 um).

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``cnv_tx_K``, ``cnv_obs_K``, ``cnv_valid_K`` for K = 0 to 3, each group opposite its channel with channel 0 at the north, and ``cnv_frame``
   * - north
     - ``smp_w``, ``smp_n``, ``scan_clk``, ``rst_smp_n``
   * - east
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``, ``lnk_clk``, ``rst_lnk_n``
   * - south
     - ``apb_*``, ``pclk``, ``rst_apb_n``, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``

Pins on the west and east edges are on Metal3, those on the north and
south edges on Metal2. TopMetal2 over the block carries its power straps,
so chip signals route around the block.

Port timing
-----------

Every port is timed with an ``sg13g2_buf_4`` driver and a load of 20 fF.
The chip must meet these budgets at the block's pins.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget (ns)
     - modes
   * - ``cnv_*``
     - the selected sample clock at the block's clock port
     - input, 0.4 minimum, 4.3 maximum
     - ``wide``, ``narrow``
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - ``lnk_clk``
     - output, 4.5
     - ``wide``, ``narrow``
   * - ``m_axis_tready``
     - ``lnk_clk``
     - input, 4.0
     - ``wide``, ``narrow``
   * - ``apb_*``
     - ``pclk``
     - input and output, 8.0
     - ``wide``, ``narrow``
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``scan_clk``
     - set in the ``shift`` SDC
     - ``shift``

The ``cnv_*`` budget is pin timing. It counts from the clock at the block's
``smp_w`` or ``smp_n`` pin, not from the registers, so the front end must
launch ``cnv_*`` from the same clock as it arrives at that pin, and the
0.4 ns minimum must hold at all corners. The block's insertion delay
of about 3.3 ns is already absorbed by its hold padding.

Scan
----

``scan_mode`` selects ``scan_clk`` at the three clock roots and holds the
synchronized resets inactive. ``scan_en`` selects shift. The 8 chains run
from ``scan_in[k]`` through the top's flops and channels 0 to 3 to
``scan_out[k]``. Only shift is signed off, at 25 MHz on ``scan_clk``.
Capture cycles (``scan_mode`` high with ``scan_en`` low) are not timed as a
mode, and the paths between clock domains are not timed on ``scan_clk``.

What the chip must guarantee
----------------------------

* Each reset stays low for at least its minimum length, with the clocks of
  its domain running at its release.
* ``scan_mode`` is static in functional operation and tied low outside
  test. It changes only while every reset is asserted.
* ``scan_en`` is low whenever ``scan_mode`` is low.
* ``smp_w`` and ``smp_n`` come from the clock generator's PLL and run
  whenever the sample domain is out of reset.
* ``cnv_*`` meet the 0.4 ns and 4.3 ns budget against the selected sample
  clock at the block's pin, in both modes and at all corners.
* Nothing is placed or routed in the keep-out but the PLL, and no chip
  signal crosses the block.
* The chip grid feeds both ends of each TopMetal2 strap.
