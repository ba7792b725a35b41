# Timing view of a partition at one corner, for the top
source $::env(FLOW_DIR)/common/setup.tcl

# The view is written without the input driving cells of the functional
# constraints, which would otherwise be counted into every arc and hide hold
# at the top, and without the clock pin's source latency, which the top's own
# tree gives.
set constraints [open $::env(SDC_FILE)]
set view_constraints [open $build_dir/view_$corner.sdc w]
foreach line [split [read $constraints] \n] {
  if {![string match "set_driving_cell *" $line] && ![string match "set_clock_latency -source *" $line]} {
    puts $view_constraints $line
  }
}
close $constraints
close $view_constraints

# The functional constraints read their exceptions from their own folder
set exceptions [file join [file dirname $::env(SDC_FILE)] ${level}_multicycle.sdc]
if {[file exists $exceptions]} {
  file copy -force $exceptions $build_dir
}

# A routed partition is timed on its extracted wires and built tree, a
# placed one on estimated wires and the ideal latency of its constraints.
set view_stage $::env(VIEW_STAGE)
read_db $build_dir/$view_stage.odb
if {$view_stage eq "final"} {
  set ::clock_tree_built 1
  read_sdc $build_dir/view_$corner.sdc
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final.spef
} else {
  source $platform_dir/setRC.tcl
  read_sdc $build_dir/view_$corner.sdc
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
