# Top level (mbalen_rc): the specification's limits.
kind = "block"
kit = "asap7"

# twice the specification's estimate of 13,000 cells of the top's own
cells = 26000

[limits]
# 3% per rail shared as 0.5% in each partition and 2.5% in the top
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# the input FIFO's Gray pointers and the reset synchronizers: one core_clk period
max_delay_ns = 1.0

# clocks: functional, then scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "dec_clk"
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "dec_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# port budgets in functional mode; a link's budget holds for its ready signal too
[[timing.port]]
name = ["inst_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["miss_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the comparator is a block away
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan ports in every mode, and every port in scan shift: 40% of the clock's period
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clocks and resets
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained hit rate against 4 x SLICE_PIXELS pixels a cycle (one instance every 2 cycles at 32, every 4 at 16)
[[goal]]
figure = "hit_rate_vs_planned"
value = "64.0 / (bench_hit_cycles_per_instance * bench_slice_pixels_per_cycle)"
min = 1.0

[[goal]]
figure = "bench_hit_cycles_per_instance"
max = 4.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 16
