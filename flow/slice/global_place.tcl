# rpu_slice global placement

source $::env(FLOW_DIR)/load.tcl
load_stage 2_3_pdn.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Timing- and routability-driven placement with the macros and pins fixed
global_placement -timing_driven -routability_driven -density $placement_density

write_db $build_dir/3_1_global_place.odb
