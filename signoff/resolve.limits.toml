# Resolution partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 38000                       # twice the planned 19,000

[limits]
ir_drop_pct = 1.0                   # the partition's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 8.0, fakeram_256x64 = 5.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.933
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]
