# Sign-off configuration of release 1.2, the threshold-voltage swap of eco/vt-swap on release 1.1's final database

include = ["signoff/zdec.limits.toml", "signoff/zdec_modes.toml", "signoff/zdec_bumps.toml",
           "signoff/zdec_1_1_power_$workload.toml", "signoff/zdec_views.toml"]
name = "zdec-1.2$suffix"
design = "$eco_src/design.json"

# Both workloads, as for release 1.1: -D workload=shift -D suffix=-shift. The swap changes no function, so the
# workloads and the patched sources are release 1.1's.
[vars]
workload = "func64"
suffix = ""
eco_src = "build/eco/stray-return"

# The swap is checked against release 1.1's netlist.
[files]
synth = "build/zdec-1.1/6_final.v"
odb = "build/zdec-1.2/6_final.odb"
gds = "build/zdec-1.2/6_final.gds"

[[rebuilt]]
committed = "signoff/zdec_bumps.toml"
built = "build/zdec/reports/zdec_bumps.toml"

[frozen]
start = "build/zdec-1.1/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "The swap gives logic cells the RVT or LVT master of the same cell, which has the same footprint and pins, so only cell masters change and the logic check counts them as resized."

# No cell is added, removed or moved and no net is rerouted. The swap changes at most the cells of its list, 57,435
# before the slew repair, in build/zdec-1.2/swap.txt (run r23); the final list is build/zdec-1.2/swaps.txt.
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
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "cells_resized"
max = 57435
