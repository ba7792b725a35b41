# Top scan chains, stitched by location after the first global placement
#
# The partitions' chains reach their ports through the netlist (tiles 0 to 3
# on scan_in[7:0], the stream unit on scan_in[9:8]), so only the top's own
# flops are stitched here, onto scan_in[11:10].
source $flow_dir/common/scan.tcl

# Clock branches
# Registers on cfg_clk hang behind the divider's clock gate. Each chain takes
# the core_clk registers first and the cfg_clk ones last, so it changes
# branch once, through one lockup latch, and ends at the cfg_clk flop nearest
# to its scan output port.
set branches [dict create]
foreach flop [scan_flops] {
  dict lappend branches [clock_branch $flop] $flop
}
set sizes {}
dict for {branch flops} $branches {
  lappend sizes [list [llength $flops] $branch]
  puts "Clock branch $branch: [llength $flops] scan flops"
}
set branch_order [lmap size [lsort -integer -decreasing -index 0 $sizes] {lindex $size 1}]

set chains [lrepeat [llength $top_chain_ports] {}]
foreach branch $branch_order {
  set dealt [deal_chains [order_by_location [dict get $branches $branch] 5.4] [llength $top_chain_ports]]
  set first_branch [expr {$branch eq [lindex $branch_order 0]}]
  set last_branch [expr {$branch eq [lindex $branch_order end]}]
  for {set i 0} {$i < [llength $top_chain_ports]} {incr i} {
    set port [lindex $top_chain_ports $i]
    set part [lindex $dealt $i]
    if {$first_branch} {
      set part [start_near_port $part "scan_in\[$port\]"]
    }
    if {$last_branch} {
      set part [end_near_port $part "scan_out\[$port\]"]
    }
    lset chains $i [concat [lindex $chains $i] $part]
  }
}

foreach port $top_chain_ports chain_flops $chains {
  stitch_chain "scan_in\[$port\]" "scan_out\[$port\]" $chain_flops
}
