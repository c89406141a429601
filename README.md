# Savusavu-DPDCAP

Savusavu-DPDCAP is the predistortion capture and feedback interface of a
four-transmit small-cell transceiver. Each of four channel partitions aligns
its transmit and observation streams with an integer delay and a four-tap
fractional-delay filter, measures the residual loop delay with lag
correlators on magnitude estimates, and stores 512-sample captures in
ping-pong SRAM banks. The top holds the APB registers, the trigger sequencer
that arms captures on counted frame strobes, and the framer that streams the
captures over AXI4-Stream through a two-SRAM asynchronous FIFO. It is built
on IHP SG13G2 for 115.2 MHz at the slow corner (1.08 V, 125 C) in the modes
`wide`, `narrow` and `shift`.

![Routed top with the four channel partitions merged, straps and sample clock trunk](runs/dpdcap_top_small.png)

Release 1.6 lays both levels out again from the channel's global route on
(run strip-clock-1, runs/strip_clock_1.rst). The readout's output clock
gate of the channel now stands below the foot of the last SRAM, beside its
clock leaf, with the root buffer of its gated tree; in release 1.5 its leaf
net went round the SRAMs and missed the SDC's 0.25 ns clock-path slew limit.
The channel's clock networks are now within that limit at every corner and
mode, and the strict antenna check finds no marker in the channel. The
channel said SIGNOFF PASS. The top is laid out again on the new channel
with release 1.4's functional ECO made again, and said SIGNOFF OPEN: every
check passed, DRC included, but its mutants, which stand open in
signoff/pending as in release 1.4. Flat timing finds one net of the top's
own sample clock at 0.254 ns against the 0.25 ns clock-path limit, and the
strict antenna check three nets of the top at ratios of 200.2 to 201.8
(Known issues). Release 1.2 (run closure-5, commit 55b7f05) is the last
top signed off with every check.

## Targets

Figures name the run that made them (see the table of runs in `runs/`).
Release 1.2's figures (run closure-5) are in runs/closure_5.rst. Timing is sign-off's, with extracted parasitics and 5% OCV, the top's read
through the channel's timing views. Flat figures come from both final
netlists with each level's SPEF, scaled by sign-off's capacitance factor at
each corner.

| target | limit | strip-clock-1 (release 1.6) | diodes-1 (release 1.5) |
| --- | --- | --- | --- |
| setup, all modes and corners | no negative slack | channel +0.452 ns (wide, slow), top +0.648 ns (narrow, slow); flat +0.452 ns | channel +0.452 ns (wide, slow), top +0.618 ns (narrow, slow); flat +0.452 ns |
| hold, all modes and corners | no negative slack | channel +0.055 ns (fast), top +0.087 ns (shift, fast); flat +0.055 ns | channel +0.028 ns (fast), top +0.055 ns (fast); flat +0.028 ns |
| converter paths, flat | 0.10 ns of setup and hold | setup +1.399 ns (`cnv_tx[17]` of channel 0, wide, slow), hold +0.328 ns (`cnv_tx[3]` of channel 2, wide, fast), through the views and flat alike | setup +1.351 ns (`cnv_tx[17]` of channel 0, wide, slow), hold +0.354 ns (`cnv_tx[3]` of channel 2, wide, fast), through the views and flat alike |
| sample insertion delay, port to any sink | 5.1 ns (closure budget 4.6 ns), slow corner | flat 4.411 ns `smp_w`, 4.056 ns `scan_clk` | flat 4.392 ns `smp_w`, 4.021 ns `scan_clk` |
| skew per domain over channels and top | 0.6 ns (closure budget 0.45 ns) | flat 0.531 ns `smp_w` and `smp_n` slow, 0.300 ns fast; `scan_clk` 0.564 ns slow: over the budget | flat 0.474 ns `smp_w` and `smp_n` slow, 0.284 ns fast; `scan_clk` 0.516 ns slow: over the budget |
| electrical (Liberty and SDC slew, load, fanout) | no violation; data slew 0.86 ns | both levels pass (28 of 28 each) | both levels pass (28 of 28 each) |
| clock-network slew, SDC, flat and channel alone | 0.25 ns at every pin and corner | channel alone: none over (worst 0.2422 ns, slow); flat: **missed** at one top net, 0.254 ns at `clock_balance_8/X` and `clock_balance_7/A` (slow, every mode); no channel pin over | **missed**: 0.428 ns at the slow corner at `u_readout/u_out_gate/u_cell/CLK` of each channel, the only pin over (flat, and `make channel-clock-slew`) |
| clock pin slew | 150 ps at the typical corner | both levels pass | both levels pass |
| static IR drop per rail | 3% (2.0% channel, 1.0% top) | channel 0.033%, top 0.120% | channel 0.033%, top 0.085% |
| DRC, LVS, antenna | clean | both levels: DRC 0 markers, LVS and antenna pass | channel: DRC 0 markers, LVS and antenna pass; top: LVS and antenna pass, DRC not run |
| antenna, the kit's deck made strict (`make antenna-gds`) | no marker | channel: none; top: **missed**, 37 markers in the top's own cell on three nets, ratios 200.2 to 201.8 | **missed**: two channel nets at ratios 200.3 and 200.4 (18 markers, on Metal3 or Metal4 and above); the top's GDS has the same 18 in its channel cell and none in its own |
| die area | channel 1,316,000 um2, top 7,315,000 um2 | 1,309,961 and 7,309,764 um2 | 1,309,961 and 7,309,764 um2 |
| placed cells, all levels | about 79,000 | 4 x 37,869 + 11,867 = 163,343 | 4 x 37,869 + 11,732 = 163,208 |
| spare cells | about 1% of each level | 8 of the top's spare gates used (groups 2, 4, 5 and 9) | 8 of the top's spare gates used (groups 2, 4, 5 and 9) |
| mutants at the top | 26 of 30, 14 of 20 in control logic | 24 of 30 on release 1.4's RTL, the same six survivors: open (signoff/pending); control 85%, passes | not run on this layout (same RTL as release 1.4) |
| 16 live rate switches on the layout | no phase shorter than `smp_w`'s own, captures match | shortest low 4.281 ns slow and 4.325 ns fast at the mux output, equal to `smp_w`'s own; captures match; the mutant is caught at both corners | shortest low 4.282 ns slow and 4.326 ns fast at the mux output, equal to `smp_w`'s own; captures match; the mutant is caught at both corners; simulations of 578 and 591 s |
| four-channel set on the link, `m_axis_tready` high | at most 4,200 link clocks | 4,118 | 4,118 |
| strobe to first SRAM write | at most 7, equal in all channels and modes | 6 | 6 |
| first word after a sample reset in a link clear | at most 19 sample clocks, one clear handshake | the bench passes (19 of 19, the top's sign-off) | the bench passes (19 of 19, the top's sign-off) |
| a set completed during a link reset of 150 to 750 ns | delivered whole after one clear | the bench passes | the bench passes |
| after a padded frame | nothing until the FIFO is cleared, then a header | the bench passes | the bench passes |
| `CORR_j` at eight correlators | lag -16 + 8w + j | not run | not run |
| SRAMs | 18 | 18 | 18 |

## What changed for release 1.6

- Channel global route (Design plan, Macros): a clock gate in the rows
  east of the last SRAM, above its foot, whose clock leaf is driven from
  below the foot, moves down beside that leaf before global routing, with
  the `sg13g2_buf_16` at the root of its gated tree. This is the readout's
  output clock gate, whose leaf net had gone round the SRAMs.
- Own check `make channel-clock-slew` runs after the channel's abstract
  stage, which writes the corner SPEFs that it reads.
- `scripts/clock_guides.tcl` reports the clock nets whose global-route
  guides run over three times the half perimeter of their pins plus 200 um.

## What changed for release 1.5

- Antenna diodes (Design plan, Antenna diodes): an `sg13g2_antennanp`
  beside every signal input of an SRAM, every standard-cell gate that an
  SRAM or channel output drives and, in the channel, every gate that a
  signal input drives, so that a net into a block carries diffusion on its
  lowest metals on both sides of the block's pin. They are placed after the
  resizer, topped up before global routing and after its repairs, and held
  once legalized; the passes before routing fail where a diode stands more
  than 40 um from what it protects.
- The channel's `smp_clk` pin drives one `sg13g2_buf_16` beside it, in
  front of the repeaters and the tree.
- The channel's global route keeps all of Metal2 and Metal3 in the rows
  east of the last SRAM and all of Metal4 and Metal5 everywhere; the
  incremental routes after the repairs do not stop on overflow.
- The ECO stage puts an `sg13g2_buf_8` beside the driver of an output port
  that stands more than 150 um from it, as well as the port buffer.
- Own checks: `make antenna-gds` runs the kit's antenna deck made strict
  on both GDS, and `make channel-clock-slew` times the channel's clock
  networks on their own against the SDC's clock-path limit; each fails on
  its bad input. The flat timing check's bad input takes an input net whose
  loads are one gate and its diodes.

## What changed for release 1.4

Release 1.4 rebuilds the ECO on release 1.2's routed top with the patches
of both releases. rtl/ and tb/ stay as released, and the changes are the
patches in `eco/`.

- A link reset runs one FIFO clear handshake however long it lasts. The
  link side keeps its acknowledge high until the reset has ended and its
  own mark has been dropped, so the write side waits in `CLEAR_RELEASE`.
  A set whose capture completes during the reset leaves whole after the
  clear instead of being begun between two handshakes and discarded.
- On a clear, the padding of an open frame is decided from the frame
  count as it stands after that edge's own load, so a clear on the edge
  that loads the padding's last word starts no frame of zeros.
- The top passes `NUM_CORRELATORS` to its four channels. At the released
  value of 2 the netlist is unchanged.
- The ECO stage proves every register whose cone changed in structure
  unchanged by SAT, builds each changed cone over nets that the routed top
  already has, proves each patch, and compares the patched layout with the
  fixed synthesis (run eco-fix-2). A patch reads only nets whose drivers
  are as strong as an `sg13g2_inv_1` where it can, each gate goes on the
  spare group that keeps the worst estimated transition least, and a new
  slew or capacitance miss stops the stage (run eco-fix-3).
- The top's hand-off Liberty gives clock to output over the clock slew as
  well as the load, and the views check passes on release 1.4's layout
  (run views-slew-1).
- Tests: long link resets over a completing capture and two close sample
  resets at the padding's last word in the bench, and a testbench of its
  own at eight correlators (`make bench-correlators`), each failing on
  release 1.3's RTL (run tests-1-4).

## What changed for release 1.3

Release 1.3 is release 1.2's layout with a functional change of the top
made in the metal and via layers only, from the top's spare cells. rtl/
and tb/ stay as released (RTL freeze). The change and its test are the
patches in `eco/`, which `make` applies to a copy in `build/eco`.

- A sample reset asserted while a FIFO clear started by the link reset
  waits for its acknowledge, or while the write pointer stands at zero, no
  longer runs a second clear handshake. The write side's flag is dropped
  while the handshake is in `CLEAR_ZERO` or `CLEAR_RELEASE` rather than on
  the edge that leaves `CLEAR_REQUEST`, which can come while the sample
  reset still holds it.
- The link side's flag had the same fault, which gave a second handshake
  after every link reset and could discard a set queued in the first one.
  It is now dropped while the acknowledge is high.
- `flow/common/eco_fix.py` finds the registers whose next state changed by
  simulating both synthesized netlists, maps their new cones onto the
  spare kinds with ABC, builds them from the nearest spare group on
  release 1.2's routed top and routes only the touched nets
  (run eco-fix-1). Sign-off of the top runs in `signoff/dpdcap_top_eco.toml`,
  whose `[frozen]` table holds the base layers, placement, clock tree,
  pins, ports and outline of the rebuilt release database, and whose
  `equiv` proves the patched top against the patched RTL's synthesis.
- Stage stamps hash file names relative to the checkout.

## What changed for release 1.2

- The channel's converter window is computed from the trunk and port
  paths of the routed top, read as sign-off reads it, and the top's ECO
  stage reports a routed top outside that basis (Timing constraints,
  Channel converter inputs).
- The SDCs limit data transitions to 0.86 ns and clock-network transitions
  to 0.25 ns at every corner (Design plan, Slew limits). Flat timing judges
  the clock figure on every pin of every tree.
- `scan_clk` enters the sample mux from root buffers at its pin, the
  channel's port wire gets a repeater every 600 um, and the link and APB
  scan muxes drive their trees through an `sg13g2_buf_16`.
- Spare cells: 40 groups in each channel and 12 in the top (Integration
  notes, Spare cells).
- The top's frame strobe padding times the strobe as sign-off does
  (Verification, Frame strobe hold).
- The timing views carry the OCV derates and slew tables and declare each
  output's limits; the views check compares them with flat timing under
  the top's conditions. The abstracts carry antenna areas, and the top's
  LEF leaves the PLL keep-out open (Integration notes, Hand-off views).
- The switchover check reads each corner's SPEF and draws its switch
  phases from slices of the period, so its mutant is caught in every run.
- The channel's converter port buffers are held at their pins, and the
  top's clock balancing chains where they were legalized.
- The ECO stage routes again any net that the extraction leaves partly
  annotated, and takes the channel's balancing buffers out down to the
  earliest register rather than the median (runs closure-5 and
  skew-trim-1; Design plan, Clock trees as built).
- `make signoff` starts the top's sign-off once the channel's has ended,
  since it reads that report.

## Open

- Skew in flat timing of run strip-clock-1 at the slow corner: `smp_w` and
  `smp_n` 0.531 ns, `scan_clk` in `shift` 0.564 ns, over the closure
  budget of 0.45 ns and within the limit of 0.6 ns (release 1.5: 0.474 and
  0.516 ns). The earliest sink is the top's `u_fifo_ram_0` clock at
  3.669 ns and the latest a flop of channel 2 at 4.200 ns. The link tree's
  delay in front of its scan mux is sized in steps until it is less than
  0.15 ns early.
- The top's channel clock pins lie inside the basis of the channel's
  converter window at every corner in run strip-clock-1 (slow 1.801 to
  2.106 against 1.666 to 2.132 ns).
- A sample reset asserted while the write side is in `CLEAR_RELEASE`
  can still run a second clear handshake, which delays the first set by
  one handshake and loses nothing (Verification, Known weaknesses).
- The top's mutants check on release 1.4's RTL catches 24 of 30 (85%
  needed), with release 1.3's six survivors. No test was found for them:
  five copy or use registers only where a reset or an apply has already
  cleared what they hold, and the inverted wide clock gate moves the whole
  sample domain by half a period (Verification, Mutant survivors; runs
  mutants-eco-1 and tests-1-4). A trial with `patience = 5` gave the same 24 of 30 (run release-1-4).
- The top's functional ECO picks its spare groups by drive and distance,
  and in run eco-fix-3 its weakest net left 0.079 ns of the 0.86 ns slew
  limit. On the layout of run strip-clock-1 sign-off's electrical check of
  the top passes; the margin of that net was not read. The ECO's check
  also fails when the detailed router lengthens a net that the ECO does
  not touch past a limit, as it did on the trial top of run strip-clock-1;
  the ECO has no rule that routes such a net again.
- The views check fails on the layout of run strip-clock-1 at one pin:
  through the channel's model, `u_channel_0/scan_in[7]` differs from flat
  timing by 0.021 ns (setup, `shift`, typical corner), against the check's
  0.020 ns; every other pin, arc and session passes. In release 1.5 it was
  three scan inputs, up to 0.028 ns. The cause was not traced.
- The channel's clock networks keep 0.0078 ns of the 0.25 ns limit at
  the slow corner (`clkbuf_leaf_23_smp_clk_regs/A`, 0.2422 ns).
- The design is about 2 times the estimate of 79,000 placed cells.

## Known issues

These break the kit's rules or the project's own limits, and sign-off does
not show them.

- dpdcap_top:electrical:slew/wide/slow_1p08V_125C,
  dpdcap_top:electrical:slew/narrow/slow_1p08V_125C and
  dpdcap_top:electrical:slew/shift/slow_1p08V_125C: flat timing finds one
  net of the top's sample clock over the SDC's clock-path limit at the slow
  corner, the `sg13g2_dlygate4sd3_1` `clock_balance_8` driving the root
  chain's `sg13g2_buf_16` `clock_balance_7` about 100 um away: 0.254 ns
  rising at `clock_balance_8/X` and `clock_balance_7/A` (at most 0.25), in
  every mode (run strip-clock-1, `make flat-timing`). The channels' clock
  pins are all within the limit (worst 0.2422 ns, `make
  channel-clock-slew`). A balance that puts each delay cell beside the cell
  it drives was tried in this run and not kept: with it the functional ECO
  failed its own check on an SRAM data input (runs/strip_clock_1.rst).
- dpdcap_top antenna (strict deck): the kit's antenna deck made strict
  finds 37 markers in the top's own cell, on three nets, against 200:
  ratio 201.3 from Metal2 up at the two gates of `u_fifo_ram_1/hold3102`
  (an `sg13g2_dlygate4sd3_1` driven by the repair buffer `max_length1883`),
  200.2 from Metal3 up at the three gates of `wire3084` (the buffer behind
  the port `apb_pwdata[1]`) and 201.8 from Metal3 up at two gates of
  `u_framer/data_seen[122]` (run strip-clock-1, `make antenna-gds`). All
  three are under 220. The channel's GDS has no marker.

## Tools and commands

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3, the IHP SG13G2 PDK in `$PDK_ROOT`, and the machine's sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS
counts.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants; the early constraint checks of both levels; the channel through global placement and the resizer with its checks; the floorplan check |
| `make` | both levels from the RTL to GDS, then the top's functional ECO: release 1.6 (each stage reruns when the content of its inputs changes) |
| `make finish-top` | the top from rtl/, the ECO's start database (`build/flow/results/ihp-sg13g2/dpdcap_top/base`) |
| `make fix-top` | release 1.6's top: the patches of `eco/` applied to a copy, its synthesis, and the metal-only ECO on the top that `make finish-top` builds (`.../dpdcap_top/fix`) |
| `make bench-correlators` | the patched top at eight correlators against the lag mapping, in Verilator |
| `make signoff` | release 1.6: both levels to GDS with the ECO, then `signoff run` on the channel and on the ECO's configuration of the top (the channel's beside the top's flow) and the project's own checks beside the top's |
| `make own-checks` | flat timing, the channel's clock-network slew on its own (`make channel-clock-slew`), the kit's antenna deck made strict on both GDS (`make antenna-gds`, over half an hour), switchover on the layout, the views check, the abstract check, TopMetal2 spacing, partition utilization, scan flush and four-state reset, each with the bad input that it must reject |
| `make views` | the hand-off views of both levels in `build/views` |
| `make images` | the layout pictures in `runs/` |
| `ODB=<database> openroad -no_init -exit scripts/clock_guides.tcl` | a report of the clock nets whose global-route guides run over three times the half perimeter of their pins plus 200 um |
| `make check-floorplan` | the floorplan and scan targets on both placed levels |
| `signoff run signoff/dpdcap_top.toml --only design,bench --out build/signoff/bench` | the testbench alone |

The own checks are the project's stand-ins for targets that `signoff` does
not measure. They are not sign-off.

## RTL freeze

The RTL is frozen at commit 96fdf25. An RTL change needs a reason from a
report, a review or a failing test, written in its commit message.

Releases 1.3 and 1.4 change the RTL only through `eco/release_1_3_fix.patch`
(the release condition of `reset_pending` in `top_framer` and in
`top_linkout`) and `eco/release_1_4_fix.patch` (the acknowledge and the
padding in `top_linkout`, and `NUM_CORRELATORS` on the channel instances).
Their tests are `eco/release_1_3_test.patch` and
`eco/release_1_4_test.patch`, each failing on the RTL before it. Release
1.3's layout, with its own ECO stage, is rebuilt at commit 2486cf4. A full rebuild from rtl/ after this release first applies the
patches there, then drops them from `eco/`, together with the fix stage
and `signoff/dpdcap_top_eco.toml`.

## Releases

Release 1.6 is the layout of run strip-clock-1 (runs/strip_clock_1.rst):
run diodes-1's channel up to its clock tree, laid out again from its
global route with the readout's output clock gate below the last SRAM's
foot, and the top laid out again on it from synthesis with release 1.4's
patches made as a metal-only ECO. The steps of `make signoff` were run
one by one in a clone of the checkout whose build folder held a copy of
run diodes-1's, not from an empty one. The channel said SIGNOFF PASS. The
top said SIGNOFF OPEN: 30 checks passed, DRC among them, and its mutants
stand open as in release 1.4, so release 1.6 is not signed off. Flat
timing and the strict antenna check fail on the top (Known issues).

Release 1.5 is the layout of run diodes-1 (runs/diodes_1.rst): both levels
from rtl/ with the antenna diodes, the channel's clock pin buffer and the
ECO stage's driver buffers, and release 1.4's patches made as a metal-only
ECO on the new top. The steps of `make signoff` were run one by one; the
channel's own flow ran twice from its route, once the ECO stage changed.
The channel said SIGNOFF PASS. The top's sign-off without `drc` and
`mutants` passed its 30 other checks (SIGNOFF PARTIAL); DRC and mutants
were not run on this layout, so release 1.5 is not signed off. A fresh
clone was not built end to end for this release.

Release 1.4 is release 1.2's layout with one ECO of the top that carries
the patches of releases 1.3 and 1.4 (run eco-fix-3, runs/release_1_4.rst).
The steps of `make signoff` were run one by one in one build folder, not
from a fresh clone. The channel said SIGNOFF PASS. The top said SIGNOFF
OPEN: 31 checks passed, and its mutants stand open, so release 1.4 is not
signed off. The first layout of this release (run eco-fix-2) failed the
top's electrical check and was replaced.

Release 1.3 is release 1.2's layout with the functional ECO of the top:
`make signoff` from a fresh clone with an empty build folder at commit
2486cf4 (runs/release_1_3.rst). The channel said SIGNOFF PASS, with its
GDS, netlist and views equal to a rebuild of release 1.2's commit. The top
passed every check but its mutants (24 of 30 caught), so it said SIGNOFF
FAIL and release 1.3 is not signed off. `frozen` and `equiv` passed. The
switchover check failed on its simulation time limit. Its layout is
rebuilt at that commit; release 1.4 changes the ECO stage and adds its own
patches.

Release 1.2 is the layout of run closure-5: `make signoff` from a fresh
clone with an empty build folder at commit 55b7f05 (runs/closure_5.rst).
Later commits change only records and documents, and remove the project's
own pending row for the views check, which sign-off does not read.

Release 1.1 is the layout of run closure-3: the channel built at commit
dfc1a9c and the top's ECO stage, finish and views at commit a58ac88
(runs/closure_3.rst lists every step). `make signoff` from an empty build
folder at commit 14e45b1 reproduced it, with both levels at SIGNOFF PASS.

Release 1.0 was commit ecbc4e3 with the layout of run closure-2, which
failed sign-off at both levels.
