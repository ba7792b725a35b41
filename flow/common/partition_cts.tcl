# Partition clock tree, post-tree timing and hold repair
source $::env(FLOW_DIR)/common/corners.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/stage_report.tcl
source $flow_dir/common/ports.tcl
source $flow_dir/common/hold.tcl
set stage_start [clock seconds]
read_db $build_dir/3_place.odb
source $flow_dir/common/timing.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# The HB delay cells serve hold repair alone.
set_dont_use [get_lib_cells */HB*]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a tree of their own and balance it
# against the registers by their Liberty insertion. We hang them on the
# register tree ourselves once it stands.
set clock_net [[block] findNet core_clk]
set sram_clock_iterms [macro_clock_iterms $clock_net]
foreach iterm $sram_clock_iterms {
  $iterm disconnect
}

# Register tree
# The buffers give an insertion a little under the partition's budget, which
# the root pad below makes up. They are LVT unless the level's settings list
# others, and a level may also bound the registers of a leaf. The skew bound
# keeps the builder from spending skew on data paths beyond the +/-25 ps
# window.
if {![info exists clock_tree_buffers]} {
  set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
}
set tree_options {}
if {[info exists clock_leaf_sinks]} {
  lappend tree_options -sink_clustering_size $clock_leaf_sinks
}
clock_tree_synthesis -buf_list $clock_tree_buffers -max_skew 25 {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock branch
# SRAM clock pins lead the registers by 45 ps at SS and 27 ps at FF, which
# covers part of their 50 ps input hold. A pin that one buffer leaves more
# than 30 ps from these targets, summed over both corners, is tried with a
# repeater next to it.
set registers [register_clock_pins core_clk]
set sram_targets [dict create slow [expr {[mean_arrival $registers slow] - 45.0}] \
  fast [expr {[mean_arrival $registers fast] - 27.0}]]
set sram_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L}
hang_macro_clocks $sram_clock_iterms [[[block] findBTerm core_clk] getNet] $sram_targets $sram_buffers 30.0

# Port registers
# The hop budgets count from the mean register arrival at each corner. A
# port register that is late at SS and early at FF, as the tree's mix of
# wire and cells may leave it, narrows the output window from both sides,
# so the leaves of the port registers take the cell that puts them nearest
# the mean at both corners.
set port_register_pins {}
foreach pair [port_registers] {
  set pin [sta::db_to_sta_pin [[lindex $pair 0] findITerm CLK]]
  if {$pin ni $port_register_pins} {
    lappend port_register_pins $pin
  }
}
set register_means [dict create slow [mean_arrival $registers slow] fast [mean_arrival $registers fast]]
set leaf_cells {}
foreach vt {R L SL} {
  foreach cell {BUFx8 BUFx10 BUFx12f BUFx16f} {
    lappend leaf_cells ${cell}_ASAP7_75t_$vt
  }
}
center_registers $port_register_pins $register_means $leaf_cells

# Root pad
# Registers sit at 470 ps from the top's core_clk port at SS, the source
# latency of the partition's clock pin included. The pad stands ahead of the
# SRAM branch too.
set pad_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
pad_clock_root core_clk $registers [list slow $register_arrival] $pad_cells

detailed_placement
estimate_parasitics -placement
report_cts -out_file $build_dir/4_cts.tree.rpt

# Port budgets on the built tree
# The constraints take the port delays from the mean register arrival once
# the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_cts_before_repair core_clk

# Setup and hold repair
# An output must reach its pin within 180 ps of the mean arrival at SS and
# hold until 25 ps after it at FF. With the uncertainty and the derates on
# the uncommon part of the tree, that window is narrower than the spread of
# a register and inverter between SS and FF, so output ports keep setup and
# take what hold fits.
repair_setup_and_hold 5

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
report_stage 4_cts core_clk [dict create runtime_s [expr {[clock seconds] - $stage_start}]]
