# rpu_slice scan flop swap

source $::env(FLOW_DIR)/load.tcl
load_stage 2_1_floorplan.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

source $::env(FLOW_DIR)/../common/scan_flops.tcl
swap_to_scan_flops $block $scan_enable

write_db $build_dir/2_2_scan.odb
