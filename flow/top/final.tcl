# rpu_top final database, netlist and timing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
# The reports take the SDC alone, as sign-off does
load_stage 5_5_eco.odb 0
set stage 6_final

# Supplies of every cell, fill and taps included
global_connect
check_placement -verbose

# Write the database and the DEF before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Timing with extracted parasitics, one SPEF read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner WC $build_dir/6_final.spef
read_spef -corner BC $build_dir/6_final.spef
# The port budgets count from the mean clock arrival, which the SDC measures when it is read, so it is read
# again on the extracted wires, as sign-off reads it
read_constraints 0

report_clock_skew -setup -corner WC -digits 1 > $report_dir/$stage.skew.rpt
report_clock_skew -hold -corner BC -digits 1 >> $report_dir/$stage.skew.rpt
report_checks -path_delay max -corner WC -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_bc.rpt
report_checks -path_delay min -corner WC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_wc.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.electrical.rpt

write_summary $stage [concat [clock_table] [slack_summary] [list [cell_summary]]]
