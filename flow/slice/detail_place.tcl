# rpu_slice repair and detailed placement

source $::env(FLOW_DIR)/load.tcl
load_stage 3_1_global_place.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Buffer the data inputs at their pins, then repair slew, capacitance and fanout. The scan inputs wait for the
# chains, and cfg_tick_size has no load, so both are held by case analysis, which buffer_ports skips.
set unbuffered [get_ports {scan_in[*] cfg_tick_size[*]}]
set_case_analysis 0 $unbuffered
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
unset_case_analysis $unbuffered
repair_design

# Let the legalizer use the partly blocked bands and regions, which it would otherwise treat as full
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}
detailed_placement
estimate_parasitics -placement

# Setup repair on the legal placement; hold waits for the clock tree
repair_timing -setup -skip_last_gasp -max_utilization 60
detailed_placement
optimize_mirroring
check_placement -verbose

# Put the repair's new cells on the supplies
global_connect

write_db $build_dir/3_2_detail_place.odb
