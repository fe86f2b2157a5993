# rpu_slice one-tick-inside ECO: detailed routing of the patched slice and its final reports

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/summary.tcl
source $::env(ECO_FLOW_DIR)/common.tcl
source $::env(ECO_FLOW_DIR)/changes.tcl
set_thread_count $::env(ECO_THREADS)
load_stage 5_1_global_route.odb
source $build_dir/eco_state.tcl
set stage 5_2_detail_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-M6

# Every net with pins must have its global route
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && \
      [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "ECO: [llength $unguided] nets have no global route, the first [lindex $unguided 0]"
}

# Route every signal and clock net again along its kept global route. Routing only the changed nets among the
# frozen wires (run E3) left 5,984 markers after the first pass and 2,441 in the third, at 30 minutes a pass on
# 4 threads, and stopped on a frozen pin without an access point.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getName] $net
  }
}
puts "ECO: wires of [dict size $touched] nets removed for detailed routing"

# Wait for free memory before routing when ROUTE_MIN_FREE_GB is set
if {[info exists ::env(ROUTE_MIN_FREE_GB)]} {
  for {set waited 0} {1} {incr waited} {
    set meminfo [open /proc/meminfo]
    regexp {MemAvailable:\s+(\d+)} [read $meminfo] -> available_kb
    close $meminfo
    if {$available_kb >= $::env(ROUTE_MIN_FREE_GB) * 1048576} break
    if {$waited >= 20} {
      error "ECO: under $::env(ROUTE_MIN_FREE_GB) GB available for 20 minutes"
    }
    puts "ECO: [expr {$available_kb / 1048576}] GB available, waiting"
    after 60000
  }
}

# Route; the router's markers must all be cleared
file delete -force $report_dir/eco.drc.rpt
detailed_route -output_drc $report_dir/eco.drc.rpt -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1

set antenna_violations [check_antennas -report_file $report_dir/eco.antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations"
}
set drc_count 0
if {[file exists $report_dir/eco.drc.rpt]} {
  set report [open $report_dir/eco.drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
check_placement -verbose
global_connect

set changes [change_line $cells_before]

# Rename each net that shares an instance's name, as the final stage does, for the SPEF name map
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "ECO: nets renamed apart from instances: $renamed"

# Write the database and the DEF before extraction, which drops the router's patches
write_db $build_dir/$stage.odb
write_def $build_dir/$stage.def
write_verilog $build_dir/$stage.v

# Timing with extracted parasitics, one SPEF read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
read_spef -corner WC $build_dir/$stage.spef
read_spef -corner BC $build_dir/$stage.spef
read_sdc $::env(SDC_FILE)

report_clock_skew -setup -corner WC -digits 1 > $report_dir/$stage.skew.rpt
report_clock_skew -hold -corner BC -digits 1 >> $report_dir/$stage.skew.rpt
report_checks -path_delay max -corner WC -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pins} -digits 1 > $report_dir/$stage.setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_bc.rpt
report_checks -path_delay min -corner WC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_wc.rpt
report_checks -path_delay max -corner WC -through [get_pins -of_objects [get_cells eco_tick_*]] \
  -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report_dir/$stage.eco_paths.rpt
set slew_violators [electrical_report $report_dir/$stage.electrical.rpt]

write_summary $stage [concat [clock_summary] $eco_lines [list \
  [format "setup WNS %.1f ps, TNS %.1f ps at WC" [sta::worst_slack -max -corner WC] [sta::total_negative_slack -max -corner WC]] \
  [format "hold WNS %.1f ps at BC, %.1f ps at WC" [sta::worst_slack -min -corner BC] [sta::worst_slack -min -corner WC]] \
  $changes \
  "nets routed again in detail [dict size $touched]" \
  "router DRC markers $drc_count" \
  "antenna violations $antenna_violations" \
  "slew violators with scan_en free $slew_violators" \
  [cell_summary]]]
if {$drc_count > 0} {
  error "$drc_count router DRC markers"
}
