# Abstract of a partition, for the top
source $::env(FLOW_DIR)/common/setup.tcl
read_db $build_dir/$::env(VIEW_STAGE).odb

write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
