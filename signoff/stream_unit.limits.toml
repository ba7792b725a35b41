# Shuffle engine, stream partition: limits of the specification
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0

# Functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.010, 0.022]

# Scan shift mode
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.022]

# Outline at RTL freeze (79.33 x 348.96 um)
[[goal]]
figure = "die_area_um2"
min = 27500
max = 27700
