# Sign-off configuration of zdec, the flat block

include = ["signoff/zdec.limits.toml", "signoff/zdec_modes.toml", "signoff/zdec_bumps.toml",
           "signoff/zdec_power_$workload.toml", "signoff/zdec_views.toml"]
name = "zdec$suffix"
design = "design.json"

# One configuration for both workloads: signoff run signoff/zdec.toml -D workload=shift -D suffix=-shift
[vars]
workload = "func"
suffix = ""

[files]
synth = "build/zdec/1_synth.v"
odb = "build/zdec/6_final.odb"
gds = "build/zdec/6_final.gds"

# The feed points are generated from the power grid, so the committed copy must match a fresh one.
[[rebuilt]]
committed = "signoff/zdec_bumps.toml"
built = "build/zdec/reports/zdec_bumps.toml"
