# Ray-query context cache, 1.125 GHz speed grade: sign-off limits from the specification
# The core clock stays locked 1:16 to the memory pin rate, here 18 Gb/s. Every other
# limit is the 1.0 GHz grade's: the port budgets stay absolute, because the wires to the
# neighbours and to the L1 do not shrink with the period, and the outline is the same slot.
kind = "block"
kit = "asap7"

# planned size: about 50,000 instances; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 6 mW per macro at full load and 1.0 GHz, scaled with the clock
[power]
macro_mw.fakeram7_64x256 = 6.75

# core clock, 1.125 GHz, locked 1:16 to the 18 Gb/s memory pin rate
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# shader ports, west edge, abutting neighbour
[[timing.port]]
name = "sh_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# intersection-unit ports, east edge, abutting neighbour
[[timing.port]]
name = "ix_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# memory port, south edge, routed to the L1
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# APB, north edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# every other port and mode (clocks, resets, scan, and every port in shift)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput and latency from the sustained workload, in clock cycles as at 1.0 GHz
[[goal]]
figure = "bench_step_rate_pct"
min = 100.0

[[goal]]
figure = "bench_update_rate_pct"
min = 100.0

[[goal]]
figure = "bench_evict_rate_pct"
min = 50.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7.0

# the 1.0 GHz grade's outline: 56% starting utilization, spare cells included
[[goal]]
figure = "die_area_um2"
min = 41200.0
max = 41300.0
