# Libraries at the slow and fast corners, for the stages from the clock tree on

set_thread_count 4

set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $build_dir

# Technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_lef $platform_dir/lef/$macro.lef
}

# Cell views by corner
# The fakerams have a single typical view, which both corners read. At the
# top, each corner also reads the partitions' views of that corner.
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
set partition_views [dict create]
foreach {corner views_variable} {slow PARTITION_LIBS fast PARTITION_FAST_LIBS} {
  dict set partition_views $corner [expr {[info exists ::env($views_variable)] ? [string trim $::env($views_variable)] : ""}]
}
if {[llength [dict get $partition_views slow]] != [llength [dict get $partition_views fast]]} {
  error "partition views: [llength [dict get $partition_views slow]] at slow, [llength [dict get $partition_views fast]] at fast"
}
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib.gz
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram7_64x256} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
  foreach partition_lib [dict get $partition_views $corner] {
    read_liberty -corner $corner $partition_lib
  }
}

source $flow_dir/common/procs.tcl
source $flow_dir/$level/settings.tcl
