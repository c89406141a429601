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
     - each reset alone at its minimum length from a random time in mid-traffic, with an access in the first cycle after it ends, and the following frames checked whole; ``test=reset_smp`` then stops ``lnk_clk`` across sample resets and meets the padding's last word with a second sample reset, and ``test=reset_lnk`` asserts a sample reset while the FIFO clear of a link reset waits for its acknowledge and holds long link resets over a completing capture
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

``lnk_clk`` may stop at any time other than the release of ``rst_lnk_n``
(Integration notes, What the chip must guarantee), so it may stand still
across a sample reset. The sample reset run ends with 16 rounds. In round N a
sample reset is released, ``lnk_clk`` stops low after its Nth edge from that
release, and a second sample reset, an apply and one capture set follow while
it stands. When ``lnk_clk`` runs again, the set must be the next four frames
on the stream, checked whole. Over the rounds the clock stands still in each
step of the FIFO clear handshake that the first reset starts, including the
steps after the read side has acknowledged, where the second reset finds the
write side waiting. The rounds add about 800 us of simulated time and 1 to 2 s
to the run. A copy of the framer that lets the write side write in the cycle
before it starts the clear that a sample reset asked for passed every run of
the previous testbench. It lost the set in round 6 with the listed seed, and
first in round 6 or 7 with seeds 1 to 7. The rounds stop at the first error,
so a failing run ends early.

In release 1.3, whose testbench is tb/ with ``eco/release_1_3_test.patch``
applied, the link reset run ends with 8 rounds in which a sample reset meets the FIFO
clear of a link reset while the write side waits for the acknowledge
(Interface specification, Resets). Each round applies the narrow rate once
the previous set has arrived, holds ``rst_lnk_n`` low for 40 ns at a random
time, and asserts ``rst_smp_n`` 24 to 52 ns after it rises, inside the span
in which the specification has the write side waiting at any phase.
``lnk_clk`` stops when ``rst_smp_n`` rises. An apply at the wide rate and one
capture set follow, and ``lnk_clk`` runs again 40 to 400 sample clocks after
the set is complete. The testbench times the first word on ``m_axis_tdata``
from the first ``lnk_clk`` edge and counts the clear handshakes by the
specification's windows for one and for two. A round fails on two
handshakes, on a time in neither window, and on more sample clocks than the
specification's bound. The run prints the largest count of sample clocks as
``clear_first_word_cycles``, and the set must then arrive whole. The link
reset comes at the narrow rate, because at the wide rate release 1.2's read
side acknowledges before its own domain has left reset and then asks for a
second clear of its own, which release 1.3's change of the link side's flag
removes.

Release 1.2's framer releases the write side's clear mark only at the edge
that zeroes its pointer. When the acknowledge rises during the sample reset,
that edge comes while the reset still holds the mark. With that framer the
run failed in round 1 (run clear-overlap-1)::

   BENCH FAIL at 254360.000 ns: round 1: first word 270.000 ns after lnk_clk ran again, so the FIFO was cleared by 2 handshakes, expected 1
   BENCH FAIL at 254360.000 ns: round 1: first word 32 sample clocks after lnk_clk ran again, at most 19 allowed

With seeds 1 to 24 it failed in round 1 every time, at 250 to 280 ns and
29 to 33 sample clocks. A framer that drops the mark while the pointer
stands at zero passed all 8 rounds of each of those seeds, with 150 or
160 ns and 17 to 19 sample clocks (run clear-overlap-1). The rounds add
about 420 us of simulated time and 1 to 1.5 s to the run, and all twelve
runs took 18.3 s together, one after another.

Release 1.4's tests are ``eco/release_1_4_test.patch``. The link reset run
ends with 5 rounds at the wide rate with every ``cnv_valid`` high and the
stream idle. ``rst_lnk_n`` is held low for 150, 300, 450, 600 and 750 ns
over the edge at which a capture set completes (strobe edge 0 plus 517,
checked afterwards), and stays low at least 100 ns past it. The set must
then arrive whole with the next set number. The sample reset run ends with
20 tries. In each, while frame 0 of a new set has 36 words left, a 70 ns
sample reset is followed by one of 80 ns whose start comes 135 to 230 ns
after the first in 5 ns steps. After the padded frame nothing may arrive
until the FIFO has been cleared, and the next frame must be the header of
channel 0 of the next set. The second reset reaches the padding's last
word only when it finds the write side in ``CLEAR_RELEASE``, so these tries
rest on the second handshake of the first known weakness below. Release
1.3's RTL failed both runs, with seeds 1 to 24 (run tests-1-4).

``NUM_CORRELATORS`` sizes the correlators, and the sign-off bench cannot
override it, so ``make bench-correlators`` builds a testbench of its own
(``tb/correlators_tb.sv``, added by the same patch) with the top at eight
correlators in Verilator, with the kit's cell and SRAM models. It checks
``ID`` and that ``WINDOW`` rejects 4 and 15, and runs four sets at windows
1, 2, 3 and 0 with loop delays 0, 5, 11 and 16. Every ``RES_K_CORR_j`` is
compared with the testbench's own correlation at lag -16 + 8w + j, and both
sums and the window with its own figures. It is part of ``make ci``.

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
     - both final netlists linked as one design, the antenna diodes that the SPEF names placed again, the top's SPEF and the channel's read for each instance, one session per mode at the slow, typical and fast corners: setup and hold slack, insertion delay and skew of each clock domain over the channels and the top, the stages of the sample tree (mux output, channel pins, channel registers), the slack through every channel pin, the rising and falling transition at every pin of every clock network against the SDC's clock-path limit, every loaded net annotated, every SPEF line applied and each net's wire capacitance equal to its SPEF total
     - a channel SPEF with four planted faults (two nets removed, a resistor on a missing instance, a coupling capacitor between two other nets), each of which must be reported by name; an SDC that sets a clock-path transition limit of 0.05 ns, which must fail on clock slew
   * - ``switchover``
     - the top's final netlist with delays written from the routed database and the corner's own SPEF at the slow and the fast corner, the channels as RTL: 16 live rate switches at random relative phases of ``smp_w`` and ``smp_n``, every high and low phase at the mux output and at ``u_channel_0/smp_clk`` against the same phase of ``smp_w`` there, and each capture after a switch against the reference model, in Icarus
     - the same netlist with the mux enables taken straight from their synchronizers' inputs, at each corner, which must fail on a short phase at the mux output
   * - ``views-check``
     - each level's hand-off views (LEF, Liberty per corner, netlist, SPEF, mode SDCs) loaded in fresh sessions, every net annotated, and worst setup and hold per mode and corner. The slack through every channel pin in the top's sessions against flat timing's slack through the same pin, within 0.02 ns at the inputs (0.1 ns where a latch drives the pin) and 0.05 ns at the outputs. The channel's clock-to-output arcs against its own timing at the table points inside each output's declared ``max_capacitance``, within 0.05 ns. The top's own Liberty against flat timing of both final netlists, within 0.02 ns (Top timing model, below)
     - a fast Liberty that carries the slow corner's clock-to-output, a slow Liberty whose ``cnv_*`` setup and hold tables ask 0.03 ns less, and a slow top Liberty that asks 0.05 ns less setup at ``cnv_tx_1[20]`` and gives 0.05 ns less clock to output at ``m_axis_tdata[0]``, where both ports must be named, and a slow top Liberty whose clock-to-output tables hold the sharpest clock edge's delays at every clock slew, which must fail at the other clock slews alone
   * - ``scan-flush``
     - each chain traced from ``scan_in`` to ``scan_out`` through scan data inputs and lockup latches, no functional load on a scan input, every scan flop on a chain but the spare flops whose inputs are all tied and whose output drives nothing, then a pattern longer than the chain shifted through every chain in Icarus and compared bit for bit after the traced number of cycles, for the channel and for the top with its four channels
     - a channel netlist with one scan flop's scan enable tied low, one with a flop's data input moved onto ``scan_in[0]``, and one in which a spare flop takes a functional data input
   * - ``reset-xcheck``
     - every register unknown, all resets asserted for their minimum lengths with the clocks running at random phases, then no control output unknown and every register with a reset value read back over APB, in Icarus
     - the top with ``rst_lnk_n`` never asserted
   * - ``channel-clock-slew``
     - the channel on its own, with ``smp_clk`` driven by the ``sg13g2_buf_4`` of its constraints, its final database and the corner's SPEF: the rising and falling transition at every pin that the timer puts on a clock network against the SDC's clock-path limit, in every mode at the slow, typical and fast corners
     - a copy of the ``wide`` SDC with a clock-path limit of 0.05 ns, which must fail
   * - ``antenna-gds``
     - the kit's KLayout antenna deck made strict by three edits, on each level's GDS with the metal and gates inside its SRAMs and channels: a driver or diode protects a net only from the metal that joins it, and a diode does not raise the limit from Ant.b's 200 to Ant.e's. Every marker fails, as does a report without the deck's last rules
     - a generated GDS with one 0.5 um2 gate under a 2,000 um2 Metal2 plate and no diffusion, which must fail with a ratio of 4000.4 on Metal2
   * - ``check-tm2``
     - TopMetal2 lines closer than 5 um where one is wider than 5 um and they run side by side for over 50 um (the kit's TM2.bR), in the top's GDS
     - a generated GDS with two such pairs
   * - ``abstract-check``
     - the top's LEF placed in a small chip floorplan with a cell of the keep-out's size filling the keep-out, which ``check_placement`` must accept while it rejects a cell in the middle of the block; obstructions on every routing layer covering the outline less the keep-out and, on TopMetal2, less the margins beyond the strap ends; supply pins equal to the TopMetal2 straps in the top's database; antenna areas on every signal pin of both LEFs; the channel's LEF read under the top's routed DEF, with every connected channel input judged by ``check_antennas`` and no top net into a channel breaking the rule
     - both LEFs turned back into the style of ``write_abstract_lef`` alone, without antenna areas and with the whole outline obstructed
   * - ``check-utilization``
     - the channel's standard-cell area over its core less the SRAMs and their halos, at the floorplan, against 52% with 2 points either way
     - the channel's floorplan with 5,921 delay cells added

The floorplan check of CI (``scripts/check_floorplan.py``, ``make
check-floorplan``) also holds the spare cells of each level to its
``SPARE_GROUPS``: the count of each kind, inputs tied within the group,
outputs free, dont_touch on all but the flops, and the spread given in the
Design plan (Floorplan, Spare cells). ``make check-floorplan-fault`` runs it
on a copy of the placed channel with one spare buffer removed and one
spare gate's dont_touch cleared, and expects both items to fail.

The simulations are zero-delay apart from a 0.1 ns output delay on the
kit's flops and latches, so they show no hold or skew problem in
``shift``. Those are left to the timing checks. The scan flush checks the
lockup latches by structure.

The timer's slew check leaves out the SDC's clock-path limit, so sign-off's
electrical check does not judge it. ``flat-timing`` reads the clock network
of each mode from every clock source across live arcs (wires, buffers,
clock gates, muxes) to the clock pins of registers, latches and SRAMs, and
stops with an error when the timer places any pin in a clock network that
this walk did not reach, unless case analysis holds that pin constant. It
also stops on a clock-path limit line that it cannot parse, and on a clock
without a limit while others have one. Every pin transition over the limit
is listed in ``MODE_CORNER.clock_slew.rpt``.

``flat-timing`` scales the flow's nominal SPEF by sign-off's capacitance
factor of each corner, and ``switchover`` reads the corner SPEF that the
top's abstract writes with the same factors. ``switchover`` annotates no
timing checks, which stay with the timing runs.

Rate switching on the layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make switchover`` starts three runs together: the final netlist at both
corners (``build/switchover``) and the mutant at the slow and at the fast
corner (``build/tests/switchover_unsync_slow`` and ``_fast``). They take
four threads, and all of them use the same seed (``SWITCHOVER_SEED``, 1
unless set) and 16 switches. The target fails when the final netlist fails
at either corner, or when a mutant run passes or fails without a short
phase at the mux output. The delays of each corner come from the routed
database, the corner's Liberty views and ``6_final_slow.spef`` or
``6_final_fast.spef``, which the top's abstract writes, so ``own-checks``
builds ``abstract-top`` ahead of ``switchover``. A corner SPEF older than
the nominal one fails the run. Each simulation stops after 3,600 s. One
took 958 s alone (run switchover-catch-2) and 1,460 to 1,512 s beside the
top's sign-off (run release-1-3), so the limit catches a hung simulation
without cutting off a slow one.

The switches alternate, starting with a switch to narrow. Before each apply
the testbench stretches one low phase of a generator so that ``smp_n``
rises a chosen time after ``smp_w``, and that phase then holds through the
switch. The eight switches of each direction take one phase from each
eighth of the 8.68 ns period, at a random point in it and in a random
order. The summary names the switches after which the mux output showed a
phase shorter than ``smp_w``'s own.

In the mutant, ``wide_enable`` rises at the first ``smp_w`` edge after
``narrow_enable`` falls, so on a switch to wide the mux output stays low
for 8.637 ns less the phase at the slow corner and 8.672 ns less it at the
fast corner. That is shorter than ``smp_w``'s own low phase for phases
from about 4.35 ns up to 8.37 to 8.41 ns at the slow corner and 8.41 to
8.56 ns at the fast corner, where ``smp_w`` rises before ``narrow_enable``
has fallen and the gate opens a period later. A switch to narrow never
gives a short phase, because ``narrow_enable`` still waits for
``wide_enable``. With phases drawn over the whole period, the mutant gave
these catches in run switchover-catch-1 (run record switchover_catch):

.. list-table::
   :header-rows: 1

   * - corner
     - seeds
     - switches to wide with a short phase
     - fewest in one run
     - switches to narrow with a short phase
   * - slow
     - 2 to 5
     - 14 of 32
     - 2 of 8
     - 0 of 32
   * - fast
     - 2 to 5
     - 15 of 32
     - 1 of 8
     - 0 of 32

Pooled, 29 of 64 switches to wide were caught (0.45), with a one-sided 95%
lower bound of 0.35. With phases drawn over the whole period, a run of 16
switches misses the mutant with a probability of (1 - p) to the 8th power,
0.8% at 0.45 and 3% at the bound. One miss in a thousand runs at the bound
would take 34 switches, or about 34 minutes a run. With k slices in each
direction, a range of phases that covers a fraction p of the period holds
at least floor(pk) - 1 whole slices, so every run meets it when k is at
least 2/p. At the bound that is 6 slices, so the 16 switches of the
specification, with 8 slices, are kept.

Run switchover-catch-2 is ``make switchover`` with seed 1 on the layout of
run closure-3. It took 958 s, and every shortest phase of the final
netlist equals ``smp_w``'s own phase at the same probe:

.. list-table::
   :header-rows: 1

   * - corner
     - probe
     - shortest high (ns)
     - shortest low (ns)
     - ``smp_w`` high there (ns)
     - ``smp_w`` low there (ns)
     - delay from the ``smp_w`` port (ns)
   * - slow
     - mux output
     - 4.389
     - 4.291
     - 4.389
     - 4.291
     - 0.553
   * - slow
     - ``u_channel_0/smp_clk``
     - 4.479
     - 4.201
     - 4.479
     - 4.201
     - 1.905
   * - fast
     - mux output
     - 4.356
     - 4.324
     - 4.356
     - 4.324
     - 0.233
   * - fast
     - ``u_channel_0/smp_clk``
     - 4.376
     - 4.304
     - 4.376
     - 4.304
     - 0.814

All 16 captures matched the model at both corners. The mutant gave a short
phase after 4 of its 8 switches to wide at each corner (shortest low 0.387
ns slow and 0.422 ns fast at the mux output). With seeds 2 to 5 at each
corner (run switchover-catch-3) it gave one after 3 or 4 of the 8 in every
run.

Top timing model
^^^^^^^^^^^^^^^^

The chip times the block with ``dpdcap_top_slow.lib``, ``dpdcap_top_typ.lib``
and ``dpdcap_top_fast.lib``, so ``views-check`` compares their setup, hold
and clock-to-output arcs with flat timing of both final netlists, loaded as
``flat-timing`` loads them (``scripts/flat_timing.py``, with the session's
work in ``scripts/views_flat.tcl``). Every mode at every corner is a session
of its own, and four run at a time on one thread each.

The session reads the mode SDC as the views were written from the flow SDC,
with each port delay named by its clock alone and without the port driving
cells. Every input then gets a zero delay from every clock, every pair of
clocks is cut and the uncertainty is zero, while the mode's case analysis and
derates stay. Setup and hold are read from the required times at each input,
as ``flow/common/view_tables.tcl`` reads them for the model, at every pair of
the tables' slews (0.0186 to 0.6408 ns) set as ideal edges at the clock port
and at the input. The model declares no ``max_transition`` on its inputs, so
the tables' range is the limit. Clock to output is read without derates at
three external loads of each output's table (the smallest, the middle one and
the largest up to its ``max_capacitance``, each less the pin's own
capacitance), each at every clock slew of the table. A port load takes effect
only when the output nets are read again, from a copy of the top's SPEF that
holds those nets alone, so each load is read once and the clock slews are
stepped under it. Every load and every clock slew times the whole design
again.

Each arc is compared at its table's own points, so no interpolation enters,
and must agree within 0.02 ns. The check also fails where flat timing times
an input or output that the model has no arc for, where a point inside the
limits was not timed, where a kind of arc has nothing compared in a mode and
where a port load changes no delay. Inputs that the mode's case analysis
holds constant are left out. So are the three reset ports, which the mode
SDCs bound by ``set_max_delay`` and whose arcs the model keeps as
``write_timing_model`` wrote them (Integration notes, Hand-off views). The
summary lists the arcs of the model that no mode times, those of ``scan_en``
and ``scan_mode`` among them, and the clock tree path arcs of the clock pins
are not compared. The bad input reuses the flat timing of the full run
(``--flat-arcs``), which depends on the model's table points but not on its
values.

On release 1.4's layout (run views-slew-1) the nine sessions took 13.8 min
and the whole views check 16.3 min for its 36 sessions, on a machine shared
with the top's sign-off. A slow-corner session alone took
7.1 min. The table gives the largest difference of each kind in ns, with
clock to output at the sharpest clock slew (0.0186 ns) and at the four
others, each over the three loads.

.. list-table::
   :header-rows: 1

   * - corner
     - mode
     - setup
     - hold
     - clock to output, late / early
     - at the other clock slews, late / early
   * - slow
     - ``wide``
     - 0.016
     - 0.018
     - 0.017 / 0.016
     - 0.017 / 0.016
   * - slow
     - ``narrow``
     - 0.016
     - 0.018
     - 0.017 / 0.016
     - 0.017 / 0.016
   * - slow
     - ``shift``
     - 0.011
     - 0.012
     - 0.005 / 0.004
     - 0.005 / 0.006
   * - typical
     - ``wide``
     - 0.011
     - 0.012
     - 0.012 / 0.010
     - 0.012 / 0.010
   * - typical
     - ``narrow``
     - 0.011
     - 0.012
     - 0.012 / 0.010
     - 0.012 / 0.010
   * - typical
     - ``shift``
     - 0.009
     - 0.010
     - 0.004 / 0.002
     - 0.004 / 0.005
   * - fast
     - ``wide``
     - 0.007
     - 0.008
     - 0.008 / 0.007
     - 0.008 / 0.008
   * - fast
     - ``narrow``
     - 0.007
     - 0.008
     - 0.008 / 0.007
     - 0.008 / 0.006
   * - fast
     - ``shift``
     - 0.007
     - 0.007
     - 0.003 / 0.002
     - 0.003 / 0.005

Clock to output grows by 0.21 to 0.22 ns from the sharpest to the slowest
clock edge at the slow corner, 0.15 to 0.17 ns at the typical corner and
0.11 to 0.12 ns at the fast corner. The late arcs keep their difference at
the sharpest edge within 0.001 ns at every clock slew, apart from the
``scan_out`` arcs of ``smp_w`` in ``wide``, which move by up to 0.008 ns.
That difference is the allowance for the driver at the clock pin, which the
check's ideal edges do not exercise. At the slow corner it puts the model
0.017 ns earlier than flat timing at every ``pclk`` arc, 0.008 ns at
``lnk_clk`` and 0.005 ns at ``scan_clk``. The early arcs read the same
table, which is measured on the latest path, and move by up to 0.010 ns
over the clock slews.

Every setup and hold arc (580 in ``wide`` and ``narrow`` and 596 in
``shift``, at 25 points each) and every clock-to-output arc at the sharp
clock edge agrees within the tolerance. The clock-to-output tables have no
clock slew axis. ``write_timing_model`` writes them over the load alone, and
``view_tables.tcl`` measures them with an ideal edge at the clock port and
shifts them for an ``sg13g2_buf_16`` there. Flat timing's clock to output grows with
the slew at the clock port while the model's stays, so every output misses
from 0.0966 ns on, in every mode and at every corner, and ``views-check``
fails (``signoff/pending``). The worst arcs read as follows.

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - corner and modes
     - clock edge (ns)
     - model (ns)
     - flat (ns)
   * - ``m_axis_tdata[17]``
     - rise from ``lnk_clk``, late
     - slow, ``wide`` and ``narrow``
     - 0.6408
     - 1.873
     - 2.089
   * - ``apb_prdata[2]``
     - rise from ``scan_clk``, late
     - slow, ``shift``
     - 0.6408
     - 4.181
     - 4.399
   * - ``m_axis_tdata[22]``
     - rise from ``lnk_clk``, late
     - typical, ``wide`` and ``narrow``
     - 0.6408
     - 1.154
     - 1.325
   * - ``m_axis_tdata[22]``
     - rise from ``lnk_clk``, late
     - fast, ``wide`` and ``narrow``
     - 0.6408
     - 0.785
     - 0.913

Mutant survivors
----------------

The mutant check draws 30 mutants over all modules and 20 in control logic.
On release 1.4's RTL (``rtl/`` with the patches of ``eco/``) the testbench
catches 24 of the 30, where 26 are required, so the check stays open, and
17 of the 20 (14 required). Of the first draw, one mutant is proved
equivalent by the check and four are set aside by its rule and redrawn
(run release-1-4). On release 1.2's RTL the same draw caught 26 of 30.
Two survivors are new since then:

* The framer's ``!reset_pending`` stuck at 1 in its write permission was
  caught on release 1.2's RTL by the rounds of ``test=reset_smp`` in which
  ``lnk_clk`` stands still, because the mark could then outlive the clear
  and the write side could come back to ``CLEAR_RUN`` with it set and a
  set queued. Release 1.3 drops the mark in ``CLEAR_ZERO`` and
  ``CLEAR_RELEASE``, which removes that state (reason in the table).
* ``u_channel_1.u_control.held_corr`` never reset had been set aside by the
  check's rule in a run on the framer's change alone, and is undecided
  within the check's time on the whole of release 1.3 (run mutants-eco-1).

Each survivor was examined against the stimuli that the specification
allows, with resets in mid-operation and stopped clocks among them. Copies
of the RTL with four of them applied by hand ran three reset runs each
(run mutants-eco-1), release 1.4's new rounds ran on all six in the sign-off
check, and no test at the ports was found that shows any of them, for the
reason given. The reasons for the clock gate and for the write permission
are read from the RTL and not simulated.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port-level test shows it
   * - ``u_trigger.apply_broadcast``, ``u_channel_3.u_fracfilter.filtered_valid``, ``u_channel_1.u_control.held_corr``, ``u_channel_1.u_control.read_request``, ``u_channel_3.u_control.read_credit`` never reset
     - each copies a register that is reset (``held_corr`` through a clock gate that the reset opens). The sample clock stops while ``rst_smp_n`` is low and restarts two edges before the retimed reset releases on the third, in the top and in the channels, so each copy holds 0 again before anything that reads it leaves reset, whatever it held when the reset came. ``held_corr`` is also read only after a new result has overwritten it
   * - ``u_channel_1.u_delay.line`` never reset
     - the line is read only at an integer delay above 0, which needs an apply after the sample reset. No capture can start without that apply either, and its refill of 64 valid samples shifts all 16 entries out before any captured or correlated sample uses them
   * - ``smp_w`` side clock gate, CLK pin inverted
     - the wide sample clock then runs on the falling edge of ``smp_w``, half a period early. Every ``cnv_*`` input may change only from 0.4 ns to 4.3 ns after the rising edge, so it is stable at that falling edge (4.34 ns, since the constraints give ``smp_w`` equal phases) and holds the value that the rising edge would take. Around a reset, a rate change or a stop of ``smp_w`` that ends high, the mutant takes the same inputs in the same order and only takes each edge sooner. Only a stop that ends low would give it one edge more, at the last falling edge, and the specification provides for no stop of ``smp_w`` while it is selected. All other ports are asynchronous to the sample clock, and the specification fixes no cycle in which a word crosses to them, so the mutant looks like the design with ``smp_w`` half a period later against every other clock
   * - ``!reset_pending`` stuck at 1 in the framer's ``writing_allowed``
     - the mark is set only by a sample reset and is dropped in ``CLEAR_ZERO`` and ``CLEAR_RELEASE``. The write side is therefore in ``CLEAR_RUN`` with the mark set only until the first edge of the restarted sample clock that finds it there (edge 4 after a sample reset alone, edge 6 after one that overlaps a link reset, when the FIFO's joint reset releases at edge 5), or for one edge after it leaves ``CLEAR_RELEASE`` on edges 4 to 6 (the first known weakness below). On each of those edges the framer's set queue is empty, since the sample reset emptied it and a capture takes at least 512 samples, so nothing can begin to be written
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
   * - ``sg13g2_buf_8`` beside the driver of such an output port
     - the driver stands more than 150 um from the port (Manhattan), so that a flop's weak output does not drive the wire to the port buffer. In run diodes-1 the channel's ``scan_out[6]`` was driven by an ``sg13g2_sdfrbpq_1`` 400 um away, and the port buffer's input saw 1.357 ns of transition at the slow corner, over the SDC's 0.86 ns
   * - buffer near far clock pins
     - a register clock pin over 0.140 ns of slew at the typical corner
   * - buffer beside a driver
     - a pin of its net over Liberty's slew or capacitance limit
   * - balancing buffer removed
     - it lowers the latest register arrival of the sample tree most of all balancing buffers, and no register of its cone then arrives before the earliest register of the tree; repeated until none lowers it (channel only)
   * - net routed again from scratch
     - the extraction leaves part of its wire joined to none of the net's other pieces, so that a load is partly annotated
   * - hold cells in front of the frame strobe register
     - hold short of 0.15, 0.10 or 0.08 ns at the slow, typical or fast corner (top only)
   * - buffer in front of a sample clock pin
     - a register or FIFO SRAM of the top that arrives more than 0.10 ns before the median of the top's sample registers, and less than 0.5 ns before it, which leaves out the mux's own synchronizers (top only)

In run closure-4 the extraction of the channel's spare tie net
``spare_32_low`` left the input of ``spare_32_inv_0`` on a Metal2 piece
joined to nothing, in the flow's SPEF and in sign-off's alike, while LVS
found the net whole: the router had written the net as separate pieces
that meet only at their end points, and the extractor's ordering of them
dropped one joint. Routed again alone on that database, the net came out
whole with no routing violation (run closure-4, and the ECO stage of run
skew-trim-1, which found the net partly annotated in every mode and corner
before its edits and in none after). A net that is still partly annotated
after the edits is listed under "still failing" in the stage's report.

The clock figures leave out register clock pins that no clock reaches.
These are the spare flops, whose clock is tied, and in run spare-place-1
their arrival of minus infinity had made the clock spread read infinite
and pulled down the median that the balancing plan keeps to.

Buffers are removed in a session of their own, and fillers go in from a
fresh session. Cells destroyed while the incremental route was active left
the instance table so that the filler placer stalled in it for over 15
minutes. The stage writes ``build/flow/eco/LEVEL/eco_report.txt`` with both
timings and the edits. At the top the report also compares the routed
trunk and port buffers with the basis of the channel's converter window
(Timing constraints, Channel converter inputs) and lists a corner that
falls outside it. The stage stops only when the flow fails, since sign-off
and flat timing judge the result.

A rule that put one or two ``sg13g2_buf_2`` in front of the channel's leaf
buffers whose registers all arrived more than 0.28 ns before the latest was
tried on the channel of run closure-4 and taken out (Design plan, Clock
trees as built).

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

* A sample reset asserted while the write side is in ``CLEAR_RELEASE`` runs
  a second clear handshake after the reset if the acknowledge falls in time
  for the state machine to leave that state on an edge of the restarted
  sample clock that comes while the reset still holds the write side's flag
  (edges 4 to 6). The flag then asks for a new clear. No word is lost and
  no extra frame is sent, but the first set after the reset leaves one
  handshake later. It was found by a review harness. The padding tries of
  the sample reset run pass through it and check that no frame follows, but
  no test checks when the first set leaves. If it is mended, those tries no
  longer reach the padding's last word unless the frame has about 40 words
  left when the first reset comes.
* The strict antenna check (``antenna-gds``) edits the kit's deck in three
  places and is not the kit's own rule. It takes no diode as raising the
  limit to Ant.e's, so it is stricter there, and it has not been compared
  with another tool on these layouts.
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
* The clock-network slew limit is measured by flat timing on the flat
  design, and by ``channel-clock-slew`` on the channel alone behind the
  ``sg13g2_buf_4`` of its constraints. No repair or ECO edit acts on it:
  the timer's slew check leaves clock-path limits out, so neither the
  flow's repairs nor the ECO stage see a clock net over it. In run
  diodes-1 the channel's leaf net ``clknet_leaf_4_smp_clk`` ran round the
  last SRAM and the readout's output clock gate saw 0.428 ns; the gate is
  now moved before global routing (Design plan, Macros). In run
  strip-clock-1 the top's ``clock_balance_8``, an
  ``sg13g2_dlygate4sd3_1``, drives the root chain's ``sg13g2_buf_16``
  about 100 um away with 0.254 ns, and the channel's worst clock pin keeps
  0.0078 ns of the limit. ``scripts/clock_guides.tcl`` reports clock nets
  that go round on the global route, but nothing in the flow runs it.
* The switchover simulation checks no timing. Its slices of the period
  guarantee only that a range of phases wider than two slices (2.17 ns) is
  met in every run. The mutant's range is about twice that, but a fault
  whose range is narrower can still pass with one seed and fail with
  another.
* The views check compares the channel's views with flat timing only in the
  top that they were written for. Its setup and hold tables are shifted for
  an ``sg13g2_buf_16`` at the clock pin and an ``sg13g2_buf_8`` at each
  input. With the top's trunk buffer and route in front of the clock pin
  the inputs still read up to 0.014 ns from flat timing, and the scan inputs
  that a lockup latch drives over a long route up to 0.056 ns, which the
  check holds to 0.1 ns (run views-ocv). In ``shift`` the converter budget counts from the mean
  register arrival, which the top's sessions and flat timing take over
  different registers, so the check moves the converter pins' slack back by
  the difference at the converter ports before comparing.
* The top's own Liberty is compared with ideal edges at its ports. The
  shielding of a pin's net behind a real driver, which its tables allow for
  with an ``sg13g2_buf_16`` at each clock pin and an ``sg13g2_buf_8`` at each
  input, is not exercised. That allowance alone puts the ``pclk``
  clock-to-output arcs 0.017 ns earlier than flat timing at the slow corner,
  0.003 ns inside the check's tolerance. Its output transitions and clock
  tree path arcs are not compared, and clock to output is timed at three of
  the seven loads of each table.
* Gate simulation of the synthesized channel had once failed from a random
  start, because the top's result registers, behind clock gates that
  stayed closed during reset, missed their reset in RTL simulation. The
  gates now open while their reset is asserted, and gate simulation passes
  on both levels.
