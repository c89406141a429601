Design review
=============

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in writing it. Each finding below was shown
with a concrete failing case, and the plan was changed as stated. Rows R1 to
R14 are the first review. Rows S1 to S5 are a second review and give what
the design now does.

Covering runs are the testbench runs, named by their plusargs, the sign-off
timing of each level in each mode and corner, the project's flat timing,
skew and TopMetal2 scripts, and the unconnected-supply check in CI. Each
testbench run also checks the strobe to first write latency of all
captures.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A transmit delay matched at integer delay 0 cannot remove a loop delay. With the observation 5 samples behind at the ports, every setting from 0 to 16 leaves it 6 or more samples behind in the SRAMs.
     - high
     - The fixed transmit delay equals the observation path at integer delay 16, centre sample included, so a delay of 16 minus the loop delay aligns loop delays from 0 to 16.
     - ``test=align`` with loop delays 0, 5 and 16
   * - R2
     - A running peak compares raw correlations from different captures. A window with 1.1 dB more power scores an off-peak lag above the true peak.
     - high
     - No raw running peak is kept. Each window also reports the sums of both magnitude streams, and software compares lags of different windows only after normalizing by the sums of their window.
     - ``test=search``, a full 32-lag search with unequal window powers
   * - R3
     - A reset of the sample or link domain alone leaves the FIFO pointers out of step, so words repeat or are overwritten and ``m_axis_tlast`` falls inside frames from then on.
     - high
     - Either reset clears the whole FIFO and the frame state through a handshake between the two sides. After a sample reset the link side first completes an open frame to its full length.
     - ``test=reset_smp``, ``test=reset_lnk``, ``test=reset_all``, each in mid-frame with the next frame checked whole
   * - R4
     - A rate select reset by the APB reset switches the sample clock in the middle of a capture, and a sample reset alone switches it back without a command.
     - high
     - The mux is driven by a sample-domain copy, loaded by an accepted apply while idle and reset to wide with the mux enables. The APB rate field reads back the applied rate.
     - ``test=reset_apb`` during narrow-mode traffic, ``test=reset_smp``
   * - R5
     - Delay and phase loaded at arming reach the SRAMs about 5 words late, so the first words of a capture use the old settings, and a change of integer delay repeats or skips samples.
     - medium
     - Settings are loaded when an apply is accepted while the channel is idle, and the channel holds ``res_ready`` low until 64 valid samples have refilled the pipeline.
     - ``test=align``, which changes delay and phase between captures and compares each word with the model
   * - R6
     - Case analysis on the mux enables removes the clock gating check, so a late enable can cut a short pulse at the mux output.
     - medium
     - Each side has a latch clock gate, and case analysis is set on the output of the deselected gate, so the selected side's enable-to-gate path stays timed. The mux cells are placed as one group.
     - gating checks in sign-off timing in ``wide`` and ``narrow``, ``test=switch`` on RTL and netlists
   * - R7
     - A writer that stores only valid samples moves the first write when ``cnv_valid`` is low at the start, so the strobe latency exceeds 7 and differs between channels.
     - medium
     - The writer writes on every clock from edge 6 and advances the address only after a valid sample.
     - ``test=align`` with ``cnv_valid`` low around the strobe in one channel, and the latency check in all runs
   * - R8
     - Readout words in flight overrun the framer when the FIFO fills, because the channel and top registers hold 2 to 3 words after ``rd_ready`` falls.
     - medium
     - The readout bus is flow controlled by credit. The framer lowers ``rd_ready`` while 16 or fewer words are free, which covers the round trip, and accepts every word that arrives.
     - ``test=backpressure``, with long ``m_axis_tready`` low periods in wide mode
   * - R9
     - ``cnv_*`` input hold binds at the slow corner, not the fast one. With 3.3 ns of insertion each path needs about 3.3 ns of slow-corner delay, and a channel budget taken from the fast trunk is about 1 ns optimistic.
     - high
     - The channel's ``cnv_*`` budgets are derived for each corner from the top trunk latency, early for the maximum and late for the minimum. About five delay cells are placed on each path.
     - channel and top sign-off timing at the slow and fast corners, flat timing script
   * - R10
     - In ``shift``, ``scan_clk`` reaches the channel flops through the deep sample tree and the ``lnk_clk`` and ``pclk`` flops through short top trees, with 1.0 to 1.6 ns of skew, and a chain crosses between them.
     - medium
     - The ``scan_clk`` branch into the ``lnk_clk`` and ``pclk`` scan muxes is delayed to land within 0.6 ns. Lockup latches are placed where each chain enters and leaves a partition.
     - skew script in ``shift``, scan shift simulation through every chain, ``shift`` hold in sign-off timing
   * - R11
     - The top's grid as first planned cannot reach its rows or the rotated two-port SRAMs, since TopMetal2 and Metal1 are both horizontal and the rotated SRAM supply pins run horizontally.
     - medium
     - Vertical TopMetal1 straps in the top region and the vertical channel join the Metal1 rails to TopMetal2 and cross the SRAM supply pins.
     - sign-off grid and IR checks of the top, the TopMetal2 spacing script, the unconnected-supply check in CI
   * - R12
     - SRAM input hold is 0.85 to 0.91 ns at the slow corner, so the writer's registers at the pins fail hold by about 0.5 ns on each input, and no cells or rows were planned for the fix.
     - low
     - The byte mask is tied high. About one delay cell per SRAM input is in the estimate, and the rows below the SRAM pins are kept free for them.
     - channel sign-off hold at the slow corner
   * - R13
     - Changing the integer delay from 0 to 16 at arming writes observation samples twice in one capture.
     - medium
     - As R5.
     - as R5
   * - R14
     - ``cnv_valid`` low for a single cycle around the strobe shifts word 0 of one channel by a sample against the others.
     - medium
     - As R7.
     - as R7

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - what the design does
     - covered by
   * - S1
     - One channel still holds two unread captures, so a start is taken by the other three and ignored by it, and a set mixes captures of two triggers.
     - high
     - Each channel drives a registered ``res_ready``. The trigger broadcasts a start only when all four are ready, and drops and counts all other counted strobes (``DROP_COUNT``, ``IRQ_STATUS.drop``).
     - ``test=contention``, ``test=backpressure``
   * - S2
     - A link reset during a frame leaves the channel's bank reader in the middle of a bank, so the next frame on the stream mixes two triggers.
     - high
     - After a link reset the framer reads and discards the rest of the interrupted set up to ``rd_last`` of channel 3, and the stream resumes with channel 0 of a later set.
     - ``test=reset_lnk``
   * - S3
     - Settings written while an apply waits can change under the sample domain's copy, which then takes a torn value.
     - medium
     - An apply copies the settings into holding registers in the APB domain, which neither writes nor ``rst_apb_n`` change until the handshake ends. A second apply while busy is ignored and sets ``IRQ_STATUS.apply_overrun``.
     - ``test=contention``, ``test=reset_apb``
   * - S4
     - Repeated triggers keep captures running, so an apply can wait for ever.
     - medium
     - No new set is started from the moment the synchronized request is seen. The request is accepted once all started sets, including those in the broadcast pipeline, have drained.
     - ``test=contention`` with continuous triggers during an apply
   * - S5
     - The refill count left out the correlators' lag line, so the first window after an apply mixed settings, and after a rate switch the count could start on the old clock.
     - medium
     - The refill is 64 valid samples (delay line 16, filter 3, magnitude stage, lag line 32). ``ctl_apply`` is sent only once the mux runs on the new clock.
     - ``test=switch``, with each capture after a switch matched to the model, ``test=align``

Found in implementation
-----------------------

These cases were found in the placed trial netlist and changed the plan.
They are listed with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - what the design does
     - covered by
   * - I1
     - Channel 0 lies wholly beside the keep-out, so all its east-edge signals run down the 40 um vertical channel, which holds about 115 signal tracks. With the results on 138 parallel outputs (209 east-edge pins at 2 correlators), global routing of the top overflowed by 4,281 and spilled into the keep-out (run top-place-3).
     - high
     - The channel holds its window results and returns them one 32-bit word per cycle on ``res_data``, selected by ``ctl_res_word``. The top reads the 4 + 2N words of all four channels in parallel after the last ``res_valid``. The result pins fall from 138 to 39, the east edge from 209 pins to 110, and the top's overflow to 0 (run trial-1).
     - ``test=search`` and every run that reads results, the top's global route in the run table
   * - I2
     - The synchronized sample reset drove about 3,900 flops in each channel straight from the partition pin. The channel's constraints give the route from the top 40% of the period and the tree inside the channel the rest. At placement (run trial-1, reset trees not yet repaired) recovery missed by 1.35 ns inside the channel and by 2.36 ns on the route to channel 2.
     - medium
     - A ``reset_retime`` flop at each partition's pin and a matching one for the top's sample logic. The route then ends at one flop per partition, and each reset tree starts from a flop of its own level. All sample registers except the FIFO write side and the mux's own synchronizers leave reset one edge later, as the interface specification states. Recovery was met by 0.96 ns in the channel and 3.04 ns at the top (run trial-2).
     - ``test=reset_smp``, ``test=reset_all`` (sampling from edge 7), recovery in the placed reports
   * - I3
     - The first floorplan spaced the partitions 40.32 um apart, a common multiple of the routing pitches, which is over the specification's limit of 40 um.
     - low
     - The gaps are 39.90 um (95 horizontal tracks), and the floorplan check now fails any gap over 40 um.
     - the floorplan check in CI

Review of the closure changes
-----------------------------

Before the closure runs, a reviewer who had not worked on the design read
the changed clock and floorplan plan and the flow hooks against the
requirements, on the figures of runs channel-route-3 and top-route-3. No
flow stage was run for the review. Its findings and what the design now
does:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - finding
     - severity
     - what the design does
     - covered by
   * - C1
     - A repeater distance in the channel's tree alone cannot bring insertion to the 4.6 ns budget, since the mux cells and the trunk take 1.27 and 1.62 ns in the top.
     - must fix
     - The mux cells are fixed under the clock ports before placement. Flat insertion was 3.93 ns in run closure-1 and 4.55 ns in run closure-2.
     - flat timing, stages of the sample tree
   * - C2
     - Nothing is aimed at skew, and each level alone already uses the 0.45 ns budget; a split per level and shallower gated branches would be needed.
     - must fix
     - Not done. Flat skew was 0.52 ns in run closure-1 and 0.70 ns in run closure-2, where the channel's tree spreads 0.66 ns.
     - flat timing; listed as open in the README
   * - C3
     - The plan places the mux cells at the north end of the vertical channel, but no hook does.
     - must fix
     - ``top_clock_mux.tcl`` fixes them in the top row under the clock ports before global placement.
     - the mux output at 0.75 to 0.79 ns in flat timing
   * - C4
     - The converter window is typed in from the present trunk, and nothing checks that the top lands inside it before the end of the pass.
     - must fix
     - The trunk is held in a band of 2.0 to 2.45 ns at the slow corner, the window is derived from the band, and the top's flow stops if a pin lands past it.
     - the band check in the top's flow; the top's sign-off through the channel's views
   * - C5
     - Moving the mux needs a hook before placement and brings the window's risk of C4.
     - should fix
     - Done with C3 and C4.
     - as C3 and C4
   * - C6
     - Rows for the converter port buffers need their own strap pair, since the stock pitch leaves only one strap in the strip.
     - should fix
     - A 15.84 um strip west of the column, with the top's TopMetal1 straps in VDD and VSS pairs 2 um apart, so that one pair lands in it. A separate narrow pair had left rails unconnected (PDN-0179).
     - the grid check at placement; the top's electrical check passes in run closure-3
   * - C7
     - The wire length bound acts only at placement and on the Steiner estimate; only a repair after antenna repair catches a detour.
     - should fix
     - The plan now says so, and the repair after antenna repair runs at both levels.
     - run channel-grt-trial; the channel's readout net meets in runs closure-1 and closure-2
   * - C8
     - Later repairs use the flow's converter row, whose minimum cannot see a slow-corner hold loss.
     - should fix
     - Not changed. The channel's converter paths passed hold at every corner in runs closure-1 and closure-2.
     - the channel's sign-off
   * - C9
     - Several figures in the plan are stale.
     - should fix
     - The insertion stages, the clock tree section and the converter window derivation were brought to the closure runs. The estimate tables of the plan stay as the first estimate.
     - reading
   * - C10
     - The frame strobe padding stops without failing at its limits, and its margin only equals the gap seen.
     - note
     - It now fails on a hold miss left after padding and keeps a margin per corner. It had read the strobe's hold 1.1 to 1.4 ns better than sign-off, from the ``scan_clk`` path group and the platform's wire figures, and now times the worst path on the strobe's own wire figures, within 0.02 ns of sign-off on the release 1.1 databases (Verification, Frame strobe hold). The ECO stage still pads the strobe against its own timing of the routed layout.
     - the top's sign-off (hold -0.480 ns in run closure-2, met in run closure-3); run record frame_strobe_correlation
   * - C11
     - The keep-out edge is right but computed twice.
     - note
     - Unchanged; both snap to the same grid.
     - the top's DRC, clean in runs closure-1 and closure-2

Review of the changes for release 1.2
-------------------------------------

A reviewer who had no part in the plan read its changes for release 1.2
against the requirements: the converter window taken from the routed top,
the channel's port buffers at its pins, the ``scan_clk`` root, the leaf
rule of the channel's ECO stage, the slew limits, the channel's input
diodes and the spare cells. The rows give what the design does since.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - what the design does
     - covered by
   * - D1
     - Nothing builds the tree to the clock figure, since neither the tree builder nor the timer's slew check reads a clock-path limit. In run closure-3 the channel's leaf nets read 0.24 ns at the slow corner against 0.25 ns, and the ``scan_clk`` port net 0.41 ns.
     - high
     - The figure stays at 0.25 ns, derived from the sinks' clock-to-output (Design plan, Slew limits). The wires that were over it are now driven hard: the ``scan_clk`` root buffers at its pin, a repeater every 600 um on a channel's port wire and an ``sg13g2_buf_16`` behind the link and APB scan muxes. The ECO stage holds register clock pins to 0.140 ns at the typical corner, under sign-off's 150 ps. A leaf target for the tree builder was not set, since it has none for transition.
     - flat timing's clock-path slew at every pin of every tree, slow, typical and fast
   * - D2
     - The port path figures of the window's basis are a projection, not a reading. A channel pin at about 28 fF would put the slow maximum out of the basis.
     - medium
     - The channel's port buffers are placed beside its pins after global placement, so a pin carries one buffer's input. The top's ECO stage reads the trunk and the port paths on the routed top and lists a corner outside the basis. The build does not stop on it, because flat timing and sign-off time those paths in full.
     - the top's ECO report, flat timing of the ``cnv_*`` paths
   * - D3
     - The plan still gave the old band of 2.0 to 2.45 ns for the placed trunk. A placed pin at 2.45 ns would route about 0.1 ns past the basis.
     - medium
     - The band is 2.0 to 2.25 ns of the flow's estimate, which read 0.22 to 0.28 ns above the routed trunk, and the flow stops on a pin past it.
     - the top's clock tree log
   * - D4
     - The sign-off entry for ``cnv_*`` holds one pair for all corners, rounded toward the rows.
     - medium
     - Not changed. The entry bounds how strict the SDC must be, so it takes the least strict minimum (fast) and maximum (slow) of the rows, rounded so that every row meets it. Each corner is timed with its own row.
     - the channel's sign-off port check
   * - D5
     - With the ``scan_clk`` root moved, the link and APB trees could land 0.42 ns after the sample tree in ``shift``.
     - medium
     - The delay in front of their scan muxes is sized after the root split, against the new sample tree, and flat timing reports the skew of ``scan_clk`` in ``shift``.
     - flat timing, ``shift``, slow and fast
   * - D6
     - The plan's converter setup table took 0.30 ns for the register's setup, below the kit's 0.40 to 0.42 ns at a 0.25 ns edge.
     - low
     - The table takes 0.42 ns.
     - reading
   * - D7
     - The leaf rule and the spare cells were not in the plan, and a leaf delay in front of the converter port registers would eat their hold padding.
     - low
     - The plan now describes both. The leaf rule was tried in run closure-4 and taken out, since its delays came out up to four times the planned figure and hold at the fast corner fell to -0.033 ns.
     - the channel's ECO report, the channel's sign-off hold

Review of the functional ECO
----------------------------

Before the ECO runs of release 1.3, a reviewer who had not worked on the
change read the RTL change, the ECO scripts, the cone and spare group that
the script chose on the placed top, and the ``[frozen]`` set against the
requirements. It ran a behavioural harness of the clocking, reset
synchronizers, framer, link side and FIFO through every ordering of the
three resets, on release 1.2's framer and on the changed one, and no flow
stage. The change then reviewed held only the write side's flag, in rtl/.
Its findings and what the design now does:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - finding
     - severity
     - what the design does
     - covered by
   * - E1
     - The link side's flag is released on the edge that raises the acknowledge, the same rule as the write side's. A link reset of 40 ns ends after that edge, so a second clear follows in 320 of 320 link resets, also in the case of the release (a link reset, then a sample reset while the clear waits). A set queued while the framer idles in the first clear is started and then discarded by the second (80 of 80).
     - high
     - The ECO releases the link side's flag while the acknowledge is high, a second cone of one NOR and one inverter.
     - the sample reset in a link clear in ``test=reset_lnk``
   * - E2
     - A sample reset asserted while the write side is in ``CLEAR_RELEASE`` still runs a second write-side clear (77 of 77), because the state machine leaves that state before the retimed reset lets the flag drop. No change inside the flag's own cone can prevent it. No word is affected.
     - medium
     - Not changed, since the fix lies in the state machine's cone, which reads the 10-bit pointer compare. Listed in Verification, Known weaknesses.
     - none
   * - E3
     - A second ``clear_start`` in the cycle in which the link side loads the last padding word sets ``padding`` again, and a 1,028-word frame of zeros without a header follows. Seen once on the changed framer and three times on release 1.2's, only after a second clear.
     - medium
     - On a clear, the padding is decided from the frame count as it stands after that edge's own load, so no padding starts when that word ends the frame. A link reset of any length runs one handshake, because the link side keeps the acknowledge high until its flag has dropped after the reset. Only the case of E2 gives a second clear.
     - none
   * - E4
     - The write side is correct: at 1,517 first writes after a sample reset both pointers were zero and no frame was open.
     - note
     - None needed.
     - the reviewer's harness
   * - E5
     - The changed registers are found by random patterns only, so a change that shows for few inputs (a wide compare with a constant) can be missed.
     - medium
     - The patterns were raised to 2,048. A register that the script misses keeps its old cone, and sign-off's ``equiv``, which proves the final netlist against the patched synthesis at every register, then fails.
     - sign-off ``equiv``
   * - E6
     - That only the changed nets are routed again is neither enforced nor measured, and the detailed router can move neighbours.
     - high
     - Only the touched nets lose their wires, and the ECO's configuration bounds sign-off's ``nets_rerouted`` figure at 20 (14 touched nets).
     - sign-off ``frozen`` and ``goals``
   * - E7
     - The change was made in rtl/, while the requirements ask for the frozen design's RTL to stay and for the change to be a patch in eco/ with its own sign-off configuration.
     - medium
     - rtl/ and tb/ stay as released. The RTL and test changes are patches in eco/, which make applies to a copy in build/eco, and ``signoff/dpdcap_top_eco.toml`` signs off the ECO with ``[frozen]`` and goals of its own.
     - ``make signoff``
   * - E8
     - The ``[frozen]`` start is a rebuild of release 1.2, and nothing shows that it equals the released layout.
     - medium
     - The rebuilt top's slacks equal those of the release run (run eco-fix-1), and the channel built from the release commit is compared byte for byte with the one that ``make signoff`` builds (Releases in the README).
     - run eco-fix-1, the release run
   * - E9
     - The keep list is right for a spare-gate change, and no ``except`` is needed.
     - low
     - None needed. ``frozen`` passed with nothing excepted.
     - sign-off ``frozen``
   * - E10
     - A cone leaf on a top input port is not handled, a register missing from one netlist ends in a traceback, and the report counts a flop twice.
     - low
     - Port leaves are connected to the port's net, a missing register is named in the error, and each flop is counted once.
     - reading
   * - E11
     - The ECO routes at eight threads where the top's flow uses four.
     - low
     - Kept, as every detailed route of the project runs at eight threads.
     - reading
   * - E12
     - No test showed the fault on release 1.2 first.
     - medium
     - The test patch adds the case to ``test=reset_lnk``. It fails on release 1.2's RTL (run clear-overlap-1) and passes on the patched RTL.
     - ``test=reset_lnk``
