# Pictures of a saved stage, drawn from its DEF

set platform_dir $::env(PLATFORM_DIR)
source [file dirname [info script]]/read_views.tcl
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
