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

Release 1.0 is the layout of run closure-2: both levels built from an empty
build folder at commit ecbc4e3 through `make signoff`. The design is **not
signed off**. Both levels fail `signoff`, on the items listed under What is
closed and what is open, and each of those is in `signoff/pending` with its
figure.

## Targets

Figures name the run that made them (see the table of runs in `runs/`).
Timing is sign-off's, with extracted parasitics and 5% OCV, the top's read
through the channel's timing views. Flat figures come from both final
netlists with each level's SPEF, scaled by sign-off's capacitance factor at
each corner. Runs closure-1 (commits 6d669d3 and 25f6772) and closure-2 (commit ecbc4e3)
are listed side by side where they differ.

| target | limit | closure-2 (release 1.0) | closure-1 |
|---|---|---|---|
| setup, all modes and corners | no negative slack | channel +0.404 ns, top +0.490 ns (wide, slow); flat +0.026 ns | channel -0.116 ns (one clock gate enable); top +0.304 ns; flat +0.392 ns |
| hold, all modes and corners | no negative slack | channel +0.069 ns (fast); top -0.480 ns slow, -0.234 ns typical, -0.090 ns fast (frame strobe); flat -0.480 ns | channel +0.033 ns; top -0.131 ns slow (frame strobe); flat -0.135 ns |
| sample insertion delay, port to any sink | 5.1 ns (closure budget 4.6 ns), slow corner | flat 4.547 ns `smp_w`, 4.973 ns `scan_clk` | flat 3.928 ns `smp_w`, 4.099 ns `scan_clk` |
| skew per domain over channels and top | 0.6 ns (closure budget 0.45 ns) | flat 0.703 ns `smp_w` slow, 0.357 ns fast; `scan_clk` 0.792 ns | flat 0.523 ns `smp_w` slow; `scan_clk` 0.569 ns |
| stages of the sample tree, slow / fast | | mux 0.78 / 0.33 ns, trunk 1.06 to 1.16 / 0.46 to 0.53 ns, channel 1.75 to 2.41 / 0.85 to 1.17 ns | mux 0.75 / 0.32 ns, trunk 1.07 to 1.20 / 0.47 to 0.54 ns, channel 1.40 to 1.88 / 0.70 to 1.03 ns |
| electrical (slew, load, fanout, port buffers) | no violation | channel: `scan_out[6]` without its port buffer; top: 260 converter ports unbuffered | channel: fanout at 12 tree roots, 4 loads, 1 slew; top: fanout at 5 roots, 260 ports |
| clock slew | 150 ps at the typical corner | channel 162.5 ps at 2 of 3,952 clock pins; top passes | channel 155.3 ps at 1 pin |
| static IR drop per rail | 3% (2.0% channel, 1.0% top) | channel 0.02% VDD, 0.03% VSS; top 0.17% VDD, 0.08% VSS | channel 0.030%; top 0.201% |
| DRC, LVS, antenna | clean | both levels clean | both levels clean |
| die area | channel 1,316,000 um2, top 7,315,000 um2 | 1,309,982 and 7,277,820 um2 | same |
| placed cells, all levels | about 79,000 | 4 x 36,128 + 10,418 = 154,930 | 4 x 35,791 + 10,342 = 153,506 |
| 16 live rate switches on the layout | no phase shorter than `smp_w`'s own, captures match | shortest low 4.290 ns slow and 4.335 ns fast at the mux output, equal to `smp_w`'s own; 16 captures match the model at both corners | shortest low 4.321 ns slow at the mux output (run top-route-3) |
| four-channel set on the link, `m_axis_tready` high | at most 4,200 link clocks | 4,118 | 4,118 |
| strobe to first SRAM write | at most 7, equal in all channels and modes | 6 | 6 |
| SRAMs | 18 | 18 (16 single-port, 2 two-port) | 18 |

## What is closed and what is open

Closed since the first full pass: the channel's readout net (-1.33 ns, now
met), the 414 off-grid shapes at the keep-out edge (the edge is on the site
grid), the top's antenna miss, the converter window's sign-off check (the
limits now judge it from the channel's clock pin), the partly annotated
nets of flat timing, the unexplained synthesis warning (explained in
Verification, Synthesis warnings), and the fanout misses that the first
closure run brought in.

Open, each with its cause in the run records and in `signoff/pending`:

- Top hold on the frame strobe register (-0.48 ns slow). The flow's
  estimate of this path reads about 1.4 ns better than sign-off, so the
  per-corner padding after the tree added nothing. An ECO stage on the
  routed database, which would pad it against sign-off's own SPEF, is not
  written yet.
- Top port buffers: the 260 converter ports reach the channels without a
  buffer. A strip of rows west of the channels fits the die-area goal, but
  the power grid did not reach it (Closure trials, Port buffer rows).
- Channel: `scan_out[6]` lost its port buffer to the timing repair, and two
  clock pins see 162.5 ps of slew at the typical corner against 150 ps.
- Flat skew 0.703 ns and `scan_clk` insertion 4.97 ns in run closure-2,
  against 0.523 ns and 4.10 ns in run closure-1: the tree repeaters every
  150 um, needed for the fanout limit, spread the channel's own tree by
  0.66 ns. The insertion and skew budgets of closure (4.6 ns and 0.45 ns)
  are not met.
- Mutants at the top: 25 of 30 caught (26 needed); the survivors are argued
  unobservable in Verification, Mutant survivors.
- The design is about 1.9 times the estimate of 79,000 placed cells.

## Tools and commands

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3, the IHP SG13G2 PDK in `$PDK_ROOT`, and the machine's sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS
counts.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants; the early constraint checks of both levels; the channel through global placement with its checks; the floorplan check |
| `make` | both levels from the RTL to GDS (each stage reruns when the content of its inputs changes) |
| `make signoff` | both levels to GDS, then `signoff run` on each level (the channel's beside the top's flow) and the project's own checks beside the top's |
| `make own-checks` | flat timing, switchover on the layout, the views check, TopMetal2 spacing, partition utilization, scan flush and four-state reset, each with the bad input that it must reject |
| `make views` | the hand-off views of both levels in `build/views` |
| `make images` | the layout pictures in `runs/` |
| `make check-floorplan` | the floorplan and scan targets on both placed levels |
| `signoff run signoff/dpdcap_top.toml --only design,bench --out build/signoff/bench` | the testbench alone |

The own checks are the project's stand-ins for targets that `signoff` does
not measure. They are not sign-off.

## RTL freeze

The RTL is frozen at commit 96fdf25. An RTL change needs a reason from a
report, a review or a failing test, written in its commit message.

## Release 1.0

Release 1.0 is commit ecbc4e3, with the layout and sign-off of run
closure-2 (`make signoff` from an empty build folder, started again once
after a change of the channel's global-route settings, see the run record).
Later commits change no flow stage: they bring the documents, run records
and pending rows to that run, give flat timing sign-off's capacitance factor
per corner, fix a relative path in the switchover script, put one SPEF per
corner into the views, and make the views check time the channel's arcs
without port drivers. Those own checks were run again on the release's
databases after each change. The design is not signed off.
