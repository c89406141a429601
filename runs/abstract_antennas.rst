Abstracts: antenna areas and the open keep-out
==============================================

Run closure-3's abstracts came from ``write_abstract_lef`` alone. Their pins
carried no antenna areas, and the top's LEF obstructed its whole outline,
the PLL keep-out included. OpenROAD's ``check_antennas`` judges a block's
input only when its pin has a gate area above zero, so the top's nets into
the channels were never judged. A chip placer takes the footprint of a block
without ``OVERLAP`` shapes to be its whole outline, so a PLL in the keep-out
overlapped the block.

Antenna areas
-------------

The channel's pins were given the areas of run closure-3's channel netlist,
and the top's routed DEF was read under that LEF. The top's check then
judged all 396 channel inputs and found six nets over the limit, all on
control inputs that the top drives from its own region::

   [INFO ANT-0002] Found 6 net violations.
   Net: net1686
     Pin:   u_channel_3/ctl_delay[4] (dpdcap_channel)
       Layer: Metal3
         Cumulative area ratio:  248.09
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The other five (``ctl_window[0]`` of channel 1, ``ctl_phase[0]``,
``ctl_phase[2]``, ``ctl_delay[0]`` and ``ctl_delay[1]`` of channel 0) are
over on Metal4. The converter inputs passed with a wide margin, because
their nets reach the diffusion of the top's port buffers on Metal3, which
raises their limit to 14,172 against a worst ratio of 17.25.

Diodes at the channel inputs
----------------------------

A diode hook on a copy of run closure-3's ``4_cts.odb`` was tried in four
forms before global routing.

.. list-table::
   :header-rows: 1

   * - inputs with a diode
     - diode placement
     - other cells moved over 5 um
     - largest move of another cell (um)
     - diode farthest from its pin (um)
   * - all 99
     - legalized from the pin
     - 8 inverters of the delay line
     - 108.7
     - 124.3
   * - all 99
     - held at the pin
     - 367, converter padding cells among them
     - 180.9
     - 11.0
   * - 34 on the east edge
     - held at the pin
     - 22 port buffers
     - 17.6
     - 11.0
   * - 34 on the east edge
     - legalized from the pin
     - none
     - 0
     - 31.6

The last form was kept (run channel-diodes-trial). The west edge has no
free site near the converter pins, and those nets need no diode.

The channel's global route then ran on the copy with the hook, in the
flow's own stage and at four threads::

   channel diodes: 34 diodes at the east inputs
   total displacement        482.6 u
   max displacement           24.0 u
   channel diodes: every east input has its diode, the farthest 31.6 um from its pin
   [INFO ANT-0002] Found 0 net violations.
   worst slack max 0.51
   worst slack min 0.10

.. list-table::
   :header-rows: 1

   * - global route of the channel
     - closure-3
     - channel-diodes-trial
   * - overflow
     - 0
     - 0
   * - wirelength (um)
     - 2,153,246
     - 2,154,693
   * - usage
     - 36.29%
     - 36.31%
   * - ``sg13g2_antennanp`` after antenna repair
     - 39
     - 75, of which 34 at the east inputs
   * - worst setup / hold slack, flow (ns)
     - +0.51 / +0.10
     - +0.51 / +0.10

Detailed routing of the copy, with the flow's antenna repair between its
passes, then ended as run closure-3's channel had::

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1571789 um.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - detailed route of the channel
     - closure-3
     - channel-diodes-trial
   * - DRC violations
     - 0
     - 0
   * - antenna violations after the first pass / at the end
     - 14 / 0
     - 17 / 0
   * - wire length (um)
     - 1,564,924
     - 1,571,789
   * - vias
     - 245,609
     - 245,933
   * - ``sg13g2_antennanp``
     - 58
     - 98, of which 34 at the east inputs

``check_placement`` passed on the routed copy, and all 34 east inputs
reached their diodes.

Abstract check
--------------

``make abstract-check`` was run on run closure-3's views after the new
post-processing, with the abstract stamps left as they were.

.. list-table::
   :header-rows: 1

   * - figure
     - closure-3 as delivered
     - closure-3, post-processed
     - channel areas from channel-diodes-trial
   * - signal pins with antenna areas, top / channel
     - 0 of 404 / 0 of 175
     - 404 / 175
     - 404 / 175
   * - obstruction boxes in the keep-out
     - 7
     - 0
     - 0
   * - PLL-sized cell in the keep-out
     - rejected (DPL-0033, overlaps ``u_block``)
     - accepted
     - accepted
   * - channel inputs judged by the top's check
     - 0 of 396
     - 396 of 396
     - 396 of 396
   * - top nets into the channels over the rule
     - 0 (none judged)
     - 6
     - 0
   * - result, top / channel
     - FAIL / FAIL
     - PASS / FAIL
     - PASS / PASS

The supply pins matched the drawn straps in every case: 71 ``VDD`` straps
from x = 10.08 um and 72 ``VSS`` straps from x = 9.08 um, ending at
3,289.92 um or, beside the keep-out, 2,638.00 um.

Not run
-------

The trial copy was not repaired by the ECO stage, finished or signed off,
and its timing after detailed routing was not read. The top was not rebuilt
on its abstract, so whether the sign-off antenna check of the top reads the
channel pins' areas is not known. The channel's areas in the last column
come from the routed copy, whose netlist the ECO stage may still change.
