# Abstracts of the technology, cells and macros, and of the partitions at the top
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_lef $platform_dir/lef/$macro.lef
}
foreach partition_lef [split [string trim $::env(PARTITION_LEFS)]] {
  read_lef $partition_lef
}
