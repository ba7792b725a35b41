# Threshold flavour recovery

# The same function and drive in another flavour, or "" where the kit has none
proc flavour_of {master_name flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem]} {
    return ""
  }
  set name $stem$flavour
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc worst_output_slack {inst side} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_$side]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# SLVT cells go back to LVT, the cells with the most setup slack first, as
# long as every path through them keeps its margins. The flavours share their
# footprints and pins, so the routed wires stay as they are. Clock cells and
# cells under dont_touch keep their flavour.
proc recover_slvt {setup_margin hold_margin} {
  set candidates {}
  foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match *_SL $master_name] || [$inst isDoNotTouch] || [flavour_of $master_name L] eq ""} {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} {
      continue
    }
    set slack [worst_output_slack $inst max]
    if {$slack ne "" && $slack > $setup_margin} {
      lappend candidates [list $inst $slack]
    }
  }

  set swapped 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set inst [lindex $candidate 0]
    set master_name [[$inst getMaster] getName]
    $inst swapMaster [master [flavour_of $master_name L]]
    set setup [worst_output_slack $inst max]
    set hold [worst_output_slack $inst min]
    if {($setup ne "" && $setup < $setup_margin) || ($hold ne "" && $hold < $hold_margin)} {
      $inst swapMaster [master $master_name]
    } else {
      incr swapped
    }
  }
  puts "SLVT recovery: $swapped of [llength $candidates] cells with setup slack over $setup_margin ps went back to LVT"
  return $swapped
}
