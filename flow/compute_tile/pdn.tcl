# Compute tile power grid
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
# The M5 straps stand at half the M6 pitch. At the same pitch, the cells
# between two straps drew their current along the thin M1 and M2 rails, and
# a leaf clock buffer dropped 1.39%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The M5 straps over an SRAM pick up its M4 supply bars. Their 5.0 um pitch
# keeps every strap inside the ends of the bars, where it would get no via.
define_pdn_grid -name sram -voltage_domains CORE -macro -grid_over_pg_pins \
  -cells [list $weight_master $line_buffer_master] -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Grid check
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
