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

Release 1.1 is the layout of run closure-3 (flow at commit a58ac88). Both
levels pass `signoff`: SIGNOFF PASS for `dpdcap_channel` (30 checks passed)
and for `dpdcap_top` (31 checks passed), with nothing pending. Flat timing
across the top and the four channels meets the insertion and skew targets
at every corner. The run was incremental, but `make signoff` from an empty
build folder at commit 14e45b1 (same flow) then gave identical final
netlists at both levels, the same figures, and SIGNOFF PASS at both levels.

The SDCs now limit the slew to 0.86 ns on data nets and 0.150 ns on clock
networks at every corner (Design plan, Timing budgets, Slew limits).
Release 1.1 predates these limits and does not meet them (run
slew-check-1), so it is not signed off against the current constraints.

## Targets

Figures name the run that made them (see the table of runs in `runs/`).
Timing is sign-off's, with extracted parasitics and 5% OCV, the top's read
through the channel's timing views. Flat figures come from both final
netlists with each level's SPEF, scaled by sign-off's capacitance factor at
each corner.

| target | limit | closure-3 (release 1.1) | closure-2 (release 1.0) |
|---|---|---|---|
| setup, all modes and corners | no negative slack | channel +0.546 ns, top +0.457 ns (wide, slow); flat +0.003 ns | channel +0.404 ns, top +0.490 ns; flat +0.026 ns |
| hold, all modes and corners | no negative slack | channel +0.043 ns (fast), top +0.067 ns (shift, fast); flat +0.038 ns | top -0.480 ns slow (frame strobe); flat -0.480 ns |
| sample insertion delay, port to any sink | 5.1 ns (closure budget 4.6 ns), slow corner | flat 4.236 ns `smp_w`, 4.664 ns `scan_clk` | flat 4.547 ns, 4.973 ns |
| skew per domain over channels and top | 0.6 ns (closure budget 0.45 ns) | flat 0.532 ns `smp_w` slow, 0.319 ns fast; `scan_clk` 0.548 ns | flat 0.703 ns; `scan_clk` 0.792 ns |
| stages of the sample tree, slow / fast | | mux 0.76 / 0.32 ns, trunk 1.04 to 1.11 / 0.44 to 0.49 ns, channel 1.73 to 2.27 / 0.82 to 1.07 ns | mux 0.78 / 0.33 ns, trunk 1.06 to 1.16 / 0.46 to 0.53 ns, channel 1.75 to 2.41 / 0.85 to 1.17 ns |
| electrical (slew, load, fanout, port buffers) | no violation | both levels pass against Liberty's limits | channel `scan_out[6]`; top 260 converter ports unbuffered |
| data slew, SDC | 0.86 ns at every corner | slow: channel 103 nets, top 44 nets over; typical: 17 and 1 (slew-check-1) | not limited |
| clock-network slew, SDC, flat | 0.150 ns at every pin and corner | 47 pins over at slow (worst 0.409 ns), 25 typical, 17 fast, none at a clock pin of a register, latch or SRAM (slew-check-1) | not limited |
| clock slew | 150 ps at the typical corner | both levels pass | channel 162.5 ps at 2 pins |
| static IR drop per rail | 3% (2.0% channel, 1.0% top) | channel 0.029% VSS, 0.027% VDD; top 0.116% VSS, 0.081% VDD | channel 0.03%; top 0.17% |
| DRC, LVS, antenna | clean | both levels clean | both levels clean |
| die area | channel 1,316,000 um2, top 7,315,000 um2 | 1,309,961 and 7,309,764 um2 | 1,309,982 and 7,277,820 um2 |
| placed cells, all levels | about 79,000 | 4 x 36,084 + 10,676 = 155,012 | 154,930 |
| mutants at the top | 26 of 30, 14 of 20 in control logic | 26 of 30, 17 of 20 | 25 of 30 |
| 16 live rate switches on the layout | no phase shorter than `smp_w`'s own, captures match | shortest low 4.290 ns slow and 4.325 ns fast at the mux output, equal to `smp_w`'s own; 16 captures match the model at both corners | shortest low 4.290 ns slow at the mux output, captures match |
| four-channel set on the link, `m_axis_tready` high | at most 4,200 link clocks | 4,118 | 4,118 |
| strobe to first SRAM write | at most 7, equal in all channels and modes | 6 | 6 |
| SRAMs | 18 | 18 (16 single-port, 2 two-port) | 18 |

The timing views were written again on the same layout in run views-ocv,
with the OCV derates, slews and pin drivers that the first views left out.
Through them the top's sign-off reads setup -0.004 ns at `cnv_tx_1[20]`
(wide, slow), where flat timing leaves +0.003 ns, and so the top's
sign-off timing fails there by 0.004 ns. The release's views had shown
+0.457 ns.

## What changed in closure-3 and what is open

- An ECO stage on each routed level times the layout one corner at a time
  as sign-off does, and adds port buffers, clock buffers, driver buffers,
  frame strobe hold cells and clock delay in front of early registers, or
  removes late balancing buffers (Verification, ECO stage). Its timing
  equals sign-off's.
- A strip of rows west of the channel column holds a buffer on each of
  the 260 converter ports, with TopMetal1 straps in VDD and VSS pairs so
  that the strip is powered (Design plan, Floorplan).
- The sample reset run stops `lnk_clk` across sample resets, which caught
  the framer's write permission mutant.

Open:

- Release 1.1 fails the SDC slew limits set after it (run slew-check-1).
  The data nets are left to the repair of the next build. The clock-network
  misses lie between ports, scan muxes, balancing cells and the next
  buffer, and on the root and long leaf nets of the channel. No repair sees
  the clock figure, so the trees must be built to meet it.
- `make signoff` exits non-zero, because the own views check still fails
  on the channel's clock-to-output arcs at the large loads of the model's
  tables (99 of 1,064 arcs over 0.05 ns at the slow corner). Every other
  own check passes.
- The top's sign-off timing through the views of run views-ocv misses
  setup by 0.004 ns at `cnv_tx_1[20]` (wide, slow). Flat timing leaves
  0.003 ns there, and the views read it 0.007 ns pessimistic.
- The closure budgets of 4.6 ns insertion and 0.45 ns skew are not met
  (4.236 and 0.532 ns); the targets of 5.1 and 0.6 ns are.
- Flat setup on the converter inputs has 3 ps to spare (`cnv_tx_1[20]`).
- The channel does not rebuild to the same layout from the same inputs.
- The design is about 1.9 times the estimate of 79,000 placed cells.
- Release 1.1 holds no spare cells. From commit 115ae09 the flow places
  40 groups of spare cells in the channel and 12 in the top after the
  placement resizer (Integration notes, Spare cells). Run spare-place-1
  took them from release 1.1's global placement through the ECO stage of
  both levels. No layout that holds them has been finished and signed off
  yet.

## Tools and commands

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3, the IHP SG13G2 PDK in `$PDK_ROOT`, and the machine's sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS
counts.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants; the early constraint checks of both levels; the channel through global placement and the resizer with its checks; the floorplan check |
| `make` | both levels from the RTL to GDS (each stage reruns when the content of its inputs changes) |
| `make signoff` | both levels to GDS, then `signoff run` on each level (the channel's beside the top's flow) and the project's own checks beside the top's |
| `make own-checks` | flat timing, switchover on the layout, the views check, the abstract check, TopMetal2 spacing, partition utilization, scan flush and four-state reset, each with the bad input that it must reject |
| `make views` | the hand-off views of both levels in `build/views` |
| `make images` | the layout pictures in `runs/` |
| `make check-floorplan` | the floorplan and scan targets on both placed levels |
| `signoff run signoff/dpdcap_top.toml --only design,bench --out build/signoff/bench` | the testbench alone |

The own checks are the project's stand-ins for targets that `signoff` does
not measure. They are not sign-off.

## RTL freeze

The RTL is frozen at commit 96fdf25. An RTL change needs a reason from a
report, a review or a failing test, written in its commit message.

## Release 1.1

Release 1.1 is the layout of run closure-3: the channel built at commit
dfc1a9c and the top's ECO stage, finish and views at commit a58ac88, both
in the build folder of run closure-2 (runs/closure_3.rst lists every
step). Commits up to e0e8512 change no flow stage. `make signoff` from an empty
build folder at commit 14e45b1 reproduced it: both final netlists are
identical to run closure-3's, and both levels say SIGNOFF PASS.

Release 1.0 was commit ecbc4e3 with the layout of run closure-2, which
failed sign-off at both levels.
