# Compute tile settings, drawn for the copy at the southwest (R0)

# Outline
set die_width 151.2
set die_height 168.48
set core_margin 1.08
set utilization_band {0.62 0.75}

# Macros
set weight_master fakeram7_64x256
# Weight stack from the south: depthwise, second and first pointwise
set weight_stack_order {{*g_memory\[1\]*} {*g_memory\[2\]*} {*g_memory\[0\]*}}
set weight_channel 14.0
# Two rows between stacked weight macros, since the router left M4 spacing faults at their
# abutting pin corners
set weight_stack_gap 0.54
set line_buffer_master fakeram_256x128
set line_buffer_gutter 10.0
set pin_keepout 1.0
set macro_row_halo 0.54
set macro_gutters [dict create $weight_master $weight_channel $line_buffer_master $line_buffer_gutter]
set macro_orients [dict create $weight_master MY $line_buffer_master R0]

# Pins
set pin_layers {left M4 right M4 bottom M5 top M5}
set pin_sides {
  core_clk top
  rst_n top
  feed_* top
  result_* top
  exchange_* right
  test_mode top
  scan_en top
  scan_in* top
  scan_out* top
}

# Scan
set scan_chains 2
set asynchronous_masters {DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_SL}

# Power grid
set rail_width 0.018
set strap_pitch 5.4
set supply_pin_layer M6

# Supply pins in the abstract, cut at the top's M7 strap pitch and midway
# between the straps over the R0 and MX copies and over the MY and R180 copies
set supply_piece_pitch 10.8
set supply_piece_start 6.612

# Placement
set port_register_fill 0.4
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.70

# Clock tree
# Registers at their budgeted arrival from the top's core_clk port at SS
set register_arrival 470.0
