# Scan flop swap and stitching by location

proc port_net {port_name} {
  set bterm [[block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $port_name]
    $bterm connect $net
  }
  return $net
}

proc pin_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin_name"
  }
  return [$iterm getNet]
}

proc connect_pin {inst pin_name net} {
  set iterm [$inst findITerm $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive and
# threshold, with its enable on scan_en. ASAP7's scan flops have no reset
# pins, so a register with an asynchronous reset (the reset synchronizers and
# the clock divider's phase register) stays as it is and is left off the chains.
proc swap_scan_flops {scan_enable_port keep_masters} {
  set scan_enable [port_net $scan_enable_port]
  set swapped 0
  foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name in $keep_masters} {
      puts "Scan swap: [plain_name $inst] keeps $master_name"
      continue
    }
    if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
      if {[string match DFF* $master_name]} {
        error "[$inst getName]: no scan flop for $master_name"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [pin_net $inst $pin]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create [block] [master SDF${edge}${drive}_$suffix] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        connect_pin $scan_flop $pin $net
      }
    }
    connect_pin $scan_flop SE $scan_enable
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    incr swapped
  }
  puts "Scan swap: $swapped flops swapped"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Clock branch of a register before the tree is built: the net on its clock
# pin, followed back through buffers and inverters.
proc clock_branch {inst} {
  set net [pin_net $inst CLK]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    set inputs [input_iterms $driver_inst]
    if {[llength $inputs] != 1 || ![regexp {^(BUF|INV)} [[$driver_inst getMaster] getName]]} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [$net getName]
}

# Serpentine order over horizontal bands, from the north down
proc order_by_location {insts band_height} {
  set band [dbu $band_height]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {-($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -command compare_band_items $keyed] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc compare_band_items {a b} {
  foreach index {0 1} {
    set difference [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$difference != 0} {
      return [expr {$difference < 0 ? -1 : 1}]
    }
  }
  return 0
}

# Drive a scan output port from a chain's last net. Synthesis ties the port
# low through an output buffer, and the buffer moves onto the chain.
proc drive_scan_out {port_name net} {
  set driver [net_driver [port_net $port_name]]
  if {$driver eq "NULL" || [llength [input_iterms [$driver getInst]]] != 1} {
    error "$port_name: expected an output buffer from a constant"
  }
  set input [lindex [input_iterms [$driver getInst]] 0]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $net
  remove_unloaded_ties $tie_net
}

proc remove_unloaded_ties {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
}

# Lockup latch between two clock branches. A DLLx1 on the launching branch
# holds the bit through the high phase, so a late edge on the other branch
# still takes the old bit.
proc add_lockup_latch {from_flop name} {
  set latch [odb::dbInst_create [block] [master DLLx1_ASAP7_75t_R] $name]
  connect_pin $latch CLK [pin_net $from_flop CLK]
  connect_pin $latch D [pin_net $from_flop QN]
  set output [odb::dbNet_create [block] "${name}_q"]
  connect_pin $latch Q $output
  $latch setLocation {*}[$from_flop getLocation]
  $latch setPlacementStatus PLACED
  return $output
}

# Chain the flops in the given order from a scan input port to a scan output
# port. A flop's QN drives its functional loads and the next flop's SI; the
# chain inverts at every stage.
proc stitch_chain {scan_in_port scan_out_port flops} {
  set net [port_net $scan_in_port]
  set previous ""
  set latches 0
  foreach flop $flops {
    if {$previous ne "" && [clock_branch $previous] ne [clock_branch $flop]} {
      set net [add_lockup_latch $previous "scan_lockup_[string map {[ _ ] {}} $scan_in_port]_$latches"]
      incr latches
    }
    connect_pin $flop SI $net
    set net [pin_net $flop QN]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] "[$flop getName]_scan_qn"]
      connect_pin $flop QN $net
    }
    set previous $flop
  }
  drive_scan_out $scan_out_port $net
  puts "Scan chain $scan_in_port -> $scan_out_port: [llength $flops] flops, $latches lockup latches"
}

# Deal an ordered list of flops to the chains in turn, so that every chain
# runs over the whole area and passes its ports
proc deal_chains {flops count} {
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set chain {}
    for {set j $i} {$j < [llength $flops]} {incr j $count} {
      lappend chain [lindex $flops $j]
    }
    lappend chains $chain
  }
  return $chains
}

# Index of the flop nearest to a port, by Manhattan distance
proc nearest_to_port {flops port_name} {
  set pin_box [[[block] findBTerm $port_name] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest 0
  set best ""
  set index 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  return $nearest
}

# Start a chain at the flop nearest to its scan input port. The order is a
# serpentine, so the one long hop of the turn falls between two flops, which
# have a whole cycle for it.
proc start_near_port {flops port_name} {
  set nearest [nearest_to_port $flops $port_name]
  return [concat [lrange $flops $nearest end] [lrange $flops 0 [expr {$nearest - 1}]]]
}

# End a chain at the flop nearest to its scan output port, which is taken out
# of its place in the order. The first flop stays where it is.
proc end_near_port {flops port_name} {
  if {[llength $flops] < 3} {
    return $flops
  }
  set nearest [expr {[nearest_to_port [lrange $flops 1 end] $port_name] + 1}]
  set last [lindex $flops $nearest]
  return [concat [lreplace $flops $nearest $nearest] [list $last]]
}
