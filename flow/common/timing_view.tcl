# Timing view of a placed partition at one corner, for the top
source $::env(FLOW_DIR)/common/setup.tcl
read_db $build_dir/3_place.odb

# The view is written without the input driving cells of the functional
# constraints, which would otherwise be counted into every arc and hide hold
# at the top.
set constraints [open $::env(SDC_FILE)]
set view_constraints [open $build_dir/view_$corner.sdc w]
foreach line [split [read $constraints] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $view_constraints $line
  }
}
close $constraints
close $view_constraints

source $platform_dir/setRC.tcl
read_sdc $build_dir/view_$corner.sdc
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
