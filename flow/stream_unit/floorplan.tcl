# Stream unit floorplan
source $::env(FLOW_DIR)/common/setup.tcl

read_verilog $::env(NETLIST)
link_design stream_unit

# Outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
lassign [core_box] core_left core_bottom core_right core_top

# Bypass memories
# We stack them at the north edge, which leaves a strip under them for the
# logic of the stream ports. Stacked macros stand at least the stated rows
# apart, rounded up to whole M4 tracks. The placer moves a macro onto the
# tracks of its pins, so a stack that it lifts past the core is placed again
# that many tracks lower.
set macro_width [microns [[master $bypass_master] getWidth]]
set macro_height [microns [[master $bypass_master] getHeight]]
set column_width [expr {($core_right - $core_left - 2 * $macro_width) / 2}]
if {$column_width < $logic_column_min} {
  error "logic columns of $column_width um, less than $logic_column_min"
}

set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set track_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set stack_gap [microns [expr {(($bypass_stack_rows * $row_height + $track_pitch - 1) / $track_pitch) * $track_pitch}]]
set stack_height [expr {4 * $macro_height + 3 * $stack_gap}]

proc place_stack {stack x y} {
  global macro_height stack_gap macro_orients bypass_master
  foreach inst $stack {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $macro_orients $bypass_master]
    set y [expr {$y + $macro_height + $stack_gap}]
  }
}

set stacked {}
set x $core_left
foreach pattern $stack_patterns {
  set stack {}
  foreach inst [instances_of $bypass_master] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend stack $inst
    }
  }
  if {[llength $stack] != 4} {
    error "expected four $bypass_master macros matching $pattern, found [llength $stack]"
  }

  set y [expr {$core_top - $stack_height}]
  place_stack $stack $x $y
  set rise [expr {[[[lindex $stack end] getBBox] yMax] - [dbu $core_top]}]
  if {$rise > 0} {
    set y [expr {$y - [microns [expr {(($rise + $track_pitch - 1) / $track_pitch) * $track_pitch}]]}]
    place_stack $stack $x $y
  }

  set stacked [concat $stacked $stack]
  set x [expr {$x + $macro_width + $column_width}]
}
if {[llength $stacked] != [llength [instances_of $bypass_master]]} {
  error "[llength [instances_of $bypass_master]] $bypass_master macros, [llength $stacked] stacked"
}
puts [format "Logic columns %.2f um, stack gaps %.3f um" $column_width $stack_gap]

# Macro keep-outs
foreach inst $stacked {
  $inst setPlacementStatus FIRM
  add_pin_keepout $inst $pin_keepout
}

# Rows and taps
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
tap_short_rows TAPCELL_ASAP7_75t_R

# Pins
set pin_pitch 0.096
set stream_ports [ports_matching {s_axis_* m_axis_* output_held test_mode scan_*}]
set_io_pin_constraint -pin_names $stream_ports -region bottom:2.0-[expr {$die_width - 2.0}]

set link_ports [ports_matching {core_clk rst_n feed* result*}]
set link_span [expr {[llength $link_ports] * $pin_pitch * 1.5}]
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names $link_ports \
  -region right:[expr {$middle - $link_span / 2}]-[expr {$middle + $link_span / 2}]

set register_ports [ports_matching {cfg_* status_*}]
set register_span [expr {[llength $register_ports] * $pin_pitch * 1.5}]
set_io_pin_constraint -pin_names $register_ports \
  -region right:[expr {$middle - $link_span / 2 - 10.0 - $register_span}]-[expr {$middle - $link_span / 2 - 10.0}]

place_pins -hor_layers [dict get $pin_layers left] -ver_layers [dict get $pin_layers bottom] -corner_avoidance 1.0

# Scan flops
source $flow_dir/stream_unit/scan_swap.tcl

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
