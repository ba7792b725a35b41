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
# Pins east and clock pin at the south end, next to the logic of the column. Faced MY, the clock
# pins of the north macros lay 50 um north of the last logic and came 73 to 77 ps after their
# targets at SS.
set macro_orients [dict create $bypass_master R180]
# At least two rows between stacked macros, since the router leaves M4 spacing faults where the
# pins at the end of one macro abut the obstruction of the next
set bypass_stack_rows 2

# Pins
set pin_layers {left M4 right M4 bottom M5 top M5}
set pin_sides {
  s_axis_* bottom
  m_axis_* bottom
  output_held bottom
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
set strap_offset 0.3
set rail_reach 2.7
set end_pair_inset 0.3
set supply_pin_layer M6

# Supply pins in the abstract, cut at the top's M7 strap pitch and midway
# between the top's straps
set supply_piece_pitch 10.8
set supply_piece_start 9.488

# Placement
set port_register_fill 0.4
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.70

# Clock tree
# Registers at their budgeted arrival from the top's core_clk port at SS
set register_arrival 470.0
# A tree of LVT buffers reached the registers 25 ps after that budget. SLVT buffers with leaves of
# up to 64 registers bring it under the budget. Given BUFx4, the builder drove the registers of
# some placements from 573 BUFx4 leaves and came 10 ps later.
set clock_tree_buffers {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL \
  BUFx24_ASAP7_75t_SL}
set clock_leaf_sinks 64
