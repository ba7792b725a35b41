# Shuffle engine top settings

# Outline
set die_width 438.048
set die_height 365.04
# Rows added under the partitions, on top of the margins, for the stations of
# both streams and the port buffers between the stream unit and its ports. With
# 15 rows, the output station's muxes found no room under the stream unit and
# were placed up to 40 um east of its pins, and global routing overflowed.
set port_strip 8.1
set core_margin 1.08
set channel 12.0
set spine 24.0
set utilization_band {0.80 0.92}

# Partitions
set tile_master compute_tile
set stream_master stream_unit
set tile_quadrants {
  southwest R0
  southeast MY
  northwest MX
  northeast R180
}
set partition_grid 0.048
set pin_keepout 1.0
set macro_row_halo 0.54
set macro_gutters [dict create $tile_master $spine $stream_master 2.0]
set macro_orients [dict create $tile_master {R0 MY MX R180} $stream_master R0]
set port_facing_macros [list $stream_master]

# Pins
set pin_layers {left M4 right M4 bottom M5 top M5}
set pin_sides {* bottom}

# Scan
set scan_chains 12
set top_chain_ports {10 11}
set asynchronous_masters {DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_SL}

# Power grid
set rail_width 0.018
set strap_pitch 5.4
set top_strap_pitch 10.8
set supply_pin_layer M9

# Placement
set port_register_fill 0.4
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60

# Clock tree
# Arrivals from the core_clk port at SS: the partitions' clock pins, and the
# top's own registers at the same 470 ps as the partitions' registers
set tile_pin_arrival 220.0
set stream_pin_arrival 290.0
set register_arrival 470.0
# The hub's registers have a spoke of their own and stand 8 ps before the
# other stations, inside the +/-25 ps window. The hold repair on the global
# routes put delay cells on some 400 hub inputs with the hub at 470 ps, and
# on some 240 tile inputs behind the hub with it at 455 ps. At 462 ps both
# directions of the hub hop kept 12 ps of hold or more at FF.
set hub_register_arrival 462.0
# The input stream's station is aimed 30 ps before the other registers, in a
# window of its own (+/-10 ps). Its ports' earliest arrival counts from the
# registers' mean, and the derates fall on both clock paths with no common
# path credited, so at SS the station needs about 20 ps of lead before its
# ports meet hold with no delay cell. A station at the mean took two delay
# cells a port at FF, 7.4% to 8.9% of the top's cell area, and one at 449 ps
# took 589 delay cells of 42 to 69 ps (8.2%).
set input_register_arrival 440.0
set input_register_window 10.0
# The output stream's station is aimed with the other registers. Its spoke
# starts late on the trunk and needs no pads.
set output_register_arrival 470.0
# The port registers are aimed at the top's mean at SS, which the stations
# draw below 470 ps.
set port_register_arrival 462.0
set trunk_stages 4
set stream_spoke_stages 3
set gate_spoke_stages 2

# Routing
# The stream unit's rst_n budget asks for the pin's earliest arrival 50 ps
# after the stream unit's mean register arrival at FF, which the top sees
# only through the hold check of the stream unit's timing view. On the layout
# of run record 17 that check met by 12.3 ps with rst_n 32.3 ps after the
# mean in flat timing, so a slack of 30 ps meets the budget. We ask for 35.
set pin_hold_margins {u_stream/rst_n 35.0}
# The stream unit's input window ends 260 ps after its mean register arrival
# at SS, which the top sees only through the setup check of the stream unit's
# timing view. On the layout of run record 21 output_held reached the pin
# 273.3 ps after the mean in flat timing with 132.5 ps of slack in that
# check, so a slack of 145.8 ps meets the budget. We ask for 160.
set pin_setup_margins {u_stream/output_held 160.0}
