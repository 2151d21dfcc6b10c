# Douro-JAM top level
kind = "block"
kit = "asap7"

# planned 8,000 cells of the top's own, ceiling twice that
cells = 16000

[limits]
# the top's share of the 3% static drop, fed at the bumps
ir_drop_pct = 2.25

[routing]
top_layer = "M7"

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

# trigger to a capture block across the die
[[timing.port]]
name = "trig*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "tx*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.4]

# 128 bytes a cycle, from the workload run
[[goal]]
figure = "bench_tx_bytes_per_cycle"
min = 128.0

# fixed south-to-north latency of at most 36 cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 36

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0
