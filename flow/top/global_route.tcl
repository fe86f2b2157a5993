# rpu_top global routing

# The trees are built, so the SDC propagates the clocks and counts port budgets from them
set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
load_stage 4_cts.odb
set stage 5_1_global_route
set block [ord::get_db_block]

# Keep more of M2 and M3 free for pin access in the spine rows
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15

# Keep M2 and M3 in the channels between the slices of a row nearly free
# The router otherwise takes port spans near a channel around through it on these resistive layers, 35 um aside
# and back, up to 433 ps of slew.
set dbu [$block getDbUnitsPerMicron]
set slice_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
foreach west $slice_boxes {
  foreach east $slice_boxes {
    set gap [expr {[$east xMin] - [$west xMax]}]
    if {[$east yMin] != [$west yMin] || $gap <= 0 || $gap > 20 * $dbu} continue
    set region [lmap value [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]] {expr {$value / double($dbu)}}]
    foreach layer {M2 M3} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 0.9
    }
  }
}

# Route; global_route stops with an error while any overflow remains
# The default router took 490 of the 540 port spans across the slice rows around through the channels on
# M2 and M3, about 260 um of resistive wire, up to 579 ps of slew. The CUGR router takes them straight over
# the slices on M7. Without its resistance-aware costs, the incremental routing after repair took one span
# (scan_in[87]) around through the margin row and a channel on M2 and M3, 746.7 ps at its load, in a trial on
# run T11's tree; with them the worst span load was 232.0 ps.
global_route -use_cugr -resistance_aware -congestion_iterations 50 -congestion_report_file $report_dir/$stage.congestion.rpt -verbose
estimate_parasitics -global_routing

report_checks -path_delay max -corner WC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.setup_before_repair.rpt
set before_repair [format "before repair: setup WNS %.1f ps, TNS %.1f ps at WC, hold WNS %.1f ps at BC" \
  [sta::worst_slack -max -corner WC] [sta::total_negative_slack -max -corner WC] [sta::worst_slack -min -corner BC]]
puts "$stage: $before_repair"

# Repair with the routed wires, then route the changed nets again, in one round
# A second round, which repaired the new cells where legalization put them, stopped on a route that CUGR left
# open after the incremental routing (RSZ-0074). The setup margin covers what detailed
# routing and extraction took from run T7, 22 ps at a port path. The hold margin is that of the repair after
# routing. Run T7 lost 36 ps of hold after routing on buffers that repair had put over a slice and
# legalization moved far into the spine, and the spans across the slice rows are now kept from repair.
set hold_margin 12
set hold_need [hold_need_table $hold_margin]
set channel [open $report_dir/$stage.hold_classes.rpt w]
puts $channel [join $hold_need \n]
close $channel
foreach line $hold_need {
  puts "$stage: before repair, $line"
}
set names_before_hold [lmap inst [$block getInsts] {$inst getName}]
foreach round {1} {
  repair_design -slew_margin 10
  # Shift mode too: the scan enable tree's slew, and hold from scan_in (run T11 missed both at sign-off)
  lift_scan_case
  repair_design -slew_margin 10
  restore_scan_case
  repair_timing -setup -setup_margin 15 -skip_last_gasp -repair_tns 0 -max_passes 50
  lift_scan_case
  repair_hold $hold_margin
  restore_scan_case
  global_route -start_incremental -use_cugr
  detailed_placement
  global_route -end_incremental -use_cugr -resistance_aware -congestion_report_file $report_dir/$stage.congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  puts "$stage: round $round: setup WNS [format %.1f [sta::worst_slack -max -corner WC]] ps at WC,\
    hold WNS [format %.1f [sta::worst_slack -min -corner BC]] ps at BC"
}
check_placement -verbose
global_connect

# Spans that climb to M7 away from their buffers
# Run T13's worst span read 232.0 ps here and 342.5 ps extracted at sign-off. Its buffers' pins stood 0.3 um
# from an M7 strap of the grid, and the router took it 65 um along M6 to a free M7 track and back. A span over
# 220 ps here gets both buffers moved to the M7 track that its route climbs on, so that it runs straight.
lassign [crossing_slew_check $report_dir/$stage.crossings_estimate.rpt 220.0] estimate_line estimate_loads
puts "$stage: $estimate_line"
set moved_spans 0
if {$estimate_loads} {
  set report [open $report_dir/$stage.crossings_estimate.rpt]
  foreach line [split [read $report] \n] {
    if {![regexp {on (port_span_\S+)$} $line -> net_name]} continue
    set net [$block findNet $net_name]
    set climb ""
    set tallest 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box dy] > $tallest} {
        set tallest [$box dy]
        set climb [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    if {$climb eq ""} {
      error "$stage: $net_name has no global route"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin_offset [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2 - [lindex [$inst getLocation] 0]}]
      $inst setLocation [expr {$climb - $pin_offset}] [lindex [$inst getLocation] 1]
      $inst setPlacementStatus PLACED
    }
    puts "$stage: $net_name buffers moved to its climb at [format %.3f [expr {$climb / double($dbu)}]] um"
    incr moved_spans
  }
  close $report
  global_route -start_incremental -use_cugr
  detailed_placement
  global_route -end_incremental -use_cugr -resistance_aware
  estimate_parasitics -global_routing
  lassign [crossing_slew_check $report_dir/$stage.crossings_estimate.rpt 220.0] estimate_line estimate_loads
  puts "$stage: after moving $moved_spans spans, $estimate_line"
}

# Slew of the nets that cross a slice row, and the stage fails on any over the limit. A span that the router
# took around a landing column gets a BUFx16f driver and is routed again before the final check.
lassign [crossing_slew_check $report_dir/$stage.crossings.rpt] crossing_line slow_loads
puts "$stage: $crossing_line"
if {$slow_loads} {
  set upsized 0
  set report [open $report_dir/$stage.crossings.rpt]
  foreach line [split [read $report] \n] {
    if {![regexp {on (\S+)$} $line -> net_name]} continue
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [[$inst getMaster] getName] eq "BUFx12f_ASAP7_75t_L"} {
        $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
        incr upsized
      }
    }
  }
  close $report
  puts "$stage: $upsized span drivers upsized"
  global_route -start_incremental -use_cugr
  detailed_placement
  global_route -end_incremental -use_cugr -resistance_aware
  estimate_parasitics -global_routing
  lassign [crossing_slew_check $report_dir/$stage.crossings.rpt] crossing_line slow_loads
  puts "$stage: after upsizing, $crossing_line"
}

# A failing stage keeps its database under another name, for the reports below
write_db $build_dir/5_1_global_route[expr {$slow_loads ? ".failed" : ""}].odb

# Reports
report_clock_skew -setup -corner WC -digits 1 > $report_dir/$stage.skew.rpt
report_clock_skew -hold -corner BC -digits 1 >> $report_dir/$stage.skew.rpt
report_checks -path_delay max -corner WC -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_bc.rpt
report_checks -path_delay min -corner WC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_wc.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.electrical.rpt

set register_slews [lmap pin [concat {*}[dict values [register_clock_pins]]] {get_property $pin slew_max}]
set reset_slack [get_property [lindex [find_timing_paths -path_delay max -corner WC -from [get_ports rst_n]] 0] slack]
write_summary $stage [concat [clock_table] [list $before_repair] [slack_summary] [list \
  [format "register clock pin slew at most %.1f ps at WC, %d pins over 70 ps" [tcl::mathfunc::max {*}$register_slews] \
    [llength [lsearch -all -inline -regexp [lmap slew $register_slews {expr {$slew > 70.0}}] 1]]] \
  [format "rst_n worst setup slack %.1f ps at WC" $reset_slack] \
  [hold_cell_table $names_before_hold] \
  $crossing_line \
  "spans moved to their climb $moved_spans, then $estimate_line" \
  "overflow 0 (global_route stops on any)" \
  [cell_summary]] [port_register_table]]
if {$slow_loads} {
  error "$stage: $slow_loads loads of nets across a slice row are over their slew limit, listed in\
    $report_dir/$stage.crossings.rpt"
}
