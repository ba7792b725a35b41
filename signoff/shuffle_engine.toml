# Shuffle engine top level
include = "signoff/shuffle_engine.limits.toml"
design = "designs/shuffle_engine.json"
related_clocks = [["core_clk", "cfg_clk"]]

[vars]
layout = "build/shuffle_engine"
views = "build"

[files]
synth = "build/synth/shuffle_engine/shuffle_engine.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shuffle_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shuffle_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "compute_tile"
lef = "$views/compute_tile/compute_tile.lef"
gds = "$views/compute_tile/compute_tile.gds"
lib = { slow = "$views/compute_tile/compute_tile_slow.lib", typical = "$views/compute_tile/compute_tile_typical.lib", fast = "$views/compute_tile/compute_tile_fast.lib" }
report = "build/signoff-compute_tile/report.json"

[[macro]]
name = "stream_unit"
lef = "$views/stream_unit/stream_unit.lef"
gds = "$views/stream_unit/stream_unit.gds"
lib = { slow = "$views/stream_unit/stream_unit_slow.lib", typical = "$views/stream_unit/stream_unit_typical.lib", fast = "$views/stream_unit/stream_unit_fast.lib" }
report = "build/signoff-stream_unit/report.json"

# Reset release
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.*"]
modes = ["func"]
reason = "the core reset is released through its two-stage synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.u_sync.*"]
gated_by = ["u_divider.phase_set_n*"]
modes = ["func"]
reason = "the configuration reset is released through its two-stage synchronizer on cfg_clk, and held until the divider has set the phase of cfg_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_divider.u_both_sync.*", "u_divider.phase_set_n*"]
modes = ["func"]
reason = "the common reset of both domains is released through the divider's synchronizer on core_clk, whose output the phase register copies"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets high in scan shift, and the synchronizers are on no scan chain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement; scan_en is low in operation"

# Scan ports in functional operation, at the stream budgets
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.370]

# Functional ports in scan shift, at the scan budgets
[[timing.port]]
name = ["s_axis_*", "m_axis_*", "s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["cfg_phase", "irq"]
modes = ["shift"]
output_ns = [0.0, 2.0]
