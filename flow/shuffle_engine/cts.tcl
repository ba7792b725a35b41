# Shuffle engine top clock tree, post-tree timing and hold repair
source $::env(FLOW_DIR)/common/corners.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/stage_report.tcl
source $flow_dir/common/ports.tcl
source $flow_dir/shuffle_engine/clock_spokes.tcl
source $flow_dir/shuffle_engine/repair.tcl
set stage_start [clock seconds]
read_db $build_dir/3_place.odb
source $flow_dir/common/timing.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells */HB*]

# Sinks
# The partitions' clock pins come off the port's net, and so do the top's
# registers, the latches and the divider's gate, which the register spoke
# takes over below.
set port_net [[[block] findBTerm core_clk] getNet]
set partition_pins [dict create]
set register_loads {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set partition_pins [$inst getName] $iterm
  } else {
    lappend register_loads $iterm
  }
}
foreach iterm [concat [dict values $partition_pins] $register_loads] {
  $iterm disconnect
}
set tiles [instances_of $tile_master]
set stream [lindex [instances_of $stream_master] 0]

# Tap and paths
# The tap stands at the middle of the four tiles' clock pins, at the hub. The
# trunk runs east in the strip under the partitions and north up the spine,
# and the stream spoke west along the row channel to the column channel,
# beside the stream unit's clock pin.
set tile_pin_places [lmap tile $tiles {iterm_center [$tile findITerm core_clk]}]
set tap [list [microns [expr {[tcl::mathop::+ {*}[lmap place $tile_pin_places {lindex $place 0}]] / 4.0}]] \
  [microns [expr {[tcl::mathop::+ {*}[lmap place $tile_pin_places {lindex $place 1}]] / 4.0}]]]
lassign $tap tap_x tap_y
lassign [iterm_center [[block] findBTerm core_clk]] port_x port_y
set strip_y [expr {([lindex [core_box] 1] + [microns [[$stream getBBox] yMin]]) / 2}]
set trunk_path [list [list [microns $port_x] $strip_y] [list $tap_x $strip_y] $tap]

set column_x [expr {([microns [[$stream getBBox] xMax]] + [microns [[[lindex $tiles 0] getBBox] xMin]]) / 2}]
set stream_path [list $tap [list $column_x $tap_y]]
puts [format "Clock tap at %.2f %.2f um, trunk %.1f um, stream spoke %.1f um" $tap_x $tap_y \
  [path_length $trunk_path] [path_length $stream_path]]

# Register spokes
# The register, hub and gate spokes start at the tap, but their trees are
# built while the spokes still hang on the port's net and the partitions'
# pins are off the clock. Built behind the trunk with the partitions
# clocked, the trees waited on the partitions' paths for hold and ended too
# late for any pad to take back: the cfg_clk registers at 584 ps and the hub
# at 482 ps at SS.
set register_spoke [clock_buffer clock_spoke_registers BUFx4_ASAP7_75t_L $port_net $tap]
set register_root [output_net $register_spoke]
set hub_spoke [clock_buffer clock_spoke_hub BUFx4_ASAP7_75t_L $port_net $tap]
set hub_root [output_net $hub_spoke]
set gate [clock_gate]
set gate_clock [$gate findITerm CLK]
set input_loads {}
set output_loads {}
set port_loads {}
foreach iterm $register_loads {
  if {[is_hub_register [$iterm getInst]]} {
    $iterm connect $hub_root
  } elseif {[is_input_register [$iterm getInst]]} {
    lappend input_loads $iterm
  } elseif {[is_output_register [$iterm getInst]]} {
    lappend output_loads $iterm
  } elseif {[is_port_register [$iterm getInst]]} {
    lappend port_loads $iterm
  } elseif {$iterm ne $gate_clock} {
    $iterm connect $register_root
  }
}

# The divider's gate has a spoke of its own down the spine, so that it can
# stand as early as its gated tree needs. As a sink of the register tree it
# would be balanced against its own registers, and the builder would hold
# back every other register by the gated branch's delay.
set gate_place [list [microns [lindex [$gate getLocation] 0]] [microns [lindex [$gate getLocation] 1]]]
set gate_path [list $tap [list $tap_x [lindex $gate_place 1]] $gate_place]
set gate_spoke [chain_along clock_spoke_gate BUFx4_ASAP7_75t_L $port_net $gate_path $gate_spoke_stages]
$gate_clock connect [output_net [lindex $gate_spoke end]]

# The input stream's station lies by its ports under the stream unit, some
# 400 um from the tap but near the trunk's first stage, from which its spoke
# is taken, with pads. The spoke's first buffer stands at the trunk's start:
# placed at the station, its branch on the trunk's first net put the tile
# pins 12 ps late once that net was routed again on the extracted wires, and
# taken from the port's net it left the trunk too slow for the tile pins by
# 23 ps. As a sink of the register tree it made that tree as
# late as its farthest branch, and the builder held the hub and gated trees
# back to match. A spoke of four stages from the tap, mostly wire, brought it
# 12 ps after the other registers at FF, which the ports' hold paid for.
set input_spoke [clock_buffer clock_spoke_input BUFx4_ASAP7_75t_L $port_net [lindex $trunk_path 0]]
set input_root [output_net $input_spoke]
foreach iterm $input_loads {
  $iterm connect $input_root
}

# The output stream's station lies beside it and takes a spoke of the same
# kind. On the input station's spoke its 517 registers drew the registers'
# mean 20 ps nearer the input station at FF, and the input ports took two
# delay cells each again.
set output_spoke [clock_buffer clock_spoke_output BUFx4_ASAP7_75t_L $port_net [lindex $trunk_path 0]]
set output_root [output_net $output_spoke]
foreach iterm $output_loads {
  $iterm connect $output_root
}

# The port registers take a spoke of their own too, off the trunk's third
# stage, which stands by them at the spine's south end.
set port_spoke [clock_buffer clock_spoke_ports BUFx4_ASAP7_75t_L $port_net [lindex $trunk_path 0]]
set port_root [output_net $port_spoke]
foreach iterm $port_loads {
  $iterm connect $port_root
}
detailed_placement

# Register trees
# The builder takes the nets of the register, hub and gated spokes. The skew
# bound keeps it from spending skew on data paths beyond the +/-25 ps window.
set gated_net [[$gate findITerm GCLK] getNet]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -max_skew 25 {*}$::clock_tree_options \
  -clk_nets [list [$register_root getName] [$hub_root getName] [$gated_net getName] [$input_root getName] \
  [$output_root getName] [$port_root getName]]

# Trunk
set trunk [chain_along clock_trunk BUFx12f_ASAP7_75t_L $port_net $trunk_path $trunk_stages]
set tap_buffer [lindex $trunk end]
set tap_net [output_net $tap_buffer]
foreach spoke [list $register_spoke $hub_spoke [lindex $gate_spoke 0]] {
  set input [lindex [input_iterms $spoke] 0]
  $input disconnect
  $input connect $tap_net
}
set input [lindex [input_iterms $input_spoke] 0]
$input disconnect
$input connect [output_net [lindex $trunk 0]]

# The output station's spoke starts at the trunk's third stage, with no pads,
# and so stands at the top's mean at both corners. Off the second stage it came
# 10 ps before the mean at FF and the hub 18 ps after it, and the register
# nearest the mean, from which the port budgets count, moved from one group to
# the other between extractions and took the ports' earliest arrival 26 ps
# with it. Flat hold on m_axis_tdata, which counts from the mean of every
# register of the engine, also missed by 9 ps off the second stage and by
# 15 ps off the first.
set input [lindex [input_iterms $output_spoke] 0]
$input disconnect
$input connect [output_net [lindex $trunk 2]]
$output_spoke setLocation {*}[[lindex $trunk 2] getLocation]

# The port registers' spoke starts at the trunk's third stage. A spoke of
# pads reaches its registers later at SS against the others than at FF, and
# more of the trunk's wire in its path keeps the port registers near the
# top's mean at both corners.
set input [lindex [input_iterms $port_spoke] 0]
$input disconnect
$input connect [output_net [lindex $trunk 2]]
$port_spoke setLocation {*}[[lindex $trunk 2] getLocation]

# Partition spokes
foreach tile $tiles {
  set spoke [clock_buffer clock_spoke_[plain_name $tile] BUFx4_ASAP7_75t_L $tap_net $tap]
  [dict get $partition_pins [$tile getName]] connect [output_net $spoke]
}
set stream_spoke [chain_along clock_spoke_u_stream BUFx8_ASAP7_75t_L $tap_net $stream_path $stream_spoke_stages]
[dict get $partition_pins [$stream getName]] connect [output_net [lindex $stream_spoke end]]
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trunk and spokes
# The trunk's buffers share one cell, which brings the tile pins nearest
# their arrival, and each spoke's buffers then take the cells that put its
# pins there more closely. The trees behind the register spokes are far
# shorter than the time between the tap and the registers' arrival, so pads
# after each spoke's first buffer make up the rest.
balance_spokes

detailed_placement
estimate_parasitics -placement
report_cts -out_file $build_dir/4_cts.tree.rpt
check_clock_budgets

# Port budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
port_budgets_by_corner
report_stage 4_cts_before_repair core_clk [clock_figures $tap_buffer]

# Setup and hold repair
repair_setup_and_hold 5

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
report_stage 4_cts core_clk [dict merge [clock_figures $tap_buffer] \
  [dict create runtime_s [expr {[clock seconds] - $stage_start}]]]
