# rpu_top scan chains

source $::env(FLOW_DIR)/setup.tcl
read_stage $::env(TOP_BUILD)/3_place.odb
set report_dir $::env(TOP_BUILD)/reports
file mkdir $report_dir

# The top's own chains, on the scan ports above the slices' bits, shared between clk and axi_aclk
set block [ord::get_db_block]
set chain_count 18
set max_chain_length 450
source $::env(FLOW_DIR)/../common/scan_stitch.tcl
set chain_domains [stitch_scan_chains $block $chain_count $max_chain_length]

# Buffer scan_en and repair the long scan wires. The functional SDC holds scan_en at 0, which would hide the
# net from repair, so the case is lifted in this session only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# Legalize the new buffers. Buffers that repair puts over the slices are moved into the spine, far from where
# repair wanted them, so the repair runs once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_scan_enable $block
report_scan_chains $block $chain_domains $max_chain_length $report_dir/3_3_scan_stitch.chains.tsv

write_db $::env(TOP_BUILD)/3_3_scan_stitch.odb

# Slew, capacitance and fanout after the repair
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_3_scan_stitch.electrical.rpt
