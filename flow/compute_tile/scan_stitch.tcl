# Compute tile scan chains, stitched by location after the first global placement
source $flow_dir/common/scan.tcl

set flops [order_by_location [scan_flops] 5.4]
set chain 0
foreach chain_flops [deal_chains $flops $scan_chains] {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  stitch_chain $scan_in $scan_out [end_near_port [start_near_port $chain_flops $scan_in] $scan_out]
  incr chain
}
