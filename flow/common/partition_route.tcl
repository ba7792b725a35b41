# Partition global and detailed routing
source $::env(FLOW_DIR)/common/corners.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/stage_report.tcl
source $flow_dir/common/ports.tcl
source $flow_dir/common/hold.tcl
source $flow_dir/common/threshold.tcl
set stage_start [clock seconds]
read_db $build_dir/4_cts.odb
source $flow_dir/common/timing.tcl
source $flow_dir/common/extraction.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells */HB*]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
lassign [split $signal_layers -] bottom_layer top_layer

# Global route
# Without -allow_congestion the router stops on overflow, and so does the stage.
global_route -congestion_report_file $build_dir/5_1_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing

# Port budgets on the routed clock wires
# The budgets count from the register that the constraints find nearest the
# mean arrival as they are read. Read before there were wires, they took one
# that sat 8 ps from the mean on the global routes. We read them again on
# each new set of parasitics, as sign-off does on its extraction.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage 5_1_global_route_before_repair core_clk

# Repair on the global routes
# The clock tree's wires come out shorter on the global routes than the
# placement estimated. The root pad and the SRAM clock buffers, whose
# branches are mostly wire, take their cells again.
global_route -start_incremental
set parasitics_source -global_routing
set registers [register_clock_pins core_clk]
set register_targets [list slow $register_arrival]
set sram_leads {slow 45.0 fast 27.0}
set pad_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx2_ASAP7_75t_L \
  BUFx4_ASAP7_75t_L}
set sram_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
resize_clock_buffers $registers $register_targets $pad_cells $sram_leads $sram_cells
repair_design
repair_setup_and_hold 5

# Input port buffers
# The hold repair has put delay cells behind most input ports by now. A port
# that still drives a register has met hold without them, and gets a buffer.
buffer_input_ports late_port_buffer 0
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_global_route.congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing

write_db $build_dir/5_1_global_route.odb
report_stage 5_1_global_route core_clk [dict create runtime_s [expr {[clock seconds] - $stage_start}]]

# Detailed routing starts only with setup nearly met.
set setup_floor -20.0
if {[sta::worst_slack -max -corner slow] < $setup_floor} {
  error "setup WNS at SS is under $setup_floor ps on the global routes: detailed routing not started"
}

# Detailed route
set route_start [clock seconds]
detailed_route -output_drc $build_dir/5_route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Clock insertion on the extracted wires
# Extraction prices the tree's wires lower again than the global routes. The
# clock buffers take their cells once more, a second root pad is added if it
# brings the registers nearer 470 ps, and the nets of the cells that were
# added, changed or moved are routed anew.
extract_wires $build_dir/5_route_first.spef
set parasitics_source extracted
global_route -start_incremental
set places [dict create]
foreach inst [[block] getInsts] {
  dict set places $inst [$inst getLocation]
}
set resized [resize_clock_buffers $registers $register_targets $pad_cells $sram_leads $sram_cells]
pad_clock_root core_clk $registers $register_targets $pad_cells
detailed_placement
set touched [dict create]
foreach inst [[block] getInsts] {
  if {$inst in $resized || ![dict exists $places $inst] || [$inst getLocation] ne [dict get $places $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set touched $net 1
      }
    }
  }
}
foreach net [dict keys $touched] {
  odb::dbWire_destroy [$net getWire]
}
puts "Clock buffers resized on the extracted wires: [llength $resized], nets routed anew: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $build_dir/5_route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set drc_report [open $build_dir/5_route.drc.rpt]
set router_violations [llength [regexp -all -inline -line {^violation type} [read $drc_report]]]
close $drc_report
# Signal nets with two or more pins and no wire
set unrouted_nets 0
foreach net [[block] getNets] {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getSigType] ni {POWER GROUND} && $pins > 1 && [$net getWire] eq "NULL"} {
    incr unrouted_nets
  }
}

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
set route_runtime [expr {[clock seconds] - $route_start}]

# Antennas
set antenna_violations [check_antennas -report_file $build_dir/5_route.antenna.rpt]

# SLVT recovery
# Repair on the global routes swaps cells to SLVT for a few ps each, and most
# of them end with slack to spare on the extracted wires. They go back to LVT
# ahead of the fill, whose flavour follows its neighbours'.
extract_wires $build_dir/5_route.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
recover_slvt 10.0 5.0

# Fill
# Each threshold flavour has its own implant, so a gap is filled with the
# filler of its neighbours' flavour.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Extracted timing
extract_wires $build_dir/final.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage 5_route core_clk [dict create runtime_s [expr {[clock seconds] - $stage_start}] \
  detailed_route_s $route_runtime router_violations $router_violations unrouted_nets $unrouted_nets \
  antenna_violations $antenna_violations]
