# rpu_slice clock tree and repair

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/summary.tcl
load_stage 3_3_scan_stitch.odb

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

# The core reset register is the only ungated one. On the trunk it would be clocked about 130 ps ahead of the
# registers that it resets, and every one of them would need hold buffers, so it is hung with the macros.
set reset_register [$block findInst {core_rst_n$_DFF_P_}]
if {$reset_register eq "NULL"} {
  error "no core reset register"
}
set reset_clock [$reset_register findITerm CLK]
$reset_clock disconnect

# Put every clock gate in SLVT, and upsize the gates on the trunk. An ICGx1 there drove the long wire to its root
# buffer with 150 ps of slew, and the gate and that buffer took 145 ps of the tree's 460 at WC. The unit gates
# capture ord_valid and evt_credit about 300 ps before the registers, so their own delay counts twice.
set trunk_gate ICGx4_ASAP7_75t_SL
set trunk_gates {}
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend trunk_gates $inst
  }
}
set slvt_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx\d+)_ASAP7_75t_[LR]$} $master -> drive]} {
    replace_cell [$inst getName] ${drive}_ASAP7_75t_SL
    incr slvt_gates
  }
}
foreach inst $trunk_gates {
  replace_cell [$inst getName] $trunk_gate
  puts "[$inst getName] is now $trunk_gate"
}
puts "clock gates in SLVT: $slvt_gates"

# Buffered tree, BUFx12 in SLVT throughout, which cut the insertion delay at WC from 383 to 326 ps. The builder balances the six unit branches, whose depth below the gates
# differs, with delay buffers on the trunk. Without that (-no_insertion_delay) the units' registers arrived
# 150 ps apart at BC, and over 10,000 endpoints failed hold.
set clock_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Bring leaf buffers back to their flops. The H-tree's leaves land on its grid points, and the legalizer pushed
# some of them across the symbol table from the flops that they drive, which gave 83 ps of clock slew at TT.
# Each leaf more than 15 um from the centre of its flops goes to the flop nearest that centre.
set dbu [$block getDbUnitsPerMicron]
set moved_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [[$iterm getInst] getLocation]
    }
  }
  if {[llength $sinks] == 0} continue
  set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  lassign [$inst getLocation] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) <= 15 * $dbu} continue
  set nearest [lindex [lsort -integer -index 2 [lmap sink $sinks {
    list {*}$sink [expr {abs([lindex $sink 0] - $centre_x) + abs([lindex $sink 1] - $centre_y)}]
  }]] 0]
  $inst setLocation [lindex $nearest 0] [lindex $nearest 1]
  incr moved_leaves
}
puts "leaf buffers moved to their flops: $moved_leaves"
estimate_parasitics -placement

# Clock arrival of a pin's rising edge at one corner, in ps
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk $corner] * 1e12}]
}

# Collect the ungated part of the tree: nets from the clock port through buffers, up to the clock gates
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set ungated_drivers {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![string match BUF* [$master getName]]} {
      continue
    }
    lappend ungated_drivers [$iterm getInst]
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "ungated tree buffers: [llength $ungated_drivers]"

# Target each macro at the mean arrival of the registers that launch into it, so that its input hold checks need
# only the macro's own hold time
sta::worst_slack_cmd max
set targets {}
dict for {inst iterms} $macro_clock_pins {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set launch_pins [get_fanin -to $inputs -flat -startpoints_only]
  set sum 0.0
  set count 0
  foreach pin $launch_pins {
    if {[get_property $pin is_register_clock]} {
      set sum [expr {$sum + [clock_arrival $pin WC]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no launching registers found for [$inst getName]"
  }
  dict set targets $inst [expr {$sum / $count}]
  puts [format "%s: %d launching registers, mean arrival %.1f ps at WC" [$inst getName] $count [dict get $targets $inst]]
}

# The reset register launches into every register, so it is clocked at their mean
dict set macro_clock_pins $reset_register [list $reset_clock]
dict set targets $reset_register [mean_clock_arrival core_clk WC]

# Hang each macro on the nearest ungated buffer through two BUFx12 of its own, one beside that buffer and one at
# the macro. One buffer driving both the branch and the macro's pins gave 420 ps of slew and 185 ps of wire delay
# at 120 um, which scales with the corner far less than the registers' tree does.
set leaf_buffers {}
dict for {inst iterms} $macro_clock_pins {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance inf
  foreach driver $ungated_drivers {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set tap_net [[$best findITerm Y] getNet]
  foreach iterm $iterms {
    connect_pin [$tap_net getName] [$inst getName]/[[$iterm getMTerm] getName]
  }
  estimate_parasitics -placement
  set pins [lmap iterm $iterms {get_pins [$inst getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $clock_buffer -load_pins $pins -buffer_name macro_clock_root -net_name macro_clock
  set root_net [[lindex $iterms 0] getNet]
  $root_net setSigType CLOCK
  lassign [$best getLocation] x y
  [[net_driver $root_net] getInst] setLocation $x $y
  insert_buffer -buffer_cell $clock_buffer -load_pins $pins -buffer_name macro_clock_leaf -net_name macro_clock
  set leaf_net [[lindex $iterms 0] getNet]
  $leaf_net setSigType CLOCK
  set leaf [[net_driver $leaf_net] getInst]
  $leaf setLocation [expr {round($pin_x - 2 * $dbu)}] $pin_y
  dict set leaf_buffers $inst $leaf
  puts [format "%s on %s, %.1f um from it" [$inst getName] [$tap_net getName] [expr {$best_distance / double($dbu)}]]
}

# Delay each clock to its target with one buffer ahead of its leaf buffer in each round. Cells, unlike the branch's wire,
# scale with the corner as the registers' tree does.
set delay_buffer BUFx2_ASAP7_75t_R
for {set round 1} {$round <= 16} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set added 0
  dict for {inst iterms} $macro_clock_pins {
    set pins [lmap iterm $iterms {get_pins [$inst getName]/[[$iterm getMTerm] getName]}]
    set gap [expr {[dict get $targets $inst] - [clock_arrival [lindex $pins 0] WC]}]
    if {$gap < 12} {
      continue
    }
    set leaf [dict get $leaf_buffers $inst]
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$leaf getName]/A] -buffer_name macro_clock_delay \
      -net_name macro_clock
    set net [[$leaf findITerm A] getNet]
    $net setSigType CLOCK
    lassign [$leaf getLocation] x y
    [[net_driver $net] getInst] setLocation [expr {$x - $dbu}] $y
    incr added
  }
  puts "round $round: $added delay buffers added"
  if {$added == 0} {
    break
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {inst iterms} $macro_clock_pins {
  set pin [get_pins [$inst getName]/[[[lindex $iterms 0] getMTerm] getName]]
  puts [format "%s clock %.1f ps at WC (target %.1f), %.1f ps at BC" [$inst getName] [clock_arrival $pin WC] \
    [dict get $targets $inst] [clock_arrival $pin BC]]
}

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/hold_margins.tcl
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
repair_timing -setup -setup_margin 30 -skip_last_gasp -repair_tns 0 -max_passes 100 -max_utilization 55

# Hold with a margin for the flat timing at the top, which reads hold inside a slice 4 to 6 ps worse. Every
# scan link is a hold path with about 15 ps of slack between flops on one leaf, so a margin of 20 ps buffered
# nearly every link. The HB delay cells, barred with the other fractional drives, are freed for this repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -max_utilization 55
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
write_summary $stage [concat [clock_summary] [list \
  [format "setup WNS %.1f ps, TNS %.1f ps at WC" [sta::worst_slack -max -corner WC] [sta::total_negative_slack -max -corner WC]] \
  [format "hold WNS %.1f ps at BC, %.1f ps at WC" [sta::worst_slack -min -corner BC] [sta::worst_slack -min -corner WC]] \
  [format "clock pin slew at most %.1f ps at WC" $clock_slew] \
  "hold repair added $hold_buffers cells" \
  [cell_summary]]]
