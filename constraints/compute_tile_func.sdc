# Compute tile, functional mode

# core_clk
create_clock -name core_clk -period 741 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# The top's tree reaches our clock pin 220 ps after its core_clk port.
set_clock_latency -source 220 [get_clocks core_clk]

# Until our own tree is built, we take the registers at their budgeted arrival of 470 ps, so that
# port budgets and registers count from the same edge. A propagated clock ignores this line.
set_clock_latency 250 [get_clocks core_clk]

# Test inputs
# Test mode and scan shift are off in functional operation.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The line-buffer and weight SRAMs have a typical view only, so their delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Hop budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set input_max 500

# Flat timing put the station-fed inputs 36 to 48 ps after the mean at FF. The top times these hops
# against our timing view, which gives no credit for the clock path that both levels share, and
# there it saw them about 35 ps earlier still, so it padded them with its own delay cells. We repair
# them here down to 10 ps, where delay cells cost a far smaller share of the cell area.
set input_min 10
set output_max [expr {741 - 180}]

# The top's station register is clocked up to 25 ps after the mean arrival and needs up to 20 ps
# of hold at its D pin. An output holds until 25 ps after the mean, and the top's wire and delay
# cells in front of the station give the other 20 ps. A 45 ps budget left no cell mix that met
# both corners at the tile's outputs.
set output_min -25

# Feed link and reset
set feed_inputs [get_ports {rst_n feed_data* feed_valid feed_start feed_weight}]
set_input_delay {*}$core_outside -max $input_max $feed_inputs
set_input_delay {*}$core_outside -min $input_min $feed_inputs

# Exchange
set exchange_inputs [get_ports {exchange_in_data* exchange_in_valid}]
set_input_delay {*}$core_outside -max $input_max $exchange_inputs
set_input_delay {*}$core_outside -min $input_min $exchange_inputs

set exchange_outputs [get_ports {exchange_out_data* exchange_out_valid}]
set_output_delay {*}$core_outside -max $output_max $exchange_outputs
set_output_delay {*}$core_outside -min $output_min $exchange_outputs

# Result link
set result_outputs [get_ports {result_data* result_valid result_start}]
set_output_delay {*}$core_outside -max $output_max $result_outputs
set_output_delay {*}$core_outside -min $output_min $result_outputs

# Scan chains
set_input_delay {*}$core_outside -max $input_max [get_ports scan_in*]
set_input_delay {*}$core_outside -min $input_min [get_ports scan_in*]
set_output_delay {*}$core_outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$core_outside -min $output_min [get_ports scan_out*]
