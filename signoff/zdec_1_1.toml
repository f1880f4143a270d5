# Sign-off configuration of release 1.1, the ECO of eco/stray-return on release 1.0's final database

include = ["signoff/zdec.limits.toml", "signoff/zdec_modes.toml", "signoff/zdec_bumps.toml",
           "signoff/zdec_power_$workload.toml", "signoff/zdec_views.toml"]
name = "zdec-1.1$suffix"
design = "$eco_src/design.json"

# Both workloads, as for release 1.0: -D workload=shift -D suffix=-shift. The patched sources are laid by
# make eco-copy.
[vars]
workload = "func"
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
