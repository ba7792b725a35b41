# Stream unit power grid
source $::env(FLOW_DIR)/common/setup.tcl
read_db $build_dir/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.5

# Row end straps
# Beside a macro stack the regular straps can leave more than 3 um of M2 rail past the last strap,
# and the worst drop of the stream unit lay there, at the clock root at the east end of the west
# logic column. A row end that far from a strap gets a strap pair of its own.
lassign [core_box] core_left core_bottom core_right core_top
set pair_width [expr {2 * 0.12 + 0.072}]
set end_pairs {}
foreach row [[block] getRows] {
  set row_left [microns [[$row getBBox] xMin]]
  set row_right [microns [[$row getBBox] xMax]]
  set first_strap [expr {$core_left + $strap_offset + ceil(($row_left - $core_left - $strap_offset) / $strap_pitch) * $strap_pitch}]
  set last_strap [expr {$core_left + $strap_offset + floor(($row_right - $core_left - $strap_offset) / $strap_pitch) * $strap_pitch + $pair_width}]
  if {$first_strap - $row_left > $rail_reach} {
    lappend end_pairs [format %.3f [expr {$row_left + $end_pair_inset}]]
  }
  if {$row_right - $last_strap > $rail_reach} {
    lappend end_pairs [format %.3f [expr {$row_right - $end_pair_inset - $pair_width}]]
  }
}
foreach x [lsort -real -unique $end_pairs] {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr {$x + 0.06 - $core_left}] -number_of_straps 1
  puts "Row end strap pair at x $x"
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The M5 straps over an SRAM pick up its M4 supply bars. Their 5.0 um pitch
# keeps every strap inside the ends of the bars, where it would get no via.
define_pdn_grid -name sram -voltage_domains CORE -macro -grid_over_pg_pins \
  -cells [list $bypass_master] -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Grid check
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
