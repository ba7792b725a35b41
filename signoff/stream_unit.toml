# Stream unit partition
include = "signoff/stream_unit.limits.toml"
design = "designs/stream_unit.json"

[vars]
layout = "build/stream_unit"

[files]
synth = "build/synth/stream_unit/stream_unit.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stream_unit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stream_unit_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# In the tiles, which the bench runs around us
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
reason = "the stream unit has no clock gate, so test mode selects nothing in it; the port stands so that both partitions have the same test ports"

[[allow]]
what = "unread_input"
names = ["result1_valid", "result1_start", "result2_valid", "result2_start", "result3_valid", "result3_start"]
reason = "the four tiles run in lockstep, so the output side takes valid and start of result link 0 for all four links; the other links' valid and start feed only the RTL's checks"

[[allow]]
what = "unread_input"
names = ["s_axis_tuser[1]"]
reason = "the interface specification reserves s_axis_tuser[1]: it is not read"

# Hop budgets, from the mean clock arrival at our registers
[[timing.port]]
name = ["s_axis_tdata*", "s_axis_tvalid", "s_axis_tlast", "s_axis_tuser*", "m_axis_tready", "output_held"]
input_ns = [-0.030, 0.260]

[[timing.port]]
name = ["result*"]
input_ns = [0.025, 0.500]

[[timing.port]]
name = ["rst_n", "cfg_*"]
input_ns = [0.050, 0.500]

[[timing.port]]
name = ["s_axis_tready", "m_axis_tdata*", "m_axis_tvalid", "m_axis_tlast", "feed*", "status_*"]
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
