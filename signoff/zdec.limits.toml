# ZDEC depth-tile decompressor and sampler, one flat instance in ASAP7.
# Limits taken from the block's requirements; the implementation's settings
# live in signoff/zdec.toml, which includes this file.

kind = "block"
kit = "asap7"

# Twice the requirements' estimate of about 50,000 instances.
cells = 100000

[limits]
# The requirements allow 3% per rail at 1.25 times each workload's power.
# Static drop is linear in current, so 3% / 1.25 = 2.4% at the workload's power.
ir_drop_pct = 2.4

[routing]
# M8 and M9 carry power from the bumps only.
top_layer = "M7"

# Clocks by mode. Uncertainty is [hold, setup].

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk*"
modes = ["capture", "shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in the functional mode: the outside's share of the period.

[[timing.port]]
name = ["tex_req_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["mem_req_*", "mem_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In the test modes every port has the scan ports' budget.

[[timing.port]]
name = ["*"]
modes = ["capture", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads at every port, clocks included, in every mode.

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Throughput and latency, from the testbench's FIGURE lines.

[[goal]]
figure = "hit_samples_per_evaluator_kcycle"
value = "bench_hit_samples_per_kcycle / bench_evaluators"
min = 990

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

[[goal]]
figure = "bench_compressed_fill_cycles_per_tile"
max = 2.02

[[goal]]
figure = "bench_raw_fill_cycles_per_tile"
max = 8.08

[[goal]]
figure = "bench_evaluators"
min = 8
max = 16

# The outline, fixed at RTL freeze: 47% utilization of the frozen netlist and
# its macros gives a 172.10 x 259.20 um core, and the die adds 2.16 um on
# every side (176.42 x 263.52 um).

[[goal]]
figure = "die_area_um2"
max = 46500
