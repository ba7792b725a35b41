# Shuffle engine top, functional mode

# core_clk
create_clock -name core_clk -period 741 [get_ports core_clk]

# cfg_clk
# The divider's clock gate passes every second rising edge of core_clk and stays open for one
# high phase, so cfg_clk rises on core edges 1 and 5 and falls on edge 2. Both clocks form one
# family with single-cycle paths between them.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins u_divider.u_gate.u_cell/GCLK]

set_clock_uncertainty -setup 22 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk cfg_clk}]

# Until the tree is built, we take every register at its budgeted arrival of 470 ps, so that port
# budgets and registers count from the same edge. A propagated clock ignores this line.
set_clock_latency 470 [get_clocks {core_clk cfg_clk}]

# Test inputs
# Test mode and scan shift are off in functional operation.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Input stream
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser* m_axis_tready}]
set_input_delay {*}$core_outside -max 400 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs

# Output stream
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 370 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Control port
set control_inputs [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$cfg_outside -max 670 $control_inputs
set_input_delay {*}$cfg_outside -min 0 $control_inputs

set control_outputs [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$cfg_outside -max 670 $control_outputs
set_output_delay {*}$cfg_outside -min 0 $control_outputs

# Interrupt and phase
set_output_delay {*}$cfg_outside -max 300 [get_ports irq]
set_output_delay {*}$cfg_outside -min 0 [get_ports irq]
set_output_delay {*}$core_outside -max 370 [get_ports cfg_phase]
set_output_delay {*}$core_outside -min 0 [get_ports cfg_phase]

# Scan chains carry no function here. Their inputs reach a partition's pin with no station of the
# top between, and the partitions take 500 ps of the cycle, so the tester gets 300 ps.
set_input_delay {*}$core_outside -max 300 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 370 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Asynchronous resets
set resets [get_ports {core_rst_n cfg_rst_n}]

# The resets reach only the asynchronous pins of the reset synchronizers and of the divider's
# phase register. We bound them to one core period, so that every synchronizer of one reset sees
# its release within the same cycle or the next.
set_max_delay 741 -ignore_clock_latency -from $resets

# The synchronizers take the release at any point of the cycle, so no removal check applies.
set_false_path -hold -from $resets
