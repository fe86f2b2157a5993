# rpu_slice ECO: the scan chain list of the final database, as the scan stitch stage writes it for the frozen slice
# Each chain keeps its frozen domain, since the ECO stitches its new flops into existing chains.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/../common/scan_stitch.tcl
set_thread_count 2
read_views 0
read_db $build_dir/6_final.odb
set block [ord::get_db_block]

set chain_domains {}
set channel [open $::env(FROZEN_CHAINS)]
gets $channel header
if {[lrange [split $header \t] 0 1] ne {chain domain}} {
  error "eco-chains: FAIL unexpected header in $::env(FROZEN_CHAINS): $header"
}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] index domain
  dict set chain_domains $index $domain
}
close $channel
if {![dict size $chain_domains]} {
  error "eco-chains: FAIL no chain in $::env(FROZEN_CHAINS)"
}
report_scan_chains $block $chain_domains $max_chain_length $report_dir/3_3_scan_stitch.chains.tsv
