Verification
============

The design is verified at the top level by one self-checking testbench
(``tb/dpdcap_tb.sv``) against a bit-exact reference model in Python
(``model/dpdcap_model.py``). The model's generator
(``model/gen_vectors.py``) writes the input streams, the coefficient table,
datapath check cases, reference frames and the lag-search expectations into
``tests/cases``. The testbench carries a compact copy of the datapath, which
it checks against the model's vectors at the start of every run, so the
Python model stays the reference. The testbench reaches the design only
through its ports. The channel partition is tested where it stands, as the
four instances ``dut.u_channel_0`` to ``dut.u_channel_3``.

Every run compares every word of every frame (headers, samples, ``m_axis_tlast``
and the hold of data while ``m_axis_tready`` is low), the correlator results
and sums, ``STATUS``, ``IRQ_STATUS`` and ``DROP_COUNT``, and asserts that
the strobe to first write latency is 6 in every channel of every capture.
The ``cnv_*`` inputs change at a random time between 0.4 and 4.3 ns after
each sample clock edge, with random values before that time.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``test=workload``
     - sustained wide-mode traffic with continuous triggers, prints ``set_link_cycles`` and ``strobe_latency_cycles``; the activity for power
   * - ``test=narrow``
     - narrow-mode traffic after an apply that switches the rate
   * - ``test=switch``
     - 16 live rate switches with traffic, each following capture against the model; a second instance of ``top_clocking`` in the testbench, fed with the same ``smp_w`` and ``smp_n`` and switched 16 times at random times, has every high and low phase of its mux output measured against 4.34 ns
   * - ``test=reset_smp``, ``test=reset_lnk``, ``test=reset_apb``
     - each reset alone at its minimum length from a random time in mid-traffic, with an access in the first cycle after it ends, and the following frames checked whole; ``test=reset_smp`` then stops ``lnk_clk`` across sample resets
   * - ``test=reset_all``
     - all resets together at their minimum lengths, then normal operation
   * - ``test=backpressure``
     - long ``m_axis_tready`` low periods in wide mode
   * - ``test=apb_errors``
     - every ``apb_pslverr`` case, reset values, W1C behaviour and the interrupt
   * - ``test=search``
     - a full 32-lag search at unequal window powers, in which only the normalized peak finds the true lag
   * - ``test=align``
     - loop delays 0, 5 and 16 aligned by the integer delay, delay and phase changed between captures, ``cnv_valid`` low around the strobe in one channel
   * - ``test=contention``
     - a counted strobe while one channel holds two unread captures, an apply during continuous triggers, settings written during an apply, a second apply while busy, an ``IRQ_STATUS`` bit set by hardware in the cycle of its clearing write, and six applies that each wait for a set in flight while a strobe arrives in every second sample clock until ``STATUS.apply_busy`` clears, every strobe checked as dropped and counted in ``DROP_COUNT``

The mux phase measurement runs on a second instance because the testbench
may not probe inside the design. It sees the same clocks and the same unit,
but its switch times are the testbench's, not those of the apply handshake
inside the design. A threshold set above 4.34 ns made the run fail, which
shows that the measurement is live.

Only ``smp_w`` and ``smp_n`` must run when ``rst_smp_n`` is released
(Integration notes, Resets), so ``lnk_clk`` may stand still across a sample
reset. The sample reset run ends with 16 rounds. In round N a sample reset is
released, ``lnk_clk`` stops low after its Nth edge from that release, and a
second sample reset, an apply and one capture set follow while it stands. When
``lnk_clk`` runs again, the set must be the next four frames on the stream,
checked whole. Over the rounds the clock stands still in each step of the FIFO
clear handshake that the first reset starts, including the steps after the
read side has acknowledged, where the second reset finds the write side
waiting. The rounds add about 800 us of simulated time and 1 to 2 s to the
run, and all twelve runs take 17 s together. A copy of the framer that lets
the write side write in the cycle before it starts the clear that a sample
reset asked for passed every run of the previous testbench. It lost the set in
round 6 with the listed seed, and first in round 6 or 7 with seeds 1 to 7.
The rounds stop at the first error, so a failing run ends early.

The cycle in which an apply is accepted cannot be seen at the ports. In the
contention run both settings count every strobe and ``cnv_valid`` is held low
during the apply, so every strobe of the stream must be dropped, whichever one
meets the acceptance. Each stream starts at a random phase, which gives each of
the six applies an even chance of a strobe in exactly the accepting cycle. A
probe of the acceptance in a local build, which is not part of the testbench,
found such a strobe in 4 of the 6 applies with the listed seed and in 3 to 6
over 12 seeds. Two altered copies of the trigger, one that leaves that strobe
uncounted and one that starts a set with it, passed every run of the previous
testbench and failed the contention run at the first apply that met a strobe.

Layout checks of the project
----------------------------

The sign-off command judges the netlists and layouts of each level. The
project's own scripts cover what it does not measure, and ``make signoff``
runs them after both sign-off runs. Each was run once on an input that it
must reject, and those runs stay in the targets.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - bad input that it rejects
   * - ``flat-timing``
     - both final netlists linked as one design, the antenna diodes that the SPEF names placed again, the top's SPEF and the channel's read for each instance, one session per mode and corner: setup and hold slack, insertion delay and skew of each clock domain over the channels and the top, the stages of the sample tree (mux output, channel pins, channel registers), every loaded net annotated, every SPEF line applied and each net's wire capacitance equal to its SPEF total
     - a channel SPEF with four planted faults (two nets removed, a resistor on a missing instance, a coupling capacitor between two other nets), each of which must be reported by name; an SDC that sets a clock-path transition limit of 0.2 ns, which must fail on clock slew
   * - ``switchover``
     - the top's final netlist with delays written from the routed database at the slow and the fast corner, the channels as RTL: 16 live rate switches at random relative phases of ``smp_w`` and ``smp_n``, every high and low phase at the mux output and at ``u_channel_0/smp_clk`` against the same phase of ``smp_w`` there, and each capture after a switch against the reference model, in Icarus
     - the same netlist with the mux enables taken straight from their synchronizers' inputs
   * - ``views-check``
     - each level's hand-off views (LEF, Liberty per corner, netlist, SPEF, mode SDCs) loaded in fresh sessions, every net annotated, worst setup and hold per mode and corner, and the channel's Liberty arcs at its ports against its own timing of the same arcs at the table points, within 0.05 ns
     - a fast Liberty that carries the slow corner's clock-to-output
   * - ``scan-flush``
     - each chain traced from ``scan_in`` to ``scan_out`` through scan data inputs and lockup latches, no functional load on a scan input, then a pattern longer than the chain shifted through every chain in Icarus and compared bit for bit after the traced number of cycles, for the channel and for the top with its four channels
     - a channel netlist with one scan flop's scan enable tied low, and one with a flop's data input moved onto ``scan_in[0]``
   * - ``reset-xcheck``
     - every register unknown, all resets asserted for their minimum lengths with the clocks running at random phases, then no control output unknown and every register with a reset value read back over APB, in Icarus
     - the top with ``rst_lnk_n`` never asserted
   * - ``check-tm2``
     - TopMetal2 lines closer than 5 um where one is wider than 5 um and they run side by side for over 50 um (the kit's TM2.bR), in the top's GDS
     - a generated GDS with two such pairs
   * - ``check-utilization``
     - the channel's standard-cell area over its core less the SRAMs and their halos, at the floorplan, against 52% with 2 points either way
     - the channel's floorplan with 5,921 delay cells added

The simulations are zero-delay apart from a 0.1 ns output delay on the
kit's flops and latches, so they show no hold or skew problem in
``shift``. Those are left to the timing checks. The scan flush checks the
lockup latches by structure. The mode SDCs set no clock-path transition
limit, so ``flat-timing`` reports clock slew without judging it, and the
sign-off command's own limit on clock pins applies. ``flat-timing`` and
``switchover`` read the flow's one SPEF at both corners, where sign-off
extracts each corner on its own, and ``switchover`` annotates no timing
checks, which stay with the timing runs.

Mutant survivors
----------------

The mutant check draws 30 mutants over all modules and 20 in control logic.
The testbench catches 26 of the 30 (26 are required) and 17 of the 20 (14
required). The framer's ``!reset_pending`` stuck at 1 in its write permission
survived the previous testbench and is caught by the rounds of
``test=reset_smp`` in which ``lnk_clk`` stands still. ``u_apb.res_word`` never
reset is set aside by the check and redrawn. Each remaining survivor was
examined against the stimuli that the specification allows, with resets in
mid-operation and stopped clocks among them, and no test at the ports can
show it for the reason given.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port-level test shows it
   * - ``u_trigger.apply_broadcast``, ``u_channel_3.u_fracfilter.filtered_valid``, ``u_channel_1.u_control.read_request``, ``u_channel_3.u_control.read_credit`` never reset
     - each copies a register that is reset. The sample clock stops while ``rst_smp_n`` is low and restarts two edges before the retimed reset releases on the third, in the top and in the channels, so each copy holds 0 again before anything that reads it leaves reset, whatever it held when the reset came
   * - ``u_channel_1.u_delay.line`` never reset
     - the line is read only at an integer delay above 0, which needs an apply after the sample reset. No capture can start without that apply either, and its refill of 64 valid samples shifts all 16 entries out before any captured or correlated sample uses them
   * - ``smp_w`` side clock gate, CLK pin inverted
     - the wide sample clock then runs on the falling edge of ``smp_w``, half a period early. Every ``cnv_*`` input may change only from 0.4 ns to 4.3 ns after the rising edge, so it is stable at that falling edge (4.34 ns, since the constraints give ``smp_w`` equal phases) and holds the value that the rising edge would take. A stop of ``smp_w`` outside a reset release and a rate change does not help, because the mutant still takes the same inputs in the same order and only takes its last edge before the stop sooner. All other ports are asynchronous to the sample clock, and the specification fixes no cycle in which a word crosses to them
   * - ``frame_state == FRAME_IDLE`` stuck at 1 in ``framer_empty``
     - the term is implied by an empty set queue, since the state leaves idle only with a queued set and returns to it on the edge that removes the set

Flow and sign-off
-----------------

On the failing channel path of run channel-route-3 the flow read +3.91 ns
after the clock tree and sign-off -1.332 ns. The two parted in three
places (run record flow_correlation): antenna repair rerouted the net the
long way round after the last repair (4.30 ns), sign-off extracts the slow
corner with 12% more capacitance than the flow's SPEF (0.78 ns on that path,
0.22 ns at the median critical endpoint of both levels), and the channel's
Metal5 carries 0.188 fF/um nominal against the platform's 0.086, which put
the flow's clock latencies 0.5 to 0.6 ns short. The flow now repairs again
after antenna repair, scales its estimates and the timing views by sign-off's
factor at each corner, and takes the channel's Metal5 at its routed figure.
No layer RC alone brought the global-route estimate within 0.1 ns of
sign-off on that path, since a single net's estimate scatters by about 20%.

ECO stage
^^^^^^^^^

Each level ends with an ECO stage on its routed database
(``flow/common/eco.py``). It extracts the routed layout, scales the SPEF by
sign-off's capacitance factor at each corner, and times every mode at every
corner in a session of its own with the mode's constraints, as sign-off
reads the layout. Its worst setup and hold equal sign-off's on the
channel of run closure-2 to the picosecond (+0.404 and +0.283 ns, wide,
slow). From those figures it plans its edits, makes them in the flow's
session, routes the touched nets incrementally, and times the result again.

.. list-table::
   :header-rows: 1

   * - edit
     - when
   * - buffer on an output port
     - the port's net reaches other pins, or is driven by anything but a buffer
   * - buffer near far clock pins
     - a register clock pin over 0.140 ns of slew at the typical corner
   * - buffer beside a driver
     - a pin of its net over Liberty's slew or capacitance limit
   * - balancing buffer removed
     - the whole clock cone behind it still arrives at or above the median register arrival without it (channel only)
   * - hold cells in front of the frame strobe register
     - hold short of 0.15, 0.10 or 0.08 ns at the slow, typical or fast corner (top only)
   * - buffer in front of a sample clock pin
     - a register or FIFO SRAM of the top that arrives more than 0.10 ns before the median of the top's sample registers, and less than 0.5 ns before it, which leaves out the mux's own synchronizers (top only)

Buffers are removed in a session of their own, and fillers go in from a
fresh session. Cells destroyed while the incremental route was active left
the instance table so that the filler placer stalled in it for over 15
minutes. The stage writes ``build/flow/eco/LEVEL/eco_report.txt`` with both
timings and the edits. It stops only when the flow fails, since sign-off
judges the result.

Frame strobe hold
^^^^^^^^^^^^^^^^^

The frame strobe enters at ``cnv_frame`` between channels 1 and 2 and runs on
Metal3 along the 40 um gap between them to its port register
``u_trigger/frame_port`` on the east side of the top. The register is clocked
through the sample clock mux and the top's tree, about 3.7 ns after the port
clock at the slow corner, while the strobe may change 0.4 ns after it. Its
hold is repaired after the clock tree by delay cells in front of the register
(``flow/common/top_frame_padding.tcl``) until it keeps 0.20, 0.15 and 0.13 ns
at the slow, typical and fast corner. These are the ECO stage's margins with
0.05 ns added for the estimate. The top's global route prints the same figure
on its routes (``frame strobe hold at global route`` in its log).

Both time the strobe with ``frame_slacks`` (``flow/common/frame_hold.tcl``),
which takes the worst path over every clock of the register at each corner and
estimates the nets of the strobe's data path again at 0.079 fF/um and 0.44
ohm/um. Those are the figures that the strobe's nets extract at in the gap.
Every other net keeps the flow's estimate. After a rebuild, the last figure of
the padding and the ECO stage's figure before its edits must agree within 0.05
ns at each corner, unless a later stage changed the strobe's path.

Until release 1.1 the flow read this hold 1.1 to 1.4 ns better than sign-off,
and its padding added nothing. Two errors parted them (run record
frame_strobe_correlation). First, the padding took the first path that
``find_timing_paths -group_path_count 1`` returned. The flow SDC times
``cnv_frame`` against ``scan_clk``, ``smp_n`` and ``smp_w``, one path group
each, and the ``scan_clk`` group comes first. Its input delay counts from the
mean scan clock arrival, so it holds 1.4 to 3.3 ns more than the sample clock
paths, and the padding compared the ``scan_clk`` paths with its margins.
Second, the strobe's nets extract at half the platform's wire capacitance
(0.079 against 0.173 fF/um for signal wires and 0.183 fF/um for Metal3),
because no other wire runs beside them in the gap. On the platform's figures
the data path read 0.80 ns slower after the tree and 0.85 ns slower at global
route than sign-off at the slow corner. Input delay, clock source latency,
derates, uncertainty and CRPR are equal in both views. On the routed database
the flow's three-corner session with the flow SDC gives sign-off's figures
exactly, so the corner handling and the SDC do not part them. No generated or
divided clock and no arc of the channel's timing model lies on the path.

The table gives the strobe's hold on the release 1.1 databases, in ns. The
rows before routing and the first sign-off row are for the netlist before the
ECO stage's cell.

.. list-table::
   :header-rows: 1

   * - view
     - slow
     - typical
     - fast
   * - sign-off, before the ECO stage
     - -0.261
     - -0.095
     - +0.003
   * - after the tree, former reading (``scan_clk``)
     - +3.881
     - +2.554
     - +1.807
   * - after the tree, ``frame_slacks``
     - -0.277
     - -0.114
     - -0.014
   * - global route, stock repair's reading
     - +0.521
     - +0.406
     - +0.346
   * - global route, ``frame_slacks``
     - -0.358
     - -0.138
     - -0.009
   * - sign-off, routed release
     - +0.285
     - +0.250
     - +0.239
   * - routed release, flow session, worst path
     - +0.285
     - +0.250
     - +0.239

On the clock tree database the fixed padding adds one cell and then reads
+0.267, +0.230 and +0.221 ns, where the ECO stage's one cell gave +0.285,
+0.250 and +0.239 ns at sign-off. After the tree the capture clock agrees with
sign-off only in total (3.722 ns at the slow corner). The trunk net into
``wire2875`` is estimated as a signal wire, whose resistance makes that buffer
0.06 ns late, while the tree buffers read up to 6 ps early each. At global
route the platform's Metal2 and Metal3 figures put the clock 0.08 ns late at
the slow corner, so that figure is 0.10 ns pessimistic there.

Synthesis warnings
------------------

Hierarchical synthesis of the channel reports 49 bits of the filter's
coefficient table as used but without a driver (bits 11 to 1 of ``table_0`` and
``table_3``, 14 to 1 of ``table_1`` and 13 to 1 of ``table_2``). The RTL drives
every bit in every branch of the case. The slang front end turns the case into a
16-word ROM, and the first of the two passes that ``SYNTH_HIERARCHICAL`` runs
drops the seven bits that are constant over the table and merges the other 49
bits of the ``coef_*`` registers into a clocked read port. The port then drives
``coef_*`` itself, and the table wires feed only the left-over register bits,
whose outputs have no load. The first pass ends before the cleanup that deletes
those bits, so the checks at the start of the second pass report the wires, and
its first ``opt_dff`` and ``opt_clean`` remove them. No undriven bit reaches a
register or a port. The later checks and ``synth_check.txt`` report 0 problems,
the netlist contains no table wire, and it holds exactly one flop for each of the
41 distinct non-constant table columns. A flat synthesis gives no such warning.
Mapping the ROM to logic in a ``SYNTH_CANONICALIZE_TCL`` hook removes the
warnings without an RTL change, but it changes the netlist and widens the
derived channel outline by 3.36 um, so it is left for the next full rebuild.

Not checked
-----------

* The restart of the divider count in the accepting cycle on its own. With the
  divider at 0 in both settings, which the drop check needs, a strobe in that
  cycle and one in the cycle after it give the same result at the ports.
* The channel's limit of 6 words after ``rd_ready`` falls, which is
  internal; only the absence of loss under backpressure is checked.
* A capture through the scan chains. The scan flush shifts only.

Known weaknesses
----------------

* When ``rst_smp_n`` is asserted while a FIFO clear started by ``rst_lnk_n``
  is waiting for its acknowledge, the write side runs a second full clear
  handshake after the sample reset, because its pending flag is released
  one edge after the pointer is zeroed. No word is lost and the open frame
  is still completed, but the first write comes later than it needs to.
  This was found by reading the design and has no test.
* The top's nets into channel inputs have no antenna diode of their own.
  The channel's abstract gives no gate area for its inputs, so the router's
  check at the top cannot judge them, and the sign-off antenna check says
  it did not check them. Diodes beside those pins would stand in the
  channel beside the column that channel 0's nets need.
* The channel's converter window rests on a band of trunk latency that the
  top's flow holds on its estimate, with 0.15 ns allowed for the routed
  trunk. In run closure-1 the routed pins arrived up to 0.18 ns before the
  band's lower edge, and the typical and fast rows are scaled from the slow
  one by the ratios of an earlier layout.
* The strobe's wire figures in ``frame_slacks`` were extracted from the
  layout of run closure-3. A strobe that leaves the gap between channels 1
  and 2, or gains neighbours there, extracts differently, and the agreement
  within 0.05 ns rests on the clock tree's errors cancelling after the tree.
  A replay of the top from the clock tree stage through detailed routing
  with the fix read +0.503, +0.394 and +0.354 ns after the tree and +0.530,
  +0.421 and +0.375 ns on the routed layout in the wide mode, but neither
  the ECO stage nor sign-off has run on a layout with the fix.
* The channel rebuilt from unchanged synthesis, configuration and hooks in
  run closure-3 did not repeat the layout of run closure-2: its two slow
  clock pins were gone, its clock spread was 0.472 ns against 0.574 ns, and
  a net of the delay line was 0.03 ns over its slew limit. The cause was
  not traced. ``make signoff`` from an empty build folder at commit 14e45b1
  then gave final netlists of both levels identical to run closure-3's and
  the same figures, so the present flow did repeat. The ECO stage plans
  from what it measures rather than from a fixed list in either case.
* The sample reset run's rounds with ``lnk_clk`` stopped rest on reading the
  clock table of the Integration notes (Resets) as allowing ``lnk_clk`` to
  stand still across a sample reset. The specification does not say so in
  as many words.
* The switchover simulation takes its delays from the flow's nominal SPEF
  at both corners and checks no timing, and a seed other than the one run
  may miss the mutant (about one switch in four gives a short phase).
* The views check fails on the channel's clock-to-output arcs at the large
  loads of the model's tables. In run closure-3, 99 of 1,064 arcs at the
  slow corner are over the 0.05 ns tolerance, on ``res_data``,
  ``res_ready`` and six ``scan_out`` bits, up to 2.03 ns optimistic on
  ``scan_out[2]`` at 2.4 pF (1.58 ns in run closure-2). The views loaded as
  an integrator loads them give the same worst slacks as sign-off at every
  corner and mode.
* Gate simulation of the synthesized channel had once failed from a random
  start, because the top's result registers, behind clock gates that
  stayed closed during reset, missed their reset in RTL simulation. The
  gates now open while their reset is asserted, and gate simulation passes
  on both levels.
