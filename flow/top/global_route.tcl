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

# Route; global_route stops with an error while any overflow remains
global_route -congestion_iterations 50 -congestion_report_file $report_dir/$stage.congestion.rpt -verbose
estimate_parasitics -global_routing

report_checks -path_delay max -corner WC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.setup_before_repair.rpt
set before_repair [format "before repair: setup WNS %.1f ps, TNS %.1f ps at WC, hold WNS %.1f ps at BC" \
  [sta::worst_slack -max -corner WC] [sta::total_negative_slack -max -corner WC] [sta::worst_slack -min -corner BC]]
puts "$stage: $before_repair"

# Repair with the routed wires, then route the changed nets again, in two rounds
# Buffers that the first round puts beside a port over a slice are legalized into the spine, up to
# 150 um from where they were timed, which left hold at -34 ps. The second round repairs them where they stand.
# Both margins cover what detailed routing and extraction took from run T7: 22 ps of setup at a port
# path and 36 ps of hold at a port register.
set hold_buffers 0
foreach round {1 2} {
  repair_design -slew_margin 10
  repair_timing -setup -setup_margin 15 -skip_last_gasp -repair_tns 0 -max_passes 50
  set cells_before_hold [llength [$block getInsts]]
  repair_timing -hold -hold_margin 20 -max_buffer_percent 50
  incr hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/$stage.congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  puts "$stage: round $round: setup WNS [format %.1f [sta::worst_slack -max -corner WC]] ps at WC,\
    hold WNS [format %.1f [sta::worst_slack -min -corner BC]] ps at BC"
}
check_placement -verbose
global_connect

write_db $build_dir/5_1_global_route.odb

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

write_summary $stage [concat [clock_table] [list $before_repair] [slack_summary] [list \
  "hold repair added $hold_buffers cells" \
  "overflow 0 (global_route stops on any)" \
  [cell_summary]]]
