# Shuffle engine, top level: limits of the specification
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.482
uncertainty_ns = [0.010, 0.022]

# Scan shift mode
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]
optional = true

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.022]

# Stream interfaces on core_clk
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.370]

# Control port on cfg_clk
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.670]
output_ns = [0.0, 0.670]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["cfg_phase"]
modes = ["func"]
output_ns = [0.0, 0.370]

# Scan ports at 100 MHz
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_cycles_per_pixel"
max = 8.0

# Outline at RTL freeze (438.05 x 365.04 um, 1.2:1)
[[goal]]
figure = "die_area_um2"
min = 159000
max = 160000
