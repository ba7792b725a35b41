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
# The tool include may give options of its own to the hold repair and the
# tree builder.
set ::hold_repair_options {}
set ::clock_tree_options {}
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

# Port budgets, corner by corner
# Sign-off reads the port budgets in a session a corner, each from the
# register nearest that corner's mean arrival. With both corners loaded, the
# constraints take the one register nearest both means, which on the first
# layout with the input stream's station stood 18.5 ps before the mean at FF,
# and the hold repair then padded the ports for a stricter budget than
# sign-off's. We take the budgets' latest arrivals again from the register
# nearest the SS mean, and their earliest from the one nearest the FF mean.
proc nearest_mean {pins corner} {
  set arrivals [lmap pin $pins {clock_arrival $pin $corner}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set nearest ""
  foreach pin $pins arrival $arrivals {
    if {$nearest eq "" || abs($arrival - $mean) < $gap} {
      set nearest $pin
      set gap [expr {abs($arrival - $mean)}]
    }
  }
  return $nearest
}

proc port_budgets_by_corner {} {
  set references [dict create]
  foreach {domain pins} [list core [core_register_pins] cfg [cfg_register_pins]] {
    foreach {bound corner} {max slow min fast} {
      dict set references $domain $bound [get_full_name [nearest_mean $pins $corner]]
    }
  }
  set constraints [open $::env(SDC_FILE)]
  set lines [split [read $constraints] \n]
  close $constraints
  set applied 0
  foreach line $lines {
    if {[regexp {^set \w+ \[get_ports } $line]} {
      uplevel #0 $line
    } elseif {[regexp {^(set_(?:input|output)_delay) \{\*\}\$(core|cfg)_outside -(max|min) (.*)$} $line -> command domain bound rest]} {
      set reference [list -clock ${domain}_clk -reference_pin [dict get $references $domain $bound]]
      uplevel #0 "$command $reference -$bound $rest"
      incr applied
    }
  }
  puts "Port budgets taken again corner by corner: $applied constraints, references $references"
}
