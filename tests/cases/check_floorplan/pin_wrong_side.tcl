# Placed compute tile with feed_data[0] moved from the north to the west edge

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

place_pin -pin_name {feed_data[0]} -layer M4 -location {0 120} -force_to_die_boundary
write_def $::env(BAD_DEF)
