# Shuffle engine, compute tile partition: limits of the specification
kind = "block"
kit = "asap7"
cells = 130000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 3.0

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

# Outline at RTL freeze (151.20 x 168.48 um)
[[goal]]
figure = "die_area_um2"
min = 25300
max = 25500
