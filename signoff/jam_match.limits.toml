# Douro-JAM match partition
kind = "block"
kit = "asap7"

# planned 20,000 cells at 8 rules, ceiling twice that
cells = 40000

[limits]
# the partition's share of the 3% static drop, fed at its M5 pins
ir_drop_pct = 0.75

[routing]
top_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[power]
macro_mw.fakeram7_256x32 = 1.5
