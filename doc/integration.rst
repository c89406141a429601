Integration notes
=================

Savusavu-DPDCAP is delivered as one hard block, ``dpdcap_top``, which
contains the four channel partitions ``u_channel_0`` to ``u_channel_3``
(each a ``dpdcap_channel``, placed R0 in a column along the west edge,
channel 0 at the north). The chip places the block once, with the clock
generator's PLL in the block's north-east keep-out, and connects its clocks
and resets, the front end on the west, the baseband link on the east and the
APB and test signals on the south. The behaviour at the ports is given in the
Interface specification, and the structure and budgets behind it in the
Design plan.

Figures marked with a run come from that layout and will change with the
next one. Run closure-5 is the layout of release 1.2, at both levels, and
run closure-3 that of release 1.1. Figures
marked top-route-3 or channel-route-3 come from the first full pass and
were not read again since.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - origin in the top (um)
   * - ``dpdcap_top`` outline
     - 3,300.00 x 2,215.08 (run closure-3)
     - 0, 0
   * - ``dpdcap_channel`` outline
     - 2,567.04 x 510.30 (run closure-3)
     - x = 25.92; y = 1,677.48, 1,127.28, 577.08 and 26.88 for channels 0 to 3 (run closure-3)
   * - PLL keep-out
     - 660.00 x 555.66 (run closure-3)
     - 2,640.00, 1,659.42 to the north-east corner, on the site and row grid

Hand-off views
--------------

``make views`` builds both levels to GDS and their abstracts, and then
copies the views into ``build/views/dpdcap_top`` and
``build/views/dpdcap_channel``. The chip needs only the top's views, because
the channel instances are inside the top's GDS and netlist. The channel's
views are delivered for reference and for flat timing.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - GDS
     - ``dpdcap_top.gds``
     - the flow's final stream-out, with the channels and the SRAMs merged in
   * - LEF
     - ``dpdcap_top.lef``
     - the flow's abstract (``write_abstract_lef -bloat_occupied_layers``), then ``scripts/abstract_lef.py`` for the antenna areas, the open keep-out and the strap ends
   * - Liberty
     - ``dpdcap_top_slow.lib`` (1.08 V, 125 C), ``dpdcap_top_typ.lib`` (1.20 V, 25 C), ``dpdcap_top_fast.lib`` (1.32 V, -40 C)
     - the flow's abstract (``write_timing_model``) with measured check and output tables, one session per corner, and for the top a second session per corner that gives the clock-to-output tables their clock slew axis
   * - netlist
     - ``dpdcap_top.v``
     - the flow's final Verilog, with the channels as instances of ``dpdcap_channel``
   * - SPEF
     - ``dpdcap_top.spef``
     - the flow's extraction at nominal parasitics
   * - SDC
     - ``dpdcap_top_wide.sdc``, ``dpdcap_top_narrow.sdc``, ``dpdcap_top_shift.sdc`` with ``dpdcap_top_ports.tcl``
     - copies of ``constraints/``

Each Liberty file is written in a session that holds only its corner, so
that the clock-to-output of one corner does not leak into another. The
session reads the flow's final SDC without its port driving cells, and the
routed SPEF with the capacitance factor of sign-off's extraction at that
corner. OpenSTA's ``write_timing_model`` writes the model, and three parts
of it are then replaced by what the same session measures.

* Setup and hold of every input are tables over the slew at the related
  clock pin (``index_1``) and at the input (``index_2``), each from 0.0186
  to 0.6408 ns. They include the 5% OCV derates of the SDC, because a
  parent's derates reach only its own paths and never a macro's timing
  checks. They also include the resistive shielding of the pin's net
  inside the block, worked out for an ``sg13g2_buf_16`` at each clock pin
  and an ``sg13g2_buf_8`` at each input, each with 0.05 ns of input slew.
* Clock-to-output is measured at the port with the route from the driver in
  place. The load index of each output is its pin capacitance plus the
  external load, because the parent's timer adds the two. The top's tables
  are two-dimensional, over the slew at the related clock pin
  (``index_1``, ``input_net_transition``, the check tables' five slews) and
  the load (``index_2``), on a template of their own
  (``clock_output_slews``). They are measured in a second session of the
  corner (``flow/common/clock_slew_tables.tcl``), which reads the abstract
  session's constraints, parasitics and load points and must agree with it
  at zero clock slew within 0.5 ps. Each table is shifted by the
  difference that an ``sg13g2_buf_16`` at the clock port makes at the first
  load, read at the slew that the buffer gives at the pin, as the check
  tables are. The channel's tables stay over the load alone, with that
  difference taken at zero clock slew, because the top drives the channel's
  clock pins from its own tree, which the comparison of the channel pins in
  the top covers.
* Each output declares the ``max_capacitance`` and ``max_transition`` of the
  cell pin that drives it, so a parent's timer flags a load beyond them.
  The pin capacitance counts against the limit.

The check arcs of the top's three reset ports stay as ``write_timing_model``
wrote them, without derates, because their paths are bounded by
``set_max_delay``. A timer without OCV derates reads the setup and hold
arcs pessimistic by 5% of the block's internal path delays. The models
cover the block's boundary only. A path inside the block that does
not touch a port is not in them. The sign-off command extracts its own
parasitics at each corner (about 12% above nominal capacitance at the slow
corner), while the delivered SPEF is the flow's nominal one.

The SDC files are written for OpenSTA and OpenROAD. They source
``/opt/signoff/sdc.tcl`` of the installed sign-off command, whose
``at_mean_arrival`` gives each budget a reference pin at the register
nearest the mean clock arrival.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - source
     - frequency
     - SDC period (ns)
     - pin (um, run closure-3)
     - pin capacitance, slow (fF)
     - latency to the registers, slow / fast (ns)
   * - ``smp_w``
     - clock generator PLL
     - 115.2 MHz
     - 8.680
     - north, x = 2,636.6
     - 118
     - 3.50 to 4.24 / 1.52 to 1.93 (run closure-3)
   * - ``smp_n``
     - clock generator PLL
     - 57.6 MHz
     - 17.360
     - north, x = 2,634.2
     - 166
     - 3.49 to 4.22 / 1.51 to 1.93 (run closure-3)
   * - ``lnk_clk``
     - baseband interface block
     - 100 MHz
     - 10.000
     - east, y = 1,351.1
     - 61
     - 1.35 to 1.59 / 0.57 to 0.68 (run closure-3)
   * - ``pclk``
     - APB
     - 50 MHz
     - 20.000
     - south, x = 3,151.7
     - 78
     - 0.90 to 0.98 / 0.38 to 0.43 (run closure-3)
   * - ``scan_clk``
     - test pad
     - 25 MHz
     - 40.000
     - north, x = 2,631.8
     - 125
     - 3.89 to 4.66 / 1.66 to 2.11, in ``shift`` (run closure-3)

The latencies run from the earliest register to the latest one with the late
derate, over the channels and the top, from flat timing of both netlists
with each corner's capacitance factor (``make flat-timing``, run closure-3). The pin capacitances are those of
the slow Liberty. The block has no clock output, and all five clocks are
asynchronous to each other inside it.

``smp_w`` and ``smp_n`` enter a glitch-free mux near their pins. Each side
has a latch clock gate whose enable is synchronized in that side's clock, and
the two gated clocks are ORed and pass through the scan mux into the sample
tree. After a sample reset the mux selects ``smp_w``, and only an accepted
apply changes the rate, while captures are idle. The mux turns the old side
off on the old clock before it turns the new side on, so it waits for ever
if the old clock has stopped. ``smp_w`` and ``smp_n`` must therefore both run
whenever ``rst_smp_n`` is released and whenever an apply may change the rate.
No phase relation between them is needed.

The sample clock's latency builds up as follows at the slow corner in
``wide`` (run closure-3, flat timing).

.. list-table::
   :header-rows: 1

   * - point
     - arrival from the ``smp_w`` pin (ns)
   * - scan mux output, after the glitch-free mux, beside the clock ports
     - 0.76
   * - ``smp_clk`` pins of the four channels, at the end of the trunk
     - 1.80 to 1.88
   * - channel registers from ``smp_clk``
     - 1.73 to 2.27 more (0.82 to 1.07 at the fast corner)

The top's own sample registers are balanced to the channels' registers. In
run closure-5 the insertion delay of ``smp_w`` is 4.319 ns and its skew
0.448 ns at the slow corner (limits 5.1 and 0.6 ns); in ``shift``
``scan_clk`` reaches 3.964 ns with 0.492 ns of skew. The channel
registers' span above is that of run closure-3; in run closure-5 it is
1.77 to 2.18 ns at the slow corner and 0.81 to 1.03 ns at the fast one.

Resets
------

``rst_smp_n``, ``rst_lnk_n`` and ``rst_apb_n`` are asynchronous and active
low. Each may be asserted at any time, alone or together, and the block
synchronizes its release in every domain that it clears. Inside the block
each reset port is bounded by ``set_max_delay`` (8.68 ns for ``rst_smp_n``
and ``rst_lnk_n``, 20.0 ns for ``rst_apb_n``) and has no input budget, so
the chip needs no timing relation between a reset and any clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clocks that must run at release
     - first transfer after release
   * - ``rst_smp_n``
     - 70 ns (4 periods of ``smp_n``)
     - ``smp_w`` and ``smp_n``
     - ``cnv_*`` sampled from the seventh ``smp_w`` edge after the port rises
   * - ``rst_lnk_n``
     - 40 ns (4 periods of ``lnk_clk``)
     - ``lnk_clk``, and the sample clock for the FIFO clear handshake
     - from the third ``lnk_clk`` edge
   * - ``rst_apb_n``
     - 80 ns (4 periods of ``pclk``)
     - ``pclk``
     - from the third ``pclk`` edge

The sample clock is stopped while ``rst_smp_n`` is low, because the reset
clears both mux enables. What each reset clears and what the ports do
during it are given in the Interface specification, section Resets.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``scan_clk``
     - in
     - shift clock, 25 MHz
   * - ``scan_mode``
     - in
     - selects ``scan_clk`` at the three clock roots and holds the synchronized resets inactive; static
   * - ``scan_en``
     - in
     - shift enable, and test enable of every clock gate
   * - ``scan_in[7:0]``
     - in
     - chain inputs
   * - ``scan_out[7:0]``
     - out
     - chain outputs, each driven straight from a lockup latch (``sg13g2_dllrq_1``)

The 8 chains run from ``scan_in[k]`` through the top's flops and then
through channels 0 to 3 to ``scan_out[k]``. Each holds 2,211 flops and 5
lockup latches (run top-route-3, ``make scan-flush``). The synchronizer
first stages and the glitch-free mux are not scanned. Only shift is signed
off, with ``scan_mode`` and ``scan_en`` high, at 25 MHz. Capture cycles
(``scan_mode`` high with ``scan_en`` low) are not timed as a mode, and the
paths between clock domains are not timed on ``scan_clk``. The spare
flops described below are in no chain.

Spare cells
-----------

Both levels hold groups of spare cells for metal-only ECOs. The flow adds
them after the placement resizer (``flow/common/spare_cells.tcl``, set as
``POST_RESIZE_TCL`` with ``SPARE_GROUPS`` in each level's configuration),
so the RTL and the synthesized netlists do not contain them. They are in
the final netlists, the GDS and the hand-off views. The floorplan does not
change.

Each group has nine spare gates and three tie cells on two adjacent rows,
about 23 um wide. The groups stand on a square lattice over the level's
rows, clear of the SRAMs and their halos, the blockages and the keep-out,
and the detailed placer legalizes them with the other cells.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare gates
     - tie cells
     - area (um²)
     - lattice pitch (um)
     - where
   * - ``dpdcap_channel``
     - 40
     - 360, 1.0% of its 36,084 placed cells
     - 120
     - 6,459
     - 139.7
     - three lines of groups along the channel, the northern line only west of the SRAM row
   * - ``dpdcap_top``
     - 12
     - 108, 1.0% of its 10,676 placed cells
     - 36
     - 1,938
     - 246.3
     - the top region east of the channel column and south of the keep-out

The figures come from run spare-place-1, which placed both levels of
release 1.1 again with the spare cells. Every channel instance has its own
groups (``u_channel_K/spare_*``), so the block holds 172 groups with 1,548
spare gates.

A spare cell is named ``spare_G_KIND_N``, where ``G`` numbers the group
from 0. Groups are numbered along the lattice lines from the south-west,
with alternate lines running east to west, so neighbouring numbers are
neighbours on the die.

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - inputs tied to
     - output
   * - ``spare_G_flop_0``
     - ``sg13g2_sdfrbpq_1``
     - ``D``, ``SCD``, ``SCE``, ``CLK`` and ``RESET_B`` on net ``spare_G_flop``
     - ``Q`` low, held in reset
   * - ``spare_G_nand_0``, ``spare_G_nand_1``
     - ``sg13g2_nand2_2``
     - ``A`` and ``B`` on net ``spare_G_high``
     - ``Y`` low
   * - ``spare_G_inv_0``, ``spare_G_inv_1``
     - ``sg13g2_inv_2``
     - ``A`` on net ``spare_G_low``
     - ``Y`` high
   * - ``spare_G_nor_0``, ``spare_G_nor_1``
     - ``sg13g2_nor2_2``
     - ``A`` and ``B`` on net ``spare_G_low``
     - ``Y`` high
   * - ``spare_G_buf_0``, ``spare_G_buf_1``
     - ``sg13g2_buf_2``
     - ``A`` on net ``spare_G_low``
     - ``X`` low
   * - ``spare_G_tielo_0``
     - ``sg13g2_tielo``
     -
     - drives ``spare_G_low`` (8 pins)
   * - ``spare_G_tielo_1``
     - ``sg13g2_tielo``
     -
     - drives ``spare_G_flop`` (5 pins)
   * - ``spare_G_tiehi_0``
     - ``sg13g2_tiehi``
     -
     - drives ``spare_G_high`` (4 pins)

The outputs of the spare gates are not connected. Every spare cell but the
flop, and the nets ``spare_G_low`` and ``spare_G_high``, are marked
dont_touch, so the resizer, buffer removal and the repairs of the later
stages leave them alone. The flop and ``spare_G_flop`` are left unmarked,
because the clock tree builder stops (``ODB-0370``) when it must rewire a
dont_touch flop. With its clock pin tied the flop is on no clock net. The
timer's ``check_setup`` lists the 40 spare flop clock pins of a channel as
unclocked, while sign-off does not count a clock pin tied to a constant.

In run spare-place-1 no stage up to the ECO stage of either level
removed, resized or rewired a spare cell. The legalizations after the clock tree
moved 92 of the channel's 480 spare cells by up to 50.5 um, mostly in
group 0 beside the converter port registers, so the cells of a group can
lie a few rows apart in the final layout.

An ECO uses a spare cell as follows.

#. Choose a group near the logic that changes, and nets to read whose
   drivers can take the wire to it. In the top a group can stand 350 um
   or more from the logic: an ``sg13g2_o21ai_1`` with 580 um of
   half-perimeter to a group reached 1.37 ns of transition at the slow
   corner, against the limit of 0.86 ns, while ``sg13g2_inv_1`` nets of
   600 um stayed under 0.79 ns (runs eco-fix-2 and eco-fix-3).
#. Clear dont_touch on the spare cell and on the tie net that it leaves.
   OpenROAD refuses to disconnect a pin of a dont_touch cell or net
   (``ODB-0370``, ``ODB-0372``) and to destroy a dont_touch cell
   (``ODB-0362``).
#. Move the inputs from the tie net to the nets of the change and connect
   the output. An input that the change does not need stays on the tie net
   that holds its gate open: ``spare_G_high`` for a NAND gate,
   ``spare_G_low`` for a NOR gate.
#. Route the changed nets incrementally, moving no cell. The ECO's own
   sign-off configuration can then freeze the base layers, since the cells
   and fillers stay where they were.

A spare flop also needs its ``CLK`` on a clock tree leaf net with fewer
than 8 sinks, to keep within the kit's fanout limit of 8, and its
``RESET_B`` on the reset of its domain or on ``spare_G_high``. Its scan
pins must then join a chain, because ``make scan-flush`` reports a spare
flop with a functional input as a scan flop on no chain.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. The SRAMs'
``VDD!`` and ``VDDARRAY!`` pins are joined to ``VDD`` and their ``VSS!``
pins to ``VSS`` inside the block. The block has no core ring, because a ring
would cross the keep-out.

The supply pins are the block's horizontal TopMetal2 straps, whole and as
drawn. Each is 4.0 um wide, and the straps of each net repeat every
30.24 um with the two nets 15.12 um apart. The straps beside the keep-out
stop 2.0 um short of its west edge and can be fed from their west ends
only.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - west end, x (um)
     - east end, x (um)
   * - ``VDD``
     - 54 across the block, 17 beside the keep-out (run closure-3)
     - 10.08
     - 3,289.92, or 2,638.00 beside the keep-out
   * - ``VSS``
     - 54 across the block, 18 beside the keep-out (run closure-3)
     - 9.08
     - 3,289.92, or 2,638.00 beside the keep-out

The chip's grid meets the block on TopMetal2 only, at these strap ends.
The LEF leaves TopMetal2 unobstructed west of x = 10.08 um and east of
x = 3,289.92 um, so a chip strap of the same width, in line with a block
strap, can run in from the edge and overlap the strap's end. Every other
part of the outline is obstructed on TopMetal2, the keep-out apart, so the
chip cannot reach a strap from above or beside it.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - direction
     - width (um)
     - pitch per net (um)
     - role
   * - top
     - TopMetal2
     - horizontal
     - 4.0
     - 30.24
     - straps across the die, stopped at the keep-out; the block's supply pins
   * - top
     - TopMetal1
     - vertical
     - 4.0
     - 37.8, 18.9 over the FIFO SRAMs
     - straps in the top's region and the vertical channel
   * - top
     - Metal1
     - horizontal
     - 0.44
     - row
     - rails
   * - channel
     - TopMetal1
     - vertical
     - 4.0
     - 18.9
     - straps and the channel's supply pins
   * - channel
     - Metal5
     - horizontal
     - 2.2
     - 37.8
     - straps, across the SRAMs' Metal4 supply pins
   * - channel
     - Metal1
     - horizontal
     - 0.44
     - row
     - rails

The static IR-drop limit of 3% per rail is shared as 1.0% in the top, from
its TopMetal2 pins, and 2.0% in a channel, from its TopMetal1 pins. Sign-off
read 0.06% on ``VDD`` and 0.07% on ``VSS`` in the top (run top-route-3) and
0.045% in the channel (run channel-route-3), with every strap fed. The drop
in the chip grid up to the block's pins comes on top of these, so the chip
must feed every strap.

The block's straps are below 5 um wide. A chip line on TopMetal2 wider than
5 um that runs beside one of them for more than 50 um must keep 5 um from it
(the kit's rule TM2.bR). ``make check-tm2`` measures the rule on the block's
GDS only.

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position along the edge (um, run top-route-3)
   * - west
     - Metal3
     - ``cnv_tx_K``, ``cnv_obs_K``, ``cnv_valid_K``, opposite channel K
     - y = 1,689.7 to 2,149.1 (channel 0), 1,143.2 to 1,602.7 (1), 596.8 to 1,056.3 (2), 50.4 to 509.9 (3)
   * - west
     - Metal3
     - ``cnv_frame``, between channels 1 and 2
     - y = 1,099.6
   * - north
     - Metal2
     - ``rst_smp_n``, ``scan_clk``, ``smp_n``, ``smp_w``, just west of the keep-out
     - x = 2,611.2 to 2,638.1
   * - east
     - Metal3
     - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tvalid``, ``lnk_clk``, ``rst_lnk_n``, below the keep-out
     - y = 1,152.5 to 1,347.4
   * - south
     - Metal2
     - ``apb_*``, ``pclk``, ``rst_apb_n``, ``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out``, below the top's region
     - x = 2,659.7 to 3,275.0

Pin shapes are 1.0 by 0.2 um on the west and east edges and 0.2 by 1.0 um on
the north and south edges, 404 signal pins in all. The block routes signals
on Metal2 to TopMetal1 and its power on TopMetal2, and the LEF obstructs
every layer from Metal1 to TopMetal2 over the outline less the keep-out
and the TopMetal2 strap ends, so no chip wire crosses the block.

Antenna areas
-------------

Every signal pin of the LEF carries the antenna areas of what it reaches
inside the block, read from the final netlist and the kit's cell LEF. An
input carries the summed gate area (``ANTENNAGATEAREA``) of the cell inputs
on its net, and the diffusion area (``ANTENNADIFFAREA``) of any diode on
it. An output carries the diffusion area of its driver and of any diode on
its net. OpenROAD's ``check_antennas`` reads these values as it reads a cell
pin. It takes the largest entry of a pin, judges an input only if its gate
area is above zero, and counts the diffusion of every pin on the metal
connected at the layer being checked. A chip net into the block's input is
therefore judged against that input's gate area.

.. list-table::
   :header-rows: 1

   * - pins (run closure-3)
     - count
     - gate area (um2)
     - diffusion area (um2)
   * - inputs
     - 327
     - 0.1092 to 2.9016
     - 2.0154 on one input, none on the others
   * - ``apb_pwdata[5:7]``, ``apb_pwdata[16:31]``, which reach no gate
     - 19
     - 0
     - none
   * - outputs
     - 77
     - none
     - 0.7086 to 2.8272

The channel's abstract carries the same areas for its own pins, and the
top is built on it, so the top's antenna repair in the flow judges the
top's nets into the channels. Every gate that a signal input of the
channel drives has an ``sg13g2_antennanp`` beside it, and every SRAM input
of either level has one beside its pin (Design plan, Antenna diodes). The kit's rule counts a diode only from the metal that
joins it, and these join each net on the lowest metals inside the block,
so a chip net may reach an input on any routing layer.

PLL keep-out
------------

The north-east corner of the block, one fifth of its width by one quarter
of its height, contains no cell, wire or power strap on any layer. It holds
a placement blockage and a routing obstruction on every routing layer in
the block's database, and is meant for the PLL of the clock generator. The
sample clock pins stand on the north edge just west of it.

The LEF describes a rectilinear outline. Its ``OVERLAP`` shapes, which a
placer takes as the block's footprint, and its obstructions on every
routing layer consist of two rectangles that stop at the keep-out's edges.

.. list-table::
   :header-rows: 1

   * - rectangle
     - from (um)
     - to (um)
   * - south of the keep-out
     - 0, 0
     - 3,300.00, 1,659.42
   * - west of the keep-out
     - 0, 1,659.42
     - 2,640.00, 2,215.08

On TopMetal2 both rectangles start at x = 10.08 um, and the first ends at
x = 3,289.92 um, as given under Power. ``make abstract-check`` placed the
block in a chip floorplan with a 660.00 x 555.66 um cell filling the
keep-out, and ``check_placement`` accepted it (run closure-3).

Port timing
-----------

Every input is timed with an ``sg13g2_buf_4`` driver and every output with
a load of 20 fF. The budgets below are those that the chip must meet at the
block's pins.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - counted from
     - budget (ns)
     - modes
   * - ``cnv_*``
     - ``smp_w`` or ``smp_n``, the selected one
     - the clock at the block's own ``smp_w`` or ``smp_n`` pin
     - input, 0.4 minimum, 4.3 maximum
     - ``wide``, ``narrow``
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - ``lnk_clk``
     - mean register arrival
     - output, 0.0 minimum, 4.5 maximum
     - ``wide``, ``narrow``
   * - ``m_axis_tready``
     - ``lnk_clk``
     - mean register arrival
     - input, 0.0 minimum, 4.0 maximum
     - ``wide``, ``narrow``
   * - ``apb_*``
     - ``pclk``
     - mean register arrival
     - input and output, 0.0 minimum, 8.0 maximum
     - ``wide``, ``narrow``
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - mean register arrival
     - input and output, 0.0 minimum, 16.0 maximum
     - ``shift``
   * - every other port
     - ``scan_clk``
     - mean register arrival
     - the functional figures above
     - ``shift``

The ``cnv_*`` budget is pin timing. The front end must launch ``cnv_*``
from the sample clock as it arrives at the block's pin, and the 0.4 ns
minimum must hold at every corner. The block's insertion delay of about
5.4 ns at the slow corner is absorbed by delay cells inside the channels
(about 590 a channel, run channel-route-3) and on ``cnv_frame`` in the top.
The other budgets count from the mean arrival of their clock at the block's
registers, so seen from the block's clock pin they come later by the mean
latency (about 1.40 ns for ``lnk_clk`` and 0.90 ns for ``pclk`` at the slow
corner, 0.65 ns and 0.41 ns at the fast corner, run top-route-3). For
example, ``m_axis_tdata`` is valid at most 5.9 ns after ``lnk_clk`` rises at
the block's pin at the slow corner.

.. list-table::
   :header-rows: 1

   * - ports
     - driver or largest pin capacitance (slow Liberty, run top-route-3)
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - ``sg13g2_buf_1``, and ``sg13g2_buf_4`` or ``sg13g2_buf_8`` on eleven ``apb_prdata`` bits (run closure-3). The Liberty declares each driver's ``max_capacitance``, but the budgets hold at 20 fF
   * - ``scan_out``
     - ``sg13g2_buf_8`` (run closure-3)
   * - ``cnv_tx_K``, ``cnv_obs_K``, ``cnv_valid_K``
     - one ``sg13g2_buf_1`` each, in the port strip beside the pin (run closure-3)
   * - ``apb_paddr``, ``apb_pwdata``, ``scan_in``, ``rst_apb_n``
     - 96 fF, 78 fF, 99 fF and 80 fF
   * - every other input but the clocks
     - 55 fF or less

What the chip must guarantee
----------------------------

* Each reset stays low for at least its minimum length, with the clocks of
  its domain running at its release.
* ``scan_mode`` is static in functional operation and tied low outside
  test. It changes only while every reset is asserted.
* ``scan_en`` is low whenever ``scan_mode`` is low.
* ``scan_out`` is not sampled outside test, because it is not timed in
  ``wide`` and ``narrow``.
* ``smp_w`` and ``smp_n`` come from the clock generator's PLL and run
  whenever the sample domain is out of reset.
* ``lnk_clk`` and ``pclk`` may stop at any time other than the release of
  their own reset. The block then waits, and carries on when the clock runs
  again.
* ``cnv_*`` meet the 0.4 ns and 4.3 ns budget against the selected sample
  clock at the block's pin, in both modes and at every corner.
* Nothing is placed or routed in the keep-out but the PLL, and no chip
  signal crosses the block.
* Every TopMetal2 strap is fed, at both ends where it reaches both edges.

Not checked or not met
----------------------

* Release 1.2 (run closure-5) passes sign-off at both levels and every own
  check. Its flat setup and hold are +0.586 and +0.063 ns, and every
  converter path keeps at least 0.80 ns of setup and 0.41 ns of hold. The
  skew of ``scan_clk`` in ``shift`` (0.492 ns) is over the closure budget
  of 0.45 ns, though within the 0.6 ns limit, and the latest channel clock
  pin lies 30 ps past the converter window's basis at the slow corner.
* On run closure-5 the channel's pins in the top read within 0.007 ns of
  flat timing at the inputs (0.015 ns at the scan inputs in ``shift``) and
  0.022 ns at the outputs, and the worst converter path within 0.005 ns
  (views check). The figures of run views-ocv below are those of
  closure-3.
* Through the channel's timing views the top's sign-off reads every
  converter input within 0.011 ns of flat timing, the other inputs within
  0.014 ns and every output within 0.025 ns, in every mode and corner (run
  views-ocv). The exception is the five scan inputs of each channel that a
  lockup latch drives without a buffer, 0.056 ns in ``shift`` at the slow
  corner. On the worst converter path it reads -0.004 ns at the slow corner
  in ``wide``, where flat timing leaves +0.003 ns, so the top's sign-off
  misses setup there by 0.004 ns.
* The views assume drivers like the top's at every pin (Hand-off views), and
  the top's own views assume the same at the block's ports. On release
  1.4's layout (run views-slew-1), the top's own Liberty agrees with flat timing within
  0.018 ns at every setup and hold arc and within 0.017 ns at every
  clock-to-output arc, at each clock slew from 0.0186 to 0.6408 ns, in every
  mode and at every corner (Verification, Top timing model). A clock edge
  slower than 0.6408 ns at the block's pins is extrapolated from the
  tables.
* The open keep-out and the TopMetal2 strap ends have been tried only in
  the abstract check's small chip floorplan. No chip grid has been joined
  to the straps, and no chip signal has been routed past the keep-out.
* The delivered SDC files need ``/opt/signoff/sdc.tcl`` and OpenSTA, and
  have not been read by any other timer.
* The typical trunk in ``narrow`` was not read for the channel's converter
  window, which takes the ``wide`` figures.
* The mode SDCs limit clock-network transitions to 0.25 ns, but OpenSTA's
  slew check leaves clock-path limits out, so a chip-level sign-off in
  OpenSTA will not see them. Flat timing measures them on the block.
* Capture cycles through the chains and the crossings on ``scan_clk`` are
  not timed, and no capture is simulated.
* The channel's input pins carry no diode of their own. Each gate behind
  them has one, and the kit's rule judges gates, but a check that asks for
  diffusion at every block pin will not find it at the pin.
* No chip-level IR-drop or timing run has been made with these views.
