# ECO on the routed database: slew and load on the extracted wires
source $::env(FLOW_DIR)/common/corners.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/stage_report.tcl
source $flow_dir/common/ports.tcl
source $flow_dir/common/hold.tcl
set stage_start [clock seconds]
read_db $build_dir/final.odb
source $flow_dir/common/timing.tcl
source $flow_dir/common/extraction.tcl
set ::clock_tree_built 1
read_spef $build_dir/final.spef
set parasitics_source extracted
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The top takes its port budgets corner by corner here too, as in its own
# stages, so that this stage's figures count from the same registers.
if {[file exists $flow_dir/$level/repair.tcl]} {
  source $flow_dir/$level/clock_spokes.tcl
  source $flow_dir/$level/repair.tcl
  port_budgets_by_corner
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
lassign [split $signal_layers -] bottom_layer top_layer

# Electrical repair
# The stream unit's sign-off read 356 ps of slew at SS, against the kit's
# 320 ps, at the far end of one write-data net of the bypass SRAMs. That data
# has two cycles, so no timing repair looked at those nets after placement,
# and the flow's own figures on the global routes were under the limit. The
# repair here works on the extracted wires, to 80% of the limits, and the
# nets of the cells that it adds, changes or moves are routed anew. At the
# top, test_mode's port buffer drove the pins of all five partitions with a
# slew of 341 ps, which the repairs before had not seen on a constant net.
report_stage 6_eco_before_repair core_clk
remove_fillers
global_route -start_incremental
set places [dict create]
set masters [dict create]
foreach inst [[block] getInsts] {
  dict set places $inst [$inst getLocation]
  dict set masters $inst [[$inst getMaster] getName]
}

# A cell's name without its threshold flavour, which changes no pin or
# outline
proc cell_footprint {name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $name {} footprint
  return $footprint
}

# Setup on the extracted wires
# With the sign-off extraction, the stream unit's feed outputs that carry hold
# cells missed setup at SS by up to 5.9 ps. Their cells change only their
# threshold flavour here, which keeps every pin and wire where it is: sized
# with a 1 ps margin, the nets routed anew left two of them 1.4 ps short, and
# with 5 ps the repair could not keep their hold and took every change back.
repair_timing -setup -setup_margin 3.0 -sequence vt_swap

# Output hold
# Detailed routing left five of the stream unit's feed outputs up to 1.2 ps
# short of their hold budget at FF. Outputs under a 2 ps margin take delay
# cells in front of their drivers, as on the global routes, with 5 ps of
# setup kept.
set chains {}
foreach cell {HB1xp67 HB2xp67 HB3xp67 BUFx2} {
  lappend chains [list ${cell}_ASAP7_75t_SL]
}
set chain_cells [get_cells -quiet hold_output*]
if {[llength $chain_cells] > 0} {
  unset_dont_touch [get_nets -of_objects [get_pins -of_objects $chain_cells]]
}
repair_output_hold 5.0 2.0 $chains
set chain_cells [get_cells -quiet hold_output*]
if {[llength $chain_cells] > 0} {
  set_dont_touch $chain_cells
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $chain_cells]]
}

repair_design -slew_margin 20 -cap_margin 20
detailed_placement
set touched [dict create]
foreach inst [[block] getInsts] {
  if {![dict exists $places $inst] || [$inst getLocation] ne [dict get $places $inst] \
      || [cell_footprint [[$inst getMaster] getName]] ne [cell_footprint [dict get $masters $inst]]} {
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
puts "Nets routed anew after the electrical repair: [dict size $touched]"
global_route -end_incremental
set route_start [clock seconds]
detailed_route -output_drc $build_dir/6_eco.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set route_runtime [expr {[clock seconds] - $route_start}]

set drc_report [open $build_dir/6_eco.drc.rpt]
set router_violations [llength [regexp -all -inline -line {^violation type} [read $drc_report]]]
close $drc_report
set unrouted_nets 0
foreach net [[block] getNets] {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getSigType] ni {POWER GROUND} && $pins > 1 && [$net getWire] eq "NULL"} {
    incr unrouted_nets
  }
}
set antenna_violations [check_antennas -report_file $build_dir/6_eco.antenna.rpt]

# Fill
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
if {[info procs port_budgets_by_corner] ne ""} {
  port_budgets_by_corner
}
report_stage 6_eco core_clk [dict create runtime_s [expr {[clock seconds] - $stage_start}] \
  detailed_route_s $route_runtime router_violations $router_violations unrouted_nets $unrouted_nets \
  antenna_violations $antenna_violations]
