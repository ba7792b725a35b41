# Stream unit settings

# Outline
set die_width 79.326
set die_height 348.96
set core_margin 1.08
set utilization_band {0.62 0.75}

# Macros
set bypass_master fakeram_256x128
set stack_patterns {{*g_macro\[0\]*} {*g_macro\[1\]*}}
set logic_column_min 14.0
set pin_keepout 1.0
set macro_row_halo 0.54
set macro_gutters [dict create $bypass_master $logic_column_min]
set macro_orients [dict create $bypass_master MY]

# Pins
set pin_layers {left M4 right M4 bottom M5 top M5}
set pin_sides {
  s_axis_* bottom
  m_axis_* bottom
  test_mode bottom
  scan_en bottom
  scan_in* bottom
  scan_out* bottom
  core_clk right
  rst_n right
  feed* right
  result* right
  cfg_* right
  status_* right
}

# Scan
set scan_chains 2
set asynchronous_masters {DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_SL}

# Power grid
set rail_width 0.018
set strap_pitch 5.4
set supply_pin_layer M6

# Placement
set port_register_fill 0.4
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.70
