# Stream unit exceptions, read by its functional constraints and by flat timing of the top

# Bypass write data
# A pixel is admitted only once its four beats are in the input buffer, and its group stays at
# the head until the fourth cycle after admission, when its branch half has left for the tiles.
# The bypass SRAMs write its first two beats at the end of the cycle after admission, so their
# write data has stood still for two cycles by then. The bypass delay asserts in every simulation
# that the write data did not change in the cycle before a write. Hold stays at the launch edge.
set bypass_write_data [get_pins -hierarchical u_bypass.g_bank*.u_sram.u_macro/wd_in*]
set_multicycle_path 2 -setup -to $bypass_write_data
set_multicycle_path 1 -hold -to $bypass_write_data
