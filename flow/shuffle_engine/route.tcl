# Shuffle engine top global and detailed routing
source $::env(FLOW_DIR)/common/corners.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/stage_report.tcl
source $flow_dir/common/ports.tcl
source $flow_dir/common/hold.tcl
source $flow_dir/shuffle_engine/clock_spokes.tcl
source $flow_dir/shuffle_engine/repair.tcl
set stage_start [clock seconds]
read_db $build_dir/4_cts.odb
source $flow_dir/common/timing.tcl
source $flow_dir/common/extraction.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells */HB*]
set_dont_touch [tree_buffers]
set tap_buffer [lindex [dict get [clock_spokes] trunk] end]

# The clock tree stage set the spokes at SS. Their offsets from the tile
# pins at FF, as they stand on the placement's wires, are held on the global
# routes and the extraction too, so that the hops' hold at FF stays as the
# tree stage left it.
estimate_parasitics -placement
set fast_offsets [spoke_offsets]
puts "Spoke offsets from the tile pins at FF: $fast_offsets"

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
lassign [split $signal_layers -] bottom_layer top_layer

# Global route
# Without -allow_congestion the router stops on overflow, and so does the stage.
global_route -congestion_report_file $build_dir/5_1_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
port_budgets_by_corner
report_stage 5_1_global_route_before_repair core_clk [clock_figures $tap_buffer]

# Repair on the global routes
# The trunk and spokes, whose delay is mostly wire, take their cells again
# on the global routes. We run no electrical repair here: the level has no
# slew, load or fanout fault on the global routes, and the repair would
# buffer some 500 nets into and over the partitions for sharper edges, which
# no limit asks for.
global_route -start_incremental
set parasitics_source -global_routing
balance_spokes $fast_offsets
repair_setup_and_hold 5
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_global_route.congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing

write_db $build_dir/5_1_global_route.odb
report_stage 5_1_global_route core_clk [dict merge [clock_figures $tap_buffer] \
  [dict create runtime_s [expr {[clock seconds] - $stage_start}]]]

# Detailed routing starts only with setup nearly met.
set setup_floor -10.0
set setup_wns [sta::worst_slack -max -corner slow]
if {$setup_wns < $setup_floor} {
  error "setup WNS at SS is $setup_wns ps on the global routes, under $setup_floor ps: detailed routing not started"
}

# Detailed route
set route_start [clock seconds]
detailed_route -output_drc $build_dir/5_route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Clock arrivals and hold cells on the extracted wires
# The trunk and spokes take their cells once more on the first extraction,
# hold cells that the paths under the setup margin no longer need come out,
# and the nets of the cells that were changed, added or moved, and those that
# took a hold cell's loads, are routed anew. On the global routes' estimate,
# four of the six hold cells on such paths still looked needed.
extract_wires $build_dir/5_route_first.spef
set parasitics_source extracted
global_route -start_incremental
set places [dict create]
foreach inst [[block] getInsts] {
  dict set places $inst [$inst getLocation]
}
set resized [balance_spokes $fast_offsets]
set joined [take_out_spare_hold_cells 5.0 10.0]

# Hold on the extracted wires
# The global routes' estimate met hold on the input stream's hop into the
# stream unit by 7 ps at FF, where the extracted wires missed it by 5 ps. Ends
# under the margin here take delay cells, with setup kept as it is. The port
# budgets are taken again first, from the spokes as they now stand: from the
# stage's start they left scan_in[9] 3 ps short of the stream unit's hold.
port_budgets_by_corner
repair_hold 3.0
repair_pin_hold 20.0

# Input ports against the engine's mean
# Flat timing counts the input budgets from the mean of every register of the
# engine, which the tiles hold about 15 ps after the top's own at SS, and
# there m_axis_tready reached the output station 4.3 ps late. Setup is
# repaired here with the inputs' latest arrival 15 ps later, keeping the hold
# cells, and the budgets are then set back.
port_budgets_by_corner 15.0
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal
port_budgets_by_corner

# Partition pins against their setup budgets
set resized [concat $resized [repair_pin_setup 5.0 3.0]]
detailed_placement
set touched [dict create]
foreach net $joined {
  if {[$net getWire] ne "NULL"} {
    dict set touched $net 1
  }
}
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
puts "Clock buffers changed on the extracted wires: [llength $resized], nets routed anew: [dict size $touched]"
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
port_budgets_by_corner
report_stage 5_route core_clk [dict merge [clock_figures $tap_buffer] [dict create \
  runtime_s [expr {[clock seconds] - $stage_start}] detailed_route_s $route_runtime \
  router_violations $router_violations unrouted_nets $unrouted_nets antenna_violations $antenna_violations]]
check_clock_budgets
