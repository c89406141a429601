include = "signoff/dpdcap_channel.limits.toml"
design = "designs/dpdcap_channel.json"

[files]
synth = "build/flow/results/ihp-sg13g2/dpdcap_channel/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dpdcap_channel/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dpdcap_channel/base/6_final.gds"

[[mode]]
name = "wide"
sdc = ["constraints/dpdcap_channel_wide.sdc"]

[[mode]]
name = "narrow"
sdc = ["constraints/dpdcap_channel_narrow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpdcap_channel_shift.sdc"]

[[timing.port]]
name = "cnv_*"
modes = ["wide", "narrow", "shift"]
input_ns = [-0.49, 2.78]

[[timing.port]]
name = "*"
modes = ["wide"]
input_ns = [0.0, 3.472]
output_ns = [0.0, 3.472]

[[timing.port]]
name = "*"
modes = ["narrow"]
input_ns = [0.0, 6.944]
output_ns = [0.0, 6.944]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the channel is tested where it stands, and the top around it holds the FIFO SRAMs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after floorplanning, and scan_out is tied low in the RTL until then"

[power]
workload = "test=workload,seed=1"
