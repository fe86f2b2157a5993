# rpu_slice one-tick-inside ECO: threshold swaps on the routed patch, which keep every wire

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/summary.tcl
source $::env(ECO_FLOW_DIR)/common.tcl
source $::env(ECO_FLOW_DIR)/changes.tcl
set_thread_count $::env(ECO_THREADS)
load_stage 5_2_detail_route.odb
source $build_dir/eco_state.tcl
read_spef -corner WC $build_dir/5_2_detail_route.spef
read_spef -corner BC $build_dir/5_2_detail_route.spef
set stage 6_final
set block [ord::get_db_block]

# Setup target at WC and hold floor at BC, in ps: the frozen slice had 20.6 ps at WC. A threshold swap keeps the cell's layout and pins, so the
# routed wires and their parasitics stay valid and nothing is routed again.
set setup_target 20.0
set hold_floor 5.0
set rounds 40

proc slack_figures {} {
  format "setup WNS %.1f ps, TNS %.1f ps at WC; hold WNS %.1f ps at BC, %.1f ps at WC" \
    [sta::worst_slack -max -corner WC] [sta::total_negative_slack -max -corner WC] \
    [sta::worst_slack -min -corner BC] [sta::worst_slack -min -corner WC]
}
set before [slack_figures]
puts "ECO: routed, before threshold swaps: $before"

# The SLVT twin of a cell, if it has one and is not SLVT already
proc slvt_master {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem]} {
    return NULL
  }
  [ord::get_db] findMaster ${stem}SL
}

# Each round swaps, on every path under the target, its slowest cell that has an SLVT twin. Clock cells and
# macros are left alone.
set swaps {}
set hold_start [sta::worst_slack -min -corner BC]
for {set round 1} {$round <= $rounds && [sta::worst_slack -max -corner WC] < $setup_target} {incr round} {
  set chosen {}
  foreach path [find_timing_paths -path_delay max -corner WC -slack_max $setup_target -group_path_count 200 \
      -endpoint_path_count 1] {
    set slowest ""
    set slowest_delay -1.0
    set previous_arrival ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous_arrival ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set twin [slvt_master [[$inst getMaster] getName]]
        set delay [expr {$arrival - $previous_arrival}]
        if {$twin ne "NULL" && ![string match clk* [$inst getName]] && ![dict exists $swaps [$inst getName]] && \
            $delay > $slowest_delay} {
          set slowest $inst
          set slowest_delay $delay
        }
      }
      set previous_arrival $arrival
    }
    if {$slowest ne ""} {
      dict set chosen [$slowest getName] $slowest
    }
  }
  if {[dict size $chosen] == 0} {
    puts "ECO: round $round finds no cell left to swap on the failing paths"
    break
  }
  dict for {name inst} $chosen {
    set old [[$inst getMaster] getName]
    $inst swapMaster [slvt_master $old]
    dict set swaps $name [list $old [[$inst getMaster] getName]]
  }
  puts [format "ECO: round %d swapped %d cells, setup WNS %.1f ps at WC, hold WNS %.1f ps at BC" $round \
    [dict size $chosen] [sta::worst_slack -max -corner WC] [sta::worst_slack -min -corner BC]]
}

# Slew: the driver of each pin over the limit takes its SLVT twin, which is faster and keeps its layout. Pins are
# read with scan_en free, as sign-off checks them.
set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  unset_case_analysis [get_ports scan_en]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set_case_analysis 0 [get_ports scan_en]
  set chosen {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [find_inst $inst_name]
    set net [[$inst findITerm $pin_name] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set twin [slvt_master [[$driver getMaster] getName]]
      if {$twin eq "NULL"} {
        puts "ECO: [$driver getName] drives a pin over the slew limit and has no SLVT twin"
      } else {
        dict set chosen [$driver getName] $driver
      }
    }
  }
  if {[dict size $chosen] == 0} break
  dict for {name inst} $chosen {
    set old [[$inst getMaster] getName]
    $inst swapMaster [slvt_master $old]
    dict set swaps $name [list $old [[$inst getMaster] getName]]
    incr slew_swaps
  }
  puts "ECO: slew round $round swapped [dict size $chosen] drivers"
}
set after [slack_figures]
puts "ECO: after threshold swaps: $after"

# The swaps must meet setup and leave hold above its floor, or the stage writes nothing
set setup_slack [sta::worst_slack -max -corner WC]
set hold_slack [expr {min([sta::worst_slack -min -corner BC], [sta::worst_slack -min -corner WC])}]
if {$setup_slack < 0 || $hold_slack < min($hold_floor, $hold_start)} {
  error [format "ECO: threshold swaps left setup %.1f ps at WC and hold %.1f ps" $setup_slack $hold_slack]
}

# List of the swaps
set swap_file [open $report_dir/$stage.swaps.txt w]
puts $swap_file "instance\tfrom\tto"
dict for {name masters} $swaps {
  puts $swap_file "$name\t[join $masters \t]"
}
close $swap_file

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
file copy -force $build_dir/5_2_detail_route.spef $build_dir/6_final.spef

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
  "routed, before threshold swaps: $before" \
  "threshold swaps [dict size $swaps], $slew_swaps of them for slew (reports/$stage.swaps.txt), no wire changed" \
  [format "setup WNS %.1f ps, TNS %.1f ps at WC" [sta::worst_slack -max -corner WC] [sta::total_negative_slack -max -corner WC]] \
  [format "hold WNS %.1f ps at BC, %.1f ps at WC" [sta::worst_slack -min -corner BC] [sta::worst_slack -min -corner WC]] \
  [change_line $cells_before] \
  "slew violators with scan_en free $slew_violators" \
  [cell_summary]]]
