# rpu_slice global placement

source $::env(FLOW_DIR)/load.tcl
load_stage 2_3_pdn.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Drop the buffers that synthesis put in for its own load model; the placer's repair rebuffers by distance
remove_buffers

# Timing-driven placement with the macros and pins fixed
global_placement -timing_driven -density $placement_density

# Put the placer's new buffers on the supplies
global_connect

write_db $build_dir/3_1_global_place.odb
