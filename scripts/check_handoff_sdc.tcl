# Handed-off constraints of one level and mode, read from the hand-off folder as an integrator would

set check_name "hand-off constraints"
source [file join [file dirname [info script]] required.tcl]

set level [required_env HANDOFF_LEVEL]
set mode [required_env HANDOFF_MODE]
set folder [required_env HANDOFF_FOLDER]
set platform_dir [required_env PLATFORM_DIR]
set partitions [expr {[info exists ::env(HANDOFF_PARTITIONS)] ? $::env(HANDOFF_PARTITIONS) : ""}]

# Cells at SS, and the partitions' own views for the top
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
foreach partition $partitions {
  read_liberty [required_file $folder/../$partition/${partition}_slow.lib]
}

read_verilog [required_file $folder/$level.v]
link_design $level

# The constraints are read from their own folder, so a path that they name from the
# repository's root fails here.
cd $folder
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set SIGNOFF_MODE $mode
if {[catch {read_sdc [required_file ${level}_$mode.sdc]} message]} {
  puts stderr "$check_name: $level $mode: $message"
  exit 1
}

puts "$level $mode: constraints read from $folder"
exit 0
