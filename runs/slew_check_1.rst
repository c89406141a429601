Slew check 1
============

The layout of release 1.1 (run closure-3) was timed against the slew
limits that the SDCs of both levels now set (Design plan, Timing budgets,
Slew limits): 0.86 ns on every data net and 0.150 ns on every pin of a
clock network, at every corner and in every mode. No layout stage ran. The
measurement says what the next build must repair.

Before these limits no SDC set a maximum transition. Repair worked to the
kit's Liberty limit of 2.507 ns less its 20% margin, and the only judge of
clock transitions was sign-off's 150 ps on register clock pins at the
typical corner. Both levels passed both checks.

How it was run
--------------

On the build folder of run closure-3, with the SDCs of commit 5d6c89b and
the flat timing of commit fd61771:

* ``signoff run signoff/dpdcap_channel.toml --only electrical,clocks -j 2``
  and the same for ``signoff/dpdcap_top.toml``, each with its own
  ``--out``. The top reads the channels through their timing views.
* ``make flat-timing``, which now times the typical corner as well and
  checks that its walk of the clock networks reaches every pin that the
  timer counts as clock.

``signoff run ... --only sdc,exceptions,constrained -j 2`` passed at both
levels with the new lines (29 and 33 SDC items). Sign-off's electrical
check judged the data figure. It does not judge the clock figure, because
the timer's slew check leaves clock-path limits out, so flat timing is the
only measurement of the clock networks against it.

Results
-------

The counts are the same in ``wide``, ``narrow`` and ``shift``. Data nets
come from sign-off at each level, the channel's counts for one instance.
Clock pins come from flat timing, all four channels included.

.. list-table::
   :header-rows: 1

   * - item
     - before, Liberty limits only
     - slow
     - typical
     - fast
   * - channel data nets over 0.86 ns (pins)
     - none over Liberty's
     - 103 (237)
     - 17 (31)
     - 0
   * - top data nets over 0.86 ns (pins)
     - none over Liberty's
     - 44 (123)
     - 1 (4)
     - 0
   * - flat clock-network pins over 0.150 ns (rise and fall)
     - not judged
     - 47 (76)
     - 25 (44)
     - 17 (34)
   * - worst flat clock-network transition
     - 0.409 ns at slow
     - 0.409 ns
     - 0.260 ns
     - 0.184 ns

Sign-off's own clock check still passes at both levels, and no register,
latch or SRAM clock pin is over 0.150 ns at any corner. Setup, hold,
insertion and skew in flat timing are those of run closure-3 (typical,
newly timed: setup +1.728 ns and hold +0.154 ns in ``wide``).

From the reports::

   fail slew/wide/slow_1p08V_125C: 237 pins over; worst u_readout/wire720/A 1.86 ns (at most 0.86)
   fail slew/wide/slow_1p08V_125C: 123 pins over; worst u_apb/_1780_/A 1.653 ns (at most 0.86)
   wide    slow   ...   29667  0.409    76 FAIL: status fail; exit 1; clock slew over the limit at 76 pin transitions

Where
-----

Data nets of the channel at the slow corner, by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - nets
     - range (ns)
     - drivers
   * - ``u_readout``
     - 62
     - 0.89 to 1.86
     - x1 ``a22oi``, ``a21oi`` and ``nand2`` on the readout bus, most into repair's wire buffers
   * - ``u_correlator``
     - 15
     - 0.87 to 1.52
     - x1 ``xnor2``, ``xor2`` and ``o21ai``
   * - ``u_fracfilter``
     - 11
     - 0.87 to 1.11
     - x1 ``a21oi`` (``saturated`` bits)
   * - channel top level
     - 10
     - 0.86 to 1.63
     - the port buffers of ``ctl_phase[0..3]`` (``sg13g2_buf_2``), four of repair's x1 and x2 buffers, ``capture_ready_next``
   * - ``u_delay``
     - 4
     - 0.91 to 1.76
     - ``sg13g2_nand2_2`` (``u_delay/_1019_`` the worst)
   * - ``u_capture``
     - 1
     - 1.06
     - ``sg13g2_nand2_1``

At the typical corner 11 of the readout nets, four of the port buffer
nets, one ``u_delay`` and one ``u_correlator`` net stay over.

Data nets of the top at the slow corner: the 20 scan links from the lockup
latches (``sg13g2_dllrq_1``) into the channels' ``scan_in`` pins, 1.05 to
1.42 ns, 9 in ``u_framer`` and 7 in ``u_linkout`` (x1 AND-OR-inverts and
NORs, up to 1.10 ns), 7 in ``u_apb``, among them the ``sg13g2_nand4_1``
net ``u_apb/_1688_`` at 1.653 ns (0.935 ns at the typical corner), and one
in ``u_trigger``.

Clock-network pins over 0.150 ns in flat timing, the channel's once for
the four instances:

.. list-table::
   :header-rows: 1

   * - pin
     - slow
     - typical
     - fast
   * - top ``clkbuf_0_scan_clk/A`` and the ``scan_clk`` port
     - 0.409, 0.383
     - 0.260, 0.222
     - 0.175, under
   * - top ``u_clocking/u_lnk_scan_mux/u_cell/X`` and its loads ``delaybuf_0_lnk_clk/A``, ``clkbuf_regs_3_lnk_clk/A``
     - 0.284 to 0.286
     - 0.177 to 0.179
     - under
   * - top ``clock_balance_6/X``, a ``sg13g2_dlygate4sd3_1`` of the balancing chain, and its load ``clock_balance_5/A``
     - 0.240
     - under
     - under
   * - top ``pclk`` port and ``u_clocking/u_pclk_scan_mux/u_cell/A0``
     - 0.159, 0.165
     - under
     - under
   * - top ``clkbuf_leaf_43_smp_clk_regs/A``, ``clkbuf_leaf_44_smp_clk_regs/A``
     - 0.161, 0.162
     - under
     - under
   * - channel ``clkbuf_0_smp_clk/A``, the root behind the ``smp_clk`` pin
     - 0.266
     - 0.218
     - 0.184
   * - channel ``clkbuf_leaf_20``, ``21`` and ``24_smp_clk_regs/A``
     - 0.233 to 0.241
     - 0.192 to 0.200
     - 0.165 to 0.173
   * - channel ``clkbuf_leaf_38_smp_clk_regs/A``
     - 0.196
     - 0.154
     - under
   * - channel ``delaybuf_44_smp_w/A``, ``clkbuf_leaf_4_smp_clk/A``, ``clkbuf_leaf_15`` and ``16_smp_clk_regs/A``
     - 0.151 to 0.158
     - under
     - under

Every miss is on a net inside a tree, between a port, a mux or a buffer and
the next buffer. The clock ports take their transition from the SDC's
``sg13g2_buf_4`` driver and the wire to the first buffer. With that driver
at ``smp_clk``, as sign-off times the channel alone, the root input reads
0.506 ns at the slow corner (an OpenSTA session on sign-off's slow
extraction with the ``wide`` SDC).

Fix and what is open
--------------------

The data nets are left to the repair of the next build, which now reads
0.86 ns from the flow SDCs and aims at 0.69 ns. The clock figure reaches no
repair, since repair and the ECO's list of limit pins rely on the timer's
check, and the tree builder was not shown to read it. The next build must
meet it through the tree: a first buffer beside each clock port and each
scan mux output, no delay cell of the balancing chain on a long wire, and
the long leaf nets of the channel split. In the channel the net from
the ``smp_clk`` pin to the root buffer and ``delaybuf_44_smp_w`` spans
1,119 by 53 um, and one net (``clknet_3_1_1_smp_clk_regs``) feeds leaf
buffers 20, 21, 24 and 38 over a span of 847 by 68 um. At the top the
``scan_clk`` and ``pclk`` port nets span 274 by 806 um and 276 by
618 um. The ECO stage's own clock list holds only register clock pins over
0.140 ns at the typical corner.

The top's 20 scan link nets are set by the channel's timing view, which
gives the ``scan_in`` pins 0.16 to 0.41 pF (and ``smp_clk`` 0.28 pF), a
load that the lockup latch (``sg13g2_dllrq_1``) cannot drive within the
figure. A buffer beside each ``scan_in`` pin inside the channel would take
that load off the latch. This was not tried.

Not checked: the effect of the repair on setup and hold, and the channel's
clock network under sign-off's port driver, which no check judges against
the clock figure.

Clock figure of 0.25 ns
-----------------------

The clock figure was then set to 0.25 ns (Design plan, Slew limits), and
flat timing of the same layout was run again in ``wide`` and ``shift`` at
the slow and typical corners. It found 15 pin transitions over 0.25 ns at
the slow corner in each mode and one at the typical corner::

   clkbuf_0_scan_clk/A rise 0.409 > 0.2500
   scan_clk rise 0.383 > 0.2500
   clkbuf_regs_3_lnk_clk/A rise 0.286 > 0.2500
   u_clocking/u_lnk_scan_mux/u_cell/X rise 0.284 > 0.2500
   u_channel_0/clkbuf_0_smp_clk/A rise 0.266 > 0.2500

All of them are wires from a clock port or a scan mux to the tree's first
buffers. The next build drives them with the ``scan_clk`` root buffers, a
repeater every 600 um on the channel's port wire and a buffer behind the
link and APB scan muxes (Design plan, Clock trees as built).

