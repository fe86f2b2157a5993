# rpu_slice global routing

# The tree is built, so the SDC propagates the clock and counts port budgets from it
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/summary.tcl
load_stage 4_cts.odb
source $::env(FLOW_DIR)/hold_margins.tcl
set_wire_rc -clock -layer M5

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-M6

# Keep more of M2 and M3 free, where the pin access of the dense rows competes with the rails
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.2

# Route; global_route stops with an error while any overflow remains
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing

# Keep the paths as routing left them
set stage 5_1_global_route
report_checks -path_delay max -corner WC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.setup_before_repair.rpt
set before_repair [format "before repair: setup WNS %.1f ps, TNS %.1f ps at WC, hold WNS %.1f ps at BC" \
  [sta::worst_slack -max -corner WC] [sta::total_negative_slack -max -corner WC] [sta::worst_slack -min -corner BC]]
puts $before_repair

# Repair with the routed wires, then route the changed nets again. Routing the repaired nets again moved setup
# by 25 ps and hold by 12 ps in one round, so a second round repairs on the new routes.
set block [ord::get_db_block]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set hold_buffers 0
for {set round 1} {$round <= 2} {incr round} {
  repair_design -slew_margin 10
  repair_timing -setup -setup_margin 10 -skip_last_gasp -repair_tns 0 -max_passes 100 -max_utilization 55
  set cells_before_round [llength [$block getInsts]]
  repair_timing -hold -hold_margin 10 -max_utilization 55
  incr hold_buffers [expr {[llength [$block getInsts]] - $cells_before_round}]

  # Repair slew again, since some hold buffers drive long wires. The margin covers sign-off's FF corner, where
  # a BUFx10 with 81 loads reached 326 ps.
  repair_design -slew_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/$stage.congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  puts [format "round %d: setup WNS %.1f ps at WC, hold WNS %.1f ps at BC" $round \
    [sta::worst_slack -max -corner WC] [sta::worst_slack -min -corner BC]]
}
check_placement -verbose
global_connect

write_db $build_dir/5_1_global_route.odb

# Reports
report_clock_skew -setup -corner WC -digits 1 > $report_dir/$stage.skew.rpt
report_clock_skew -hold -corner BC -digits 1 >> $report_dir/$stage.skew.rpt
report_checks -path_delay max -corner WC -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pins} -digits 1 > $report_dir/$stage.setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_bc.rpt
report_checks -path_delay min -corner WC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_wc.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.electrical.rpt

write_summary $stage [concat [clock_summary] [list \
  $before_repair \
  [format "setup WNS %.1f ps, TNS %.1f ps at WC" [sta::worst_slack -max -corner WC] [sta::total_negative_slack -max -corner WC]] \
  [format "hold WNS %.1f ps at BC, %.1f ps at WC" [sta::worst_slack -min -corner BC] [sta::worst_slack -min -corner WC]] \
  "hold repair added $hold_buffers cells" \
  "overflow 0 (global_route stops on any)" \
  [cell_summary]]]
