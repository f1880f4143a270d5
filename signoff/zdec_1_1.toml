# Sign-off configuration of release 1.1, the ECO of eco/stray-return on release 1.0's final database

include = ["signoff/zdec.limits.toml", "signoff/zdec_modes.toml", "signoff/zdec_bumps.toml",
           "signoff/zdec_1_1_power_$workload.toml", "signoff/zdec_views.toml"]
name = "zdec-1.1$suffix"
design = "$eco_src/design.json"

# Both workloads, as for release 1.0: -D workload=shift -D suffix=-shift. The functional workload has one raw miss
# in 64 requests, the mix that drew the most power on the ECO's database (55.6 mW, against 50.8 mW at one in 32 and
# 50.7 mW at one in 16). The patched sources are laid by make eco-copy.
[vars]
workload = "func64"
suffix = ""
eco_src = "build/eco/stray-return"

[files]
synth = "build/zdec-1.1/1_synth.v"
odb = "build/zdec-1.1/6_final.odb"
gds = "build/zdec-1.1/6_final.gds"

# The ECO leaves the power grid as it is, so the feed points are release 1.0's.
[[rebuilt]]
committed = "signoff/zdec_bumps.toml"
built = "build/zdec/reports/zdec_bumps.toml"

# Release 1.0's final database, of which the ECO keeps everything but its own cells and nets and the logic that
# they feed. Wires below M8 move wherever the ECO's nets and their neighbours are routed again.
[frozen]
start = "build/zdec/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_reorder.arrived", "u_reorder.outstanding", "u_reorder.g_buffer[*].u_buffer.u_macro"]
reason = "The ECO adds the cone of the write enables (eco_stray_g* cells on eco_stray_n* nets, which the check counts as added and needs no entry for) and moves the return valid register's functional loads onto the cone's output, so the buffer macros' write enables and the next state of the arrival and outstanding bits take the new logic."

# The ECO's size, bounded by the patched netlist's cone of 152 cells (cone.py), of which the ECO leaves out the
# buffers. No cell of release 1.0 is moved, resized or removed.

[[goal]]
figure = "cells_added"
max = 152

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
