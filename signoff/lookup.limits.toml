# Lookup partition (rc_lookup): the specification's limits.
kind = "block"
kit = "asap7"

# twice the specification's estimate of 19,000 cells
cells = 38000

[limits]
# 3% per rail shared as 0.5% in each partition and 2.5% in the top
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The drop takes 5 mW for the 64x256. The check adds macro_mw to the kit Liberty's own power,
# 2.82 mW at 1 GHz (clock pin and leakage), so the macro gets the rest, rounded up.
[power]
macro_mw.fakeram7_64x256 = 2.2

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
