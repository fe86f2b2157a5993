# rpu_top placed timing at the slow corner

source $::env(FLOW_DIR)/setup.tcl
read_stage $::env(TOP_BUILD)/3_place.odb
estimate_parasitics -placement

set report $::env(TOP_BUILD)/reports/place_timing.rpt
file mkdir [file dirname $report]

# Top's own cells, without the slices and the physical cells
set own_cells 0
set own_area 0.0
set slvt_cells 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr own_cells
  set own_area [expr {$own_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}

set die [$block getDieArea]
set summary [list \
  [format "die %.1f x %.1f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
  [format "own cells %d, %.1f um2, SLVT %.1f%%" $own_cells $own_area [expr {100.0 * $slvt_cells / max($own_cells, 1)}]] \
  [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]] \
  [format "hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]]

set channel [open $report w]
foreach line $summary {
  puts "place: $line"
  puts $channel $line
}
close $channel

# Worst endpoints of each clock, then hold
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report

# Worst path into each unit of the spine
foreach unit {u_ingress u_distribute u_bq_bcast u_egress u_regs} {

  report_checks -path_delay max -to [get_cells $unit.*] -fields {fanout cap slew} -digits 1 >> $report
}

# Worst paths into and out of the slices, and at the ports
set slice_inputs [get_pins -of_objects [get_cells u_slice_*] -filter "direction == input"]
set slice_outputs [get_pins -of_objects [get_cells u_slice_*] -filter "direction == output"]
report_checks -path_delay max -to $slice_inputs -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -from $slice_outputs -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -from [all_inputs] -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -to [all_outputs] -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $report

# Electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "place: report in $report"
