# Port registers, kept in a strip along the core edge of their pins

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc passes_signal {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Registers that take an input port on their D pin, or drive an output port
# from their QN, with only buffers and inverters between, as a list of
# register and port pairs
proc port_registers {} {
  set pairs {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
      continue
    }
    set port [$bterm getName]
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list [$bterm getNet]]
      while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend pairs [list $inst $port]
          } elseif {[passes_signal $inst]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
              }
            }
          }
        }
      }
    } else {
      set net [$bterm getNet]
      while {[set driver [net_driver $net]] ne "NULL"} {
        set inst [$driver getInst]
        if {[is_flop $inst]} {
          lappend pairs [list $inst $port]
          break
        }
        if {![passes_signal $inst]} {
          break
        }
        set net [[lindex [input_iterms $inst] 0] getNet]
      }
    }
  }
  return $pairs
}

# Sign-off wants a buffer between an input port and its logic. Each input
# port whose net reaches a gate directly gets a buffer of its own, which
# legalization puts next to that gate. Buffers, inverters and delay cells may
# load a port, and so may registers where the hold repair is still to come.
proc buffer_input_ports {name_prefix registers_allowed} {
  set buffered 0
  foreach port [all_inputs -no_clocks] {
    set net [[[block] findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gates 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {!([passes_signal $inst] || ($registers_allowed && [is_flop $inst]))} {
        incr gates
      }
    }
    if {$gates > 0} {
      insert_buffer -net [sta::db_to_sta_net $net] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name ${name_prefix}_$buffered -net_name ${name_prefix}_$buffered
      incr buffered
    }
  }
  puts "Input ports given a buffer: $buffered"
}

# Side of the die that a port's pin is on
proc port_side {port} {
  set die [[block] getDieArea]
  set pin_box [[[block] findBTerm $port] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set distance [dict create \
    left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
    bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}

# One inclusive region for each side, along the span of the pins and as deep
# as the registers need to fill the given share of it. Other cells may be
# placed there too.
proc keep_port_registers {fill} {
  set core [[block] getCoreArea]
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set sides [dict create]
  set spans [dict create]
  set placed_side [dict create]
  foreach pair [port_registers] {
    lassign $pair inst port
    set side [port_side $port]
    if {![dict exists $placed_side [$inst getName]]} {
      dict set placed_side [$inst getName] $side
      dict lappend sides $side $inst
    }
    set pin_box [[[block] findBTerm $port] getBBox]
    set along [expr {$side in {left right} ? ([$pin_box yMin] + [$pin_box yMax]) / 2 : ([$pin_box xMin] + [$pin_box xMax]) / 2}]
    dict lappend spans $side $along
  }

  dict for {side insts} $sides {
    set area 0.0
    foreach inst $insts {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set span_start [tcl::mathfunc::min {*}[dict get $spans $side]]
    set span_end [tcl::mathfunc::max {*}[dict get $spans $side]]
    set span [expr {max($span_end - $span_start, [dbu 10.0])}]
    set depth [expr {int(ceil($area / ($span * $fill) / $row_height)) * $row_height}]

    switch $side {
      bottom { set box [list $span_start [$core yMin] $span_end [expr {[$core yMin] + $depth}]] }
      top    { set box [list $span_start [expr {[$core yMax] - $depth}] $span_end [$core yMax]] }
      left   { set box [list [$core xMin] $span_start [expr {[$core xMin] + $depth}] $span_end] }
      right  { set box [list [expr {[$core xMax] - $depth}] $span_start [$core xMax] $span_end] }
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {max($x0, [$core xMin])}] [expr {max($y0, [$core yMin])}] \
      [expr {min($x1, [$core xMax])}] [expr {min($y1, [$core yMax])}]]

    set region [odb::dbRegion_create [block] "port_registers_$side"]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region "port_registers_$side"]
    foreach inst $insts {
      $group addInst $inst
    }
    puts [format "Port registers, %s: %d in %.1f x %.1f um" $side [llength $insts] \
      [microns [expr {[lindex $box 2] - [lindex $box 0]}]] [microns [expr {[lindex $box 3] - [lindex $box 1]}]]]
  }
}

# Farthest distance of a port register from its pin, in um
proc port_register_reach {} {
  set farthest 0.0
  foreach pair [port_registers] {
    lassign $pair inst port
    set pin_box [[[block] findBTerm $port] getBBox]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - ([$pin_box xMin] + [$pin_box xMax]) / 2) + abs($y - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
    set farthest [expr {max($farthest, [microns $distance])}]
  }
  return $farthest
}

# The regions only steer global placement. Buffers that the repairs cut into
# a port register's nets join its group, and legalization would then pull
# them into the strip from wherever the repair put them, so the regions come
# off once the registers have their places.
proc release_port_registers {} {
  foreach region [[block] getRegions] {
    if {[string match port_registers_* [$region getName]]} {
      foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
      }
      odb::dbRegion_destroy $region
    }
  }
}
