# Hold on the output hops

# The SLVT cells of the same function as an instance's, in the given drives
proc slvt_drives {inst drives} {
  regexp {^(.*x)[0-9p]+f?(_ASAP7_75t_)[A-Z]+$} [[$inst getMaster] getName] -> function library
  set cells {}
  foreach drive $drives {
    set name $function$drive${library}SL
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      lappend cells $name
    }
  }
  return $cells
}

# Delay cells in front of the given input pins, the first of the chain
# nearest the pins. Returns the new instances.
proc insert_delay_chain {pins chain name} {
  set delays {}
  foreach cell $chain {
    set delay [sta::sta_to_db_inst [insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name $name -net_name $name]]
    lappend delays $delay
    set pins [sta::db_to_sta_pin [lindex [input_iterms $delay] 0]]
  }
  return $delays
}

# Gives the instance the cell that leaves the port the most setup slack
proc size_for_setup {inst port cells} {
  set best_cell [[$inst getMaster] getName]
  set best_slack [get_property $port slack_max]
  foreach cell $cells {
    $inst swapMaster [master $cell]
    if {[get_property $port slack_max] > $best_slack} {
      set best_cell $cell
      set best_slack [get_property $port slack_max]
    }
  }
  $inst swapMaster [master $best_cell]
}

# An output port that misses hold first has its register take the SLVT cell
# of the least drive: SLVT delays differ least between SS and FF, and a
# larger flop's clock pin would load its leaf and make it late at SS. Its
# driver is sized for setup among the SLVT cells. The port then gets delay
# cells in front of its driver, so that the driver still drives the port
# load: a delay cell that drove the 10 fF load itself would lose two to
# three times its hold gain in setup at SS. Of the candidate chains of delay
# cells that leave the setup margin, each port keeps the one that meets the
# hold margin with the most setup left, since setup at SS shrinks again on
# the routed wires, or else the one that gains the most hold. Setup at SS is
# the partition's own, while the top can still add delay on its side of a
# hop that misses hold.
proc repair_output_hold {setup_margin hold_margin candidates} {
  set registers [dict create]
  foreach pair [port_registers] {
    lassign $pair inst port
    if {[[[block] findBTerm $port] getIoType] eq "OUTPUT"} {
      dict set registers $port $inst
    }
  }

  set repaired 0
  set missed 0
  foreach port [get_ports -filter "direction == output" *] {
    if {[get_property $port slack_min] >= $hold_margin} {
      continue
    }
    incr missed
    set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    set inputs [get_pins -of_objects [$driver instance] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      continue
    }
    set port_name [get_full_name $port]
    if {[dict exists $registers $port_name]} {
      set register [dict get $registers $port_name]
      $register swapMaster [master [lindex [slvt_drives $register {1}] 0]]
    }
    set driver_inst [sta::sta_to_db_inst [$driver instance]]
    size_for_setup $driver_inst $port [slvt_drives $driver_inst {2 3 4 5}]

    set best_chain [choose_delay_chain $port $inputs $setup_margin $hold_margin $candidates]
    if {$best_chain ne ""} {
      insert_delay_chain $inputs $best_chain hold_output
      incr repaired
    }
  }
  puts "Output hold: $repaired of $missed ports under the margin took a delay cell"
}

# Of the candidate chains, the one that meets the hold margin at the object
# with the most setup left, or else the one that gains the most hold, each
# with the setup margin kept. The chain goes in front of the given pins.
proc choose_delay_chain {object pins setup_margin hold_margin candidates} {
  set best_chain ""
  set best_hold [get_property $object slack_min]
  set best_setup ""
  foreach chain $candidates {
    set delays [insert_delay_chain $pins $chain hold_trial]
    set setup [get_property $object slack_max]
    set hold [get_property $object slack_min]
    foreach delay $delays {
      take_out_buffer $delay
    }
    if {$setup < $setup_margin} {
      continue
    }
    if {$hold >= $hold_margin} {
      if {$best_setup eq "" || $best_hold < $hold_margin || $setup > $best_setup} {
        set best_chain $chain
        set best_hold $hold
        set best_setup $setup
      }
    } elseif {$best_hold < $hold_margin && $hold > $best_hold} {
      set best_chain $chain
      set best_hold $hold
      set best_setup $setup
    }
  }
  return $best_chain
}

# Where an output port's driver also feeds a short path back to a register,
# the stock hold repair can put its buffer in front of the port to part the
# two loads, and that buffer then drives the 10 fF port load. We take such
# buffers out again: the port takes its own delay chain below, and the short
# path keeps its hold, since the driver is slower with the port back on it.
proc take_out_port_buffers {} {
  set taken 0
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$bterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![string match hold* [$inst getName]] || [string match hold_output* [$inst getName]] || ![is_buffer $inst]} {
      continue
    }
    set port_net [$bterm getNet]
    set input_net [[lindex [input_iterms $inst] 0] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$input_net getITerms] {
      $iterm disconnect
      $iterm connect $port_net
    }
    odb::dbNet_destroy $input_net
    incr taken
  }
  puts "Hold buffers taken off output ports: $taken"
}

# Setup and then hold at both corners, with the HB delay cells freed for the
# hold repair alone. Scan shift paths get their hold here too: we lift the
# case on scan_en for the repair, since the shift mode clocks them on the
# same tree, and hold the scan inputs to the shift constraints' earliest
# arrival, at the mean rather than 50 ps after it, or earlier where the
# constraints give the scan inputs a budget of their own (scan_input_min).
# The output hops are left
# out of the stock hold repair, which would put its delay cells on the port
# itself, and are repaired on their own. Their delay cells are barred from
# later repairs, which would take them out for setup, and so are their nets,
# into which the stock hold repair would otherwise put cells of its own. The
# functional constraints' names (core_outside, input_min) come from the SDC.
proc repair_setup_and_hold {margin} {
  repair_timing -setup -setup_margin $margin

  set chains {}
  foreach cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2} {
    lappend chains [list ${cell}_ASAP7_75t_SL] [list BUFx2_ASAP7_75t_SL ${cell}_ASAP7_75t_SL]
  }

  set hold_cells [get_lib_cells */HB*]
  unset_dont_use $hold_cells
  unset_case_analysis [get_ports scan_en]
  set scan_input_min [expr {[info exists ::scan_input_min] ? $::scan_input_min : $::input_min}]
  set_input_delay {*}$::core_outside -min [expr {min(0, $scan_input_min)}] [get_ports scan_in*]
  set_false_path -hold -to [all_outputs]
  # The stock repair stops on a delay chain under dont_touch where it would
  # put a cell in front of it, so the chains and their nets are free while it
  # runs. The end of this procedure bars them again.
  set chain_cells [get_cells -quiet hold_output*]
  if {[llength $chain_cells] > 0} {
    unset_dont_touch $chain_cells
    unset_dont_touch [get_nets -of_objects [get_pins -of_objects $chain_cells]]
  }
  repair_timing -hold -hold_margin $margin -max_buffer_percent 10
  unset_path_exceptions -hold -to [all_outputs]
  take_out_port_buffers
  set_input_delay {*}$::core_outside -min $scan_input_min [get_ports scan_in*]
  set_case_analysis 0 [get_ports scan_en]

  set chain_cells [get_cells -quiet hold_output*]
  if {[llength $chain_cells] > 0} {
    unset_dont_touch [get_nets -of_objects [get_pins -of_objects $chain_cells]]
  }
  repair_output_hold $margin $margin $chains
  set chain_cells [get_cells -quiet hold_output*]
  set_dont_touch $chain_cells
  if {[llength $chain_cells] > 0} {
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $chain_cells]]
  }
  set_dont_use $hold_cells
}
