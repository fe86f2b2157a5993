# rpu_slice clock tree and repair

source $::env(FLOW_DIR)/load.tcl
load_stage 3_2_detail_place.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-M6

# Time clock wires on M5, where the tree will be routed, in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the macros off the clock before the tree. The tree builder would give them a tree of their own, clocked well
# ahead of the registers, which all sit behind clock gates.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq "clk"} {
      $iterm disconnect
      dict lappend macro_clock_pins $inst $iterm
    }
  }
}
puts "macro clock pins taken off the clock: [llength [concat {*}[dict values $macro_clock_pins]]]"

# Buffered tree, BUFx12 throughout
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Collect the ungated part of the tree: nets from the clock port through buffers, up to the clock gates
set ungated_nets {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend ungated_nets $net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [$master getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# Hang each macro on the nearest of the latest ungated nets. The nets near the root arrive too early for a short
# delay chain to make up.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
estimate_parasitics -placement
set register_mean [mean_clock_arrival core_clk WC]
set arrivals {}
foreach net $ungated_nets {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    dict set arrivals $net [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
  }
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set candidates {}
dict for {net arrival} $arrivals {
  if {$arrival >= $latest - 30} {
    lappend candidates $net [[net_driver $net] getInst]
  }
}
puts [format "register mean %.1f ps at WC, latest ungated net %.1f ps, %d of %d nets within 30 ps of it" \
  $register_mean $latest [expr {[llength $candidates] / 2}] [llength $ungated_nets]]
dict for {inst iterms} $macro_clock_pins {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best_net NULL
  set best_distance inf
  foreach {net driver} $candidates {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_net $net
      set best_distance $distance
    }
  }
  foreach iterm $iterms {
    connect_pin [$best_net getName] [$inst getName]/[[$iterm getMTerm] getName]
  }
  puts "[$inst getName] on [$best_net getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
}
estimate_parasitics -placement

# Give each macro its own driver beside the shared one, so that the shared net carries no long branch
dict for {inst iterms} $macro_clock_pins {
  set shared_driver [[net_driver [[lindex $iterms 0] getNet]] getInst]
  set pins [lmap iterm $iterms {get_pins [$inst getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $clock_buffer -load_pins $pins -buffer_name macro_clock_root -net_name macro_clock
  lassign [$shared_driver getLocation] x y
  [[net_driver [[lindex $iterms 0] getNet]] getInst] setLocation $x $y
}

# Delay each macro's clock to the registers' mean arrival at WC, with buffers for about 30 ps of the gap in each
# round. A macro clocked early takes its lead from every setup path into it.
set delay_buffer BUFx2_ASAP7_75t_R
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival core_clk WC]
  set added 0
  dict for {inst iterms} $macro_clock_pins {
    set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set gap [expr {$register_mean - [get_property [lindex $pins 0] arrival_max_rise]}]
    if {$gap < 10} {
      continue
    }
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    for {set stage 0} {$stage < max(1, int($gap / 30))} {incr stage} {
      insert_buffer -buffer_cell $delay_buffer -load_pins $pins -buffer_name macro_clock_delay -net_name macro_clock
      foreach driver [[[lindex $iterms 0] getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          [$driver getInst] setLocation [expr {$pin_x - $dbu}] $pin_y
        }
      }
      incr added
    }
  }
  puts [format "round %d: register mean %.1f ps, %d delay buffers added" $round $register_mean $added]
  if {$added == 0} {
    break
  }
}
dict for {inst iterms} $macro_clock_pins {
  set pin [get_pins [$inst getName]/[[[lindex $iterms 0] getMTerm] getName]]
  puts [format "%s clock arrival %.1f ps at WC" [$inst getName] [get_property $pin arrival_max_rise]]
}

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Legalize the tree and the delay buffers before repair
detailed_placement
estimate_parasitics -placement

# Keep the paths as the tree left them
report_checks -path_delay max -corner WC -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $report_dir/4_cts.setup_before_repair.rpt
report_checks -path_delay min -corner BC -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $report_dir/4_cts.hold_before_repair.rpt

# Setup on the worst paths only, then hold with margin for the flat timing at the top. The clock gates' enables
# lose the tree's depth below each gate, which repair cannot win back, and a full setup repair did not converge.
repair_timing -setup -skip_last_gasp -repair_tns 0 -max_passes 100 -max_utilization 55
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 20 -max_utilization 55
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]

detailed_placement
optimize_mirroring
check_placement -verbose

# Put the tree and the repair's cells on the supplies
global_connect

write_db $build_dir/4_cts.odb

# Reports
estimate_parasitics -placement
set stage 4_cts
report_cts -out_file $report_dir/$stage.cts.rpt
report_clock_skew -setup -corner WC -digits 1 > $report_dir/$stage.skew.rpt
report_clock_skew -hold -corner BC -digits 1 >> $report_dir/$stage.skew.rpt
report_checks -path_delay max -corner WC -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pins} -digits 1 > $report_dir/$stage.setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_bc.rpt
report_checks -path_delay min -corner WC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_wc.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.electrical.rpt

set clock_slew 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set summary [open $report_dir/$stage.summary.txt w]
foreach line [list \
  [format "stage %s" $stage] \
  [format "insertion delay %.1f ps at WC, %.1f ps at BC" [mean_clock_arrival core_clk WC] [mean_clock_arrival core_clk BC]] \
  [format "setup WNS %.1f ps, TNS %.1f ps at WC" [sta::worst_slack -max -corner WC] [sta::total_negative_slack -max -corner WC]] \
  [format "hold WNS %.1f ps at BC, %.1f ps at WC" [sta::worst_slack -min -corner BC] [sta::worst_slack -min -corner WC]] \
  [format "clock pin slew at most %.1f ps" $clock_slew] \
  [format "hold repair added %d cells" $hold_buffers] \
  [format "cell area %.1f um2" $cell_area]] {
  puts $line
  puts $summary $line
}
close $summary
