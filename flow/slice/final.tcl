# rpu_slice final database, netlist and timing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/summary.tcl
load_stage 5_2_detail_route.odb
set stage 6_final

# Supplies of every cell, fill and taps included
global_connect
check_placement -verbose

# Rename each net that shares an instance's name. insert_buffer gives a buffer and its output net one name with
# the same number (port_branch8179), and the two entries of the SPEF name map then leave the net without
# parasitics in sign-off.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# Write the database and the DEF before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Timing with extracted parasitics, one SPEF read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner WC $build_dir/6_final.spef
read_spef -corner BC $build_dir/6_final.spef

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
  [format "setup WNS %.1f ps, TNS %.1f ps at WC" [sta::worst_slack -max -corner WC] [sta::total_negative_slack -max -corner WC]] \
  [format "hold WNS %.1f ps at BC, %.1f ps at WC" [sta::worst_slack -min -corner BC] [sta::worst_slack -min -corner WC]] \
  [cell_summary]]]
