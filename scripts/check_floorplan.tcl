# Floorplan check of one placed level, one line per failure

set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set failures {}

proc fail {message} {
  global failures level
  lappend failures "FAIL $level: $message"
}

# Design
source $flow_dir/common/read_views.tcl
read_def $::env(DEF)
source $flow_dir/common/procs.tcl
source $flow_dir/$level/settings.tcl

set die [[block] getDieArea]
set core [[block] getCoreArea]

proc box_area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Utilization
set used 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / [box_area $core]}]
lassign $utilization_band low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.3f outside %.2f to %.2f" $utilization $low $high]
}

# Macros: pin edge, keep-out, gutter and logic in front of the pins
set macro_boxes {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes $inst [box_list [$inst getBBox]]
  }
}
set blockages {}
foreach blockage [[block] getBlockages] {
  lappend blockages [box_list [$blockage getBBox]]
}
set placed_cells {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE" && [$inst isPlaced]} {
    lappend placed_cells [box_list [$inst getBBox]]
  }
}
foreach {inst box} $macro_boxes {
  set name [plain_name $inst]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $macro_gutters $master_name]} {
    fail "$name: no gutter stated for $master_name"
    continue
  }
  set edge [pin_edge $inst]
  lassign $box x0 y0 x1 y1
  set keepout [dbu $pin_keepout]
  set gutter [dbu [dict get $macro_gutters $master_name]]
  switch $edge {
    left   { set strip [list [expr {$x0 - $keepout}] $y0 $x0 $y1]
             set front [list [expr {$x0 - $gutter}] $y0 $x0 $y1] }
    right  { set strip [list $x1 $y0 [expr {$x1 + $keepout}] $y1]
             set front [list $x1 $y0 [expr {$x1 + $gutter}] $y1] }
    bottom { set strip [list $x0 [expr {$y0 - $keepout}] $x1 $y0]
             set front [list $x0 [expr {$y0 - $gutter}] $x1 $y0] }
    top    { set strip [list $x0 $y1 $x1 [expr {$y1 + $keepout}]]
             set front [list $x0 $y1 $x1 [expr {$y1 + $gutter}]] }
  }
  set covered 0
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    lassign $strip sx0 sy0 sx1 sy1
    if {$bx0 <= $sx0 && $by0 <= $sy0 && $bx1 >= $sx1 && $by1 >= $sy1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "$name: no keep-out of $pin_keepout um at its $edge pin edge"
  }
  lassign $front fx0 fy0 fx1 fy1
  if {$fx0 < [$core xMin] || $fy0 < [$core yMin] || $fx1 > [$core xMax] || $fy1 > [$core yMax]} {
    fail "$name: pins face the $edge edge of the outline"
  }
  foreach {other other_box} $macro_boxes {
    if {$other ne $inst && [overlaps $front $other_box]} {
      fail "$name: [plain_name $other] lies in the gutter at its $edge pin edge"
    }
  }
  if {[info exists port_facing_macros] && $master_name in $port_facing_macros} {
    # A partition whose pins face the die's own ports needs those ports on
    # that edge of the die, within its span.
    set facing_ports 0
    foreach bterm [[block] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set pin_box [$bpin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        switch $edge {
          left   { set on_edge [expr {[$pin_box xMin] == [$die xMin]}]; set along [expr {$y >= $y0 && $y <= $y1}] }
          right  { set on_edge [expr {[$pin_box xMax] == [$die xMax]}]; set along [expr {$y >= $y0 && $y <= $y1}] }
          bottom { set on_edge [expr {[$pin_box yMin] == [$die yMin]}]; set along [expr {$x >= $x0 && $x <= $x1}] }
          top    { set on_edge [expr {[$pin_box yMax] == [$die yMax]}]; set along [expr {$x >= $x0 && $x <= $x1}] }
        }
        if {$on_edge && $along} {
          incr facing_ports
        }
      }
    }
    if {$facing_ports == 0} {
      fail "$name: no die port faces its $edge pin edge"
    }
  } else {
    set cells_in_front 0
    foreach cell_box $placed_cells {
      if {[overlaps $front $cell_box]} {
        incr cells_in_front
      }
    }
    if {$cells_in_front == 0} {
      fail "$name: no logic placed in front of its $edge pin edge"
    }
  }
  set orient [$inst getOrient]
  if {[dict exists $macro_orients $master_name] && $orient ni [dict get $macro_orients $master_name]} {
    fail "$name: orientation $orient, expected one of [dict get $macro_orients $master_name]"
  }
}

# Pins on their sides
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set stated ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set stated $side
      break
    }
  }
  if {$stated eq ""} {
    fail "$name: no side stated"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "$name: not placed"
    continue
  }
  foreach bpin $pins {
    set pin_box [$bpin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set distance [dict create \
      left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
      bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    if {$side ne $stated} {
      fail "$name: on the $side edge, stated $stated"
    }
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[dict get $pin_layers $stated] ne $layer} {
        fail "$name: pin on $layer, stated [dict get $pin_layers $stated]"
      }
    }
  }
}

# Scan chains
# A chain is followed from its scan input port through buffers, inverters,
# lockup latches, scan flops (SI to QN) and hardened partitions (scan_in[j]
# to scan_out[j]) to a scan output port.
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list partition $inst $pin]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set on_chain {}
set chains 0
foreach bterm [[block] getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set chain [$bterm getName]
  set net [$bterm getNet]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    set successors [scan_successors $net]
    if {[llength $successors] != 1} {
      fail "$chain: [llength $successors] scan loads after $length elements"
      break
    }
    lassign [lindex $successors 0] kind object pin
    switch $kind {
      port {
        set ended 1
        break
      }
      flop {
        if {[dict exists $on_chain [$object getName]]} {
          fail "$chain: [plain_name $object] is on two chains"
          break
        }
        dict set on_chain [$object getName] $chain
        incr length
        set net [[$object findITerm QN] getNet]
      }
      latch {
        set net [[$object findITerm Q] getNet]
      }
      partition {
        set net [[$object findITerm [string map {scan_in scan_out} $pin]] getNet]
        incr length
      }
    }
  }
  if {$ended} {
    incr chains
  } else {
    fail "$chain: does not reach a scan output port"
  }
}
if {$chains != $scan_chains} {
  fail "$chains scan chains stitched, stated $scan_chains"
}
foreach inst [[block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    fail "[plain_name $inst]: scan flop on no chain"
  }
  if {[[$inst getMaster] getName] in $asynchronous_masters && [dict exists $on_chain [$inst getName]]} {
    fail "[plain_name $inst]: flop with an asynchronous reset on a chain"
  }
}

# Routing layers
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set limits [read [open $flow_dir/../signoff/$level.limits.toml]]
if {![regexp {\ntop_layer *= *"([^"]+)"} $limits -> top_layer]
    || ![regexp {\ntop_supply_layer *= *"([^"]+)"} $limits -> top_supply_layer]} {
  error "no top_layer and top_supply_layer in signoff/$level.limits.toml"
}
set highest_signal [lindex [split $signal_layers -] 1]
if {[layer_number $highest_signal] > [layer_number $top_layer]} {
  fail "signal layers $signal_layers reach above $top_layer"
}
foreach net [[block] getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$special ? $top_supply_layer : $top_layer}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [layer_number $limit]} {
        fail "[$net getName]: wire on [$layer getName], above $limit"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    set highest 0
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set layer [$shape cget -layer]
        if {$layer ne "NULL"} {
          set highest [expr {max($highest, [$layer getRoutingLevel])}]
        }
      }
    }
    if {$highest > [layer_number $limit]} {
      fail "[$net getName]: wire on level $highest, above $limit"
    }
  }
}
foreach bterm [[block] getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne $supply_pin_layer} {
        fail "[$bterm getName]: supply pin on $layer, stated $supply_pin_layer"
      }
      if {!$supply && [layer_number $layer] > [layer_number $top_layer]} {
        fail "[$bterm getName]: pin on $layer, above $top_layer"
      }
    }
  }
}

foreach failure $failures {
  puts $failure
}
if {[llength $failures] > 0} {
  exit 1
}
puts [format "PASS $level: utilization %.3f, %d scan chains, %d scan flops" $utilization $chains [dict size $on_chain]]
exit 0
