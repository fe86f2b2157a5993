# rpu_top clock trees and repair

source $::env(FLOW_DIR)/corners.tcl
load_stage 3_3_scan_stitch.odb
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L

# Spine between the slice rows, and the rows in it
set spine_low 0
set spine_high [[$block getDieArea] yMax]
set half_height [expr {$spine_high / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $half_height} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set row_bottoms [lsort -integer -unique [lmap row [$block getRows] {expr {[[$row getBBox] yMin]}}]]

# Add a clock buffer that drives a new net of the given name, at a place in the spine, legalized later
proc add_buffer {name master_name input_net x y} {
  global block row_bottoms
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  set row_y [lindex $row_bottoms 0]
  foreach bottom $row_bottoms {
    if {abs($bottom - $y) < abs($row_y - $y)} {
      set row_y $bottom
    }
  }
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] $row_y
  $inst setPlacementStatus PLACED
  return $output
}

# Put a delay buffer in front of some pins of one net, beside their driver's net
proc delay_pins {iterms name x y} {
  global delay_buffer
  set input_net [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    $iterm disconnect
  }
  set output [add_buffer $name $delay_buffer $input_net $x $y]
  foreach iterm $iterms {
    $iterm connect $output
  }
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Column taps at the slices' clock pins
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lassign [[[$block findInst u_slice_$column] findITerm clk] getAvgXY] found x y
  lappend column_x $x
}
set centre_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
puts [format "cts: column taps at %s um, centre at %.2f um, spine middle at %.2f um" \
  [join [lmap x $column_x {format %.2f [expr {$x / double($dbu)}]}] ", "] [expr {$centre_x / double($dbu)}] \
  [expr {$spine_middle / double($dbu)}]]

# Take every sink off the clock ports
set clock_net [[$block findBTerm clk] getNet]
set core_sinks [net_loads $clock_net]
set axi_net [[$block findBTerm axi_aclk] getNet]
set axi_sinks [net_loads $axi_net]
foreach iterm [concat $core_sinks $axi_sinks] {
  $iterm disconnect
}

# Trunk from the south centre up the centre channel to the spine, then a balanced tree to the four taps
# No rows lie in the channel, so the trunk's first buffer stands in the spine's lowest row. The halves run 190 um
# each, so each has a repeater halfway.
proc port_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set trunk [add_buffer clock_trunk $clock_buffer $clock_net [port_x clk] [lindex $row_bottoms 0]]
set centre [add_buffer clock_centre $clock_buffer $trunk $centre_x $spine_middle]
set west_repeater [add_buffer clock_west_repeater $clock_buffer $centre [expr {($centre_x + $west_x) / 2}] $spine_middle]
set east_repeater [add_buffer clock_east_repeater $clock_buffer $centre [expr {($centre_x + $east_x) / 2}] $spine_middle]
set west [add_buffer clock_west $clock_buffer $west_repeater $west_x $spine_middle]
set east [add_buffer clock_east $clock_buffer $east_repeater $east_x $spine_middle]

# Each tap drives its column's two slices and the column's spine registers, each through a buffer of its own
# The slice's clock pin is the input of its own tree, or of its unbuffered clock net in an abstract of a slice
# without a tree, so its buffer stands in the spine row next to the pin.
set slice_buffer BUFx16f_ASAP7_75t_L
set row_height [expr {[lindex $row_bottoms 1] - [lindex $row_bottoms 0]}]
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $column_x $column]
  set tap [add_buffer column_clock_$column $clock_buffer [expr {$column < 2 ? $west : $east}] $x $spine_middle]
  foreach slice [list $column [expr {$column + 4}]] {
    set pin [[$block findInst u_slice_$slice] findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    [add_buffer slice_clock_$slice $slice_buffer $tap $x $pin_y] connect $pin
  }
  set spine_root [add_buffer spine_clock_$column $clock_buffer $tap $x [expr {$spine_middle + $row_height}]]
}

# Spine sinks to the nearest column
set column_sinks {0 0 0 0}
foreach iterm $core_sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  lassign [[$iterm getInst] getLocation] x y
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $column
    }
  }
  $iterm connect [$block findNet spine_clock_$nearest]
  lset column_sinks $nearest [expr {[lindex $column_sinks $nearest] + 1}]
}
puts "cts: spine clock sinks by column $column_sinks"

# AXI clock enters beside clk and stands in the same lowest row
set axi_root [add_buffer axi_clock_root $clock_buffer $axi_net [port_x axi_aclk] [lindex $row_bottoms 0]]
foreach iterm $axi_sinks {
  $iterm connect $axi_root
}

# Trees below the spine roots, the AXI root and every clock gate
# With -clk_nets the tree builder keeps the trunk as placed and builds only the listed nets. A gated net gets a
# tree only when it is listed, so every clock gate's output is listed.
set tree_nets {}
for {set column 0} {$column < 4} {incr column} {
  lappend tree_nets spine_clock_$column
}
lappend tree_nets axi_clock_root
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend tree_nets [$gated getName]
  }
}
puts "cts: trees for [llength $tree_nets] nets"
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance each column's spine registers to its slices' registers at WC
# A slice's registers are clocked at its clock pin's arrival plus the slice's own insertion delay, which the
# abstract gives. The earlier side of each column gets delay buffers at its branch until the two means agree,
# for half the gap in each round, so that the loop settles without overshoot.
set insertion [slice_insertion $::env(SLICE_LIB) max]
set delay_step 20.0
set spine_registers {}
for {set column 0} {$column < 4} {incr column} {
  lappend spine_registers [registers_below [$block findNet spine_clock_$column]]
}
foreach name {clock_trunk clock_centre clock_west_repeater clock_west column_clock_0 spine_clock_0 slice_clock_0} {
  puts [format "cts: %s buffer output at %.1f ps at WC" $name [get_property [get_pins ${name}_buffer/Y] arrival_max_rise]]
}
for {set round 1} {$round <= 20} {incr round} {
  estimate_parasitics -placement
  set added 0
  for {set column 0} {$column < 4} {incr column} {
    set slice [expr {[mean_arrival [get_pins "u_slice_$column/clk u_slice_[expr {$column + 4}]/clk"] max] + $insertion}]
    set spine [mean_arrival [lindex $spine_registers $column] max]
    set gap [expr {$slice - $spine}]
    set count [expr {abs($gap) < $delay_step / 2 ? 0 : max(1, int(abs($gap) / $delay_step / 2))}]
    set x [lindex $column_x $column]
    for {set stage 0} {$stage < $count} {incr stage} {
      if {$gap > 0} {
        delay_pins [net_loads [$block findNet spine_clock_$column]] spine_delay_${column}_${round}_$stage $x $spine_middle
      } else {
        set driver_inputs [list [[$block findInst slice_clock_${column}_buffer] findITerm A] \
          [[$block findInst slice_clock_[expr {$column + 4}]_buffer] findITerm A]]
        delay_pins $driver_inputs slice_delay_${column}_${round}_$stage $x $spine_middle
      }
      incr added
    }
    puts [format "cts: round %d column %d slice registers %.1f ps, spine registers %.1f ps, %d delay buffers" \
      $round $column $slice $spine $count]
  }
  if {$added == 0} {
    break
  }
}

# Balance the AXI registers to the core registers of the register block at WC
# Both clocks have their rising edges together at the pins, so the transfers between them need no hold padding
# once the two trees end together.
set block_registers [get_pins [lsearch -all -inline -glob [lmap pin [concat {*}$spine_registers] {get_full_name $pin}] u_regs.*]]
set axi_registers [registers_below $axi_root]
for {set round 1} {$round <= 20} {incr round} {
  estimate_parasitics -placement
  set core [mean_arrival $block_registers max]
  set axi [mean_arrival $axi_registers max]
  set gap [expr {$core - $axi}]
  set count [expr {$gap < $delay_step / 2 ? 0 : max(1, int($gap / $delay_step / 2))}]
  puts [format "cts: round %d register block core_clk %.1f ps, axi_clk %.1f ps, %d delay buffers" $round $core $axi \
    [expr {max($count, 0)}]]
  if {$count <= 0} {
    break
  }
  for {set stage 0} {$stage < $count} {incr stage} {
    delay_pins [net_loads $axi_root] axi_delay_${round}_$stage [port_x axi_aclk] [lindex $row_bottoms 0]
  }
}
if {$gap < -$delay_step} {
  puts [format "cts: axi_clk reaches the register block %.1f ps after core_clk" [expr {-$gap}]]
}

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Legalize the trunk, the tree and the delay buffers before repair
detailed_placement
estimate_parasitics -placement
set tree_lines [clock_table]
foreach line $tree_lines {
  puts "cts: $line"
}
report_checks -path_delay max -corner WC -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $report_dir/4_cts.setup_before_repair.rpt
report_checks -path_delay min -corner BC -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $report_dir/4_cts.hold_before_repair.rpt
foreach line [slack_summary] {
  puts "cts: before repair, $line"
}

# Setup, then hold with margin for the flat timing across both levels
repair_timing -setup -skip_last_gasp -repair_tns 0 -max_passes 50
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 20
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]

detailed_placement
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
report_checks -path_delay max -corner WC -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_bc.rpt
report_checks -path_delay min -corner WC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_wc.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.electrical.rpt

set clock_slew 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
write_summary $stage [concat [clock_table] [slack_summary] [list \
  [format "clock pin slew at most %.1f ps at WC" $clock_slew] \
  [format "hold repair added %d cells" $hold_buffers] \
  [cell_summary]]]
