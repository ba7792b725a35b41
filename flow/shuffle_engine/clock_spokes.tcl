# Clock trunk and spokes of the top

# Cells of the trunk, the spokes and the pads
# The spokes may take SLVT cells: the stream spoke needs them to cross the
# row channel in time, and they are a handful of cells.
set trunk_cells {}
foreach vt {R L} {
  foreach cell {BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} {
    lappend trunk_cells ${cell}_ASAP7_75t_$vt
  }
}
set spoke_cells {}
foreach vt {R L SL} {
  foreach cell {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f} {
    lappend spoke_cells ${cell}_ASAP7_75t_$vt
  }
}
set pad_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx2_ASAP7_75t_L \
  BUFx4_ASAP7_75t_L}

proc path_length {path} {
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# Point at a distance along a path of corner points, in microns
proc point_along {path distance} {
  set travelled 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length > 0 && $travelled + $length >= $distance} {
      set share [expr {($distance - $travelled) / $length}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set travelled [expr {$travelled + $length}]
  }
  return [lindex $path end]
}

proc output_net {inst} {
  return [[output_iterm $inst] getNet]
}

proc input_net {inst} {
  return [[lindex [input_iterms $inst] 0] getNet]
}

# A clock buffer at a place in microns, driving a new net of its name with
# _net added, since a netlist can't give a cell and a net one name
proc clock_buffer {name cell input_net place} {
  set buffer [odb::dbInst_create [block] [master $cell] $name]
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  [output_iterm $buffer] connect $net
  [lindex [input_iterms $buffer] 0] connect $input_net
  lassign $place x y
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Buffers in a chain along a path, the first at its start, the last at its
# end and the others evenly between
proc chain_along {name cell input_net path count} {
  set length [path_length $path]
  set buffers {}
  set net $input_net
  for {set i 0} {$i < $count} {incr i} {
    set distance [expr {$count > 1 ? $length * $i / ($count - 1) : 0.0}]
    set buffer [clock_buffer ${name}_$i $cell $net [point_along $path $distance]]
    lappend buffers $buffer
    set net [output_net $buffer]
  }
  return $buffers
}

proc clock_pin {iterm} {
  return [sta::db_to_sta_pin $iterm]
}

# Of the candidate cells, the one that brings the pins nearest their targets
# when every buffer of a chain takes it. The buffers keep that cell.
proc size_chain {buffers pins targets candidates} {
  set best_cell ""
  foreach cell $candidates {
    foreach buffer $buffers {
      $buffer swapMaster [master $cell]
    }
    update_parasitics
    set gap [arrival_gap $pins $targets]
    if {$best_cell eq "" || $gap < $best_gap} {
      set best_cell $cell
      set best_gap $gap
    }
  }
  foreach buffer $buffers {
    $buffer swapMaster [master $best_cell]
  }
  update_parasitics
  return $best_gap
}

# Pads after a spoke's first buffer, added one at a time while one of the
# candidate cells brings the registers nearer their targets. Each new pad
# takes over the loads of the spoke's first buffer.
proc pad_spoke {spoke registers targets candidates} {
  set gap [arrival_gap $registers $targets]
  set added 0
  lassign [$spoke getLocation] x y
  while {1} {
    set pad [sta::sta_to_db_inst [insert_buffer -net [sta::db_to_sta_net [output_net $spoke]] \
      -buffer_cell [lindex $candidates 0] -location [list [microns $x] [microns $y]] \
      -buffer_name [$spoke getName]_pad -net_name [$spoke getName]_pad]]
    [input_net $pad] setSigType CLOCK
    [output_net $pad] setSigType CLOCK
    set new_gap [size_for_arrival $pad $registers $targets $candidates]
    if {$new_gap >= $gap} {
      take_out_pad $pad
      update_parasitics
      break
    }
    set gap $new_gap
    incr added
    puts [format "Spoke pad %d on %s: %s, registers %.1f ps from their target" $added [$spoke getName] \
      [[$pad getMaster] getName] $gap]
  }
  return $added
}

# A pad that brought the registers no nearer comes out, and the spoke's buffer
# drives the pad's output net again. That net holds the spoke's route to its
# registers. The net that insert_buffer made between the two has only a stub
# of a route, and with the loads moved onto it, the global routes' estimate
# read the output station's spoke 115 ps late until the next routing.
proc take_out_pad {pad} {
  set input_net [input_net $pad]
  set output_net [output_net $pad]
  foreach iterm [$input_net getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $output_net
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $input_net
}

# Pads of a spoke, from its first buffer down
proc spoke_pads {spoke} {
  set pads {}
  set net [output_net $spoke]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match [$spoke getName]_pad* [$inst getName]]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      return $pads
    }
    lappend pads $next
    set net [output_net $next]
  }
}

proc clock_gate {} {
  set gate [[block] findInst u_divider.u_gate.u_cell]
  if {$gate eq "NULL"} {
    error "no clock gate u_divider.u_gate.u_cell"
  }
  return $gate
}

# Arrivals at the partitions' clock pins, the registers of both clocks and
# the trunk's tap, by corner, as figures for the stage report
proc clock_figures {tap_buffer} {
  set figures [dict create]
  set tap_pin [clock_pin [output_iterm $tap_buffer]]
  set groups [dict create core [core_register_pins] station [station_register_pins] hub [hub_register_pins] \
    input [input_register_pins] output [output_register_pins] port [port_register_pins] cfg [cfg_register_pins]]
  foreach corner {slow fast} {
    dict set figures tap_${corner}_ps [format %.1f [clock_arrival $tap_pin $corner]]
    foreach inst [lsort -command compare_names [partition_insts]] {
      dict set figures [plain_name $inst]_pin_${corner}_ps \
        [format %.1f [clock_arrival [clock_pin [$inst findITerm core_clk]] $corner]]
    }
    dict for {clock pins} $groups {
      set spread [arrival_spread $pins $corner]
      foreach key {min max mean} {
        dict set figures ${clock}_register_${key}_${corner}_ps [format %.1f [dict get $spread $key]]
      }
      dict set figures ${clock}_register_skew_${corner}_ps \
        [format %.1f [expr {[dict get $spread max] - [dict get $spread min]}]]
    }
  }
  return $figures
}

proc partition_insts {} {
  set insts {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Registers behind the divider's gate. The core_clk query takes these in
# too, since cfg_clk is generated from core_clk.
proc cfg_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock cfg_clk -edge_triggered] {
    if {![is_macro_pin $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc core_register_pins {} {
  set cfg_registers [cfg_register_pins]
  set pins {}
  foreach pin [register_clock_pins core_clk] {
    if {$pin ni $cfg_registers} {
      lappend pins $pin
    }
  }
  return $pins
}

# Instances whose names match, pads left out, in the order of their names
proc named {pattern} {
  set found [dict create]
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]] && ![string match *_pad* [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# The trunk and spokes as built, by name
proc clock_spokes {} {
  global tile_master stream_master
  set spokes [dict create trunk [named clock_trunk_*] stream [named clock_spoke_u_stream_*] \
    register [lindex [named clock_spoke_registers] 0] hub [lindex [named clock_spoke_hub] 0] \
    gate [named clock_spoke_gate_*] input [lindex [named clock_spoke_input] 0] \
    output [lindex [named clock_spoke_output] 0] port [lindex [named clock_spoke_ports] 0]]
  foreach tile [instances_of $tile_master] {
    dict set spokes tiles [plain_name $tile] [lindex [named clock_spoke_[plain_name $tile]] 0]
  }
  dict set spokes stream_unit [lindex [instances_of $stream_master] 0]
  return $spokes
}

proc hand_built_clock {} {
  set spokes [clock_spokes]
  set insts [concat [dict get $spokes trunk] [dict values [dict get $spokes tiles]] [dict get $spokes stream] \
    [list [dict get $spokes register] [dict get $spokes hub] [dict get $spokes input] [dict get $spokes output] \
    [dict get $spokes port]] [dict get $spokes gate]]
  foreach first [list [dict get $spokes register] [dict get $spokes hub] [lindex [dict get $spokes gate] 0] \
      [dict get $spokes input] [dict get $spokes output] [dict get $spokes port]] {
    set insts [concat $insts [spoke_pads $first]]
  }
  return $insts
}

# Every buffer of the trunk and spokes takes the cell that brings its pins
# nearest their arrivals at SS: the trunk's buffers one cell for the tile
# pins, the buffer at the tap and each tile spoke its own, the stream spoke
# one cell and its last buffer its own. The register, hub, gate and station
# spokes take pads until their registers come nearest their arrivals. Given the
# spokes' offsets from the tile pins at FF, a spoke is held to its offset at
# FF too. Returns the buffers that took another cell or were added.
proc balance_spokes {{fast_offsets {}}} {
  global tile_pin_arrival stream_pin_arrival register_arrival hub_register_arrival input_register_arrival \
    output_register_arrival port_register_arrival \
    trunk_cells spoke_cells pad_cells tile_master stream_master
  set spokes [clock_spokes]
  set before [dict create]
  foreach inst [hand_built_clock] {
    dict set before $inst [[$inst getMaster] getName]
  }
  unset_dont_touch [tree_buffers]

  # Trunk and tile spokes
  set tiles [instances_of $tile_master]
  set tile_pins [lmap tile $tiles {clock_pin [$tile findITerm core_clk]}]
  set tile_targets [list slow $tile_pin_arrival]
  set trunk [dict get $spokes trunk]
  size_chain $trunk $tile_pins $tile_targets $trunk_cells
  size_for_arrival [lindex $trunk end] $tile_pins $tile_targets $trunk_cells
  foreach tile $tiles pin $tile_pins {
    set spoke [dict get $spokes tiles [plain_name $tile]]
    set gap [size_for_arrival $spoke [list $pin] $tile_targets $spoke_cells]
    puts [format "Tile spoke %s: %s, pin %.1f ps from its target" [$spoke getName] [[$spoke getMaster] getName] $gap]
  }

  # Stream spoke
  set stream_pin [clock_pin [[dict get $spokes stream_unit] findITerm core_clk]]
  set tile_fast [mean_arrival $tile_pins fast]
  set stream_targets [spoke_targets stream $stream_pin_arrival $fast_offsets $tile_fast]
  set stream_spoke [dict get $spokes stream]
  size_chain $stream_spoke [list $stream_pin] $stream_targets $spoke_cells
  set gap [size_for_arrival [lindex $stream_spoke end] [list $stream_pin] $stream_targets $spoke_cells]
  puts [format "Stream spoke: %s, pin %.1f ps from its target" [lmap inst $stream_spoke {[$inst getMaster] getName}] $gap]

  # Register, hub, gate, station and port register spokes
  set registers [dict create register [station_register_pins] hub [hub_register_pins] gate [cfg_register_pins] \
    input [input_register_pins] output [output_register_pins] port [port_register_pins]]
  set targets [dict create register $register_arrival hub $hub_register_arrival gate $register_arrival \
    input $input_register_arrival output $output_register_arrival port $port_register_arrival]
  foreach spoke {register hub gate input output port} {
    set first [lindex [dict get $spokes $spoke] 0]
    set pins [dict get $registers $spoke]
    set spoke_targets [spoke_targets $spoke [dict get $targets $spoke] $fast_offsets $tile_fast]
    if {$spoke eq "gate"} {
      size_chain [dict get $spokes $spoke] $pins $spoke_targets $spoke_cells
    } else {
      size_for_arrival $first $pins $spoke_targets $pad_cells
    }
    pad_spoke $first $pins $spoke_targets $pad_cells
    foreach pad [spoke_pads $first] {
      size_for_arrival $pad $pins $spoke_targets $pad_cells
    }
    set gap [size_for_arrival $first $pins $spoke_targets $pad_cells]
    puts [format "Spoke %s: %d pads, registers %.1f ps from their target" [$first getName] \
      [llength [spoke_pads $first]] $gap]
  }

  set changed {}
  foreach inst [hand_built_clock] {
    if {![dict exists $before $inst] || [dict get $before $inst] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  set_dont_touch [tree_buffers]
  return $changed
}

proc is_hub_register {inst} {
  return [string match u_hub.* [$inst getName]]
}

proc is_input_register {inst} {
  return [string match u_input_station.* [$inst getName]]
}

# The strip-done register takes m_axis_tready like the output station. On the
# register spoke, 31 ps after the mean at FF, its hold from the port stayed
# 18 ps short after repair.
proc is_output_register {inst} {
  set name [$inst getName]
  return [expr {[string match u_output_station.* $name] || [string match output_strip_done* $name]}]
}

# The other core_clk registers on paths from the input ports or to the output
# ports: the reset's port gate, cfg_phase and the first register of a top
# scan chain. The register spoke put them 49 ps after the top's mean at FF,
# against the 5% of the period that sign-off allows a port register, since
# the stations' registers, clocked earlier, draw that mean down. Registers
# that a port reaches only at their asynchronous reset are left out. The
# names are taken once in a session.
proc find_port_registers {} {
  global port_register_names
  set port_register_names [dict create]
  set pins {}
  foreach port [all_inputs -no_clocks] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[get_property $pin lib_pin_name] ni {RESETN SETN}} {
        lappend pins $pin
      }
    }
  }
  foreach port [all_outputs] {
    lappend pins {*}[get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    set inst [$pin instance]
    if {$inst eq "NULL"} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    if {![[$db_inst getMaster] isBlock] && [[$db_inst getMaster] isSequential]} {
      dict set port_register_names [$db_inst getName] 1
    }
  }
}

proc is_port_register {inst} {
  global port_register_names
  if {![info exists port_register_names]} {
    find_port_registers
  }
  return [expr {![is_input_register $inst] && ![is_output_register $inst] && \
    [dict exists $port_register_names [$inst getName]]}]
}

# The core_clk registers whose instances pass a test
proc core_register_pins_where {test} {
  set pins {}
  foreach pin [core_register_pins] {
    if {[$test [sta::sta_to_db_inst [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The stations of the two streams, by the ports under the stream unit
proc input_register_pins {} {
  return [core_register_pins_where is_input_register]
}

proc output_register_pins {} {
  return [core_register_pins_where is_output_register]
}

# The hub's registers and the other core_clk registers of the top
proc hub_register_pins {} {
  return [core_register_pins_where is_hub_register]
}

proc port_register_pins {} {
  return [core_register_pins_where is_port_register]
}

proc station_register_pins {} {
  set pins {}
  foreach pin [core_register_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![is_hub_register $inst] && ![is_input_register $inst] && ![is_output_register $inst] && \
        ![is_port_register $inst]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Buffers of the clock trees, built by hand or by the builder. The repairs
# leave them as they stand: a setup repair would otherwise move the station
# registers, one of which is the ports' reference, to win slack on the port
# budgets.
proc tree_buffers {} {
  set buffers {}
  foreach inst [[block] getInsts] {
    if {[is_buffer $inst] && [[output_net $inst] getSigType] eq "CLOCK"} {
      lappend buffers [sta::db_to_sta_inst $inst]
    }
  }
  return $buffers
}

# Targets of a spoke at SS, and at FF at its offset from the tile pins
proc spoke_targets {spoke arrival fast_offsets tile_fast} {
  set targets [list slow $arrival]
  if {[dict exists $fast_offsets $spoke]} {
    lappend targets fast [expr {$tile_fast + [dict get $fast_offsets $spoke]}]
  }
  return $targets
}

# Mean arrivals of the stream pin and each spoke's registers at FF, less the
# tile pins' mean
proc spoke_offsets {} {
  global tile_master stream_master
  set tile_fast [mean_arrival [lmap tile [instances_of $tile_master] {clock_pin [$tile findITerm core_clk]}] fast]
  set stream_pin [clock_pin [[lindex [instances_of $stream_master] 0] findITerm core_clk]]
  set offsets [dict create stream [expr {[clock_arrival $stream_pin fast] - $tile_fast}]]
  foreach {spoke pins} [list register [station_register_pins] hub [hub_register_pins] gate [cfg_register_pins] \
      input [input_register_pins] output [output_register_pins] port [port_register_pins]] {
    dict set offsets $spoke [expr {[mean_arrival $pins fast] - $tile_fast}]
  }
  return $offsets
}

# The arrivals at SS against the clock budgets: every core_clk register
# within 25 ps of 470 ps but the input station's, which has a window of its
# own, every cfg_clk register within 40 ps, and the
# partitions' clock pins within 10 ps of theirs. The pins have no window of
# their own in the budgets, and 10 ps is what the spokes' cell steps reach.
proc check_clock_budgets {} {
  global tile_pin_arrival stream_pin_arrival register_arrival tile_master stream_master \
    input_register_arrival input_register_window
  set faults {}
  set input_pins [input_register_pins]
  set core_pins [lmap pin [core_register_pins] {expr {$pin in $input_pins ? [continue] : $pin}}]
  foreach {name pins target window} [list core_clk $core_pins $register_arrival 25.0 \
      "input station" $input_pins $input_register_arrival $input_register_window \
      cfg_clk [cfg_register_pins] $register_arrival 40.0] {
    set spread [arrival_spread $pins slow]
    if {[dict get $spread min] < $target - $window || [dict get $spread max] > $target + $window} {
      lappend faults [format "%s registers at %.1f to %.1f ps, outside %.0f +/- %.0f ps" $name \
        [dict get $spread min] [dict get $spread max] $target $window]
    }
  }
  set pins [dict create]
  foreach tile [instances_of $tile_master] {
    dict set pins [plain_name $tile] [list [$tile findITerm core_clk] $tile_pin_arrival]
  }
  set stream [lindex [instances_of $stream_master] 0]
  dict set pins [plain_name $stream] [list [$stream findITerm core_clk] $stream_pin_arrival]
  dict for {name pin} $pins {
    lassign $pin iterm target
    set arrival [clock_arrival [clock_pin $iterm] slow]
    if {abs($arrival - $target) > 10.0} {
      lappend faults [format "%s clock pin at %.1f ps, not within 10 ps of %.0f ps" $name $arrival $target]
    }
  }
  foreach fault $faults {
    puts "Clock budget: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] clock arrivals outside their budgets"
  }
}
