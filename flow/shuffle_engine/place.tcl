# Shuffle engine top placement
source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/ports.tcl
read_db $build_dir/2_pdn.odb
source $flow_dir/common/timing.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# Port registers
keep_port_registers $port_register_fill

# Stream stations
# Both stations stand under the stream unit, between its pins and the ports, together with the
# gates that feed their registers, two deep. As port registers alone, free along the whole south
# edge, the input station was placed up to 100 um east of the stream unit, and the output
# station's muxes went into the strip west of it. Their hops back to the stream unit's pins then
# overflowed the rows around it.
set station_cells [dict create]
foreach inst [[block] getInsts] {
  if {[string match u_input_station.* [$inst getName]] || [string match u_output_station.* [$inst getName]]} {
    dict set station_cells $inst 1
  }
}
set frontier [dict keys $station_cells]
foreach depth {1 2} {
  set next {}
  foreach inst $frontier {
    foreach iterm [input_iterms $inst] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ([is_flop $inst] && [[$iterm getMTerm] getName] ne "D")} {
        continue
      }
      foreach driver [$net getITerms] {
        set gate [$driver getInst]
        if {[$driver isOutputSignal] && ![[$gate getMaster] isBlock] && ![is_flop $gate] &&
            ![dict exists $station_cells $gate]} {
          dict set station_cells $gate 1
          lappend next $gate
        }
      }
    }
  }
  set frontier $next
}

set stream_box [[lindex [instances_of $stream_master] 0] getBBox]
set stations [odb::dbRegion_create [block] stream_stations]
odb::dbBox_create $stations [$stream_box xMin] [[[block] getCoreArea] yMin] [$stream_box xMax] [$stream_box yMin]
set station_group [odb::dbGroup_create $stations stream_stations]
foreach inst [dict keys $station_cells] {
  set port_group [$inst getGroup]
  if {$port_group ne "NULL"} {
    $port_group removeInst $inst
  }
  $station_group addInst $inst
}
puts "Stream stations: [dict size $station_cells] cells under the stream unit"

# First placement
global_placement -timing_driven -density $place_density
release_port_registers
odb::dbGroup_destroy $station_group
odb::dbRegion_destroy $stations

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
