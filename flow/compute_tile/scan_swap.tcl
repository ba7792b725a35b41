# Compute tile scan flops
source $flow_dir/common/scan.tcl

swap_scan_flops scan_en $asynchronous_masters
