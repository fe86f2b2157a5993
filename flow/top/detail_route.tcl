# rpu_top detailed routing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
load_stage 5_1_global_route.odb
set stage 5_2_detail_route

# Route with eight threads; the stage repeats exactly only at this count
set_thread_count 8

if {![grt::have_routes]} {
  error "5_1_global_route.odb has no global routes"
}

# Fill the spine rows with decap, then plain fill, before routing, so that the router sees their metal
set fill_masters {}
foreach flavour {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fill_masters FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# Route on M2 to M7, as set with the corners; M8 and M9 carry the grid alone
detailed_route -output_drc $report_dir/$stage.drc.rpt \
  -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1

# The platform has no antenna rules and no diode cell, so the check must find nothing
set antenna_violations [check_antennas -report_file $report_dir/$stage.antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations"
}

write_db $build_dir/5_2_detail_route.odb

# Marker count from the router's own report
set drc_count 0
if {[file exists $report_dir/$stage.drc.rpt]} {
  set report [open $report_dir/$stage.drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
write_summary $stage [list \
  "router DRC markers $drc_count" \
  "antenna violations $antenna_violations" \
  [cell_summary]]
