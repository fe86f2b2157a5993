# rpu_slice placed timing and area

source $::env(FLOW_DIR)/load.tcl
load_stage $::env(REPORT_STAGE).odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
set stage $::env(REPORT_STAGE)

# Setup at the slow corner, hold at both, with OCV and uncertainty from the SDC
report_checks -path_delay max -corner WC -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pins} -digits 1 > $report_dir/$stage.setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_bc.rpt
report_checks -path_delay min -corner WC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_wc.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.electrical.rpt

set wns [sta::worst_slack -max -corner WC]
set tns [sta::total_negative_slack -max -corner WC]
set hold_bc [sta::worst_slack -min -corner BC]
set hold_wc [sta::worst_slack -min -corner WC]

# Cells by kind and flavour, without taps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 flops 0 gates 0 buffers 0 SL 0 L 0 R 0 taps 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts $flavour
  }
  if {[string match SDF* $name] || [string match DFF* $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts gates
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_pct [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]

set summary [open $report_dir/$stage.summary.txt w]
foreach line [list \
  [format "stage %s" $stage] \
  [format "setup WNS %.1f ps, TNS %.1f ps at WC" $wns $tns] \
  [format "hold WNS %.1f ps at BC, %.1f ps at WC" $hold_bc $hold_wc] \
  [format "cells %d (flops %d, clock gates %d, buffers %d), taps %d" [dict get $counts cells] \
    [dict get $counts flops] [dict get $counts gates] [dict get $counts buffers] [dict get $counts taps]] \
  [format "flavours LVT %d, RVT %d, SLVT %d (%.1f%%)" [dict get $counts L] [dict get $counts R] \
    [dict get $counts SL] $slvt_pct] \
  [format "area cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area $utilization]] {
  puts $line
  puts $summary $line
}
close $summary
