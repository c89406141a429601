include = ["signoff/dpdcap_top.limits.toml", "signoff/dpdcap_top_common.toml"]
design = "designs/dpdcap_top.json"

[files]
synth = "build/flow/results/ihp-sg13g2/dpdcap_top/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dpdcap_top/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dpdcap_top/base/6_final.gds"
