# Setup and hold repair of the top

# Setup first, then hold at both corners with the HB delay cells freed for
# the hold repair alone. Scan shift paths get their hold here too: we lift
# the case on scan_en for the repair, since the shift mode clocks them on
# the same tree.
#
# m_axis_tready comes straight from its port to the stream unit, which
# repairs its hold inside, by its hold budget on that pin, so it is left out
# of the hold repair here. The input stream's ports meet the top's station,
# and are repaired like any other input.
# The tool include may give options of its own to the hold repair.
set ::hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc repair_setup_and_hold {margin} {
  repair_timing -setup -setup_margin $margin

  set hold_cells [get_lib_cells */HB*]
  set stream_inputs [get_ports m_axis_tready]
  unset_dont_use $hold_cells
  unset_case_analysis [get_ports scan_en]
  set_false_path -hold -from $stream_inputs
  repair_timing -hold -hold_margin $margin -max_buffer_percent 20 {*}$::hold_repair_options
  unset_path_exceptions -hold -from $stream_inputs
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use $hold_cells
}
