kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # ceiling, twice the planned 17,000 a channel

[limits]
ir_drop_pct = 2.0              # channel share of 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "*"
modes = ["narrow"]
uncertainty_ns = [0.05, 0.52]

[[timing.clock]]
name = "*"
modes = ["wide", "shift"]
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "smp_w"
modes = ["wide"]
period_ns = 8.68

[[timing.clock]]
name = "smp_n"
modes = ["narrow"]
period_ns = 17.36

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# the converter window counts from the clock at the top's own port, which reaches smp_clk through the top's trunk
[[timing.port]]
name = "cnv_*"
modes = ["wide", "narrow", "shift"]
against = "pin"

# outline at 52% utilization of the rows beside the SRAMs, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 1316000
