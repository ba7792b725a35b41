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
gds = "$views/compute_tile/final.gds"
lib = { slow = "$views/compute_tile/compute_tile_slow.lib", typical = "$views/compute_tile/compute_tile_typical.lib", fast = "$views/compute_tile/compute_tile_fast.lib" }
report = "build/signoff-compute_tile/report.json"

[[macro]]
name = "stream_unit"
lef = "$views/stream_unit/stream_unit.lef"
gds = "$views/stream_unit/final.gds"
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

# Scan ports in functional operation: the inputs reach a partition's pin with no station between,
# after 300 ps outside, and the outputs leave at the stream budget
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.300]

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

# Flip-chip bumps on M9, 50 um apart on each rail, each a 16 um pad of source points
# on its rail's straps, a line a bump (written by flow/shuffle_engine/bumps.py from the grid's DEF)
[power]
sources.VDD = [
  ["M9", 29.280, 17.000], ["M9", 29.280, 19.000], ["M9", 29.280, 21.000], ["M9", 29.280, 23.000], ["M9", 29.280, 25.000], ["M9", 29.280, 27.000], ["M9", 29.280, 29.000], ["M9", 29.280, 31.000], ["M9", 29.280, 33.000],
  ["M9", 29.280, 67.000], ["M9", 29.280, 69.000], ["M9", 29.280, 71.000], ["M9", 29.280, 73.000], ["M9", 29.280, 75.000], ["M9", 29.280, 77.000], ["M9", 29.280, 79.000], ["M9", 29.280, 81.000], ["M9", 29.280, 83.000],
  ["M9", 29.280, 117.000], ["M9", 29.280, 119.000], ["M9", 29.280, 121.000], ["M9", 29.280, 123.000], ["M9", 29.280, 125.000], ["M9", 29.280, 127.000], ["M9", 29.280, 129.000], ["M9", 29.280, 131.000], ["M9", 29.280, 133.000],
  ["M9", 29.280, 167.000], ["M9", 29.280, 169.000], ["M9", 29.280, 171.000], ["M9", 29.280, 173.000], ["M9", 29.280, 175.000], ["M9", 29.280, 177.000], ["M9", 29.280, 179.000], ["M9", 29.280, 181.000], ["M9", 29.280, 183.000],
  ["M9", 29.280, 217.000], ["M9", 29.280, 219.000], ["M9", 29.280, 221.000], ["M9", 29.280, 223.000], ["M9", 29.280, 225.000], ["M9", 29.280, 227.000], ["M9", 29.280, 229.000], ["M9", 29.280, 231.000], ["M9", 29.280, 233.000],
  ["M9", 29.280, 267.000], ["M9", 29.280, 269.000], ["M9", 29.280, 271.000], ["M9", 29.280, 273.000], ["M9", 29.280, 275.000], ["M9", 29.280, 277.000], ["M9", 29.280, 279.000], ["M9", 29.280, 281.000], ["M9", 29.280, 283.000],
  ["M9", 29.280, 317.000], ["M9", 29.280, 319.000], ["M9", 29.280, 321.000], ["M9", 29.280, 323.000], ["M9", 29.280, 325.000], ["M9", 29.280, 327.000], ["M9", 29.280, 329.000], ["M9", 29.280, 331.000], ["M9", 29.280, 333.000],
  ["M9", 72.480, 17.000], ["M9", 72.480, 19.000], ["M9", 72.480, 21.000], ["M9", 72.480, 23.000], ["M9", 72.480, 25.000], ["M9", 72.480, 27.000], ["M9", 72.480, 29.000], ["M9", 72.480, 31.000], ["M9", 72.480, 33.000],
  ["M9", 72.480, 67.000], ["M9", 72.480, 69.000], ["M9", 72.480, 71.000], ["M9", 72.480, 73.000], ["M9", 72.480, 75.000], ["M9", 72.480, 77.000], ["M9", 72.480, 79.000], ["M9", 72.480, 81.000], ["M9", 72.480, 83.000],
  ["M9", 72.480, 117.000], ["M9", 72.480, 119.000], ["M9", 72.480, 121.000], ["M9", 72.480, 123.000], ["M9", 72.480, 125.000], ["M9", 72.480, 127.000], ["M9", 72.480, 129.000], ["M9", 72.480, 131.000], ["M9", 72.480, 133.000],
  ["M9", 72.480, 167.000], ["M9", 72.480, 169.000], ["M9", 72.480, 171.000], ["M9", 72.480, 173.000], ["M9", 72.480, 175.000], ["M9", 72.480, 177.000], ["M9", 72.480, 179.000], ["M9", 72.480, 181.000], ["M9", 72.480, 183.000],
  ["M9", 72.480, 217.000], ["M9", 72.480, 219.000], ["M9", 72.480, 221.000], ["M9", 72.480, 223.000], ["M9", 72.480, 225.000], ["M9", 72.480, 227.000], ["M9", 72.480, 229.000], ["M9", 72.480, 231.000], ["M9", 72.480, 233.000],
  ["M9", 72.480, 267.000], ["M9", 72.480, 269.000], ["M9", 72.480, 271.000], ["M9", 72.480, 273.000], ["M9", 72.480, 275.000], ["M9", 72.480, 277.000], ["M9", 72.480, 279.000], ["M9", 72.480, 281.000], ["M9", 72.480, 283.000],
  ["M9", 72.480, 317.000], ["M9", 72.480, 319.000], ["M9", 72.480, 321.000], ["M9", 72.480, 323.000], ["M9", 72.480, 325.000], ["M9", 72.480, 327.000], ["M9", 72.480, 329.000], ["M9", 72.480, 331.000], ["M9", 72.480, 333.000],
  ["M9", 115.680, 17.000], ["M9", 115.680, 19.000], ["M9", 115.680, 21.000], ["M9", 115.680, 23.000], ["M9", 115.680, 25.000], ["M9", 115.680, 27.000], ["M9", 115.680, 29.000], ["M9", 115.680, 31.000], ["M9", 115.680, 33.000],
  ["M9", 115.680, 67.000], ["M9", 115.680, 69.000], ["M9", 115.680, 71.000], ["M9", 115.680, 73.000], ["M9", 115.680, 75.000], ["M9", 115.680, 77.000], ["M9", 115.680, 79.000], ["M9", 115.680, 81.000], ["M9", 115.680, 83.000],
  ["M9", 115.680, 117.000], ["M9", 115.680, 119.000], ["M9", 115.680, 121.000], ["M9", 115.680, 123.000], ["M9", 115.680, 125.000], ["M9", 115.680, 127.000], ["M9", 115.680, 129.000], ["M9", 115.680, 131.000], ["M9", 115.680, 133.000],
  ["M9", 115.680, 167.000], ["M9", 115.680, 169.000], ["M9", 115.680, 171.000], ["M9", 115.680, 173.000], ["M9", 115.680, 175.000], ["M9", 115.680, 177.000], ["M9", 115.680, 179.000], ["M9", 115.680, 181.000], ["M9", 115.680, 183.000],
  ["M9", 115.680, 217.000], ["M9", 115.680, 219.000], ["M9", 115.680, 221.000], ["M9", 115.680, 223.000], ["M9", 115.680, 225.000], ["M9", 115.680, 227.000], ["M9", 115.680, 229.000], ["M9", 115.680, 231.000], ["M9", 115.680, 233.000],
  ["M9", 115.680, 267.000], ["M9", 115.680, 269.000], ["M9", 115.680, 271.000], ["M9", 115.680, 273.000], ["M9", 115.680, 275.000], ["M9", 115.680, 277.000], ["M9", 115.680, 279.000], ["M9", 115.680, 281.000], ["M9", 115.680, 283.000],
  ["M9", 115.680, 317.000], ["M9", 115.680, 319.000], ["M9", 115.680, 321.000], ["M9", 115.680, 323.000], ["M9", 115.680, 325.000], ["M9", 115.680, 327.000], ["M9", 115.680, 329.000], ["M9", 115.680, 331.000], ["M9", 115.680, 333.000],
  ["M9", 180.480, 17.000], ["M9", 180.480, 19.000], ["M9", 180.480, 21.000], ["M9", 180.480, 23.000], ["M9", 180.480, 25.000], ["M9", 180.480, 27.000], ["M9", 180.480, 29.000], ["M9", 180.480, 31.000], ["M9", 180.480, 33.000],
  ["M9", 180.480, 67.000], ["M9", 180.480, 69.000], ["M9", 180.480, 71.000], ["M9", 180.480, 73.000], ["M9", 180.480, 75.000], ["M9", 180.480, 77.000], ["M9", 180.480, 79.000], ["M9", 180.480, 81.000], ["M9", 180.480, 83.000],
  ["M9", 180.480, 117.000], ["M9", 180.480, 119.000], ["M9", 180.480, 121.000], ["M9", 180.480, 123.000], ["M9", 180.480, 125.000], ["M9", 180.480, 127.000], ["M9", 180.480, 129.000], ["M9", 180.480, 131.000], ["M9", 180.480, 133.000],
  ["M9", 180.480, 167.000], ["M9", 180.480, 169.000], ["M9", 180.480, 171.000], ["M9", 180.480, 173.000], ["M9", 180.480, 175.000], ["M9", 180.480, 177.000], ["M9", 180.480, 179.000], ["M9", 180.480, 181.000], ["M9", 180.480, 183.000],
  ["M9", 180.480, 217.000], ["M9", 180.480, 219.000], ["M9", 180.480, 221.000], ["M9", 180.480, 223.000], ["M9", 180.480, 225.000], ["M9", 180.480, 227.000], ["M9", 180.480, 229.000], ["M9", 180.480, 231.000], ["M9", 180.480, 233.000],
  ["M9", 180.480, 267.000], ["M9", 180.480, 269.000], ["M9", 180.480, 271.000], ["M9", 180.480, 273.000], ["M9", 180.480, 275.000], ["M9", 180.480, 277.000], ["M9", 180.480, 279.000], ["M9", 180.480, 281.000], ["M9", 180.480, 283.000],
  ["M9", 180.480, 317.000], ["M9", 180.480, 319.000], ["M9", 180.480, 321.000], ["M9", 180.480, 323.000], ["M9", 180.480, 325.000], ["M9", 180.480, 327.000], ["M9", 180.480, 329.000], ["M9", 180.480, 331.000], ["M9", 180.480, 333.000],
  ["M9", 223.680, 17.000], ["M9", 223.680, 19.000], ["M9", 223.680, 21.000], ["M9", 223.680, 23.000], ["M9", 223.680, 25.000], ["M9", 223.680, 27.000], ["M9", 223.680, 29.000], ["M9", 223.680, 31.000], ["M9", 223.680, 33.000],
  ["M9", 223.680, 67.000], ["M9", 223.680, 69.000], ["M9", 223.680, 71.000], ["M9", 223.680, 73.000], ["M9", 223.680, 75.000], ["M9", 223.680, 77.000], ["M9", 223.680, 79.000], ["M9", 223.680, 81.000], ["M9", 223.680, 83.000],
  ["M9", 223.680, 117.000], ["M9", 223.680, 119.000], ["M9", 223.680, 121.000], ["M9", 223.680, 123.000], ["M9", 223.680, 125.000], ["M9", 223.680, 127.000], ["M9", 223.680, 129.000], ["M9", 223.680, 131.000], ["M9", 223.680, 133.000],
  ["M9", 223.680, 167.000], ["M9", 223.680, 169.000], ["M9", 223.680, 171.000], ["M9", 223.680, 173.000], ["M9", 223.680, 175.000], ["M9", 223.680, 177.000], ["M9", 223.680, 179.000], ["M9", 223.680, 181.000], ["M9", 223.680, 183.000],
  ["M9", 223.680, 217.000], ["M9", 223.680, 219.000], ["M9", 223.680, 221.000], ["M9", 223.680, 223.000], ["M9", 223.680, 225.000], ["M9", 223.680, 227.000], ["M9", 223.680, 229.000], ["M9", 223.680, 231.000], ["M9", 223.680, 233.000],
  ["M9", 223.680, 267.000], ["M9", 223.680, 269.000], ["M9", 223.680, 271.000], ["M9", 223.680, 273.000], ["M9", 223.680, 275.000], ["M9", 223.680, 277.000], ["M9", 223.680, 279.000], ["M9", 223.680, 281.000], ["M9", 223.680, 283.000],
  ["M9", 223.680, 317.000], ["M9", 223.680, 319.000], ["M9", 223.680, 321.000], ["M9", 223.680, 323.000], ["M9", 223.680, 325.000], ["M9", 223.680, 327.000], ["M9", 223.680, 329.000], ["M9", 223.680, 331.000], ["M9", 223.680, 333.000],
  ["M9", 266.880, 17.000], ["M9", 266.880, 19.000], ["M9", 266.880, 21.000], ["M9", 266.880, 23.000], ["M9", 266.880, 25.000], ["M9", 266.880, 27.000], ["M9", 266.880, 29.000], ["M9", 266.880, 31.000], ["M9", 266.880, 33.000],
  ["M9", 266.880, 67.000], ["M9", 266.880, 69.000], ["M9", 266.880, 71.000], ["M9", 266.880, 73.000], ["M9", 266.880, 75.000], ["M9", 266.880, 77.000], ["M9", 266.880, 79.000], ["M9", 266.880, 81.000], ["M9", 266.880, 83.000],
  ["M9", 266.880, 117.000], ["M9", 266.880, 119.000], ["M9", 266.880, 121.000], ["M9", 266.880, 123.000], ["M9", 266.880, 125.000], ["M9", 266.880, 127.000], ["M9", 266.880, 129.000], ["M9", 266.880, 131.000], ["M9", 266.880, 133.000],
  ["M9", 266.880, 167.000], ["M9", 266.880, 169.000], ["M9", 266.880, 171.000], ["M9", 266.880, 173.000], ["M9", 266.880, 175.000], ["M9", 266.880, 177.000], ["M9", 266.880, 179.000], ["M9", 266.880, 181.000], ["M9", 266.880, 183.000],
  ["M9", 266.880, 217.000], ["M9", 266.880, 219.000], ["M9", 266.880, 221.000], ["M9", 266.880, 223.000], ["M9", 266.880, 225.000], ["M9", 266.880, 227.000], ["M9", 266.880, 229.000], ["M9", 266.880, 231.000], ["M9", 266.880, 233.000],
  ["M9", 266.880, 267.000], ["M9", 266.880, 269.000], ["M9", 266.880, 271.000], ["M9", 266.880, 273.000], ["M9", 266.880, 275.000], ["M9", 266.880, 277.000], ["M9", 266.880, 279.000], ["M9", 266.880, 281.000], ["M9", 266.880, 283.000],
  ["M9", 266.880, 317.000], ["M9", 266.880, 319.000], ["M9", 266.880, 321.000], ["M9", 266.880, 323.000], ["M9", 266.880, 325.000], ["M9", 266.880, 327.000], ["M9", 266.880, 329.000], ["M9", 266.880, 331.000], ["M9", 266.880, 333.000],
  ["M9", 331.680, 17.000], ["M9", 331.680, 19.000], ["M9", 331.680, 21.000], ["M9", 331.680, 23.000], ["M9", 331.680, 25.000], ["M9", 331.680, 27.000], ["M9", 331.680, 29.000], ["M9", 331.680, 31.000], ["M9", 331.680, 33.000],
  ["M9", 331.680, 67.000], ["M9", 331.680, 69.000], ["M9", 331.680, 71.000], ["M9", 331.680, 73.000], ["M9", 331.680, 75.000], ["M9", 331.680, 77.000], ["M9", 331.680, 79.000], ["M9", 331.680, 81.000], ["M9", 331.680, 83.000],
  ["M9", 331.680, 117.000], ["M9", 331.680, 119.000], ["M9", 331.680, 121.000], ["M9", 331.680, 123.000], ["M9", 331.680, 125.000], ["M9", 331.680, 127.000], ["M9", 331.680, 129.000], ["M9", 331.680, 131.000], ["M9", 331.680, 133.000],
  ["M9", 331.680, 167.000], ["M9", 331.680, 169.000], ["M9", 331.680, 171.000], ["M9", 331.680, 173.000], ["M9", 331.680, 175.000], ["M9", 331.680, 177.000], ["M9", 331.680, 179.000], ["M9", 331.680, 181.000], ["M9", 331.680, 183.000],
  ["M9", 331.680, 217.000], ["M9", 331.680, 219.000], ["M9", 331.680, 221.000], ["M9", 331.680, 223.000], ["M9", 331.680, 225.000], ["M9", 331.680, 227.000], ["M9", 331.680, 229.000], ["M9", 331.680, 231.000], ["M9", 331.680, 233.000],
  ["M9", 331.680, 267.000], ["M9", 331.680, 269.000], ["M9", 331.680, 271.000], ["M9", 331.680, 273.000], ["M9", 331.680, 275.000], ["M9", 331.680, 277.000], ["M9", 331.680, 279.000], ["M9", 331.680, 281.000], ["M9", 331.680, 283.000],
  ["M9", 331.680, 317.000], ["M9", 331.680, 319.000], ["M9", 331.680, 321.000], ["M9", 331.680, 323.000], ["M9", 331.680, 325.000], ["M9", 331.680, 327.000], ["M9", 331.680, 329.000], ["M9", 331.680, 331.000], ["M9", 331.680, 333.000],
  ["M9", 374.880, 17.000], ["M9", 374.880, 19.000], ["M9", 374.880, 21.000], ["M9", 374.880, 23.000], ["M9", 374.880, 25.000], ["M9", 374.880, 27.000], ["M9", 374.880, 29.000], ["M9", 374.880, 31.000], ["M9", 374.880, 33.000],
  ["M9", 374.880, 67.000], ["M9", 374.880, 69.000], ["M9", 374.880, 71.000], ["M9", 374.880, 73.000], ["M9", 374.880, 75.000], ["M9", 374.880, 77.000], ["M9", 374.880, 79.000], ["M9", 374.880, 81.000], ["M9", 374.880, 83.000],
  ["M9", 374.880, 117.000], ["M9", 374.880, 119.000], ["M9", 374.880, 121.000], ["M9", 374.880, 123.000], ["M9", 374.880, 125.000], ["M9", 374.880, 127.000], ["M9", 374.880, 129.000], ["M9", 374.880, 131.000], ["M9", 374.880, 133.000],
  ["M9", 374.880, 167.000], ["M9", 374.880, 169.000], ["M9", 374.880, 171.000], ["M9", 374.880, 173.000], ["M9", 374.880, 175.000], ["M9", 374.880, 177.000], ["M9", 374.880, 179.000], ["M9", 374.880, 181.000], ["M9", 374.880, 183.000],
  ["M9", 374.880, 217.000], ["M9", 374.880, 219.000], ["M9", 374.880, 221.000], ["M9", 374.880, 223.000], ["M9", 374.880, 225.000], ["M9", 374.880, 227.000], ["M9", 374.880, 229.000], ["M9", 374.880, 231.000], ["M9", 374.880, 233.000],
  ["M9", 374.880, 267.000], ["M9", 374.880, 269.000], ["M9", 374.880, 271.000], ["M9", 374.880, 273.000], ["M9", 374.880, 275.000], ["M9", 374.880, 277.000], ["M9", 374.880, 279.000], ["M9", 374.880, 281.000], ["M9", 374.880, 283.000],
  ["M9", 374.880, 317.000], ["M9", 374.880, 319.000], ["M9", 374.880, 321.000], ["M9", 374.880, 323.000], ["M9", 374.880, 325.000], ["M9", 374.880, 327.000], ["M9", 374.880, 329.000], ["M9", 374.880, 331.000], ["M9", 374.880, 333.000],
]
sources.VSS = [
  ["M9", 48.280, 42.000], ["M9", 48.280, 44.000], ["M9", 48.280, 46.000], ["M9", 48.280, 48.000], ["M9", 48.280, 50.000], ["M9", 48.280, 52.000], ["M9", 48.280, 54.000], ["M9", 48.280, 56.000], ["M9", 48.280, 58.000],
  ["M9", 48.280, 92.000], ["M9", 48.280, 94.000], ["M9", 48.280, 96.000], ["M9", 48.280, 98.000], ["M9", 48.280, 100.000], ["M9", 48.280, 102.000], ["M9", 48.280, 104.000], ["M9", 48.280, 106.000], ["M9", 48.280, 108.000],
  ["M9", 48.280, 142.000], ["M9", 48.280, 144.000], ["M9", 48.280, 146.000], ["M9", 48.280, 148.000], ["M9", 48.280, 150.000], ["M9", 48.280, 152.000], ["M9", 48.280, 154.000], ["M9", 48.280, 156.000], ["M9", 48.280, 158.000],
  ["M9", 48.280, 192.000], ["M9", 48.280, 194.000], ["M9", 48.280, 196.000], ["M9", 48.280, 198.000], ["M9", 48.280, 200.000], ["M9", 48.280, 202.000], ["M9", 48.280, 204.000], ["M9", 48.280, 206.000], ["M9", 48.280, 208.000],
  ["M9", 48.280, 242.000], ["M9", 48.280, 244.000], ["M9", 48.280, 246.000], ["M9", 48.280, 248.000], ["M9", 48.280, 250.000], ["M9", 48.280, 252.000], ["M9", 48.280, 254.000], ["M9", 48.280, 256.000], ["M9", 48.280, 258.000],
  ["M9", 48.280, 292.000], ["M9", 48.280, 294.000], ["M9", 48.280, 296.000], ["M9", 48.280, 298.000], ["M9", 48.280, 300.000], ["M9", 48.280, 302.000], ["M9", 48.280, 304.000], ["M9", 48.280, 306.000], ["M9", 48.280, 308.000],
  ["M9", 91.480, 42.000], ["M9", 91.480, 44.000], ["M9", 91.480, 46.000], ["M9", 91.480, 48.000], ["M9", 91.480, 50.000], ["M9", 91.480, 52.000], ["M9", 91.480, 54.000], ["M9", 91.480, 56.000], ["M9", 91.480, 58.000],
  ["M9", 91.480, 92.000], ["M9", 91.480, 94.000], ["M9", 91.480, 96.000], ["M9", 91.480, 98.000], ["M9", 91.480, 100.000], ["M9", 91.480, 102.000], ["M9", 91.480, 104.000], ["M9", 91.480, 106.000], ["M9", 91.480, 108.000],
  ["M9", 91.480, 142.000], ["M9", 91.480, 144.000], ["M9", 91.480, 146.000], ["M9", 91.480, 148.000], ["M9", 91.480, 150.000], ["M9", 91.480, 152.000], ["M9", 91.480, 154.000], ["M9", 91.480, 156.000], ["M9", 91.480, 158.000],
  ["M9", 91.480, 192.000], ["M9", 91.480, 194.000], ["M9", 91.480, 196.000], ["M9", 91.480, 198.000], ["M9", 91.480, 200.000], ["M9", 91.480, 202.000], ["M9", 91.480, 204.000], ["M9", 91.480, 206.000], ["M9", 91.480, 208.000],
  ["M9", 91.480, 242.000], ["M9", 91.480, 244.000], ["M9", 91.480, 246.000], ["M9", 91.480, 248.000], ["M9", 91.480, 250.000], ["M9", 91.480, 252.000], ["M9", 91.480, 254.000], ["M9", 91.480, 256.000], ["M9", 91.480, 258.000],
  ["M9", 91.480, 292.000], ["M9", 91.480, 294.000], ["M9", 91.480, 296.000], ["M9", 91.480, 298.000], ["M9", 91.480, 300.000], ["M9", 91.480, 302.000], ["M9", 91.480, 304.000], ["M9", 91.480, 306.000], ["M9", 91.480, 308.000],
  ["M9", 156.280, 42.000], ["M9", 156.280, 44.000], ["M9", 156.280, 46.000], ["M9", 156.280, 48.000], ["M9", 156.280, 50.000], ["M9", 156.280, 52.000], ["M9", 156.280, 54.000], ["M9", 156.280, 56.000], ["M9", 156.280, 58.000],
  ["M9", 156.280, 92.000], ["M9", 156.280, 94.000], ["M9", 156.280, 96.000], ["M9", 156.280, 98.000], ["M9", 156.280, 100.000], ["M9", 156.280, 102.000], ["M9", 156.280, 104.000], ["M9", 156.280, 106.000], ["M9", 156.280, 108.000],
  ["M9", 156.280, 142.000], ["M9", 156.280, 144.000], ["M9", 156.280, 146.000], ["M9", 156.280, 148.000], ["M9", 156.280, 150.000], ["M9", 156.280, 152.000], ["M9", 156.280, 154.000], ["M9", 156.280, 156.000], ["M9", 156.280, 158.000],
  ["M9", 156.280, 192.000], ["M9", 156.280, 194.000], ["M9", 156.280, 196.000], ["M9", 156.280, 198.000], ["M9", 156.280, 200.000], ["M9", 156.280, 202.000], ["M9", 156.280, 204.000], ["M9", 156.280, 206.000], ["M9", 156.280, 208.000],
  ["M9", 156.280, 242.000], ["M9", 156.280, 244.000], ["M9", 156.280, 246.000], ["M9", 156.280, 248.000], ["M9", 156.280, 250.000], ["M9", 156.280, 252.000], ["M9", 156.280, 254.000], ["M9", 156.280, 256.000], ["M9", 156.280, 258.000],
  ["M9", 156.280, 292.000], ["M9", 156.280, 294.000], ["M9", 156.280, 296.000], ["M9", 156.280, 298.000], ["M9", 156.280, 300.000], ["M9", 156.280, 302.000], ["M9", 156.280, 304.000], ["M9", 156.280, 306.000], ["M9", 156.280, 308.000],
  ["M9", 199.480, 42.000], ["M9", 199.480, 44.000], ["M9", 199.480, 46.000], ["M9", 199.480, 48.000], ["M9", 199.480, 50.000], ["M9", 199.480, 52.000], ["M9", 199.480, 54.000], ["M9", 199.480, 56.000], ["M9", 199.480, 58.000],
  ["M9", 199.480, 92.000], ["M9", 199.480, 94.000], ["M9", 199.480, 96.000], ["M9", 199.480, 98.000], ["M9", 199.480, 100.000], ["M9", 199.480, 102.000], ["M9", 199.480, 104.000], ["M9", 199.480, 106.000], ["M9", 199.480, 108.000],
  ["M9", 199.480, 142.000], ["M9", 199.480, 144.000], ["M9", 199.480, 146.000], ["M9", 199.480, 148.000], ["M9", 199.480, 150.000], ["M9", 199.480, 152.000], ["M9", 199.480, 154.000], ["M9", 199.480, 156.000], ["M9", 199.480, 158.000],
  ["M9", 199.480, 192.000], ["M9", 199.480, 194.000], ["M9", 199.480, 196.000], ["M9", 199.480, 198.000], ["M9", 199.480, 200.000], ["M9", 199.480, 202.000], ["M9", 199.480, 204.000], ["M9", 199.480, 206.000], ["M9", 199.480, 208.000],
  ["M9", 199.480, 242.000], ["M9", 199.480, 244.000], ["M9", 199.480, 246.000], ["M9", 199.480, 248.000], ["M9", 199.480, 250.000], ["M9", 199.480, 252.000], ["M9", 199.480, 254.000], ["M9", 199.480, 256.000], ["M9", 199.480, 258.000],
  ["M9", 199.480, 292.000], ["M9", 199.480, 294.000], ["M9", 199.480, 296.000], ["M9", 199.480, 298.000], ["M9", 199.480, 300.000], ["M9", 199.480, 302.000], ["M9", 199.480, 304.000], ["M9", 199.480, 306.000], ["M9", 199.480, 308.000],
  ["M9", 242.680, 42.000], ["M9", 242.680, 44.000], ["M9", 242.680, 46.000], ["M9", 242.680, 48.000], ["M9", 242.680, 50.000], ["M9", 242.680, 52.000], ["M9", 242.680, 54.000], ["M9", 242.680, 56.000], ["M9", 242.680, 58.000],
  ["M9", 242.680, 92.000], ["M9", 242.680, 94.000], ["M9", 242.680, 96.000], ["M9", 242.680, 98.000], ["M9", 242.680, 100.000], ["M9", 242.680, 102.000], ["M9", 242.680, 104.000], ["M9", 242.680, 106.000], ["M9", 242.680, 108.000],
  ["M9", 242.680, 142.000], ["M9", 242.680, 144.000], ["M9", 242.680, 146.000], ["M9", 242.680, 148.000], ["M9", 242.680, 150.000], ["M9", 242.680, 152.000], ["M9", 242.680, 154.000], ["M9", 242.680, 156.000], ["M9", 242.680, 158.000],
  ["M9", 242.680, 192.000], ["M9", 242.680, 194.000], ["M9", 242.680, 196.000], ["M9", 242.680, 198.000], ["M9", 242.680, 200.000], ["M9", 242.680, 202.000], ["M9", 242.680, 204.000], ["M9", 242.680, 206.000], ["M9", 242.680, 208.000],
  ["M9", 242.680, 242.000], ["M9", 242.680, 244.000], ["M9", 242.680, 246.000], ["M9", 242.680, 248.000], ["M9", 242.680, 250.000], ["M9", 242.680, 252.000], ["M9", 242.680, 254.000], ["M9", 242.680, 256.000], ["M9", 242.680, 258.000],
  ["M9", 242.680, 292.000], ["M9", 242.680, 294.000], ["M9", 242.680, 296.000], ["M9", 242.680, 298.000], ["M9", 242.680, 300.000], ["M9", 242.680, 302.000], ["M9", 242.680, 304.000], ["M9", 242.680, 306.000], ["M9", 242.680, 308.000],
  ["M9", 307.480, 42.000], ["M9", 307.480, 44.000], ["M9", 307.480, 46.000], ["M9", 307.480, 48.000], ["M9", 307.480, 50.000], ["M9", 307.480, 52.000], ["M9", 307.480, 54.000], ["M9", 307.480, 56.000], ["M9", 307.480, 58.000],
  ["M9", 307.480, 92.000], ["M9", 307.480, 94.000], ["M9", 307.480, 96.000], ["M9", 307.480, 98.000], ["M9", 307.480, 100.000], ["M9", 307.480, 102.000], ["M9", 307.480, 104.000], ["M9", 307.480, 106.000], ["M9", 307.480, 108.000],
  ["M9", 307.480, 142.000], ["M9", 307.480, 144.000], ["M9", 307.480, 146.000], ["M9", 307.480, 148.000], ["M9", 307.480, 150.000], ["M9", 307.480, 152.000], ["M9", 307.480, 154.000], ["M9", 307.480, 156.000], ["M9", 307.480, 158.000],
  ["M9", 307.480, 192.000], ["M9", 307.480, 194.000], ["M9", 307.480, 196.000], ["M9", 307.480, 198.000], ["M9", 307.480, 200.000], ["M9", 307.480, 202.000], ["M9", 307.480, 204.000], ["M9", 307.480, 206.000], ["M9", 307.480, 208.000],
  ["M9", 307.480, 242.000], ["M9", 307.480, 244.000], ["M9", 307.480, 246.000], ["M9", 307.480, 248.000], ["M9", 307.480, 250.000], ["M9", 307.480, 252.000], ["M9", 307.480, 254.000], ["M9", 307.480, 256.000], ["M9", 307.480, 258.000],
  ["M9", 307.480, 292.000], ["M9", 307.480, 294.000], ["M9", 307.480, 296.000], ["M9", 307.480, 298.000], ["M9", 307.480, 300.000], ["M9", 307.480, 302.000], ["M9", 307.480, 304.000], ["M9", 307.480, 306.000], ["M9", 307.480, 308.000],
  ["M9", 350.680, 42.000], ["M9", 350.680, 44.000], ["M9", 350.680, 46.000], ["M9", 350.680, 48.000], ["M9", 350.680, 50.000], ["M9", 350.680, 52.000], ["M9", 350.680, 54.000], ["M9", 350.680, 56.000], ["M9", 350.680, 58.000],
  ["M9", 350.680, 92.000], ["M9", 350.680, 94.000], ["M9", 350.680, 96.000], ["M9", 350.680, 98.000], ["M9", 350.680, 100.000], ["M9", 350.680, 102.000], ["M9", 350.680, 104.000], ["M9", 350.680, 106.000], ["M9", 350.680, 108.000],
  ["M9", 350.680, 142.000], ["M9", 350.680, 144.000], ["M9", 350.680, 146.000], ["M9", 350.680, 148.000], ["M9", 350.680, 150.000], ["M9", 350.680, 152.000], ["M9", 350.680, 154.000], ["M9", 350.680, 156.000], ["M9", 350.680, 158.000],
  ["M9", 350.680, 192.000], ["M9", 350.680, 194.000], ["M9", 350.680, 196.000], ["M9", 350.680, 198.000], ["M9", 350.680, 200.000], ["M9", 350.680, 202.000], ["M9", 350.680, 204.000], ["M9", 350.680, 206.000], ["M9", 350.680, 208.000],
  ["M9", 350.680, 242.000], ["M9", 350.680, 244.000], ["M9", 350.680, 246.000], ["M9", 350.680, 248.000], ["M9", 350.680, 250.000], ["M9", 350.680, 252.000], ["M9", 350.680, 254.000], ["M9", 350.680, 256.000], ["M9", 350.680, 258.000],
  ["M9", 350.680, 292.000], ["M9", 350.680, 294.000], ["M9", 350.680, 296.000], ["M9", 350.680, 298.000], ["M9", 350.680, 300.000], ["M9", 350.680, 302.000], ["M9", 350.680, 304.000], ["M9", 350.680, 306.000], ["M9", 350.680, 308.000],
  ["M9", 393.880, 42.000], ["M9", 393.880, 44.000], ["M9", 393.880, 46.000], ["M9", 393.880, 48.000], ["M9", 393.880, 50.000], ["M9", 393.880, 52.000], ["M9", 393.880, 54.000], ["M9", 393.880, 56.000], ["M9", 393.880, 58.000],
  ["M9", 393.880, 92.000], ["M9", 393.880, 94.000], ["M9", 393.880, 96.000], ["M9", 393.880, 98.000], ["M9", 393.880, 100.000], ["M9", 393.880, 102.000], ["M9", 393.880, 104.000], ["M9", 393.880, 106.000], ["M9", 393.880, 108.000],
  ["M9", 393.880, 142.000], ["M9", 393.880, 144.000], ["M9", 393.880, 146.000], ["M9", 393.880, 148.000], ["M9", 393.880, 150.000], ["M9", 393.880, 152.000], ["M9", 393.880, 154.000], ["M9", 393.880, 156.000], ["M9", 393.880, 158.000],
  ["M9", 393.880, 192.000], ["M9", 393.880, 194.000], ["M9", 393.880, 196.000], ["M9", 393.880, 198.000], ["M9", 393.880, 200.000], ["M9", 393.880, 202.000], ["M9", 393.880, 204.000], ["M9", 393.880, 206.000], ["M9", 393.880, 208.000],
  ["M9", 393.880, 242.000], ["M9", 393.880, 244.000], ["M9", 393.880, 246.000], ["M9", 393.880, 248.000], ["M9", 393.880, 250.000], ["M9", 393.880, 252.000], ["M9", 393.880, 254.000], ["M9", 393.880, 256.000], ["M9", 393.880, 258.000],
  ["M9", 393.880, 292.000], ["M9", 393.880, 294.000], ["M9", 393.880, 296.000], ["M9", 393.880, 298.000], ["M9", 393.880, 300.000], ["M9", 393.880, 302.000], ["M9", 393.880, 304.000], ["M9", 393.880, 306.000], ["M9", 393.880, 308.000],
]
