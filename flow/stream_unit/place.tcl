# Stream unit placement
source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/ports.tcl
read_db $build_dir/2_pdn.odb
source $flow_dir/common/timing.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# Port registers
keep_port_registers $port_register_fill

# First placement
global_placement -timing_driven -density $place_density
release_port_registers

# Scan chains
source $flow_dir/stream_unit/scan_stitch.tcl

# Electrical repair
# The functional constraints hold scan_en at 0, and the repair leaves the
# loads of a constant net as they are. We lift the case for the repair, so
# that scan_en gets its buffer tree, and set it again after.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair
set before_repair [timing_figures]
repair_timing -setup
report_repair 3_place $before_repair

# Input port buffers
# The repair leaves a port that drives one small gate as it is. A later
# repair cut into m_axis_tready's net ahead of its buffer, so the port nets
# of the buffers are held as they are.
buffer_input_ports port_buffer 1
foreach buffer [get_cells -quiet port_buffer_*] {
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
}

# Legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
report_placement 3_place

# Congestion
global_route -verbose -allow_congestion -congestion_report_file $build_dir/3_place.congestion.rpt
