# Sign-off configuration of release 1.3, the ECO of eco/reset-order on release 1.1's final database

include = ["signoff/zdec.limits.toml", "signoff/zdec_modes.toml", "signoff/zdec_bumps.toml",
           "signoff/zdec_1_1_power_$workload.toml", "signoff/zdec_views.toml"]
name = "zdec-1.3$suffix"
design = "$eco_src/design.json"

# Both workloads, as for release 1.1: -D workload=shift -D suffix=-shift. The ECO changes no path of the workloads,
# so they run release 1.1's programs. make eco-copy and make reset-order-copy lay both patched copies.
[vars]
workload = "func64"
suffix = ""
eco_src = "build/eco/reset-order"

[files]
synth = "build/zdec-1.3/1_synth.v"
odb = "build/zdec-1.3/6_final.odb"
gds = "build/zdec-1.3/6_final.gds"

# The ECO leaves the power grid as it is, so the feed points are release 1.0's.
[[rebuilt]]
committed = "signoff/zdec_bumps.toml"
built = "build/zdec/reports/zdec_bumps.toml"

# Release 1.1's final database, of which the ECO keeps everything but its own cells and nets. Wires below M8 move
# wherever the ECO's nets and their neighbours are routed again.
[frozen]
start = "build/zdec-1.1/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_ring.acknowledge", "u_ring.refresh", "u_ring.cfg_*", "u_ring.u_ring_released_sync.*",
          "u_sample.u_output.smp_data[502]", "u_sample.u_output.smp_data[503]"]
reason = "The ECO adds the synchronizer of ring_rst_n on the core clock (two scan flops on a leaf of the group 3 register tree, which the clock_tree item counts as added) and six gates (eco_reset_g*, on eco_reset_n* nets). Two gates invert the flops' outputs, and four hold the capture while the synchronizer reads low, which changes the logic of the acknowledge, the refresh request and every u_ring.cfg_* register (the data registers through the enable of their clock gate). The new flops join chains 8 and 9 ahead of u_sample.u_output.smp_data[502] and [503], whose scan inputs they drive."

# The ECO's size: the two flops and six gates of eco/reset-order/logic.tcl. No cell of release 1.1 is moved,
# resized or removed.

[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
