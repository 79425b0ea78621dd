# Slice partition (rc_slice, four instances): the specification's limits.
kind = "block"
kit = "asap7"

# twice the specification's estimate of 20,000 cells
cells = 40000

[limits]
# 3% per rail shared as 0.5% in each partition and 2.5% in the top
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The drop takes 6 mW per 256x128 and 2 mW per 64x64. The check adds macro_mw to the kit
# Liberty's own power, 2.82 mW per 256x128 at 1 GHz (clock pin and leakage), so the 256x128
# gets the rest, rounded up. A 64x64's Liberty alone gives 5.51 mW (two clock pins), above
# 2 mW, so it gets nothing.
[power]
macro_mw.fakeram_256x128 = 3.2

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
