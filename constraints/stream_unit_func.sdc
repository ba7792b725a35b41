# Stream unit, functional mode

# core_clk
create_clock -name core_clk -period 741 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# The top's tree reaches our clock pin 290 ps after its core_clk port.
set_clock_latency -source 290 [get_clocks core_clk]

# Until our own tree is built, we take the registers at their budgeted arrival of 470 ps, so that
# port budgets and registers count from the same edge. A propagated clock ignores this line.
set_clock_latency 180 [get_clocks core_clk]

# Test inputs
# Test mode and scan shift are off in functional operation.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The bypass SRAMs have a typical view only, so their delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Hop budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set input_max 500
set input_min 50

# The result links arrived 32 to 37 ps after the mean at FF in the flat timing of the whole
# engine, so their hold budget is 25 ps.
set result_input_min 25

# The scan inputs come straight from the top's ports, whose earliest arrival is the top's mean,
# so we repair their hold here. The input stream comes from the top's input station right under
# our pins, which is clocked 30 ps before the top's mean, so its window starts at -30 ps.
# m_axis_tready and output_held come from the output station beside it, which is clocked at the
# mean, and take the same window. Their hold is repaired here rather than at the top, since 258
# delay cells weigh far more in the top's small cell area than in ours. The input stream reached our
# pins up to 239 ps after the mean at SS in the flat timing, through the small drivers that the
# top gives a short hop, so the window ends at 260 ps.
set stream_input_min -30
set stream_input_max 260
set scan_input_min 10
set output_max [expr {741 - 180}]

# The top's station register is clocked up to 25 ps after the mean arrival and needs up to 20 ps
# of hold at its D pin. An output holds until 25 ps after the mean, and the top's wire and delay
# cells in front of the station give the other 20 ps. A 45 ps budget left no cell mix that met
# both corners at the tile's outputs.
set output_min -25

# Input stream
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$core_outside -max $stream_input_max $stream_inputs
set_input_delay {*}$core_outside -min $stream_input_min $stream_inputs
set_input_delay {*}$core_outside -max $stream_input_max [get_ports {m_axis_tready output_held}]
set_input_delay {*}$core_outside -min $stream_input_min [get_ports {m_axis_tready output_held}]

# Output stream
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max $output_max $stream_outputs
set_output_delay {*}$core_outside -min $output_min $stream_outputs

# Feed links
set feed_outputs [get_ports {feed*_data* feed*_valid feed*_start feed*_weight}]
set_output_delay {*}$core_outside -max $output_max $feed_outputs
set_output_delay {*}$core_outside -min $output_min $feed_outputs

# Result links
set result_inputs [get_ports {result*_data* result*_valid result*_start}]
set_input_delay {*}$core_outside -max $input_max $result_inputs
set_input_delay {*}$core_outside -min $result_input_min $result_inputs

# Settings and status
set settings [get_ports {rst_n cfg_width* cfg_left_edge cfg_right_edge cfg_unit* cfg_weight_unit*}]
set_input_delay {*}$core_outside -max $input_max $settings
set_input_delay {*}$core_outside -min $input_min $settings

set status [get_ports status_*]
set_output_delay {*}$core_outside -max $output_max $status
set_output_delay {*}$core_outside -min $output_min $status

# Scan chains
set_input_delay {*}$core_outside -max $input_max [get_ports scan_in*]
set_input_delay {*}$core_outside -min $scan_input_min [get_ports scan_in*]
set_output_delay {*}$core_outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$core_outside -min $output_min [get_ports scan_out*]

# Exceptions
source [file join [file dirname [info script]] stream_unit_multicycle.sdc]
