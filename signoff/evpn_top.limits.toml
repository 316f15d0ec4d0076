# Cotopaxi-EVPN top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 24000                       # twice the planned 12,000 of this level's own logic

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks, by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.933                   # 1.071 GHz
uncertainty_ns = [0.008, 0.028]     # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.867                   # half the core clock
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 10.0                    # 100 MHz scan
uncertainty_ns = [0.008, 0.300]

# Port budgets, by interface
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ntf_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_pct = [0.0, 50.0]             # of the control period
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"                          # scan ports, and every port in the test modes
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Throughput and latency of the sustained workload
[[goal]]
figure = "bench_desc_per_cycle"
min = 0.99

[[goal]]
figure = "bench_latency_cycles"
max = 16
