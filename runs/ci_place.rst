CI placement target
===================

``make ci-place`` builds the channel from synthesis through global
placement in a folder of its own and then runs the CI checks and the
floorplan check on ``3_3_place_gp.odb``. Its first run, at 4 threads,
took 4 min 15 s and failed on a check that does not belong there::

   ci miss: check_setup: Warning: There are 3918 register/latch pins with multiple clocks.
   ci miss: check_setup:   g_sram[0].u_sram/u_macro/A_CLK

``smp_w`` and ``scan_clk`` are both defined on the channel's clock port
and are physically exclusive, so every register sees two clocks by
design. ``check_setup`` now leaves out the multiple-clock check and keeps
unconstrained endpoints, unclocked registers, loops and generated clocks.
On the same database the checks then passed::

   ci: 4 macros checked
   ci: PASS
   PASS check_floorplan channel: 0 item(s) missed

The SDC raised no warning when read again, the four SRAMs are fixed, in
the core, on the site grid and apart, every supply pin is on a net, and
``check_power_grid`` found VDD and VSS connected. The target has not been
timed at 8 threads.
