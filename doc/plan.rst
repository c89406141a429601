Design plan
===========

Savusavu-DPDCAP captures the transmit and observation streams of the four
transmit chains of a small-cell transceiver for digital predistortion. It
aligns the observation stream to the transmit stream, measures the residual
loop delay of each chain with lag correlators, and streams each capture to
the baseband over AXI4-Stream. It is built on IHP SG13G2 with
OpenROAD-flow-scripts and is signed off at 115.2 MHz at the slow corner
(1.08 V, 125 C) in the wide, narrow and scan shift modes.

The ports and registers are specified in the Interface specification.

Levels
------

The design is hardened at two levels. The channel partition is hardened once
and placed four times, in the same orientation (R0), so its clock, pin and
timing views are identical in all four instances. The top holds the common
control, the framer, the clocking, its standard cells and the two
two-port SRAMs. No other level is hardened.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - sign-off name
   * - top
     - ``dpdcap_top``
     - one
     - ``dpdcap_top``
   * - channel partition
     - ``dpdcap_channel``
     - ``u_channel_0`` to ``u_channel_3``
     - ``dpdcap_channel``

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - SDC name
     - source port
     - frequency
     - SDC period (ns)
     - domain
   * - ``smp_w``
     - ``smp_w``
     - 115.2 MHz
     - 8.680
     - sample clock in wide mode
   * - ``smp_n``
     - ``smp_n``
     - 57.6 MHz
     - 17.360
     - sample clock in narrow mode
   * - ``lnk_clk``
     - ``lnk_clk``
     - 100 MHz
     - 10.000
     - AXI4-Stream side of the FIFO
   * - ``pclk``
     - ``pclk``
     - 50 MHz
     - 20.000
     - APB registers
   * - ``scan_clk``
     - ``scan_clk``
     - 25 MHz
     - 40.000
     - scan shift at each root

The periods are rounded down to the picosecond (115.2 MHz is 8.6806 ns and
57.6 MHz is 17.3611 ns), so no SDC period is longer than the true one. All
five clocks are asynchronous to each other, and ``smp_w`` and ``smp_n`` are
treated as unrelated even though both come from the same clock generator.

The modes are named ``wide``, ``narrow`` and ``shift`` in all SDC files,
sign-off configurations and scripts. In ``wide`` and ``narrow``, ``scan_mode``
and ``scan_en`` are held low by case analysis. In ``shift`` both are held
high and all registers run on ``scan_clk``.

Glitch-free mux
^^^^^^^^^^^^^^^

``smp_w`` and ``smp_n`` enter a glitch-free clock mux in ``top_clocking``.
Each side is gated by a latch clock gate (``sg13g2_lgcp_1``, behind the
``clock_gate_mux`` wrapper) whose enable is synchronized into that side's
clock, changes only while that clock is low, and rises only after the other
side's enable has been seen low. The two gated clocks are ORed into the
sample clock root (``smp_clk``). The selection is a sample-domain register
that is loaded only by an accepted apply, so captures and readouts are idle
when the mux switches. It is reset to wide together with the mux enables.
The mux cells are placed as one group to keep the gate-to-OR paths short and
equal.

No generated clock is defined on the mux output. In ``wide`` the SDC sets
case analysis on the output of the ``smp_n`` gate, and in ``narrow`` on the
output of the ``smp_w`` gate, so only the clock of the mode propagates while
the enable-to-gate path of the selected side stays timed. Both port clocks
remain defined in both modes because the mux enable registers run on
them.

Scan muxes
^^^^^^^^^^

A scan mux (``clock_mux`` wrapper, ``sg13g2_mux2_2``) sits at each of the
three roots: the sample clock after the glitch-free mux, ``lnk_clk`` and
``pclk``. It selects ``scan_clk`` while ``scan_mode`` is high. The
``scan_clk`` branch into the ``lnk_clk`` and ``pclk`` muxes is delayed so
that those two short trees land within the skew limit of the deep sample
tree in ``shift`` (see Skew).

At the channel level the clock port ``smp_clk`` carries the clock of the
mode: ``smp_w`` in ``wide``, ``smp_n`` in ``narrow`` and ``scan_clk`` in
``shift``.

Resets
------

Each domain has its own asynchronous active-low reset port
(``rst_smp_n``, ``rst_lnk_n``, ``rst_apb_n``). ``top_clocking`` synchronizes
each one in its domain with a ``reset_sync`` wrapper. Assertion is
asynchronous, release follows two clock edges, and the output is forced
inactive while ``scan_mode`` is high so that the chains shift through the
reset flops.

The channel's ``smp_rst_n`` input is the top's synchronized sample reset.
Each channel retimes it once more in a ``reset_retime`` flop at its pin, and
the top's own sample logic uses a matching flop, so the four channels and
the top leave reset on the same edge. The retiming gives the route across
the die and each reset tree of about 4,000 flops a full period each; without
it, placement showed the channel's recovery 1.35 ns short. The synchronized sample reset needs the mux output to be running, so
the glitch-free mux's enable registers are instead reset by ``rst_smp_n``
through their own synchronizers in ``smp_w`` and ``smp_n``. After reset the
mux selects ``smp_w``.

What each reset clears, what the ports do during it and its minimum length
are given in the Interface specification, section Resets.

Channel partition
-----------------

The channel is a single sample-clock domain. Data moves from west to east
through the units below. The plan's estimates stand beside the counts of the
first synthesis with ``NUM_CORRELATORS`` at 2 (flow synthesis of run
trial-3, before scan replacement and repair).

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - pipeline stages
     - cells (estimate)
     - cells (synthesis)
   * - ``channel_input``
     - port registers for ``cnv_tx``, ``cnv_obs`` and ``cnv_valid``, with their hold padding
     - 1
     - 100
     - 65
   * - ``channel_delay``
     - integer delay of the observation stream, 0 to 16 samples
     - 1
     - 1,500
     - 2,006
   * - ``channel_fracfilter``
     - four-tap fractional-delay filter with 16 phases, I and Q
     - 5
     - 7,500
     - 16,999
   * - ``channel_txdelay``
     - fixed transmit delay, equal to the observation path at an integer delay of 16
     - matched
     - 1,200
     - 736
   * - ``channel_magnitude``
     - magnitude estimates of both streams
     - 1
     - 300
     - 1,357
   * - ``channel_correlator``
     - ``NUM_CORRELATORS`` lag correlators, lag delay line and magnitude sums
     - 4
     - 6,300 at 4
     - 9,489
   * - ``channel_capture``
     - ping-pong capture writer into the four SRAMs
     - 1
     - 400
     - 218
   * - ``channel_readout``
     - bank reader and readout stream under credit
     - 2
     - 400
     - 433
   * - ``channel_control``
     - boundary registers for control inputs, held results and the result word bus
     - 1
     - 200
     - 424

The hold padding on the ``cnv_*`` and SRAM inputs adds about 500 cells to
these (see Timing budgets).

Datapath
^^^^^^^^

A sample pair with ``cnv_valid`` low carries nothing. The delay line, the
filter, the correlators and the capture address advance only on valid
pairs, and clock gates behind the ``clock_gate`` wrapper hold their
registers otherwise.

The transmit delay is fixed and equals the observation path at an integer
delay of 16, including the filter's centre sample. An integer delay of 16
minus the loop delay therefore aligns any loop delay from 0 to 16 samples in
which the observation lags the transmit stream. The filter phase selects a
row of the 16-phase coefficient table. Each multiply has a full pipeline
stage with registered inputs and outputs, and the products are added in the
following stage, because a multiply alone takes most of a period on this
process.

The integer delay and the phase are loaded into the datapath by
``ctl_apply``, which the top sends only while the channel is idle. The
channel then holds ``res_ready`` low for a refill of 64 valid samples. The
count covers the integer delay line (16), the filter taps (3), the magnitude
stage and the correlators' lag line (32), so no capture or correlator window
mixes samples processed with old and new settings.

Correlators
^^^^^^^^^^^

The correlators compare magnitudes at lags -16 to +15 around the current
alignment. Correlator ``j`` in window ``w`` measures lag
``-16 + w * NUM_CORRELATORS + j``, so a full search takes
``32 / NUM_CORRELATORS`` capture windows. Each accumulator is kept in
carry-save form, so its one-cycle loop is a single row of full adders, and
it is resolved by a pipelined adder after the window. Each window also sums
both magnitude streams. The results and the two sums are held in the
channel until the next window ends and are read by the top one 32-bit word
at a time over ``res_data``, selected by ``ctl_res_word``. Lags from different windows
are compared by software after normalization by their own window's sums.

``NUM_CORRELATORS`` is the sizing parameter of the design, a power of two
from 2 to 8, set once in ``dpdcap_pkg``. The first synthesis counted 24,300
channel cells at 4 and 20,600 at 2 (generic mapping), and the flow's
synthesis 31,800 at 2. Four channels and the top at 2 already exceed the
79,000 cells of the estimate, so 2 is the value nearest it. The placed
total is recorded in the run table. The value is read back in ``ID[7:0]``.

Capture banks
^^^^^^^^^^^^^

Each channel has two banks. A bank is one 512x32 single-port SRAM for the
transmit stream and one for the observation stream, behind the
``sram_sp_512x32`` wrapper, with I in ``[31:16]`` and Q in ``[15:0]``. One
bank fills while the other is read out. The writer writes on each sample
clock from the first write on and advances the address only after a valid
sample. The first write therefore lands on the same edge in all channels
whatever ``cnv_valid`` does, and each bank ends with 512 valid samples. The
byte mask is tied high.

The SRAM clock-to-output is 6.4 to 6.6 ns at the slow corner. Each SRAM
output goes straight into a register placed at the SRAM's pins, with no
logic in between, and the SRAM clock pins are on the same tree level as
those registers. The SRAM input hold times are 0.85 to 0.91 ns at the slow
corner, so each SRAM input needs about one delay cell, and the rows below
the SRAM pins are kept free for them.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - clock
   * - ``top_clocking``
     - glitch-free mux, scan muxes at the roots, reset synchronizers
     - all
   * - ``top_apb``
     - APB slave, register file and interrupt, crossings to and from the sample domain
     - ``pclk``
   * - ``top_trigger``
     - frame strobe port register, strobe counter, start decision and broadcast
     - sample
   * - ``top_framer``
     - readout order, frame header, write side of the FIFO
     - sample
   * - ``top_linkout``
     - read side of the FIFO and AXI4-Stream master
     - ``lnk_clk``

The top is estimated at 11,000 cells.

Settings and results
^^^^^^^^^^^^^^^^^^^^

Settings reach the sample domain through a request and acknowledge
handshake. An apply copies the settings into holding registers in the APB
domain, and neither a register write nor ``rst_apb_n`` changes them until
the handshake ends. From the moment the synchronized request is seen, the
trigger starts no new set. The request is accepted once all sets already
started, including those still in the broadcast pipeline, have been written
to the FIFO or discarded. The sample domain then copies the settings,
switches the mux if the rate changed, waits until the sample clock runs from
the new source, and only then sends ``ctl_apply`` to the channels. Status
and results return the same way, as held data qualified by a synchronized
flag.

Trigger and start
^^^^^^^^^^^^^^^^^

The strobe counter counts rising edges of ``cnv_frame`` and marks every
``(div + 1)``-th one. A counted strobe is broadcast as a start to all four
channels only when all four channels show ``res_ready``, no apply request is
pending and no start was issued in the previous 8 sample clocks. Otherwise
it is dropped and counted. The 8-clock guard covers the way of a start to
the channels (edges 1 to 4 below) and the way back of their registered
``res_ready`` through the top's input register, so a second start cannot be
issued on a stale ``res_ready``.

The strobe to first SRAM write latency is fixed at 6 sample clocks in all
channels and both modes, against the 7 allowed. The edge that samples
``cnv_frame`` at its port register is edge 0.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - placed
   * - 0
     - ``cnv_frame`` port register
     - at the ``cnv_frame`` pin
   * - 1
     - counter compare and start decision
     - top region
   * - 2
     - start register, which gives the wire to the channels a full period
     - top region, at the vertical channel
   * - 3
     - broadcast register, one per channel
     - vertical channel, beside that channel's pins
   * - 4
     - ``ctl_start`` boundary register
     - channel, east edge
   * - 5
     - writer's SRAM input registers
     - channel, below the SRAM pins
   * - 6
     - SRAM latches word 0
     - channel

Edge 2 is the stage that the route to channel 0 around the keep-out needs.
The spare seventh clock is kept in reserve.

Framer, FIFO and stream
^^^^^^^^^^^^^^^^^^^^^^^

The framer reads the sets in start order and, within a set, the channels in
order 0 to 3. For each channel it writes a frame of 4 header words and the
channel's 1,024 words (512 transmit, then 512 observation) into the FIFO.
The FIFO is one 512-word asynchronous FIFO across two 256x32 two-port SRAMs
(``sram_tp_256x32`` wrapper), written on port A in the sample domain and
read on port B in ``lnk_clk``. Its pointers cross as Gray codes through
two-flop synchronizers.

A reset of the sample or the link domain clears the whole FIFO through a
four-phase handshake between the two sides. After a sample reset the link
side first completes an open frame with zero words. After a link reset the
framer discards the rest of the interrupted set up to ``rd_last`` of
channel 3, so the stream resumes with a whole set. The Interface
specification, section Resets, gives the exact behaviour.

Readout credit
^^^^^^^^^^^^^^

The readout bus is flow controlled by credit. The framer lowers ``rd_ready``
while the FIFO has 16 free words or fewer, and it writes each word that
arrives with ``rd_valid``. The threshold must exceed the number of words
that can still arrive once the framer has decided to lower ``rd_ready``.

.. list-table::
   :header-rows: 1

   * - contribution
     - words
   * - free-count compare and ``rd_ready`` register in the framer
     - 2
   * - ``rd_ready`` boundary register in the channel
     - 1
   * - words after the channel samples ``rd_ready`` low (Interface specification, section Readout)
     - 6
   * - top input register and FIFO write stage
     - 2
   * - total
     - 11

The threshold of 16 leaves 5 words for a repeater stage on the long route to
channel 0. The free count uses the read pointer as synchronized into the
sample domain, which lags and can only understate the free space.

Set throughput
^^^^^^^^^^^^^^

A set is four frames of 1,028 words, 4,112 words in all. At one word per
link clock it needs 4,112 link clocks, so the 4,200 allowed in wide mode
leave 88 link clocks for bubbles. In wide mode the sample side writes up to
1.152 words per link clock. Over one frame it gains about 135 words on the
link side, which covers the turnaround between channels. The 88 spare
clocks must therefore cover only the start of the set, before the FIFO has
built up that margin. The testbench measures the figure as
``set_link_cycles`` in its wide-mode workload run. In narrow mode the sample
side supplies only 0.576 words per link clock, and no throughput target
applies.

Timing budgets
--------------

Setup uncertainty is 0.26 ns in ``wide`` and ``shift`` and 0.52 ns in
``narrow``. Hold uncertainty is 0.05 ns in all modes. Cells and nets carry
5% early and late derates. Setup and hold are checked at the slow and fast
corners in all three modes.

Insertion delay
^^^^^^^^^^^^^^^

The limit from the sample clock port to any sink, mux included, is 5.1 ns.
The plan keeps about 3.3 ns at the slow corner, the estimate below.

.. list-table::
   :header-rows: 1

   * - segment
     - slow corner (ns)
   * - scan mux, latch clock gate and OR of the glitch-free mux
     - 0.7
   * - top trunk from the mux down the vertical channel to a channel's ``smp_clk`` pin
     - 1.0
   * - channel tree from ``smp_clk`` to its registers
     - 1.6
   * - total
     - 3.3

The margin of 1.8 ns is not spent on a deeper tree, because each
picosecond of insertion must be matched by hold padding on the ``cnv_*``
inputs. The top's sample registers are balanced to the same 3.3 ns.

Input hold padding
^^^^^^^^^^^^^^^^^^

The ``cnv_*`` budget of 0.4 ns minimum and 4.3 ns maximum counts from the
clock at the top's clock port (pin timing), so the insertion delay to the
261 port registers (4 x 65 in the channels and ``cnv_frame`` in the top) is
subtracted from the input hold margin. The front end's clock-to-output does
not scale with the corner, so hold binds at the slow corner, where the clock
is slowest. At the slow corner in ``wide``:

.. list-table::
   :header-rows: 1

   * - term
     - ns
   * - clock at the port register, 3.3 with the late derate
     - 3.47
   * - hold uncertainty
     - 0.05
   * - register hold time, up to
     - 0.10
   * - minimum input delay
     - -0.40
   * - path delay needed from pin to register, early derated
     - 3.22

The path therefore needs about 3.4 ns before derating, which is about five
``sg13g2_dlygate4sd3_1`` cells (0.6 to 0.7 ns each at the slow corner). The
chain is placed inside the channel between the pins and the port registers.
At the fast corner the clock and the chain both shrink to roughly half while
the 0.4 ns does not, which leaves about 0.2 ns of hold margin there.

Setup with that chain, at the slow corner in ``wide``:

.. list-table::
   :header-rows: 1

   * - term
     - ns
   * - period
     - 8.68
   * - capture clock at the port register, 3.3 with the early derate
     - 3.14
   * - setup uncertainty
     - -0.26
   * - register setup time, up to (``sg13g2_sdfrbpq_1``, 0.25 ns edge)
     - -0.42
   * - maximum input delay
     - -4.30
   * - delay chain, 3.4 with the late derate
     - -3.57
   * - margin before the wire from the pin
     - 3.27

The channel's ``cnv_*`` budget is derived for each corner from the top's
budget, the top trunk latency at that corner and the delay of the top's
port buffer and its wire, using the early trunk and the slowest port path
for the maximum and the late trunk and the fastest port path for the
minimum, so the partition is closed against the real arrival. Since release
1.2 the figures are those of the routed top read as sign-off reads it, with
an allowance for the next build, which gives a maximum of 2.78 ns and a
minimum of -1.66 ns at the slow corner and -0.49 ns at the fast corner,
counted from the channel's ``smp_clk`` pin (Timing constraints, Channel
converter inputs). The top's ECO stage checks the routed top against them.

Clock trees as built
^^^^^^^^^^^^^^^^^^^^

The estimates above did not hold in layout. In the first full pass the
mux cells took 1.5 to 1.9 ns, the trunk 1.0 to 1.4 ns more and the routed
channel's own tree 2.3 ns, about 5.4 ns in all at the slow corner. With the
mux cells beside the clock ports and the trunk held in its band, flat timing
measured these stages at the slow corner in ``wide`` (mean arrival, ns):

.. list-table::
   :header-rows: 1

   * - stage
     - run closure-1
     - run closure-2
     - run closure-3
   * - port to mux output
     - 0.75
     - 0.78
     - 0.76
   * - mux output to a channel pin (trunk)
     - 1.07 to 1.20
     - 1.06 to 1.16
     - 1.04 to 1.11
   * - channel pin to its registers
     - 1.40 to 1.88
     - 1.75 to 2.41
     - 1.73 to 2.27
   * - latest register, late-derated (insertion)
     - 3.93
     - 4.55
     - 4.24

At the fast corner the same stages took 0.32, 0.47 to 0.54 and 0.70 to 1.03
ns in run closure-1, and 0.33, 0.46 to 0.53 and 0.85 to 1.17 ns in run
closure-2. The channel's tree of run closure-2, with a repeater every 150 um
for the fanout limit, spreads over 0.66 ns, which puts the flat skew at
0.70 ns against 0.52 ns in run closure-1. The channel rebuilt for run
closure-3 with the same settings spread over 0.54 ns, and with the ECO
edits below the flat skew is 0.53 ns (0.32, 0.46 to 0.49 and 0.82 to 1.07
ns at the fast corner).

In the channel the stock tree is built with clusters of at most eight
sinks and a buffer every 150 um. A buffer every 100 um had put 2.7 ns into
the routed tree of run channel-route-3, most of it in chains of
``sg13g2_buf_16`` along the channel. Every 500 um estimated 1.32 to 1.84 ns
against 1.68 to 2.22 ns on the placed channel, but the routed channel of
run closure-1 then had twelve branch roots driving 16 to 32 buffers, over
the kit's fanout limit of eight. Every 150 um keeps every root within it and
estimated 1.59 to 2.20 ns (run channel-cts-probe-3). About 0.4 ns of the
routed tree's 2.7 ns was the SDC's port driver, which the timing views now
leave out. Its clock nets are estimated on Metal5 and
routed on Metal4 and Metal5, because the platform's average clock wire is
three times as resistive and gave a tree with 0.86 ns of skew on the placed
channel, against 0.53 ns on Metal5. The ``cnv_*`` paths get
``sg13g2_dlygate4sd3_1`` cells after the tree, one a round on each path
still short of hold, until hold is met at every corner against that
corner's own window and 0.35 ns is left in hand. This padding is about 600
cells a channel, and the routed channel's mean latency is written out for
the top.

At the top the clock gates, their OR and the sample scan mux are fixed in
the top row of the vertical channel, just under the clock ports, before
global placement. Left to the placer they had stood 1.4 mm apart, with the
OR driving 97 fF across the top region (run top-route-3). The four channel
clock pins are taken off the sample net before
the tree is built, because the tree builder would balance them with the
top's own registers. After the tree a trunk of ``sg13g2_buf_16`` stages runs
from the sample root down the vertical channel, with a tap beside each
channel pin, and delay in front of the early taps brings the four pins
within 0.16 ns of each other. The pins are then held inside a band of the
flow's own slow-corner estimate, 2.0 to 2.25 ns, which keeps the routed
trunk inside the basis of the channel's converter window (Timing
constraints, Channel converter inputs): early taps get more delay, and a pin
past the band stops the flow. With the mux beside the ports the
placed top's pins stood at 2.00 to 2.10 ns, against 2.73 to 2.83 ns before
(runs top-cts-trial-3 and top-cts-trial-2). A chain between the sample root and every
other load then delays the whole top tree, registers, clock gates and FIFO
SRAM clocks alike, until its mean latency equals a channel pin's plus the
channel's own. The chain's cells are held (FIRM) where the legalizer put
them: in run closure-4 the detailed placer's optimization later pulled its
first ``sg13g2_buf_16`` 125 um away from the ``sg13g2_dlygate4sd3_1`` in
front of it, which then drove that wire at 0.252 ns of transition at the
slow corner, over the clock figure of 0.25 ns. In ``shift`` the link and APB trees are brought to the
sample tree by delay on the ``scan_clk`` inputs of their scan muxes, which
leaves their functional latency unchanged. That delay is sized by the flow
after the ``scan_clk`` root below is in place, so it follows the earlier
sample tree, and flat timing reports the skew of ``scan_clk`` in
``shift``.

``scan_clk`` enters beside the sample mux, but the tree builder put the
root of its net halfway to the link and APB scan muxes in the south, so in
``shift`` the sample tree started 0.43 ns later than in ``wide`` (1.23 ns
against 0.80 ns to the mux output, late-derated, run closure-3) and set the
insertion delay at 4.66 ns. The sample scan mux is therefore taken off
``scan_clk``'s net before the tree, and after it the port drives two
``sg13g2_buf_16`` beside the mux, one into the mux and one into the tree
that the builder made for the two other scan muxes. In run top-cts-trial-4
the flow's estimate then put the sample tree 0.42 ns earlier in ``shift``
against the link tree than in run closure-3.

The tree builder leaves the wire from a clock port or a scan mux to its
root buffers alone. In run closure-3 the channel's ``smp_clk`` pin drove a
root buffer 1,130 um away, and the link scan mux, an ``sg13g2_mux2_2``,
drove its tree's roots, at 0.265 and 0.285 ns of transition at the slow
corner, over the clock figure of 0.25 ns (Slew limits). After the tree, an
``sg13g2_buf_16`` beside the channel's ``smp_clk`` pin takes over all its
loads, so that the ``sg13g2_buf_4`` that the channel's constraints put on
every input drives one buffer's input. A repeater (``sg13g2_buf_16``) goes
every 600 um on the wire from that buffer, and an ``sg13g2_buf_16`` beside
the link and APB scan muxes drives their trees.

After routing, the ECO stage of each level (Verification, ECO stage) times
the layout as sign-off does and edits it. In the channel it takes out
balancing buffers that the tree builder put in front of gated branches.
Up to run closure-4 it took out those whose whole cone still arrived at or
above the median register arrival without them. In run closure-3 it
removed three, which brought 195 clock pins 0.07 to 0.18 ns earlier, but
the latest pins of that channel are capture registers on the main tree, so
its spread stayed at 0.472 ns at the slow corner. In run closure-4 the
latest registers (``u_txdelay`` stage registers and ``u_fracfilter``
partial sums) sat behind chains of up to five ``sg13g2_buf_16`` balancing
buffers and a clock gate, 0.44 ns after the earliest. The rule now takes
out, one at a time, the balancing buffer that lowers the latest arrival
most, as long as no register of its cone then arrives before the earliest
register of the tree. On closure-4's routed channel it took out four
buffers, and the spread fell from 0.441 to 0.310 ns, with hold at
+0.041 ns at the fast corner and setup at +0.561 ns (run skew-trim-1), where
the median rule had left 0.438 ns. No hold repair follows the removal, so
the stage's own timing after the edits is the guard. That spread
lies in the tree's lower levels, not along the channel: within every
320 x 128 um tile the registers spread over up to 0.27 ns, and the latest
317 sit behind branch buffers that drive up to 0.29 pF. Feeding the
channel's clock at the middle of a long edge would shorten the tree's top
levels, but the spread lies below them, and the insertion delay of
``smp_w`` already met 4.6 ns in run closure-3 (4.24 ns). A rule of the ECO
stage that put ``sg13g2_buf_2`` in front of the leaf buffers of early
registers was tried in run closure-4 and taken out: several leaves came
out 0.41 ns later instead of 0.11 ns, the latest clock pin moved from 2.519
to 2.637 ns, the spread fell only from 0.441 to 0.404 ns, and hold at the
fast corner fell to -0.033 ns.

At the top it put one ``sg13g2_dlygate4sd3_1`` in front of the frame strobe
register in run closure-3, where the padding after the tree had read the
hold about 1 ns better than sign-off (Verification, Frame strobe hold). It
also puts an ``sg13g2_buf_2`` in front of the clock pin of each sample
register or FIFO SRAM that arrives more than 0.1 ns before the median of the
top's sample registers. Four such pins, 0.11 to 0.13 ns before that median,
had set the flat skew at 0.609 ns in run closure-3.

In run closure-5 the rule buffered 76 registers (run early-sinks-1). Seventy-two are the whole
gated branches of ``u_apb/word_clk[5]`` and ``u_apb/word_clk[7]``, the upper
bits of the correlator results, which arrive 0.11 to 0.15 ns before the
other result words. The other four each sit alone on a leaf of the main
tree (``u_apb/res_data_seen[55]`` and ``[110]``, ``u_apb/event_flags[1]``,
``u_framer/queue_strobes[19]``). Each buffer delays its register by 0.10 to
0.12 ns. Slack in ``wide`` and ``narrow`` does not move, but skew does.

.. list-table::
   :header-rows: 1

   * - flat skew of ``smp_w`` and ``smp_n`` (ns)
     - slow
     - typical
     - fast
   * - run closure-5 before the top's ECO stage (run early-sinks-1)
     - 0.500
     - 0.356
     - 0.288
   * - run closure-5
     - 0.448
     - 0.324
     - 0.257

Without the buffers these registers arrive from 3.613 ns at the slow
corner, ahead of the earliest channel register at 3.665 ns, and the skew
exceeds the closure budget of 0.45 ns. Each of the 76 alone would set it
between 0.471 and 0.500 ns. The next full rebuild therefore keeps the rule,
and the number of buffers follows the tree that it measures (four in run
closure-3, five in run closure-4). The rule holds the top's registers to
the top's own median and not to the latest channel register, so flat
timing judges the result. In run closure-5 the two lines lay 0.02 ns apart
and no register fell between them. Release 1.2's top keeps its 76 buffers,
and the metal-only change of release 1.3 leaves them in place.

The top's eight chains run through its own flops and then through channels
0 to 3. A lockup latch (``sg13g2_dllrq_1``, reset tied high, open while the
sample clock is low) stands on every link into, between and out of the
channels, 40 in all.

Other critical paths
^^^^^^^^^^^^^^^^^^^^

The SRAM read leaves about 1.3 ns after the 6.6 ns clock-to-output for the
uncertainty, the setup time of the register at the pins and its wire. The
filter multiplies, the correlator multiplies and carry-save rows, the
channel-to-top readout buses, the strobe broadcast and the ``cnv_*`` inputs
are the other long paths. Each is checked on the placed design of the
first trial netlist and is fixed in the RTL if it misses by more than about
5% of the period (0.43 ns).

Long wires
^^^^^^^^^^

In run channel-route-3 one readout net failed setup by 1.33 ns and its
slew and load limits. Its driver (``sg13g2_a22oi_1``) and its register
stood 580 um apart, which the placement estimate put near 110 fF, and the
global route then took it 2,590 um round the SRAMs to 497 fF. The stock
repair at global route runs before antenna repair and the incremental
routes that follow it, so nothing saw the detour.

Two rules now bound such nets. Every repair splits wires longer than
500 um. After antenna repair at global route, repair runs again on the
final guides, slew and load first and then timing, and antenna repair
follows with 30% of the ratio in hand so that detailed routing finds fewer
nets to patch.

The length bound was chosen against the Liberty limit alone, when repair
aimed at 2.0 ns (2.5 ns less its 20% margin). The weakest gates on long
nets are x1 AND-OR-inverts, whose output transition at the slow corner is
1.39 ns at 108 fF, and the routed signal wire of run channel-route-3
carries about 0.19 fF/um. Under the SDC's data limit (Slew limits) repair
aims at 0.69 ns, which such a gate reaches at about 50 fF, or about 240 um
of wire with two loads. Repair therefore sizes or buffers these nets by
their slew, and the length bound only splits the longest.

Slew limits
^^^^^^^^^^^

The SDCs of both levels limit the transition of every data net to 0.86 ns
and of every pin of a clock network to 0.25 ns, in every mode and at
every corner. The flow SDCs carry the same figures, so repair works to
them, with the 20% of ``SLEW_MARGIN`` on top (0.69 ns for data). Without
an SDC figure only the kit's Liberty limits bound a net: 2.507 ns on every
standard-cell pin, which is the last index of its tables, and 0.595 ns
slow, 0.476 ns typical and 0.38 ns fast on the SRAM inputs. In run
closure-3 ``u_delay/wire2246/A`` reached 2.539 ns at the slow corner,
29% of the period. The SRAM limits stay in force under the SDC's, since
the timer takes the lower of the two.

The data figure is one tenth of the ``smp_w`` period, rounded down to
10 ps. The kit's delay tables are indexed at 0.0186, 0.0966, 0.174,
0.3294, 0.6408, 1.263 and 2.5074 ns of input transition and the flops'
setup and hold tables at 0.0186, 0.516, 1.263 and 2.5074 ns, so above
1.263 ns a delay or check rests on one straight step of 1.24 ns. The
figure keeps every timed edge below that index. At the slow corner an
edge at the figure costs the following values against the design's usual
edge of 0.25 ns (kit tables, 23 fF of load):

.. list-table::
   :header-rows: 1

   * - quantity at the slow corner
     - 0.25 ns edge
     - 0.86 ns edge
   * - ``sg13g2_nand2_1`` delay
     - 0.318 ns
     - 0.523 ns
   * - ``sg13g2_inv_1`` delay
     - 0.239 ns
     - 0.430 ns
   * - ``sg13g2_sdfrbpq_1`` setup of ``D``, rising
     - 0.398 ns
     - 0.545 ns
   * - ``sg13g2_sdfrbpq_1`` setup of ``D``, falling
     - 0.420 ns
     - 0.569 ns

These costs are timed. Coupling and variation grow with the edge too, and
the flow analyses neither, so the figure holds the slowest edge to about
three and a half times the usual one. The figure is the same in every
mode, because ``shift`` and the slower clocks time the same wires. It is
the same at every corner, because every net has its largest transition at
the slow corner, which therefore binds.

The clock figure applies to every pin of every tree: the clock ports,
buffers, clock gates, muxes and the clock pins of registers, latches and
SRAMs. A clock edge of transition ``s`` delays the clock-to-output of the
sink flop, and the tree builder balances arrival but not this delay, so a
spread of edges between sinks acts as skew. For ``sg13g2_sdfrbpq_1`` at
23 fF the kit's tables give:

.. list-table::
   :header-rows: 1

   * - corner
     - clock-to-output at 0.05 ns
     - at 0.15 ns
     - at 0.25 ns
     - spread at 0.25 ns
   * - slow
     - 0.407 ns
     - 0.456 ns
     - 0.493 ns
     - 0.086 ns
   * - typical
     - 0.263 ns
     - 0.302 ns
     - 0.328 ns
     - 0.065 ns
   * - fast
     - 0.180 ns
     - 0.210 ns
     - 0.228 ns
     - 0.048 ns

At 0.25 ns the spread is 0.086 ns at the slow corner, a seventh of the
0.6 ns skew target, and the SRAM clock pins allow 0.595 ns. Every tree's
transitions are largest at the slow corner, so one figure binds there and
is held at every corner. Sign-off's own limit of 150 ps on the clock pins of
registers at the typical corner stays in force beside it, and the ECO stage
holds those pins to 0.140 ns. The timer's own slew check leaves clock-path
limits out (on the channel of run closure-3 it reported no clock pin
against a clock figure of 0.05 ns), so neither the repair nor sign-off's
electrical check sees this figure. Flat timing measures it on every pin of
the clock networks of both levels, at the slow, typical and fast corners in
every mode, and fails where one is over. In run closure-3 the channel's
leaf nets read 0.24 ns slow, 0.20 ns typical and 0.17 ns fast, and the
port net of ``scan_clk`` 0.41 ns slow, which the root buffers at its pin
now take out (Clock trees as built).

Antenna diodes
^^^^^^^^^^^^^^

The kit's antenna rule sums a net's metal, layer by layer, over the gate
area that the net reaches, and counts a driver or diode only from the metal
that joins it. The gates inside an SRAM, and inside a channel as the top
sees it, sit behind wire that the level's router does not see, and an
SRAM's own wire takes up to 41% of the limit. Each level therefore places
an ``sg13g2_antennanp`` beside every signal input of an SRAM and beside
every gate that an SRAM or channel output drives. The channel places one
beside every gate that a signal input drives, so the top places none at a
channel's inputs. Each diode joins its net on the lowest metals, whatever
layer the route arrives on. The input pin itself gets none, because the
rule judges gates and every gate behind the pin has its own. A diode at
each east pin as well as at its port buffer crowded the 20 um of rows east
of the SRAM row, and the channel's global route overflowed there after
repair.

The diodes are placed after the resizer, so that no repair sees them, and
are held once legalized, since the rows of the converter port registers
are full and the later placement passes would push them away. Before
global routing, and again after the repairs on the global route, a pass
places a diode beside every such pin or gate that has none of its own net
within 40 um. It covers the SRAM inputs that hold repair moved behind a
new buffer, and the clock nets. The tree builder's latency balancing
crashed on a diode in a clock net, so those get theirs after the tree.
The passes before global routing fail where a diode ends up more than
40 um from what it protects. After the repairs on the global route the
rows east of the SRAM row have no room left beside some gates, so that
pass lists each diode farther than 40 um as a warning in the global-route
log, and the strict antenna check of the GDS (Verification, own checks)
judges those nets.

Skew
^^^^

Skew within each clock domain across the four channels and the top must
stay within 0.6 ns. A boundary path from a channel register to a top
register, or back, starts at a clock-to-output of about 0.34 ns at the slow
corner, so skew beyond about 0.3 ns in the capturing direction will need
hold cells on the boundary paths. In ``shift`` all registers run on
``scan_clk``. The sample tree is then about 3.3 ns deep while the
``lnk_clk`` and ``pclk`` trees in the top are short, so the ``scan_clk``
branch into their scan muxes is delayed until both land within 0.6 ns of
the sample tree.

IR drop
^^^^^^^

The 3% static IR-drop limit applies to each rail from the top's supply pins
to every cell. The drops of the two levels add, so the limit is split as
2.0% inside a channel (24 mV of the 1.2 V supply), from its TopMetal1 pins
to its cells, and 1.0% in the top (12 mV), from the top's pins to its cells
and to the channels' pins. The larger share goes to the channel because its
current reaches TopMetal1 through Metal5 straps and the SRAMs' Metal4 pins,
while the top carries its current on the thick TopMetal2.

Floorplan
---------

The floorplan is derived from the channel's first synthesis. The channel
height and the gaps are fixed, and the channel width is set so that its
standard cells fill 52% of the rows left beside the SRAMs and their halos.
The figures below are the plan's estimates.

Die and partitions
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - item
     - size (um, estimate)
     - derivation
   * - channel partition
     - 2,200 x 440
     - 0.97 mm² less 0.32 mm² of SRAMs leaves 0.65 mm², which holds 0.34 mm² of cells at 52%, about 19 um² for each of the 17,000 estimated cells and 500 delay cells
   * - die
     - 2,830 x 1,930
     - four channels and three 40 um gaps make 1,880 um in height, and the channel column, the vertical channel and the margins take four fifths of the width
   * - keep-out
     - 566 x 483
     - one fifth of the width by one quarter of the height
   * - top region
     - 566 x 1,420
     - east fifth of the die, from the south margin up to the keep-out

The die is about 1.5:1. The channel partitions form a column along the west
edge, channel 0 at the north, so each channel has a stretch of the west
edge for its 65 inputs. A vertical channel of 40 um separates the column
from the top region. Horizontal channels of 40 um separate the partitions.
The 20 um of rows north of each SRAM row keep the SRAMs away from them.

A strip of rows 15.84 um wide, the channels' 5 um halo included, runs
between the core's west edge and the channel column. It holds one buffer on
each of the 260 converter inputs, beside its pin, so that no top port runs
straight into a channel pin. The strip widens the die by 14.4 um, to 3,300.00
x 2,215.08 um (7,309,764 um² against the die-area goal of 7,315,000 um²).
The top's TopMetal1 straps run in VDD and VSS pairs so that the strip, only
10.56 um of rows wide, gets one strap of each net. With the stock spacing of
half the pitch it got one strap, and a separate narrow pair left rails
unconnected beside the channel corners.

The PLL of the clock generator keeps out the north-east corner on all
layers, including power. Channel 0 lies beside the keep-out, so its readout
bus and its start route down the vertical channel to the top region.

Routing beside the keep-out
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Channel 0 lies wholly beside the keep-out, so all its east-edge signals run
south through the 40 um vertical channel, which holds about 115 signal
tracks once the clock trunk and the power straps are placed. The results
therefore leave a channel on a 32-bit word bus (``res_data``, selected by
``ctl_res_word``) and not in parallel. A channel then has 110 pins on its
east edge (22 control inputs with ``rd_ready``, 34 readout and 34 result
outputs, 18 scan pins, the clock and the reset), and the top's global route
has no overflow (design review I1).

Clock placement
^^^^^^^^^^^^^^^

The sample clock pins are on the north edge, in the 10 um just west of the
keep-out. The glitch-free mux and the sample scan mux stand in the top two
rows at the north end of the vertical channel, and the trunk runs down the vertical channel to each
channel's ``smp_clk`` pin at mid-height of its east edge and into the top
region.

Macros
^^^^^^

.. list-table::
   :header-rows: 1

   * - level
     - macro
     - count
     - size (um)
     - orientation
     - placement
   * - channel
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 4
     - 416.64 x 191.34
     - R0, pins facing south
     - one row along the north side of the eastern part, 10 um apart, with at least 20 um of rows north and east of the row
   * - top
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2
     - 702.83 x 136.97
     - rotated by 90 degrees, pins facing the FIFO logic
     - near the east edge, with the link side between their pins and the AXI pins

The four channel SRAMs take 1,697 um of width with their gaps. Below them
the datapath runs from west to east: port registers and delay chains at the
west edge, then the delay line, filter, magnitudes and correlators, and the
capture writer and readout below the SRAM pins next to the east edge. Each
macro has a halo of 5 um.

The 20 um of rows east of the SRAM row carry the nets of the 60 east pins
above ``smp_clk`` down past the SRAMs. In run closure-4 the channel's global
route overflowed there twice: after repair with diodes at the input pins in
those rows, and at once with the rows widened to 40 um, which drew more
readout and correlator cells beside the SRAM's edge. The rows stay at
20 um. The pins carry no diode of their own, and each gate behind them
carries one (Antenna diodes). With those diodes the incremental routes
after the repairs on the global route overflowed twice, south-east of the
last SRAM and then over its east edge, where the SRAM leaves no horizontal
capacity, on nets that start and end in these rows. Global routing
therefore keeps all of Metal4 and Metal5 in the whole channel, and all of
Metal2 and Metal3 east of the last SRAM from 60 um below its foot, where
the rest of the core keeps 0.5 and 0.3 (run diodes-1). The incremental
routes after the later repairs run the first route's 60 rounds and do not
stop on overflow; they wrote none in run diodes-1.

Every net between these rows and the rest of the core crosses the 30 um
between the last SRAM and the die's east edge at the SRAM's foot, and the
supply's via stacks from TopMetal1 to the rails take about 9 um of that
width on Metal2 to Metal4 in every row. The crossing is full: in run
diodes-1 the readout's output clock gate stood 28 um above the foot with
its ``smp_clk`` leaf below it, and the global route sent that leaf round
the SRAMs (about 1,770 um, 0.428 ns at the gate's clock pin). Giving the
clock nets Metal2 and Metal3 as well did not change that, and moving the
gate alone below the foot sent another clock net round instead. So before
global routing a clock gate in these rows above the foot whose leaf is
driven from below moves to the rows below the foot, with the
``sg13g2_buf_16`` at the root of its gated tree, and the gated clock
crosses on that buffer's output; no clock net goes round (run
strip-clock-1, whose record lists the trial routes).

Each converter input's port buffer is placed at the core's west edge beside
its pin after global placement, so that the pin carries one buffer's input
and the buffer drives the wire to the delay chain. Left to the placer, the
buffers stood up to 250 um inside the channel, the pins carried 20 to 95 fF,
and the top's port buffer took 0.10 to 0.54 ns to reach them at the slow
corner (run closure-3). Moved but left movable, they were pulled back up to
140 um by the detailed placer's optimization, and the pins of run closure-4
carried 3 to 56 fF, so they are now legalized at the pins and held there.

The two-port SRAMs do not fit the 566 um width of the top region unrotated.
After rotation their Metal4 supply pins run horizontally. The APB registers
sit at the south of the top region.

Pin sides
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - edge
     - top pins
     - channel pins
   * - west
     - ``cnv_tx_K``, ``cnv_obs_K``, ``cnv_valid_K`` opposite channel K, ``cnv_frame``
     - ``cnv_tx``, ``cnv_obs``, ``cnv_valid``
   * - north
     - ``smp_w``, ``smp_n``, ``scan_clk``, ``rst_smp_n``, west of the keep-out
     - none
   * - east
     - ``m_axis_*``, ``lnk_clk``, ``rst_lnk_n``, below the keep-out
     - ``smp_clk`` at mid-height, ``smp_rst_n``, ``ctl_*``, ``rd_*``, ``res_*``, scan pins
   * - south
     - ``apb_*``, ``pclk``, ``rst_apb_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - none

Pins on the west and east edges are on Metal3, those on the north and south
edges on Metal2.

Power grid
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - direction
     - purpose
   * - channel
     - Metal1
     - horizontal
     - rails along the rows
   * - channel
     - Metal5
     - horizontal
     - straps, which also cross the SRAMs' vertical Metal4 supply pins
   * - channel
     - TopMetal1
     - vertical
     - straps and the partition's supply pins
   * - top
     - Metal1
     - horizontal
     - rails in the top region and the channels
   * - top
     - TopMetal1
     - vertical
     - straps in VDD and VSS pairs (4 um wide, 2 um apart, 37.8 um pitch) in the port strip, the top region and the vertical channel, joining the rails to TopMetal2 and crossing the two-port SRAMs' supply pins
   * - top
     - TopMetal2
     - horizontal
     - straps across the die, connected to the partitions' TopMetal1 pins and stopped at the keep-out

No core ring is drawn, since a ring would cross the keep-out in the
north-east corner. The TopMetal2 straps are the top's supply pins.

On TopMetal2, lines wider than 5 um must keep 5 um apart wherever they run
side by side for more than 50 um (the kit's rule TM2.bR). The rule applies
to power straps as much as to signals, and the VDD and VSS straps run side
by side across the whole die. The project's TopMetal2 script measures it on
the final layout.

Routing layers
^^^^^^^^^^^^^^

The channel routes signals on Metal2 to Metal5. The top routes signals up
to TopMetal1 and keeps TopMetal2 for power. Over a partition the top routes
signals only on TopMetal1, between the partition's straps.

Spare cells
^^^^^^^^^^^

Each level keeps spare gates for metal-only ECOs, about 1% of its placed
cells, in groups of nine: one scan flop, two each of NAND, NOR, inverter
and buffer, with three tie cells. The channel's 36,084 placed cells of
release 1.1 give 40 groups (360 gates) and the top's 10,676 give 12 groups
(108 gates). A group takes 161.5 um² of cells, so the spare cells add
6,459 um² to the channel and 1,938 um² to the top, 0.7% and 0.1% of their
rows. They are placed after the floorplan, so the 52% utilization at the
floorplan and the die areas stay as they are.

The groups stand on a square lattice whose pitch starts at the square root
of the row area per group (153 um in the channel) and shrinks by 3% until
enough lattice points hold a whole group clear of macros, blockages and
the keep-out. The channel ends at 139.7 um and the top at 246.3 um. The
floorplan check holds every group to at least half the starting pitch from
the next and every cell of a group to within 30 um of its centre. In run
spare-place-1, 95% of the channel's cells had a group within 101 um and
the farthest 233 um. In the top all groups fall in the top region, since
the port strip and the gaps between the channels are too narrow for the
lattice to hit them, so the cells of the strip and the gaps are up to
2,725 um from a spare. The Integration notes (Spare cells) list the cells
and how an ECO uses them.

Scan
----

All functional flops are scanned except the synchronizer first stages and
the glitch-free mux. The spare flops are not functional and stay out of
the chains. Synchronizer first stages sample asynchronous data, so
no chain may start or end on one. Each channel has 8 chains. The top's 8
chains (``scan_in[7:0]`` to ``scan_out[7:0]``) run through the top's
flops and then through channels 0 to 3 in turn, so chain ``k`` of the top
joins chain ``k`` of each channel. A lockup latch is placed where each
chain enters and where it leaves a partition, to absorb the skew between
the levels in ``shift``.

Each clock gate has its test enable tied to ``scan_en``, so gated
registers shift. The scan ports are declared in the RTL of both levels, and
the outputs are tied low until the chains are stitched.

Spare cells
-----------

Each level carries groups of spare cells for metal-only changes after a
release: 40 groups in the channel and 12 in the top, about 1.3% of each
level's cells. A group holds one ``sg13g2_sdfrbpq_1``, two each of
``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2`` and
``sg13g2_buf_2``, and the tie cells that hold their inputs. The groups are
placed on a lattice over the rows after the placement resizer, outside the
scan chains, and are named ``spare_G_KIND_N`` so that an ECO script finds
them. The gates are kept from removal and resizing, and the flops, which the
tree builder would refuse as untouchable sinks, stay off every clock net
with their clock tied.

Verification hooks
------------------

The channel is tested where it stands, by the top's testbench, with
``dut.u_channel_0`` as its instance. The testbench prints
``FIGURE set_link_cycles N`` for the four-channel set of its wide-mode
workload run and ``FIGURE strobe_latency_cycles N`` for the largest strobe
to write latency that it saw. Utilization, skew, insertion delay, clock-path
slew, the TopMetal2 spacing, the scan chains, the four-state reset check and
flat timing across the hierarchy are measured by the project's own scripts.
