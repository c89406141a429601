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

![Placed top with the four channel partitions](runs/dpdcap_top.png)

The design is **not signed off**. Both levels are placed at full size on the
designed floorplan (trial netlist); clock trees, routing, GDS and the
sign-off run of each level are the next work.

## Targets

Figures name the run that made them (see the table of runs in `runs/`). Placed timing
uses ideal clocks and placement parasitics, so it is an estimate, and top
figures rest on the channel's abstract and timing views.

| target | limit | measured | run |
|---|---|---|---|
| sample clock | 8.68 ns (115.2 MHz), slow corner | setup WNS at the slow corner: channel -0.08 ns in `wide`, top +0.30 ns in `wide`, +0.04 ns in `narrow`, -0.71 ns in `shift` (a scan output) | trial-3 placement |
| setup and hold, all modes, OCV 5% | no negative slack | setup per mode in the run record; hold not yet repaired (no clock tree) | trial-3 placement |
| four-channel set on the link, `m_axis_tready` high | at most 4,200 link clocks | 4,118 | bench `test=workload` |
| strobe to first SRAM write | at most 7, equal in all channels and modes | 6 in every capture of every run | bench, all runs |
| 16 live rate switches | no phase shorter than half `smp_w`, captures match the model | captures match the model; shortest phase 4.340 ns (on a second instance of the mux unit) | bench `test=switch` |
| insertion delay, clock port to any sink | 5.1 ns | not measured yet (no clock tree) | |
| skew per domain across partitions and top | 0.6 ns | not measured yet | |
| static IR drop per rail | 3% (2.0% channel, 1.0% top) | not measured yet | |
| placed cells, all levels | about 79,000 | 144,489 (4 x 33,969 + 8,613), with `NUM_CORRELATORS` at 2 | trial-3 placement |
| SRAMs | 18 | 18 (16 single-port, 2 two-port) | |

## Layout

The die is 3,318.24 x 2,199.96 um. The channels (2,594.40 x 506.52 um each, 52%
utilization of their rows) form a column along the west edge with 39.90 um
between them, and the top's region, with the FIFO SRAMs, fills the east fifth
below the clock generator's keep-out. The Design plan gives the derivations
and the Interface specification the ports and registers; both are in `doc/`.

## Tools and commands

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with `read_slang`, OpenROAD, Verilator, KLayout, Python 3, the IHP SG13G2
PDK in `$PDK_ROOT`, and the machine's sign-off command `signoff`, which is
the project's sign-off: only its SIGNOFF PASS counts.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants; the early constraint checks of both levels; the channel through global placement with its checks; the floorplan check |
| `make` | both levels through detailed placement |
| `make reports mode-reports images` | worst paths, congestion, per-mode placed slack and layout pictures |
| `make check-floorplan` | the floorplan and scan targets on both placed levels |
| `signoff run signoff/dpdcap_top.toml --only design,bench --out build/signoff/bench` | the testbench alone |

The reference model and its vectors: `python3 model/gen_vectors.py --check`.

## Open items

- Clock tree, hold repair (the `cnv_*` inputs need about 1.4 ns of delay at
  the slow corner), routing, GDS and `signoff` at both levels.
- Scan chains are stitched inside each level; the top's chains do not yet
  run through the channels, and there are no lockup latches.
- The placed design is about 1.8 times the estimate of 79,000 cells, even at
  the smallest `NUM_CORRELATORS` (2); the fractional filter is 17,000 cells
  against 7,500 planned.
- Mutants: 24 of 30 caught over all modules (26 needed), listed in
  `signoff/pending` with the reason for each survivor in Verification,
  Mutant survivors.
- The glitch-free mux's phases are measured on a second instance of its unit
  in the testbench, since the testbench may not probe inside the design.
