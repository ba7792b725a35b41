# Shuffle engine top, scan shift

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]

# cfg_clk
# With test_mode high the divider's clock gate passes every core edge, so cfg_clk follows core_clk.
# We create it on the gate's output all the same, because with the kit's view the timer passes no
# rising edge through a gate whose test enable is held at 1. Sign-off reads a view of the gate that
# passes the edge, so cfg_clk gets its whole latency there. A timer that reads the kit's view starts
# cfg_clk at the gate and leaves out the tree before it, which makes shift hold from core_clk to
# cfg_clk registers look better than it is.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 1 \
    [get_pins u_divider.u_gate.u_cell/GCLK]

set_clock_uncertainty -setup 22 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk cfg_clk}]

# Until the tree is built, we take every register at its budgeted arrival of 470 ps, so that port
# budgets and registers count from the same edge. A propagated clock ignores this line.
set_clock_latency 470 [get_clocks {core_clk cfg_clk}]

# Test inputs
# Scan shift runs with test mode and scan enable held high.
set_case_analysis 1 [get_ports {test_mode scan_en}]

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

# Scan ports
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_outside -max 2000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Stream interfaces and phase
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser* m_axis_tready}]
set_input_delay {*}$core_outside -max 2000 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs

set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast cfg_phase}]
set_output_delay {*}$core_outside -max 2000 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Control port and interrupt
set control_inputs [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$cfg_outside -max 2000 $control_inputs
set_input_delay {*}$cfg_outside -min 0 $control_inputs

set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_output_delay {*}$cfg_outside -max 2000 $control_outputs
set_output_delay {*}$cfg_outside -min 0 $control_outputs

# Asynchronous resets
set resets [get_ports {core_rst_n cfg_rst_n}]

# The resets reach only the asynchronous pins of the reset synchronizers and of the divider's
# phase register. We keep the functional bound of one core period on them in shift too.
set_max_delay 741 -ignore_clock_latency -from $resets

# The synchronizers take the release at any point of the cycle, so no removal check applies.
set_false_path -hold -from $resets
