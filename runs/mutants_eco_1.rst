Mutants ECO 1
=============

Sign-off's mutants check on the top of release 1.3 (the RTL and testbench
with the patches of eco/ applied), run alone on this session's copy with
``signoff run signoff/dpdcap_top_eco.toml --only mutants -j 4``::

   FAIL  mutants      1 of 2 items passed, 859 s
   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 4 set aside)
   survivor 6 (all): channel_control.sv:108: u_channel_1.u_control.held_corr is never reset
   survivor 8 (all): top_trigger.sv:233: u_trigger.apply_broadcast is never reset
   survivor 9 (all): channel_delay.sv:44: u_channel_1.u_delay.line is never reset
   survivor 12 (all): clock_gate_mux.sv:8: u_clocking.u_reset_sync_wide.clk inverted at pin CLK of u_clocking.u_smp_w_gate.u_cell
   survivor 16 (all): channel_fracfilter.sv:196: u_channel_3.u_fracfilter.filtered_valid is never reset
   survivor 30 (all): top_framer.sv:145: '!reset_pending' stuck at 1 in '(clear_state == CLEAR_RUN) && !reset_pending', in the logic of u_framer.writing_allowed

The control draw passed. Release 1.2's RTL had 26 of 30 in its draw. The
patched framer's new expression adds mutant 30. Mutant 6 had been set
aside by rule in an earlier run of the same draw on the framer's change
alone (25 of 30), and survived here, since that analysis is cut off by
time on a design of this size.

Search for tests
----------------

A copy of the patched RTL with mutants 6, 8, 9 and 16 applied by hand, and
each register printed when its reset falls and rises, ran the runs
``test=reset_smp`` (seed 4), ``test=reset_all`` (seed 7) and
``test=reset_lnk`` (seed 5). All three passed, as the check found. What
the copy showed:

* 6 and 16: the sample clock runs at least two edges while the channel is
  still in reset (Interface specification, Resets: it restarts at edge 4
  and the retimed reset releases at edge 6), and those edges load the
  registers from neighbours that are already reset. ``filtered_valid`` was
  1 at 29 of 35 reset starts and 0 at every release, ``held_corr`` non-zero
  at 19 and zero at every release. ``held_corr`` is also read only after a
  new result overwrites it.
* 9: the delay line keeps its words through a reset (34 of 34), but the
  delay is 0 after the reset, and any apply that changes it holds
  ``res_ready`` low for 64 valid samples, over which the 16-word line is
  shifted out before a capture can start.
* 8: its input is reset by the same reset and loads it on the restart
  edges. It was never 1 at a reset start in these runs, so this rests on
  reading the RTL.
* 12: an inverted clock at the wide gate moves the sample domain's edges,
  the reset steps included, by half a period. With the inputs' delays of
  0.4 to 4.3 ns the same words are sampled and no cycle count changes. Read
  from the RTL, not simulated.
* 30: the flag is set only by a sample reset, and the write side can be in
  ``CLEAR_RUN`` with it set only on the restart edges, while the framer's
  own logic is still in reset and has nothing to write. Read from the RTL,
  not simulated.

No test that checks what the Interface specification states was found to
catch any of the six, so none was added, and the check stays failed. The
design and the draw were not changed.
