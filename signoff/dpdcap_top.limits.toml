kind = "block"
kit = "ihp-sg13g2"
cells = 22000                  # ceiling, twice the planned 11,000 in the top

[limits]
ir_drop_pct = 1.0              # top share of 3% per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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
modes = ["wide", "narrow"]
period_ns = 8.68

[[timing.clock]]
name = "smp_n"
modes = ["wide", "narrow"]
period_ns = 17.36

[[timing.clock]]
name = "lnk_clk"
modes = ["wide", "narrow"]
period_ns = 10.0

[[timing.clock]]
name = "pclk"
modes = ["wide", "narrow"]
period_ns = 20.0

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cnv_*"
modes = ["wide", "narrow"]
input_ns = [0.4, 4.3]
against = "pin"

[[timing.port]]
name = "m_axis_tready"
modes = ["wide", "narrow"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "m_axis_*"
modes = ["wide", "narrow"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "apb_*"
modes = ["wide", "narrow"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[goal]]
figure = "bench_set_link_cycles"
max = 4200

[[goal]]
figure = "bench_strobe_latency_cycles"
max = 7

# die of about 1.5:1 around four channels at 52% utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 7315000
