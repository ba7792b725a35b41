# Libraries, settings and thread count for every stage

set_thread_count 4

set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $build_dir

source $flow_dir/common/read_views.tcl

# Cell views of one corner
# The fakerams have a single view, which serves every corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set process [dict get {slow SS typical TT fast FF} $corner]
source $platform_dir/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
foreach partition_lib [split [string trim $::env(PARTITION_LIBS)]] {
  read_liberty $partition_lib
}

source $flow_dir/common/procs.tcl
source $flow_dir/$level/settings.tcl
