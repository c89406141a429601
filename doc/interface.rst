Interface specification
=======================

Savusavu-DPDCAP captures the transmit and observation sample streams of four
transmit chains, aligns them, measures the residual loop delay with lag
correlators and streams each capture out over AXI4-Stream. This document
specifies what is seen at the ports and registers of the top
(``dpdcap_top``) and of the channel partition (``dpdcap_channel``). It is the
reference for the testbench and the reference model.

Conventions
-----------

Samples are complex, 16-bit two's complement I and Q, packed as ``[31:16]``
I and ``[15:0]`` Q in every 32-bit word. The sample clock is the output of
the glitch-free clock mux, running from ``smp_w`` in wide mode and from
``smp_n`` in narrow mode. Every register of the sample domain, in the top
and in the channels, runs on it.

Edges are rising edges of the clock named. An edge "samples" a port when a
register inside the block takes the port's value at that edge.

``NUM_CORRELATORS`` (N below) is the design's one sizing parameter. It is
4 unless the plan states otherwise. The number of correlator windows in a
full lag search is ``W = 32 / N``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``cnv_tx_K`` (K = 0 to 3)
     - in
     - 32
     - sample
     - transmit sample of channel K
   * - ``cnv_obs_K``
     - in
     - 32
     - sample
     - observation sample of channel K
   * - ``cnv_valid_K``
     - in
     - 1
     - sample
     - a new sample pair of channel K is on ``cnv_tx_K`` and ``cnv_obs_K``
   * - ``cnv_frame``
     - in
     - 1
     - sample
     - frame strobe from the front end
   * - ``smp_w``
     - in
     - 1
     - clock
     - 115.2 MHz sample clock, wide mode
   * - ``smp_n``
     - in
     - 1
     - clock
     - 57.6 MHz sample clock, narrow mode
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - sample domain reset, active low
   * - ``lnk_clk``
     - in
     - 1
     - clock
     - 100 MHz link clock
   * - ``rst_lnk_n``
     - in
     - 1
     - async
     - link domain reset, active low
   * - ``m_axis_tdata``
     - out
     - 32
     - ``lnk_clk``
     - stream data
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``lnk_clk``
     - stream valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``lnk_clk``
     - last word of a frame
   * - ``m_axis_tready``
     - in
     - 1
     - ``lnk_clk``
     - stream ready
   * - ``pclk``
     - in
     - 1
     - clock
     - 50 MHz APB clock
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - APB domain reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - transfer error
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - interrupt, active high
   * - ``scan_clk``
     - in
     - 1
     - clock
     - 25 MHz scan shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` at every clock root and holds the synchronized resets inactive
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - chain outputs, low until the chains are stitched

In functional operation ``scan_mode`` and ``scan_en`` are low.

Channel partition ports
-----------------------

Every channel port other than ``cnv_*`` and ``smp_clk`` is registered
inside the channel. The top registers every channel output before using it.
All ports except the clock and ``smp_rst_n`` are synchronous to ``smp_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``cnv_tx``, ``cnv_obs``
     - in
     - 32
     - transmit and observation samples, from the top's ports
   * - ``cnv_valid``
     - in
     - 1
     - sample pair valid
   * - ``smp_clk``
     - in
     - 1
     - sample clock
   * - ``smp_rst_n``
     - in
     - 1
     - the top's synchronized sample reset, asynchronous assertion
   * - ``ctl_apply``
     - in
     - 1
     - one-cycle pulse: load ``ctl_delay`` and ``ctl_phase`` into the datapath
   * - ``ctl_delay``
     - in
     - 5
     - integer delay, 0 to 16
   * - ``ctl_phase``
     - in
     - 4
     - fractional delay phase, 0 to 15
   * - ``ctl_start``
     - in
     - 1
     - one-cycle pulse: start a capture
   * - ``ctl_window``
     - in
     - 4
     - correlator window index of the capture, taken with ``ctl_start``
   * - ``ctl_read``
     - in
     - 1
     - one-cycle pulse: stream out the oldest complete bank
   * - ``rd_ready``
     - in
     - 1
     - readout credit
   * - ``rd_data``
     - out
     - 32
     - readout word
   * - ``rd_valid``
     - out
     - 1
     - ``rd_data`` holds a word
   * - ``rd_last``
     - out
     - 1
     - with ``rd_valid``: last word of the bank
   * - ``res_ready``
     - out
     - 1
     - the channel can take a capture start
   * - ``res_valid``
     - out
     - 1
     - one-cycle pulse: new window results on ``res_*``
   * - ``ctl_res_word``
     - in
     - 5
     - result word select
   * - ``res_data``
     - out
     - 32
     - result word selected two cycles earlier
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - chain ends, ``scan_out`` low until the chains are stitched

Datapath
--------

Sample index
^^^^^^^^^^^^

In each channel, sample ``k`` is the k-th sample pair (from 0) that the
channel's port register takes with ``cnv_valid`` high after the sample
reset has ended. ``t[k]`` and ``o[k]`` are its transmit and observation
words. Samples with a negative index are zero. Pairs taken with
``cnv_valid`` low are discarded and do not advance any line.

Observation path
^^^^^^^^^^^^^^^^

The integer delay ``D`` (0 to 16) and the phase ``p`` (0 to 15) are the
values loaded by the channel's last ``ctl_apply`` (both 0 after reset).
The filter input is ``x[k] = o[k - D]``, and the filter output, separately
for I and Q, is

.. math::

   f[k] = \mathrm{sat}_{16}\left(\left(\sum_{m=0}^{3} c_p[m]\, x[k-m] + 2^{13}\right) \gg 14\right)

where ``>>`` is an arithmetic shift and ``sat16`` clamps to -32768 and
32767. The coefficients are the cubic Lagrange interpolator for a delay of
``1 + p/16`` samples, scaled by 2^14 and rounded half away from zero. Every
row sums to 16384.

.. list-table::
   :header-rows: 1

   * - p
     - c[0]
     - c[1]
     - c[2]
     - c[3]
   * - 0
     - 0
     - 16384
     - 0
     - 0
   * - 1
     - -310
     - 15810
     - 1054
     - -170
   * - 2
     - -560
     - 15120
     - 2160
     - -336
   * - 3
     - -754
     - 14326
     - 3306
     - -494
   * - 4
     - -896
     - 13440
     - 4480
     - -640
   * - 5
     - -990
     - 12474
     - 5670
     - -770
   * - 6
     - -1040
     - 11440
     - 6864
     - -880
   * - 7
     - -1050
     - 10350
     - 8050
     - -966
   * - 8
     - -1024
     - 9216
     - 9216
     - -1024
   * - 9
     - -966
     - 8050
     - 10350
     - -1050
   * - 10
     - -880
     - 6864
     - 11440
     - -1040
   * - 11
     - -770
     - 5670
     - 12474
     - -990
   * - 12
     - -640
     - 4480
     - 13440
     - -896
   * - 13
     - -494
     - 3306
     - 14326
     - -754
   * - 14
     - -336
     - 2160
     - 15120
     - -560
   * - 15
     - -170
     - 1054
     - 15810
     - -310

At phase 0 the filter passes its centre sample, ``f[k] = o[k - D - 1]``.

Transmit path
^^^^^^^^^^^^^

The transmit path has a fixed delay equal to the observation path at
``D = 16``, centre sample included: ``u[k] = t[k - 17]``. A loop delay ``L``
(0 to 16 samples, observation behind transmit) is therefore removed by
``D = 16 - L`` at phase 0.

The aligned pair of sample ``k`` is ``(u[k], f[k])``.

Magnitudes and correlators
^^^^^^^^^^^^^^^^^^^^^^^^^^

The magnitude of a word is ``max(|I|, |Q|) + (min(|I|, |Q|) >> 1)``, an
unsigned 16-bit value (``|-32768|`` is 32768). ``a[k]`` and ``b[k]`` are
the magnitudes of ``u[k]`` and ``f[k]``.

A correlator window is the 512 samples ``n0`` to ``n0 + 511`` of a capture
(see Capture). With window index ``w``, correlator ``j`` (0 to N-1) measures
lag ``L = -16 + w N + j`` and its result is

.. math::

   C_j = \sum_{n=n_0}^{n_0+511} a[n-16]\; b[n-16+L]

The window's sums are ``S_tx = sum a[n-16]`` and ``S_obs = sum b[n-16]``
over the same ``n``. ``C_j`` fits 41 bits and the sums 25 bits, all
unsigned. A positive lag means that the observation is later than the
transmit stream; the true residual delay is the lag with the largest
normalized correlation.

Normalization is left to software: lags measured in different windows are
compared as ``C_j / (S_tx S_obs)`` of their own windows. The hardware
reports the raw values.

Latency
^^^^^^^

The datapath has a fixed latency of 7 sample clocks from the channel's port
register to the capture writer's data register. A pair whose sample the
port register takes at edge ``e`` is latched by a capture SRAM at edge
``e + 8`` if it is stored.

Capture
-------

Trigger and start
^^^^^^^^^^^^^^^^^

A strobe is a rising edge of ``cnv_frame``: the edge at which the port
register first samples it high is the strobe's edge 0. A ``cnv_frame`` that
is high at the first edge that samples the ports after a sample reset
(edge 7) is a strobe, with that edge as its edge 0. The strobe count
(header word 2) counts every strobe since the sample reset. A separate
divider count restarts at 0 at every apply, and with the trigger divider
``div`` every ``(div+1)``-th strobe after an apply is a counted strobe. A counted strobe starts a
capture set when all of the following hold in the cycle after edge 0:

* the trigger mode is single (and no capture has been started since the
  apply) or continuous,
* every channel shows ``res_ready`` (as the top last registered it),
* no apply request is pending (see Apply), and
* no capture was started in the previous 8 sample clocks.

Otherwise the counted strobe is dropped: ``DROP_COUNT`` increments (it
wraps at 256) and ``IRQ_STATUS.drop`` is set. ``DROP_COUNT`` includes a
dropped strobe within 2 sample clocks and 3 ``pclk`` periods after its
edge 0, and ``IRQ_STATUS.drop`` is set within 10 sample clocks and 10
``pclk`` periods. With the trigger mode off, counted strobes are neither
started nor dropped, also while an apply is pending and in the cycle in
which it is accepted, since the old trigger mode still applies in that
cycle.

A start is broadcast to all four channels at once. Strobe to first SRAM
write latency is 6 sample clocks in every channel and in both modes:
the capture SRAMs latch the first word at edge 6. With the datapath latency
above, word 0 of a capture is the pair of the first sample taken by the
channel's port register at edge -2 or later.

Ping-pong banks
^^^^^^^^^^^^^^^

Each channel has two banks, each one transmit and one observation SRAM of
512 words. The writer writes on every sample clock from edge 6 on and
advances the address only after a valid sample, so each bank ends with 512
consecutive valid samples. Word ``i`` of a capture holds ``u[n0 + i]`` in
the transmit SRAM and ``f[n0 + i]`` in the observation SRAM. The same 512
samples form the capture's correlator window, whose index is the
``ctl_window`` value taken with the start.

A capture is complete when its 512th sample has been written. Banks are
used alternately, starting with bank 0 after reset.

Ready
^^^^^

``res_ready`` is high when no capture is being written, at least one bank
holds no unread capture, and the refill after the last apply has ended. A
``ctl_start`` while ``res_ready`` is low is ignored.

After ``ctl_apply`` the channel keeps ``res_ready`` low until 64 valid
samples have entered the port register. This covers the integer delay
line (16), the filter taps (3), the magnitude stage and the correlators'
lag line (32), so no capture or window mixes samples processed with the
old and the new settings. After a rate change the top sends
``ctl_apply`` only when the sample clock runs from the new source, so the
count starts on the new clock.

Results
^^^^^^^

When a window ends (its 512th sample has been accumulated), the channel
holds ``C_j``, ``S_tx``, ``S_obs`` and the window index until the next
window ends, and pulses ``res_valid`` for one cycle. The held results are
read a 32-bit word at a time: the word that ``ctl_res_word`` selects at
edge ``e`` is on ``res_data`` after edge ``e + 1``.

.. list-table::
   :header-rows: 1

   * - word
     - ``res_data``
   * - 0
     - ``[3:0]`` window index
   * - 1
     - ``[24:0]`` ``S_tx``
   * - 2
     - ``[24:0]`` ``S_obs``
   * - 4 + 2j
     - ``[31:0]`` of ``C_j``
   * - 5 + 2j
     - ``[8:0]``, bits 40 to 32 of ``C_j``

Other words read as 0. The words follow the layout of the ``RES_K``
registers. A narrow bus is used because the signals of the partition
beside the clock generator's keep-out run down a 40 um channel of about
115 signal tracks.

Readout
-------

A ``ctl_read`` pulse makes the channel stream the oldest complete bank as
1,024 words: the 512 transmit words, then the 512 observation words, in
address order. ``rd_last`` marks word 1023. If no bank is complete, the
channel waits until one is. After ``rd_last`` the bank is free and the
channel sends nothing more until the next ``ctl_read``.

The stream is flow controlled by credit. The channel issues a new SRAM read
only in cycles in which its registered copy of ``rd_ready`` is high, and
every word read appears on ``rd_valid``. At most 6 words follow the edge at
which ``rd_ready`` is first sampled low at the channel's pin. The receiver
accepts every word that appears.

Top data flow
-------------

Framer and frames
^^^^^^^^^^^^^^^^^

A capture set is one capture in each of the four channels, started by one
broadcast start. The framer reads the sets in the order in which they were
started, and within a set the channels in order 0 to 3. For each channel it
writes a frame of 4 header words followed by the channel's 1,024 words into
the FIFO, 1,028 words in all. ``m_axis_tlast`` is high on the last word of
each frame.

.. list-table:: Frame header
   :header-rows: 1

   * - word
     - bits
     - content
   * - 0
     - ``[31:24]``
     - 0xD5, frame marker
   * - 0
     - ``[23:22]``
     - channel
   * - 0
     - ``[19:16]``
     - window index
   * - 0
     - ``[15:0]``
     - set number, counting started sets from 0 after the sample reset
   * - 1
     - ``[31:16]``
     - 1024, the words that follow
   * - 1
     - ``[12]``
     - applied rate (0 wide, 1 narrow)
   * - 1
     - ``[11:8]``
     - applied phase of the channel
   * - 1
     - ``[4:0]``
     - applied integer delay of the channel
   * - 2
     - ``[31:0]``
     - strobes since the sample reset, the one that started the set included
   * - 3
     - ``[7:0]``
     - ``DROP_COUNT`` at the set's start

Unlisted bits are 0.

The framer lowers the channel's ``rd_ready`` while the FIFO has 16 free
words or fewer, so the words in flight always fit.

FIFO and stream
^^^^^^^^^^^^^^^

The FIFO holds 512 words in the two two-port SRAMs, written in the sample
domain and read in ``lnk_clk``. Its pointers cross as Gray codes through
two-flop synchronizers. ``m_axis_tvalid`` is high whenever a word is
available, and a word is transferred on an edge with ``m_axis_tvalid`` and
``m_axis_tready`` high. ``m_axis_tdata`` and ``m_axis_tlast`` are held while
``m_axis_tvalid`` is high and ``m_axis_tready`` is low.

In wide mode, with ``m_axis_tready`` high and ``cnv_valid`` high in every
channel on every sample clock of the set's captures, a set of 4,112 words
leaves within 4,200 link clocks from its first word to its last.

APB
---

Transfers
^^^^^^^^^

The slave follows APB3 with one wait state at most: ``apb_pready`` is high
in the access phase of every transfer once the APB domain is out of reset,
and low throughout the reset. ``apb_prdata`` is valid with ``apb_pready``
on reads and 0 otherwise. ``apb_pslverr`` is high with ``apb_pready`` when
the transfer fails:

* the address is not word aligned, or is not in the register map,
* the write goes to a read-only register,
* the write to ``CTRL`` has trigger mode 3,
* the write to ``WINDOW`` has an index of ``W`` or more,
* the write to ``ALIGN_K`` has an integer delay over 16.

A failed write changes nothing. Reads never fail for mapped, aligned
addresses, and reads of write-only bits return 0.

Register map
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x000
     - ``ID``
     - RO
     - ``[31:8]`` 0x444350, ``[7:0]`` N
     - 0x444350NN
   * - 0x004
     - ``CTRL``
     - RW
     - ``[0]`` rate, ``[2:1]`` trigger mode, ``[15:8]`` trigger divider
     - 0
   * - 0x008
     - ``WINDOW``
     - RW
     - ``[3:0]`` first window index
     - 0
   * - 0x00C
     - ``COMMAND``
     - WO
     - ``[0]`` apply
     - 0
   * - 0x010
     - ``STATUS``
     - RO
     - ``[0]`` apply busy, ``[1]`` applied rate, ``[2]`` results ready
     - see below
   * - 0x014
     - ``IRQ_STATUS``
     - RW1C
     - ``[0]`` results, ``[1]`` apply done, ``[2]`` drop, ``[3]`` results overrun, ``[4]`` apply overrun
     - 0
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - same bits as ``IRQ_STATUS``
     - 0
   * - 0x01C
     - ``DROP_COUNT``
     - RO
     - ``[7:0]`` dropped counted strobes
     - 0
   * - 0x020 + 4K
     - ``ALIGN_K``
     - RW
     - ``[4:0]`` integer delay, ``[11:8]`` phase
     - 0
   * - 0x100 + 0x80K
     - ``RES_K_WINDOW``
     - RO
     - ``[3:0]`` window index of the held results
     - 0
   * - 0x104 + 0x80K
     - ``RES_K_SUM_TX``
     - RO
     - ``[24:0]``
     - 0
   * - 0x108 + 0x80K
     - ``RES_K_SUM_OBS``
     - RO
     - ``[24:0]``
     - 0
   * - 0x110 + 0x80K + 8j
     - ``RES_K_CORR_j_LO``
     - RO
     - ``[31:0]`` of ``C_j``
     - 0
   * - 0x114 + 0x80K + 8j
     - ``RES_K_CORR_j_HI``
     - RO
     - ``[8:0]``, bits 40 to 32 of ``C_j``
     - 0

Trigger modes are 0 off, 1 single and 2 continuous. ``CTRL`` bit 0 reads
back the applied rate, not the written one. Every other RW field reads back
what was written. Bits that the map does not list read 0, and writes to them
are ignored. ``apb_irq`` is the registered OR of ``IRQ_STATUS`` and
``IRQ_ENABLE``.

Apply
^^^^^

``CTRL``, ``WINDOW`` and ``ALIGN_0`` to ``ALIGN_3`` are settings. Writing
them changes nothing in the sample domain until software writes 1 to
``COMMAND.apply``. The apply copies all settings into holding registers in
the APB domain, sets ``STATUS.apply_busy`` and raises a request to the
sample domain. Neither a register write nor ``rst_apb_n`` changes the
holding registers until the handshake ends, so the sample domain copies the
settings exactly as they stood at the apply.

From the moment the sample domain sees the request, no new capture set is
started (counted strobes are dropped unless the trigger mode is off). The
request is accepted when every set already started, including starts
still in the broadcast pipeline, has been written to the FIFO or
discarded. On acceptance the sample domain copies the settings, switches
the clock mux if the rate changed and waits until the sample clock runs
from the new source, sends ``ctl_apply`` with the new delay and phase to
every channel, restarts the divider count at 0 and sets the next window
index to ``WINDOW``. It then acknowledges.
``STATUS.apply_busy`` clears and ``IRQ_STATUS.apply_done`` is set when the
handshake has ended.

Writing ``COMMAND.apply`` while ``STATUS.apply_busy`` is high is ignored
and sets ``IRQ_STATUS.apply_overrun``.

The window index of a capture set is the applied ``WINDOW`` for the first
set after an apply and advances by one for each following set, wrapping at
``W``.

Results
^^^^^^^

The top holds one set of results for all four channels. When the last of
the four channels shows ``res_valid`` since the results were last loaded or
lost, and the holding registers are free, the top reads all four channels'
results over their result buses, one word of each per cycle, and then sets
``STATUS.results_ready`` and ``IRQ_STATUS.results``. Both are set within
2N + 20 sample clocks and 4 ``pclk`` periods after the last channel's
capture of the set is complete, if the holding registers are free. The
``RES_*`` registers are stable while ``STATUS.results_ready`` is high.
Writing 1 to ``IRQ_STATUS.results`` releases them: the bit and
``STATUS.results_ready`` clear once the sample domain has seen the
release. If all four channels show new results while the registers are
not free, those results are lost, also after a later release, and
``IRQ_STATUS.results_overrun`` is set.

Requests that meet
^^^^^^^^^^^^^^^^^^

* A hardware set of an ``IRQ_STATUS`` bit in the cycle of a write that
  clears it wins, so the bit stays set.
* A counted strobe in the cycle in which an apply is accepted is dropped
  unless the trigger mode is off, and the divider count then restarts at 0.
* Writes to settings during an apply take effect at the next apply.
* A start never meets a readout of the same bank, since a bank that holds
  an unread capture is not written.

Resets
------

Each domain has its own asynchronous, active-low reset port. The top
asserts each domain's reset at once and releases it after two edges of
that domain's clock. In the sample domain the clock mux enables have their
own synchronizers in ``smp_w`` and ``smp_n``, so the mux is running before
the sample reset is released. A reset must stay low for at least its
minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_smp_n``
     - 4 periods of ``smp_n`` (70 ns)
     - all channel logic, the trigger (with the strobe count and ``DROP_COUNT``), framer, FIFO write side, the applied settings (wide rate, delay 0, phase 0, window 0, trigger off), the results holding registers, the clock mux enables
   * - ``rst_lnk_n``
     - 4 periods of ``lnk_clk`` (40 ns)
     - the FIFO read side and the stream output
   * - ``rst_apb_n``
     - 4 periods of ``pclk`` (80 ns)
     - the APB registers, ``IRQ_STATUS``, ``IRQ_ENABLE`` and the interrupt

The link and APB domains leave reset on the second edge of their clock
after the reset port rises, and their ports accept a transfer from the
third edge. The sample clock is stopped while ``rst_smp_n`` is low, because
the reset clears both mux enables. Counting edges of ``smp_w`` after
``rst_smp_n`` rises, the mux enable synchronizer releases at edge 2, the
wide enable rises at edge 3, the sample clock restarts at edge 4, the
synchronized sample reset releases at edge 5 and its retimed copy at
edge 6, and the ports are sampled from edge 7 on. Every sample register of
the top and the channels uses the retimed copy, except the FIFO write side,
which follows the FIFO clear handshake, and the synchronizers of the clock
mux. Where a reset rises within a setup or hold window of an
edge, every later edge can come one cycle later. While a reset is low, and
until its domain has left reset:

* ``rst_smp_n``: samples and strobes are ignored, and the channels hold
  ``res_ready`` low. The sample clock runs from ``smp_w`` once the reset
  has been released.
* ``rst_lnk_n``: ``m_axis_tvalid`` is low.
* ``rst_apb_n``: ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and
  ``apb_irq`` are low.

A reset of one domain alone does the following to the others.

* ``rst_smp_n`` alone: captures, unread banks and held results are lost,
  and ``STATUS.results_ready`` and ``IRQ_STATUS.results`` then read 0.
  If a frame is open on the stream, the link side completes it to its full
  1,028 words with zero words, ``m_axis_tlast`` on the last, and then sends
  nothing until the FIFO has been cleared. The next frame is channel 0 of
  the first set started after the reset. An apply that the sample domain
  has not acknowledged before the reset is carried out after it, with the
  same settings. An apply that it has acknowledged is lost with the other
  applied settings, and ``STATUS`` then shows the applied rate as wide.
* ``rst_lnk_n`` alone: the FIFO is cleared by one handshake, however long
  the reset is held. The framer stops writing and reads and discards the
  rest of the set that it was writing (the set whose first frame it had
  begun when the write side stopped writing, if any), up to ``rd_last`` of
  channel 3. A set whose first frame it had not begun by then is written
  whole after the clear, so the next frame on the stream is channel 0 of a
  complete set. Captures, the applied settings and the clock mux are not
  affected.
* ``rst_apb_n`` alone: the sample domain keeps its applied settings,
  captures and results. An apply whose handshake has not ended is either
  carried out in full with the settings of the apply or not at all; which
  one is free. ``STATUS.apply_busy`` reads 1 after the reset until any
  handshake in progress has ended. A release of the results that has not
  reached the sample domain is either carried out or lost; which one is
  free, and ``STATUS.results_ready`` shows the outcome.

The FIFO is cleared by a four-phase handshake between the two sides, which
either reset starts. Each side stops using the other side's pointer before
its own pointer is set to zero, and resumes only after the other side's
pointer has reached its synchronizer output as zero. Every handshake signal
and pointer crosses through a two-flop synchronizer, so a step that waits
for the other side is taken at the third edge of the side's own clock after
the change that it waits for.

.. list-table::
   :header-rows: 1

   * - side
     - step
     - edge
   * - read
     - asks for a clear after a link reset
     - first ``lnk_clk`` edge after ``rst_lnk_n`` falls
   * - write
     - raises its request and stops writing
     - third sample clock edge after the read side asks, or the first edge of the restarted sample clock after a sample reset (edge 4)
   * - read
     - acknowledges and zeroes its pointer
     - third ``lnk_clk`` edge after the request rises
   * - write
     - zeroes its pointer
     - third sample clock edge after the acknowledge rises
   * - write
     - lowers its request
     - next sample clock edge
   * - read
     - lowers its acknowledge
     - third ``lnk_clk`` edge after the request falls, or after a link reset the fourth ``lnk_clk`` edge after ``rst_lnk_n`` rises if that comes later
   * - write
     - resumes
     - third sample clock edge after the acknowledge falls

If a complete capture set is waiting when the write side resumes, the write
pointer of the set's first word changes at the fourth sample clock edge
after the resuming edge. A word that enters the empty FIFO this way is on
``m_axis_tdata`` from the eighth ``lnk_clk`` edge after the change. As with
the resets, a change within a setup or hold window of an edge can be taken
one edge later than these counts.

A sample reset that is asserted while the write side waits for the
acknowledge, from its request until it zeroes its pointer, joins that
clear. The write side completes the handshake after the reset and starts no
second one for the sample reset. After a link reset of 40 ns while the
sample clock runs from ``smp_n``, the write side waits for the acknowledge
at least from 23 ns to 54 ns after ``rst_lnk_n`` rises, at any phase of the
clocks. The read side asks within 10 ns of the fall, so the request rises at
most three ``smp_n`` periods later, 22.08 ns after the rise. Because the
request rises more than two periods after the read side asks, the
acknowledge comes no earlier than the sixth ``lnk_clk`` edge after it (60 ns
after the fall), and the write side acts on it no earlier than two periods
later (54.72 ns after the rise).

Such a sample reset lasts longer than the read side takes to acknowledge,
so the acknowledge has risen when ``rst_smp_n`` rises if ``lnk_clk`` runs
until then. If ``lnk_clk`` then stands still until a capture set has been
complete for 40 sample clocks, with the sample clock on ``smp_w``, the
first word of the set is on ``m_axis_tdata`` 150 or 160 ns after the first
``lnk_clk`` edge, which is at most 19 sample clocks (rising edges of
``smp_w`` after that edge). The write side has zeroed its pointer and
lowered its request while ``lnk_clk`` stood still, so the acknowledge falls
at the third ``lnk_clk`` edge (20 ns). The write side resumes two to three
``smp_w`` periods later (37.36 to 46.04 ns), the first word's pointer
changes four periods after that (72.08 to 80.76 ns), and the eighth
``lnk_clk`` edge after the change comes at 150 or 160 ns. A second
handshake would raise its request one period after the write side resumes
and put the first word at 250 to 280 ns, 28 sample clocks or more.

Clock switching
---------------

The rate is switched only by an accepted apply, so captures and readouts
are idle. Each side of the mux is gated by a latch clock gate whose enable
changes only while its clock is low, and the selected side's enable rises
only after the other side's enable has been seen low. No high or low phase
at the mux output is shorter than the same phase of ``smp_w`` there. The
gate and OR cells rise and fall at different speeds, so even without a
switch the phases of ``smp_w`` at the mux output depart from half its period
by a few tens of picoseconds (4.359 ns high and 4.321 ns low at the slow
corner on the routed top of run top-route-3).
