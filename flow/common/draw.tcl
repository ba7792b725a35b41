# Pictures of a saved stage, drawn from its DEF

set platform_dir $::env(PLATFORM_DIR)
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
read_def $::env(DEF)

set picture $::env(PICTURE)
set options {}
if {![info exists ::env(POWER)]} {
  set options {-display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}}
}
save_image -width 800 {*}$options $picture.png

# Congestion estimated from the placed cells' nets
if {[info exists ::env(CONGESTION)]} {
  save_image -width 800 {*}$options -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    ${picture}_congestion.png
}

# Detail at 0.1 um a pixel, where the overview is too coarse to show cells
if {[info exists ::env(DETAIL)]} {
  save_image -resolution 0.1 {*}$options ${picture}_detail.png
}
