# Shuffle engine top floorplan
source $::env(FLOW_DIR)/common/setup.tcl

read_verilog $::env(NETLIST)
link_design shuffle_engine

# Outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Partitions
set stream [instances_of $stream_master]
set tiles [instances_of $tile_master]
if {[llength $stream] != 1 || [llength $tiles] != 4} {
  error "expected one $stream_master and four $tile_master, found [llength $stream] and [llength $tiles]"
}
set stream_width [microns [[master $stream_master] getWidth]]
set stream_height [microns [[master $stream_master] getHeight]]
set tile_width [microns [[master $tile_master] getWidth]]
set tile_height [microns [[master $tile_master] getHeight]]
if {abs(2 * $tile_height + $channel - $stream_height) > 0.01} {
  error "two tile rows and a channel ($tile_height, $channel) do not match the stream unit ($stream_height)"
}

if {abs($die_width / $die_height - 1.2) > 0.001} {
  error "die of $die_width by $die_height is not 1.2:1"
}

# Partition origins lie on the 48 nm grid of the M4 and M5 tracks, and the
# tile's sides are multiples of it. The tile's own tracks start 12 nm from its
# origin, so a copy mirrored across an axis has its pins on the top's tracks
# only with its origin half a step off the grid along that axis: the east
# tiles move half a step east, widening the spine, and the north tiles half a
# step south, keeping the row channel under its width.
proc on_grid {value} {
  global partition_grid
  return [expr {floor($value / $partition_grid + 1e-6) * $partition_grid}]
}
set half_step [expr {$partition_grid / 2}]
set west_stream [on_grid [expr {($die_width - $stream_width - $channel - 2 * $tile_width - $spine) / 2}]]
set south_partitions [on_grid [expr {($die_height - $stream_height - $port_strip) / 2 + $port_strip}]]
set west_tiles [on_grid [expr {$west_stream + $stream_width + $channel}]]
set spine_left [expr {$west_tiles + $tile_width}]
set east_tiles [expr {$spine_left + $spine + $half_step}]
set north_tiles [expr {[on_grid [expr {$south_partitions + $tile_height + $channel}]] - $half_step}]
set quadrant_origin [dict create \
  southwest [list $west_tiles $south_partitions] \
  southeast [list $east_tiles $south_partitions] \
  northwest [list $west_tiles $north_tiles] \
  northeast [list $east_tiles $north_tiles]]
puts [format "Partitions: stream unit at %.3f, tiles at %.3f and %.3f, rows at %.3f and %.3f" \
  $west_stream $west_tiles $east_tiles $south_partitions $north_tiles]

place_macro -macro_name [[lindex $stream 0] getName] -location [list $west_stream $south_partitions] \
  -orientation [dict get $macro_orients $stream_master]
foreach inst $tiles {quadrant orient} $tile_quadrants {
  place_macro -macro_name [$inst getName] -location [dict get $quadrant_origin $quadrant] -orientation $orient
}
foreach inst $tiles {quadrant orient} $tile_quadrants {
  lassign [$inst getLocation] x y
  lassign [dict get $quadrant_origin $quadrant] planned_x planned_y
  if {abs([microns $x] - $planned_x) > 0.0005 || abs([microns $y] - $planned_y) > 0.0005} {
    error "[$inst getName] moved from $planned_x $planned_y to [microns $x] [microns $y] to reach the tracks"
  }
}
foreach inst [concat $stream $tiles] {
  $inst setPlacementStatus FIRM
  add_pin_keepout $inst $pin_keepout
}

# Rows and taps
# The column channel and the strips along the west and east edges of the die
# leave rows under 14 um, which tapcell may leave bare. Any row piece without
# a tap gets one of its own.
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
tap_short_rows TAPCELL_ASAP7_75t_R

# Pins
set pin_pitch 0.096
place_pin -pin_name core_clk -layer [dict get $pin_layers bottom] -location [list 2.0 0] -force_to_die_boundary

# Each stream port stands right under the stream unit's pin of the same name, so that the station
# registers between them sit on short vertical hops. Placed by connectivity alone, the output
# stream's ports, which meet the stream unit only through the station, came out up to 49 um from
# their pins, and global routing overflowed in the rows under the stream unit.
set stream_inst [lindex $stream 0]
foreach port [ports_matching {s_axis_* m_axis_*}] {
  set iterm [$stream_inst findITerm $port]
  if {$iterm eq "NULL"} {
    error "the stream unit has no pin $port"
  }
  set box [$iterm getBBox]
  place_pin -pin_name $port -layer [dict get $pin_layers bottom] -pin_size {0.024 0.084} \
    -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] 0] -force_to_die_boundary
}

set test_ports [ports_matching {test_mode scan_*}]
set test_span [expr {[llength $test_ports] * $pin_pitch * 2}]
set_io_pin_constraint -pin_names $test_ports \
  -region bottom:[expr {$spine_left - $channel - $test_span}]-[expr {$spine_left - $channel}]

set control_ports [ports_matching {s_axil_* irq cfg_phase core_rst_n cfg_rst_n}]
set control_span [expr {[llength $control_ports] * $pin_pitch * 2}]
set_io_pin_constraint -pin_names $control_ports \
  -region bottom:[expr {$spine_left - $channel / 2}]-[expr {$spine_left - $channel / 2 + $control_span}]

place_pins -hor_layers [dict get $pin_layers left] -ver_layers [dict get $pin_layers bottom] -corner_avoidance 1.0

# Scan flops
source $flow_dir/shuffle_engine/scan_swap.tcl

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
