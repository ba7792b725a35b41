# Compute tile partition
include = "signoff/compute_tile.limits.toml"
design = "designs/compute_tile.json"

[vars]
layout = "build/compute_tile"

[files]
synth = "build/synth/compute_tile/compute_tile.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/compute_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/compute_tile_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement; scan_en is low in operation"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no clock gate, so test mode selects nothing in it; the port stands so that both partitions have the same test ports"

# Hop budgets, from the mean clock arrival at our registers
[[timing.port]]
name = ["rst_n", "feed_*", "exchange_in_*"]
input_ns = [0.010, 0.500]

[[timing.port]]
name = ["result_*", "exchange_out_*"]
output_ns = [-0.025, 0.561]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.010, 0.500]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.025, 0.561]

# Scan ports in shift, at the top's scan budgets
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
