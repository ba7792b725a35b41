# Setup and hold repair of the top

# Setup first, then hold at both corners with the HB delay cells freed for
# the hold repair alone. Scan shift paths get their hold here too: we lift
# the case on scan_en for the repair, since the shift mode clocks them on
# the same tree.
# The tool include may give options of its own to the hold repair and the
# tree builder.
set ::hold_repair_options {}
set ::clock_tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc repair_setup_and_hold {margin} {
  repair_timing -setup -setup_margin $margin
  repair_hold $margin
}

proc repair_hold {margin} {
  set hold_cells [get_lib_cells */HB*]
  unset_dont_use $hold_cells
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin -max_buffer_percent 20 {*}$::hold_repair_options
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use $hold_cells
}

# Partition pins whose budget asks for a later arrival than the hold check of
# the partition's timing view (pin_hold_margins in the settings). Each pin
# under its margin takes the delay chain that meets the margin with the most
# setup left, in front of the pin alone.
proc repair_pin_hold {setup_margin} {
  set candidates {}
  foreach cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    lappend candidates [list ${cell}_ASAP7_75t_R] [list ${cell}_ASAP7_75t_R ${cell}_ASAP7_75t_R]
  }
  foreach {name margin} $::pin_hold_margins {
    set pin [get_pins $name]
    set before [get_property $pin slack_min]
    if {$before >= $margin} {
      continue
    }
    set chain [choose_delay_chain $pin [list $pin] $setup_margin $margin $candidates]
    if {$chain ne ""} {
      insert_delay_chain [list $pin] $chain hold_pin
      set_dont_touch [get_cells hold_pin*]
    }
    puts [format "Pin hold: %s from %.1f to %.1f ps against %.1f ps, chain {%s}" $name $before \
      [get_property $pin slack_min] $margin $chain]
  }
}

# Partition pins whose setup budget asks for an earlier arrival than the setup
# check of the partition's timing view (pin_setup_margins in the settings).
# The cells of the worst path into a pin under its margin are sized from the
# launch onwards. Each takes the smallest cell of its kind, RVT before LVT
# before SLVT, that brings the pin to its margin, or else the one that leaves
# it the most slack, while the level's worst setup at SS and hold at FF stay
# at their floors or where they were. Returns the cells that changed.
proc repair_pin_setup {setup_floor hold_floor} {
  set changed {}
  foreach {name margin} $::pin_setup_margins {
    set pin [get_pins $name]
    set before [get_property $pin slack_max]
    if {$before >= $margin} {
      continue
    }
    set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
    set insts {}
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst eq "NULL"} {
        continue
      }
      set inst [sta::sta_to_db_inst $inst]
      if {![[$inst getMaster] isBlock] && $inst ni $insts} {
        lappend insts $inst
      }
    }
    foreach inst $insts {
      if {[get_property $pin slack_max] >= $margin} {
        break
      }
      set setup_limit [expr {min([sta::worst_slack -max -corner slow], $setup_floor)}]
      set hold_limit [expr {min([sta::worst_slack -min -corner fast], $hold_floor)}]
      set kept [[$inst getMaster] getName]
      set best_cell $kept
      set best_slack [get_property $pin slack_max]
      foreach cell [same_kind_cells $kept] {
        $inst swapMaster [master $cell]
        set slack [get_property $pin slack_max]
        if {$slack > $best_slack && [sta::worst_slack -max -corner slow] >= $setup_limit
            && [sta::worst_slack -min -corner fast] >= $hold_limit} {
          set best_cell $cell
          set best_slack $slack
          if {$slack >= $margin} {
            break
          }
        }
      }
      $inst swapMaster [master $best_cell]
      if {$best_cell ne $kept} {
        lappend changed $inst
      }
    }
    puts [format "Pin setup: %s from %.1f to %.1f ps against %.1f ps, cells {%s}" $name $before \
      [get_property $pin slack_max] $margin [lmap inst $insts {[$inst getMaster] getName}]]
  }
  return $changed
}

# Cells of the same kind as a buffer, inverter or scan flop, in every drive
# and threshold that the flow may use, from the smallest; other cells keep
# their own
proc same_kind_cells {name} {
  set drives [dict create BUF {x2 x3 x4 x6f x8 x10 x12f x16f} INV {x1 x2 x3 x4 x5 x6 x8} SDFH {x1 x2 x3 x4}]
  if {![regexp {^(BUF|INV|SDFH)x[0-9a-z]+_ASAP7_75t_(R|L|SL)$} $name -> kind]} {
    return {}
  }
  set cells {}
  foreach drive [dict get $drives $kind] {
    foreach vt {R L SL} {
      lappend cells ${kind}${drive}_ASAP7_75t_$vt
    }
  }
  return $cells
}

# Hold cells that the tree stage's repair put on a path can outlive their need
# once the spokes are balanced again on the global routes, and then cost setup
# at SS: two cells on the output station's port paths left m_axis_tdata 11 ps
# short of setup after routing, with 49 ps of hold to spare at FF. On every
# path under the setup margin, each hold cell is taken out, and put back where
# hold at its loads then falls under the hold margin. Returns the nets that
# took the loads of a cell taken out.
proc take_out_spare_hold_cells {hold_margin setup_margin} {
  set names [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 10000 \
      -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst eq "NULL"} {
        continue
      }
      set name [get_full_name $inst]
      if {[string match hold* $name]} {
        dict set names $name 1
      }
    }
  }
  set taken 0
  set joined {}
  foreach name [dict keys $names] {
    set inst [[block] findInst $name]
    if {[llength [[[output_iterm $inst] getNet] getBTerms]] > 0} {
      continue
    }
    set master [[$inst getMaster] getName]
    set loads {}
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads [sta::db_to_sta_pin $iterm]
      }
    }
    # The port buffers that some of these cells drive are held; they let go for the reconnection.
    set held [lmap pin $loads {sta::sta_to_db_inst [$pin instance]}]
    set held [lmap load $held {expr {[$load isDoNotTouch] ? $load : [continue]}}]
    foreach load $held {
      $load setDoNotTouch 0
    }
    set input_net [[lindex [input_iterms $inst] 0] getNet]
    take_out_buffer $inst
    set hold [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_min}]]
    if {$hold < $hold_margin} {
      insert_buffer -load_pins $loads -buffer_cell $master -buffer_name $name -net_name $name
    } else {
      incr taken
      lappend joined $input_net
    }
    foreach load $held {
      $load setDoNotTouch 1
    }
  }
  puts "Hold cells taken out for setup: $taken of [dict size $names] on paths under the setup margin"
  return $joined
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

proc port_budgets_by_corner {{input_lateness 0.0}} {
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
    } elseif {[regexp {^(set_(?:input|output)_delay) \{\*\}\$(core|cfg)_outside -(max|min) (\S+) (.*)$} $line -> command domain bound delay ports]} {
      set reference [list -clock ${domain}_clk -reference_pin [dict get $references $domain $bound]]
      if {$command eq "set_input_delay" && $bound eq "max"} {
        set delay [expr {$delay + $input_lateness}]
      }
      uplevel #0 "$command $reference -$bound $delay $ports"
      incr applied
    }
  }
  puts "Port budgets taken again corner by corner: $applied constraints, references $references"
}
