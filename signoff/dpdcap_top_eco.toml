include = ["signoff/dpdcap_top.limits.toml", "signoff/dpdcap_top_common.toml"]
# the top as released, so that its figures are recorded and compared under one name
name = "dpdcap_top"
design = "designs/dpdcap_top_eco.json"

[files]
synth = "build/flow/results/ihp-sg13g2/dpdcap_top/fix/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dpdcap_top/fix/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dpdcap_top/fix/6_final.gds"

# release 1.2's routed top, rebuilt by make, on which the functional ECO is made in metal only
[frozen]
start = "build/flow/results/ihp-sg13g2/dpdcap_top/base/6_final.odb"
keep = ["base_layers", "pins", "outline", "placement", "pin_order", "ports", "clock_tree"]

# the ECO's own targets: spare gates rewired, nothing placed, moved, sized or taken out
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the ECO touches 27 nets: 8 new ones, 3 that only lost a flop's D pin, 11 that gained a spare input (one
# of them also lost a D pin) and 5 tie nets; the supports whose drivers can take the wire to the spare
# groups need 3 more than the 24 of the first plan, whose weak driver broke the slew limit; the rest
# allows for neighbours that the detailed router moves (2 in the first plan)
[[goal]]
figure = "nets_rerouted"
max = 34
