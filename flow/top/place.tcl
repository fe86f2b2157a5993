# rpu_top placement

source $::env(FLOW_DIR)/setup.tcl
read_stage $::env(TOP_BUILD)/2_2_grid.odb

# Scan flops in place of plain flops, before placement sizes anything
source $::env(FLOW_DIR)/../common/scan_flops.tcl
set block [ord::get_db_block]
swap_to_scan_flops $block [[$block findBTerm scan_en] getNet]

# Cells kept out of repair, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Routing layers; over a slice only M7 is free
set_routing_layers -signal M2-M7 -clock M4-M7

# Drop the synthesis buffers, which repair rebuilds from placed wire lengths
remove_buffers

# Global placement in the spine
global_placement -timing_driven -density 0.5 -pad_left 1 -pad_right 1

# Buffer the ports and repair long wires, slew and load
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Repair setup with the placed wires
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_passes 50 -verbose

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(TOP_BUILD)/3_place.odb
