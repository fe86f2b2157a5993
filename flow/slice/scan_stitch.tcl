# rpu_slice scan chains

source $::env(FLOW_DIR)/load.tcl
load_stage 3_2_detail_place.odb

# Stitching is serial work, and the repair after it gains nothing from more threads
set_thread_count 4

set block [ord::get_db_block]
set chain_count 22
source $::env(FLOW_DIR)/../common/scan_stitch.tcl
set chain_domains [stitch_scan_chains $block $chain_count $max_chain_length]

# Put a buffer between each scan port and its flop, beside the pin
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction index]} continue
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master scan_port_$direction$index]
  set inner [odb::dbNet_create $block scan_port_${direction}_net$index]
  if {$direction eq "in"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  lassign [scan_centre $bterm] x y
  $buffer setLocation $x [expr {min($y, [[$block getCoreArea] yMax] - 2000)}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "scan port buffers: $port_buffers"

# Buffer scan_en and repair the long scan wires. The functional SDC holds scan_en at 0, which would hide the
# net from repair, so the case is lifted in this session only.
unset_case_analysis [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
repair_design

# Legalize the new buffers
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_scan_enable $block
report_scan_chains $block $chain_domains $max_chain_length $report_dir/3_3_scan_stitch.chains.tsv

write_db $build_dir/3_3_scan_stitch.odb

# Slew, capacitance and fanout after the repair
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_3_scan_stitch.electrical.rpt
