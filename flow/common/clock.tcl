# Clock tree queries and edits

# Where the trials below take their wire parasitics from: the placement,
# the global routes once they exist, or the extraction read last
set parasitics_source -placement

proc update_parasitics {} {
  if {$::parasitics_source ne "extracted"} {
    estimate_parasitics $::parasitics_source
  }
}

# Middle of the early and late arrival of the clock's rising edge at a pin,
# as the port budgets count it
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival $pin -scene $corner -digits 3}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_macro_pin {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {![is_macro_pin $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc macro_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[is_macro_pin $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Least, greatest and mean arrival over some pins
proc arrival_spread {pins corner} {
  set arrivals [lmap pin $pins {clock_arrival $pin $corner}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [dict create min [tcl::mathfunc::min {*}$arrivals] max [tcl::mathfunc::max {*}$arrivals] mean $mean]
}

proc mean_arrival {pins corner} {
  return [dict get [arrival_spread $pins $corner] mean]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

# Buffers of a clock tree by level, from the root net down. Each level is a
# list of instances.
proc tree_levels {root_net} {
  set levels {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set level {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
          lappend level $inst
          lappend next [[output_iterm $inst] getNet]
        }
      }
    }
    if {[llength $level] > 0} {
      lappend levels $level
    }
    set nets $next
  }
  return $levels
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Take a buffer out again, and join its loads to its input net
proc take_out_buffer {inst} {
  set input_net [[lindex [input_iterms $inst] 0] getNet]
  set output_net [[output_iterm $inst] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Distance of the pins' mean arrival from a target at each corner, summed
# over the corners of a dict of corner and target
proc arrival_gap {pins targets} {
  set gap 0.0
  dict for {corner target} $targets {
    set gap [expr {$gap + abs($target - [mean_arrival $pins $corner])}]
  }
  return $gap
}

# Of the given cells, the one that brings the pins nearest their targets
# when the instance takes it. The instance keeps that cell.
proc size_for_arrival {inst pins targets candidates} {
  set best_cell ""
  foreach cell $candidates {
    $inst swapMaster [master $cell]
    update_parasitics
    set gap [arrival_gap $pins $targets]
    if {$best_cell eq "" || $gap < $best_gap} {
      set best_cell $cell
      set best_gap $gap
    }
  }
  $inst swapMaster [master $best_cell]
  update_parasitics
  return $best_gap
}

# Buffers between the clock port and the tree's root, added one at a time
# while one of the candidate cells brings the registers nearer their targets
proc pad_clock_root {port registers targets candidates} {
  set gap [arrival_gap $registers $targets]
  set added 0
  while {1} {
    set port_net [[[block] findBTerm $port] getNet]
    insert_buffer -net [sta::db_to_sta_net $port_net] -buffer_cell [lindex $candidates 0] \
      -buffer_name clock_root_pad -net_name clock_root_pad
    set pad [[lindex [$port_net getITerms] 0] getInst]
    set new_gap [size_for_arrival $pad $registers $targets $candidates]
    if {$new_gap >= $gap} {
      take_out_buffer $pad
      update_parasitics
      break
    }
    set gap $new_gap
    incr added
    puts [format "Clock root pad %d: %s, registers %.1f ps from their target" $added [[$pad getMaster] getName] $gap]
  }
  return $added
}

proc nearest_inst {insts place} {
  set nearest ""
  foreach inst $insts {
    set span [manhattan [$inst getLocation] $place]
    if {$nearest eq "" || $span < $nearest_span} {
      set nearest $inst
      set nearest_span $span
    }
  }
  return $nearest
}

# Each macro clock pin gets a buffer of its own. The buffer stands beside a
# buffer of the tree, on the same input net, and drives the wire to the pin,
# so the tree's nets take only one more input. Of the tree buffers nearest
# the pin at each level, and of the candidate cells, we keep the pair that
# brings the pin nearest its targets.
#
# A pin far from every tree buffer of an early enough level stays late that
# way, since its 25 fF load at the end of a long wire is slow. If one buffer
# leaves the pin more than repeat_gap from its targets, summed over the
# corners, a repeater next to the pin takes the pin's load, and the buffer
# beside the tree drives only the wire to it. The pair is kept if it comes
# nearer the targets.
proc hang_macro_clocks {macro_iterms root_net targets candidates {repeat_gap ""}} {
  set levels [tree_levels $root_net]
  set hung 0
  foreach iterm $macro_iterms {
    set pin_place [iterm_center $iterm]
    set name "macro_clock_$hung"
    set buffer [odb::dbInst_create [block] [master [lindex $candidates 0]] "${name}_buffer"]
    set net [odb::dbNet_create [block] $name]
    $net setSigType CLOCK
    [output_iterm $buffer] connect $net
    $iterm connect $net
    $buffer setPlacementStatus PLACED
    set pin [list [sta::db_to_sta_pin $iterm]]

    set stages [list $buffer]
    lassign [hang_beside_tree $stages $levels $pin_place $pin $targets $candidates] gap sibling
    if {$repeat_gap ne "" && $gap > $repeat_gap} {
      set repeater [odb::dbInst_create [block] [master [lindex $candidates 0]] "${name}_repeater"]
      set near [odb::dbNet_create [block] "${name}_near"]
      $near setSigType CLOCK
      [output_iterm $buffer] disconnect
      [output_iterm $buffer] connect $near
      [lindex [input_iterms $repeater] 0] connect $near
      [output_iterm $repeater] connect $net
      $repeater setLocation {*}$pin_place
      $repeater setPlacementStatus PLACED
      set single [list $sibling [[$buffer getMaster] getName]]
      lassign [hang_beside_tree [list $buffer $repeater] $levels $pin_place $pin $targets $candidates] repeated_gap repeated_sibling
      if {$repeated_gap < $gap} {
        set stages [list $buffer $repeater]
        set gap $repeated_gap
        set sibling $repeated_sibling
      } else {
        [output_iterm $repeater] disconnect
        [lindex [input_iterms $repeater] 0] disconnect
        odb::dbInst_destroy $repeater
        [output_iterm $buffer] disconnect
        odb::dbNet_destroy $near
        [output_iterm $buffer] connect $net
        lassign $single sibling cell
        set input [lindex [input_iterms $buffer] 0]
        $input disconnect
        $input connect [[lindex [input_iterms $sibling] 0] getNet]
        $buffer setLocation {*}[$sibling getLocation]
        $buffer swapMaster [master $cell]
        update_parasitics
      }
    }

    set offsets [dict map {corner target} $targets {format %+.1f [expr {[clock_arrival [lindex $pin 0] $corner] - $target}]}]
    set cells [lmap stage $stages {[$stage getMaster] getName}]
    puts "Macro clock [plain_name [$iterm getInst]]: [join $cells { and }] beside [$sibling getName], off its targets by $offsets ps"
    incr hung
  }
}

# Tries the first of the stages beside the nearest tree buffer of each level,
# sizes the stages for the pins' targets, and keeps the best of the levels.
# Returns the pins' distance from their targets and the tree buffer.
proc hang_beside_tree {stages levels pin_place pins targets candidates} {
  set buffer [lindex $stages 0]
  set input [lindex [input_iterms $buffer] 0]
  set best_gap ""
  foreach level $levels {
    set sibling [nearest_inst $level $pin_place]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [[lindex [input_iterms $sibling] 0] getNet]
    $buffer setLocation {*}[$sibling getLocation]
    foreach stage [concat [lreverse $stages] [lrange $stages 1 end]] {
      set gap [size_for_arrival $stage $pins $targets $candidates]
    }
    if {$best_gap eq "" || $gap < $best_gap} {
      set best_gap $gap
      set best_sibling $sibling
      set best_cells [lmap stage $stages {[$stage getMaster] getName}]
    }
  }
  $input disconnect
  $input connect [[lindex [input_iterms $best_sibling] 0] getNet]
  $buffer setLocation {*}[$best_sibling getLocation]
  foreach stage $stages cell $best_cells {
    $stage swapMaster [master $cell]
  }
  update_parasitics
  return [list $best_gap $best_sibling]
}

# Leaf buffers of some register clock pins, each with the pins it drives
proc leaves_of {pins} {
  set leaves [dict create]
  foreach pin $pins {
    set leaf [[net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
    dict lappend leaves $leaf $pin
  }
  return $leaves
}

# Each leaf buffer of the given register pins takes the candidate cell that
# brings those pins nearest the targets
proc center_registers {pins targets candidates} {
  dict for {leaf leaf_pins} [leaves_of $pins] {
    set before [arrival_gap $leaf_pins $targets]
    set after [size_for_arrival $leaf $leaf_pins $targets $candidates]
    puts [format "Leaf %s: %d port registers, %s, off their targets by %.1f ps, %.1f before" [$leaf getName] \
      [llength $leaf_pins] [[$leaf getMaster] getName] $after $before]
  }
}

# The root pads take again the cells that bring the registers nearest their
# targets, and then the macro clock buffers those that bring their pins
# nearest theirs, as the wires of the tree come out on the global routes or
# the extraction. Returns the instances that took another cell.
proc resize_clock_buffers {registers register_targets pad_cells macro_leads macro_cells} {
  set resized {}
  foreach pad [[block] getInsts] {
    if {[string match clock_root_pad* [$pad getName]]} {
      set before [[$pad getMaster] getName]
      set gap [size_for_arrival $pad $registers $register_targets $pad_cells]
      puts [format "Clock root pad %s: %s, registers off their targets by %.1f ps" [$pad getName] [[$pad getMaster] getName] $gap]
      if {[[$pad getMaster] getName] ne $before} {
        lappend resized $pad
      }
    }
  }

  set macro_targets [dict map {corner lead} $macro_leads {expr {[mean_arrival $registers $corner] - $lead}}]
  foreach buffer [[block] getInsts] {
    if {![string match macro_clock_*_buffer [$buffer getName]]} {
      continue
    }
    set stages [macro_clock_stages $buffer]
    set pin [sta::db_to_sta_pin [lindex $stages end]]
    set stages [lrange $stages 0 end-1]
    set before [lmap stage $stages {[$stage getMaster] getName}]
    foreach stage [concat [lreverse $stages] [lrange $stages 1 end]] {
      set gap [size_for_arrival $stage [list $pin] $macro_targets $macro_cells]
    }
    set after [lmap stage $stages {[$stage getMaster] getName}]
    puts [format "Macro clock %s: %s, off its targets by %.1f ps" [get_full_name $pin] [join $after { and }] $gap]
    foreach stage $stages cell $before {
      if {[[$stage getMaster] getName] ne $cell} {
        lappend resized $stage
      }
    }
  }
  return $resized
}

# The buffer of a macro clock pin, its repeater if it has one, and last the
# macro's clock pin
proc macro_clock_stages {buffer} {
  set stages [list $buffer]
  set stage $buffer
  while {1} {
    set loads {}
    foreach iterm [[[output_iterm $stage] getNet] getITerms] {
      if {[$iterm getInst] ne $stage} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "[$stage getName] drives [llength $loads] pins, not one"
    }
    set load [lindex $loads 0]
    if {[[[$load getInst] getMaster] isBlock]} {
      return [concat $stages [list $load]]
    }
    set stage [$load getInst]
    lappend stages $stage
  }
}

proc macro_clock_iterms {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}
