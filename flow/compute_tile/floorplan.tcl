# Compute tile floorplan
source $::env(FLOW_DIR)/common/setup.tcl

read_verilog $::env(NETLIST)
link_design compute_tile

# Outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
lassign [core_box] core_left core_bottom core_right core_top

# Weight memories
set weight_macros {}
foreach pattern $weight_stack_order {
  foreach inst [instances_of $weight_master] {
    if {[string match $pattern [plain_name $inst]] && $inst ni $weight_macros} {
      lappend weight_macros $inst
    }
  }
}
if {[llength $weight_macros] != 3 || [llength [instances_of $weight_master]] != 3} {
  error "expected three $weight_master macros, found [llength [instances_of $weight_master]]"
}
set weight_width [microns [[master $weight_master] getWidth]]
set weight_height [microns [[master $weight_master] getHeight]]
set y $core_bottom
foreach inst $weight_macros {
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation [dict get $macro_orients $weight_master]
  set y [expr {$y + $weight_height + $weight_stack_gap}]
}

# Line buffers
# We face their pins west: with the pins east, the four gutters and the weight
# channel do not fit the core's width. The westmost buffer takes the weight
# channel as its gutter.
set line_buffers [instances_of $line_buffer_master]
if {[llength $line_buffers] != 4} {
  error "expected four $line_buffer_master macros, found [llength $line_buffers]"
}
set line_buffer_width [microns [[master $line_buffer_master] getWidth]]
set x [expr {$core_right - $line_buffer_width}]
foreach inst [lreverse $line_buffers] {
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation [dict get $macro_orients $line_buffer_master]
  set x [expr {$x - $line_buffer_gutter - $line_buffer_width}]
}
set channel [expr {$x + $line_buffer_gutter + $line_buffer_width - $core_left - $weight_width}]
if {$channel < $weight_channel} {
  error "weight channel of $channel um, less than $weight_channel"
}
puts [format "Weight channel %.2f um" $channel]

# Macro keep-outs
foreach inst [concat $weight_macros $line_buffers] {
  $inst setPlacementStatus FIRM
  add_pin_keepout $inst $pin_keepout
}

# Rows and taps
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
tap_short_rows TAPCELL_ASAP7_75t_R

# Pins
set pin_pitch 0.096
set exchange_ports [ports_matching exchange_*]
set exchange_span [expr {[llength $exchange_ports] * $pin_pitch * 1.5}]
set_io_pin_constraint -pin_names $exchange_ports \
  -region right:[expr {$die_height - 2.0 - $exchange_span}]-[expr {$die_height - 2.0}]

set north_ports [ports_matching {rst_n feed_* result_* test_mode scan_*}]
set north_span [expr {[llength $north_ports] * $pin_pitch * 1.5}]
set_io_pin_constraint -pin_names $north_ports \
  -region top:[expr {$die_width - 3.0 - $north_span}]-[expr {$die_width - 3.0}]

place_pin -pin_name core_clk -layer [dict get $pin_layers top] -location [list [expr {$die_width - 2.0}] $die_height] -force_to_die_boundary
place_pins -hor_layers [dict get $pin_layers left] -ver_layers [dict get $pin_layers bottom] -corner_avoidance 1.0

# Scan flops
source $flow_dir/compute_tile/scan_swap.tcl

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
