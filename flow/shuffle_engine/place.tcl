# Shuffle engine top placement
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
source $flow_dir/shuffle_engine/scan_stitch.tcl

# Port buffers
# Sign-off wants a buffer between every switching port and the logic or
# partition pin behind it. Each input port that reaches a register, a gate or
# a partition pin gets one, and so does each output port.
# The setup repair took 33 of them out again, so they keep their places and
# cells.
buffer_input_ports port_buffer 0
buffer_ports -outputs -buffer_cell BUFx2_ASAP7_75t_L
set port_buffers {}
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[passes_signal [$iterm getInst]]} {
      lappend port_buffers [sta::db_to_sta_inst [$iterm getInst]]
    }
  }
}
set_dont_touch $port_buffers
puts "Port buffers held: [llength $port_buffers]"

# Electrical repair
# The functional constraints hold scan_en and test_mode at 0, and the repair
# leaves the loads of a constant net as they are. We lift the case for the
# repair, so that both get their buffer trees, and set it again after. With
# test_mode left out, its port buffer drove the four tiles' pins with a slew
# of 341 ps at SS, over the 320 ps limit.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup repair
set before_repair [timing_figures]
repair_timing -setup
report_repair 3_place $before_repair

# Legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
report_placement 3_place

# Congestion
global_route -verbose -allow_congestion -congestion_report_file $build_dir/3_place.congestion.rpt
