Channel route 3: the channel of the full pass
=============================================

Run channel-route-3 is the channel of the first full pass: all three
corners in the flow, 0.5 ns of setup and a fifth of the slew and
capacitance limits held back by the repair, 0.35 ns of hold kept by the
converter padding at every corner, and the converter window of Timing
constraints, Channel converter inputs. The flow read::

   converter padding round 11: worst hold 0.371, worst slow setup 0.750, 0 cells added
   converter padding: 592 cells of sg13g2_dlygate4sd3_1
   worst slack max 0.51
   worst slack min 0.05
   clock latency: mean 2.306 ns at the slow corner, 1.054 ns at the fast corner

Global routing had no overflow and detailed routing ended with 0
violations. One antenna violation took five repair rounds and ended with a
diode 580 um from the gate that drives the net.

Sign-off, recorded (``signoff run signoff/dpdcap_channel.toml --record``)
-------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - channel-route-2
     - channel-route-3
   * - setup, ``wide``, slow / typical / fast (ns)
     - -0.922 / +2.600 / +3.163
     - -1.332 / +1.794 / +2.698
   * - hold, slow / typical / fast (ns)
     - -0.303 / -0.427 / -0.093
     - +0.078 / +0.042 / -0.021
   * - endpoints missing setup / hold
     - 11 / 42
     - 2 / 1
   * - pins over the slew / capacitance limit, slow
     - 25 / 15
     - 10 / 4
   * - clock skew, mean latency, worst clock-pin slew
     - 0.534 ns, 2.38 ns, 160 ps
     - 0.342 ns, 2.38 ns, 146 ps
   * - placed cells, power, IR drop
     - 35,621, 55.0 mW, 0.047%
     - 35,723, 55.5 mW, 0.045%
   * - DRC, LVS
     - 0, clean
     - 0, clean

The verdict is FAIL on slack and electrical, with sdc open (the converter
window has no pin timing in the limits; see ``signoff/pending``). Every
other check passed, mutants and gate simulation included. The misses:

* Both setup misses and most of the slew and capacitance misses are one
  net, ``u_readout/_024_``: an ``sg13g2_a22oi_1`` drives the readout
  register of ``rd_data[18]`` through 580 um of wire to the east edge, with
  the antenna diode at the far end (561 fF, 7.25 ns of slew at the slow
  corner, setup -1.33 ns). A buffer on that net, by ECO on the routed
  database, is the fix that the next pass needs.
* An SRAM address input misses hold by 21 ps at the fast corner, and one
  input buffer and one SRAM output stand over their capacitance limits by
  11% and 9%.
