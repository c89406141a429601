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

![Routed top with the four channel partitions](runs/dpdcap_top.png)

Both levels are routed to GDS and have a whole run of `signoff` in every
mode (runs channel-route-3 and top-route-3). The design is **not signed
off**: the runs fail on the items listed under Open items, and each is in
`signoff/pending` or below with its figure.

## RTL freeze

The RTL is frozen at commit 96fdf25, after the full pass and the one RTL
change that it called for (clock gates open while their reset is asserted).
From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message.

## Targets

Figures name the run that made them (see the table of runs in `runs/`).
Timing is sign-off's, with extracted parasitics and 5% OCV; the top's is
read through the channel's timing views, and the flat figures through both
netlists with the channel's SPEF at each instance.

| target | limit | measured | run |
|---|---|---|---|
| sample clock, `wide` | 8.68 ns (115.2 MHz), slow corner | channel setup -1.33 ns (2 endpoints, one net); top +0.576 ns; flat -0.47 ns (the channels' readout net) | channel-route-3, top-route-3 |
| setup and hold, all modes and corners | no negative slack | channel hold +0.078 / +0.042 / -0.021 ns (slow / typical / fast); top hold -0.444 / -0.246 / -0.124 ns in `wide` (frame strobe), -0.546 ns slow in `narrow`; flat hold -0.57 ns (frame strobe) | channel-route-3, top-route-3 |
| insertion delay, clock port to any sink | 5.1 ns at every corner | flat, `smp_w`: 5.39 ns slow, 2.47 ns fast; `scan_clk` 4.97 ns slow | top-route-3 |
| skew per domain across partitions and top | 0.6 ns | flat, `smp_w`: 0.650 ns slow, 0.301 ns fast; `scan_clk` 0.610 ns slow; `lnk_clk` 0.055 ns; `pclk` 0.016 ns | top-route-3 |
| static IR drop per rail | 3% (2.0% channel, 1.0% top) | channel 0.04% VDD, 0.03% VSS; top 0.06% VDD, 0.07% VSS (each rail fed at all supply pins) | channel-route-3, top-route-3 |
| DRC and LVS | clean | channel 0 DRC errors, LVS clean; top LVS clean, DRC 278 Metal1 and 68 TopMetal2 shapes (and 68 pin shapes) off the 5 nm grid along the PLL keep-out's west edge | channel-route-3, top-route-3 |
| TopMetal2 spacing (TM2.bR) | no violation | 0 in the top's GDS | top-route-3 |
| partition utilization | 52% at the start | 52.3% of the channel's free rows at the floorplan | channel-route-3 |
| scan chains | 8 per channel, the top's 8 through channels 0 to 3 | flushed: 8 chains of 494 flops in the channel, 8 of 2,211 flops and 5 lockup latches at the top | top-route-3 |
| four-state reset | no control output unknown after reset | none unknown, two seeds at the top, one in the channel | top-route-3 |
| four-channel set on the link, `m_axis_tready` high | at most 4,200 link clocks | 4,118 | bench `test=workload` |
| strobe to first SRAM write | at most 7, equal in all channels and modes | 6 in every capture of every run | bench, all runs |
| 16 live rate switches | no phase shorter than half `smp_w`, captures match the model | captures match the model; shortest phase 4.340 ns (on a second instance of the mux unit) | bench `test=switch` |
| placed cells, all levels | about 79,000 | 152,818 (4 x 35,723 + 9,926), with `NUM_CORRELATORS` at 2 | channel-route-3, top-route-3 |
| SRAMs | 18 | 18 (16 single-port, 2 two-port) | |

## Layout

The die is 3,308.16 x 2,199.96 um (1.50:1). The channels (2,586.24 x 506.52 um each, 52.3%
utilization of their free rows at the floorplan) form a column along the
west edge with 39.90 um between them, and the top's region, with the FIFO
SRAMs, fills the east fifth below the clock generator's keep-out. Each
channel clock pin is fed by its own trunk from the sample root, and the top's
registers are delayed to the channels' internal latency (Design plan,
Clock trees as built). The top's eight scan chains run through channels 0
to 3 with a lockup latch on each link. The Design plan gives the
derivations and the Interface specification the ports and registers; both
are in `doc/`.

## Tools and commands

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2
PDK in `$PDK_ROOT`, and the machine's sign-off command `signoff`, which is
the project's sign-off: only its SIGNOFF PASS counts.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants; the early constraint checks of both levels; the channel through global placement with its checks; the floorplan check |
| `make` | both levels from the RTL to GDS (each stage reruns when the content of its inputs changes) |
| `make signoff` | both levels to GDS, then `signoff run` on each level and the project's own checks |
| `make own-checks` | flat timing, TopMetal2 spacing, partition utilization, scan flush and four-state reset simulation, each with the bad input that it must reject |
| `make views` | the hand-off views of both levels in `build/views` |
| `make images` | the layout pictures in `runs/` |
| `make check-floorplan` | the floorplan and scan targets on both placed levels |
| `signoff run signoff/dpdcap_top.toml --only design,bench --out build/signoff/bench` | the testbench alone |

The reference model and its vectors: `python3 model/gen_vectors.py --check`.
The own checks are the project's stand-ins for targets that `signoff` does
not measure; they are not sign-off.

## Open items

Each failing sign-off item is in `signoff/pending` with its figure.

- Channel, slack and electrical: one readout net (`u_readout/_024_`, 580 um,
  driven by an `sg13g2_a22oi_1`) misses setup by 1.33 ns at the slow corner
  and breaks the slew and capacitance limits; one SRAM address input misses
  hold by 21 ps at the fast corner. A buffer on the net, as an ECO on the
  routed database, is the next step.
- Top, slack: the frame strobe register misses hold by up to 0.55 ns at the
  slow corner, and one FIFO SRAM data input by 5 ps in `shift`.
- Top, electrical: the 268 converter ports reach the channel pins without a
  buffer, as the floorplan keeps those 10 um nets unbuffered; one FIFO SRAM
  output carries 65.9 fF against 64 fF.
- Top, DRC: 278 Metal1 and 68 TopMetal2 shapes (with their 68 pin shapes)
  are off the 5 nm grid at x = 2,644.5 to 2,646.3 um, along the PLL
  keep-out's west edge. That edge lies one fifth of the die width from the
  east (2,646.528 um), which is not on the grid; snapping it is the likely
  fix. The channel and the rest of the top are clean.
- Top, levels: fails because the channel's own run fails.
- Top, antenna: one net at a ratio of 287 against 200. The nets into channel
  inputs are not checked by `signoff`, which lacks gate areas for them, and
  carry no diode of their own.
- Channel, sdc: the specification's limits give the converter inputs no pin
  timing, so `signoff` reads their window against the mean register
  arrival. The requirements count it from the clock port.
- Mutants at the top: 25 of 30 caught (26 needed); the survivors are
  argued unobservable in Verification, Mutant survivors.
- Flat timing (own check) fails: sample insertion 5.39 ns against 5.1 ns
  and skew 0.650 ns against 0.6 ns at the slow corner, the two misses above
  seen flat (setup -0.47 ns, hold -0.57 ns), and 78 nets only partly
  annotated at the channel boundary.
- The design is about 1.9 times the estimate of 79,000 placed cells (152,818), even at
  the smallest `NUM_CORRELATORS` (2); the fractional filter is 17,000 cells
  against 7,500 planned.
- The glitch-free mux's phases are measured on a second instance of its unit
  in the testbench, since the testbench may not probe inside the design.
- The IR drop figures feed each rail at all of the level's supply pins,
  since no pad or bump plan exists yet.
