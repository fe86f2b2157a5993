# rpu_slice one-tick-inside ECO on the routed frozen slice

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/summary.tcl
set thread_count $::env(ECO_THREADS)
set_thread_count $thread_count

# Load the frozen slice's final database
read_views 0
read_db $::env(FROZEN_ODB)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set stage 6_final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-M6

# Global routing as the routing stage sets it up. The router takes the frozen guides now and follows every change
# from here, so that it routes only the changed nets and every net keeps global-route parasitics.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.2
global_route -start_incremental

source $::env(ECO_FLOW_DIR)/common.tcl

# The rule computes the levels at S2, after the registers that hold the base levels. Their readers move to the
# ECO netlist's level nets, which it keeps by name, so that the readers' logic stays as it is.
set substitutions {}
foreach {register low net} {
  u_s2_word 72 s2_level_buy
  u_s2_word 48 s2_level_sell
  u_s2_new_rule 72 s2_new_level_buy
  u_s2_new_rule 48 s2_new_level_sell
} {
  for {set bit 0} {$bit < 24} {incr bit} {
    lappend substitutions "u_price_check.$register.q\[[expr {$low + $bit}]\]\$_DFF_P_/QN=u_price_check.$net\[$bit\]"
  }
}

# Write the patch: the ECO netlist's cones of the new registers and the substituted outputs
set lib_dir $platform_dir/lib/NLDM
exec python3 $::env(ECO_FLOW_DIR)/netlist_patch.py --frozen $::env(FROZEN_NETLIST) --eco $::env(SYNTH_NETLIST) \
  --prefix eco_tick_ --out $build_dir/eco_patch.tcl --liberty \
  {*}[lmap group {AO OA SIMPLE} {list $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_211120.lib.gz}] \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz --substitute {*}$substitutions >@ stdout 2>@ stderr
source $build_dir/eco_patch.tcl

# Record every cell and the pins of every net, to find afterwards what the ECO touched
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set cells_before {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
remove_fillers

# Create the new nets and cells. Plain flops become their scan twins, as in the flow's scan swap.
foreach name $patch_nets {
  odb::dbNet_create $block $name
}
set new_cells {}
set new_flops {}
set new_gates {}
foreach entry $patch_cells {
  lassign $entry name master_name original
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
    set master_name SDFHx${size}_ASAP7_75t_$flavour
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lappend new_cells $inst
  if {[string match SDFH* $master_name]} {
    lappend new_flops $inst
  } elseif {[string match ICG* $master_name]} {
    set new_gate $inst
  }
}
puts "ECO: [llength $new_cells] cells created, [llength $new_flops] of them flops"

# Buffer each newly read port beside its pin, as the flow buffers the other data inputs
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set port_buffers {}
proc port_net {port} {
  global block buffer_master core port_buffers new_cells
  if {[dict exists $port_buffers $port]} {
    return [dict get $port_buffers $port]
  }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || ![string match cfg_tick_size* $port]} {
    error "ECO: the patch reads port $port, which the frozen slice has buffered already"
  }
  regexp {\[(\d+)\]} $port -> index
  set buffer [odb::dbInst_create $block $buffer_master eco_tick_port_buffer$index]
  set net [odb::dbNet_create $block eco_tick_port_net$index]
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm Y] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {min([$box yMin], [$core yMax] - 2000)}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  dict set port_buffers $port $net
  return $net
}

# Resolve a net reference of the patch. A frozen net comes with up to four drivers of equal function, and the
# first that repair has kept serves.
proc patch_net {reference} {
  global block
  set drivers [lassign $reference kind]
  set name [lindex $drivers 0]
  switch $kind {
    new {
      return [$block findNet $name]
    }
    pin {
      foreach {name pin} $drivers {
        set inst [$block findInst [db_name $name]]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
          return [[$inst findITerm $pin] getNet]
        }
      }
      error "ECO: no driver of $reference is left in the frozen database"
    }
    port {
      return [port_net $name]
    }
    default {
      error "ECO: reference $reference not handled"
    }
  }
}

# The new gate takes the clock leaf and scan enable of a frozen gate with the same enable, one of its own unit if any
foreach entry $patch_connections {
  lassign $entry name pin reference
  set inst [find_inst $name]
  if {$inst eq $new_gate && $pin in {CLK SE}} continue
  [$inst findITerm $pin] connect [patch_net $reference]
}
set enable_net [[$new_gate findITerm ENA] getNet]
set clock_sibling NULL
set unit [lindex [split [$new_gate getName] .] 0]
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $new_gate && [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"} {
    if {$clock_sibling eq "NULL" || [string match $unit.* [$inst getName]]} {
      set clock_sibling $inst
    }
  }
}
if {$clock_sibling eq "NULL"} {
  error "ECO: no frozen clock gate shares the new gate's enable [$enable_net getName]"
}
foreach pin {CLK SE} {
  [$new_gate findITerm $pin] connect [[$clock_sibling findITerm $pin] getNet]
}
puts "ECO: new clock gate beside [$clock_sibling getName]"
set flop_sibling [find_inst {u_price_check.u_s1_raw.q[0]$_DFF_P_}]
foreach flop $new_flops {
  [$flop findITerm SE] connect [[$flop_sibling findITerm SE] getNet]
  [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
}

# Drive the new flops through a root and leaf buffers, the depth of the sibling gate's tree. A leaf takes a register
# field of 24 flops, which the placement keeps together.
set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set gated_net [[$new_gate findITerm GCLK] getNet]
set clock_root [odb::dbInst_create $block $clock_master eco_tick_clock_root]
set root_net [odb::dbNet_create $block eco_tick_clock_root_net]
[$clock_root findITerm A] connect $gated_net
[$clock_root findITerm Y] connect $root_net
foreach net [list $gated_net $root_net] {
  $net setSigType CLOCK
}
lappend new_cells $clock_root
set flops_by_bit [lsort -command {apply {{a b} {
  regexp {(\d+)\D*$} [$a getName] -> bit_a
  regexp {(\d+)\D*$} [$b getName] -> bit_b
  expr {$bit_a - $bit_b}
}}} $new_flops]
for {set first 0} {$first < [llength $flops_by_bit]} {incr first 24} {
  set leaf_index [expr {$first / 24}]
  set clock_leaf [odb::dbInst_create $block $clock_master eco_tick_clock_leaf$leaf_index]
  set flop_clock [odb::dbNet_create $block eco_tick_clock_leaf_net$leaf_index]
  [$clock_leaf findITerm A] connect $root_net
  [$clock_leaf findITerm Y] connect $flop_clock
  $flop_clock setSigType CLOCK
  foreach flop [lrange $flops_by_bit $first [expr {$first + 23}]] {
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $flop_clock
  }
  lappend new_cells $clock_leaf
}

# Move the changed registers' inputs onto the new cones
set old_nets {}
foreach entry $patch_reconnections {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $reference]
}
puts "ECO: [llength $patch_reconnections] register inputs moved to the new cones"

# Move the readers of each substituted register output to the new net. Its scan successor stays, with any hold
# buffer on the way, and so do the new cells, which read the base level.
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
proc scan_only {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set verdicts {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {![$load isOutputSignal]} {
      lappend verdicts [scan_only $load]
    }
  }
  if {[lsort -unique $verdicts] eq {0 1}} {
    error "ECO: buffer [$inst getName] feeds both scan and logic"
  }
  return [expr {[lindex $verdicts 0] == 1}]
}
set readers_moved 0
foreach entry $patch_substitutions {
  lassign $entry name pin reference
  set old_net [[[find_inst $name] findITerm $pin] getNet]
  set new_net [patch_net $reference]
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal] || [dict exists $new_names [[$iterm getInst] getName]] || [scan_only $iterm]} continue
    $iterm disconnect
    $iterm connect $new_net
    incr readers_moved
  }
}
puts "ECO: $readers_moved readers of [llength $patch_substitutions] register outputs moved to the new levels"

# Sweep the gates that nothing reads any more
set removed_gates 0
set pending [lsort -unique $old_nets]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[llength [$net getBTerms]] > 0} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0} continue
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDFH|DFF|ICG|DLL|TIE)} [$master getName]]} continue
  set read 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set read 1
    }
  }
  if {$read} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend pending [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed_gates
  set pending [lsort -unique $pending]
}
puts "ECO: $removed_gates gates swept"

# Start every new cell at the centre of the frozen cells that the patch connects, then move each to the mean of its
# neighbours, so that the patch settles between the registers and readers that it joins
set movable {}
set sum_x 0
set sum_y 0
set count 0
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ne "NONE"} continue
  lappend movable $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[$neighbour getPlacementStatus] in {NONE} || [dict exists $new_names [$neighbour getName]]} continue
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
}
set start_x [expr {$sum_x / $count}]
set start_y [expr {$sum_y / $count}]
foreach inst $movable {
  $inst setLocation $start_x $start_y
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 16} {incr round} {
  foreach inst $movable {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

# Place the new cells globally with every frozen cell fixed, at a density that leaves room for routing, so that each
# cone stays together and takes the free sites around it
set eco_density 0.70
set targets {}
foreach inst $movable {
  dict set targets [$inst getName] [$inst getLocation]
}
set fixed {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus FIRM
  lappend fixed $inst
}
estimate_parasitics -placement
global_placement -skip_initial_place -density $eco_density
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every other cell locked
proc place_locked {} {
  global block cells_before
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[lrange [dict get $cells_before $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set global_locations {}
foreach inst $movable {
  dict set global_locations [$inst getName] [$inst getLocation]
}
place_locked
set legalizer_move 0.0
set total_move 0.0
foreach inst $movable {
  lassign [$inst getLocation] x y
  lassign [dict get $global_locations [$inst getName]] global_x global_y
  lassign [dict get $targets [$inst getName]] target_x target_y
  set legalizer_move [expr {max($legalizer_move, hypot($x - $global_x, $y - $global_y) / $dbu)}]
  set total_move [expr {max($total_move, hypot($x - $target_x, $y - $target_y) / $dbu)}]
}
set placement_line [format "new cells: largest legalizer move %.1f um, largest move from the mean of the neighbours %.1f um" \
  $legalizer_move $total_move]
puts "ECO: $placement_line"
puts "ECO: new cells placed at [clock format [clock seconds] -format %T]"

# Stitch the new flops into the scan links nearest to them, in nearest neighbour order. A chain takes an even number,
# so that its inversion stays as it was, and no more than its room below the longest chain allowed.
source $::env(FLOW_DIR)/../common/scan_stitch.tcl
set chain_of {}
set room {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set flops [lindex [scan_trace $block $index] 0]
  foreach flop $flops {
    dict set chain_of [$flop getName] $index
  }
  dict set room $index [expr {$max_chain_length - [llength $flops]}]
}
set remaining [lmap flop $new_flops {list $flop {*}[$flop getLocation] {}}]
while {[llength $remaining]} {
  set sum_x 0
  set sum_y 0
  foreach entry $remaining {
    incr sum_x [lindex $entry 1]
    incr sum_y [lindex $entry 2]
  }
  set centre_x [expr {$sum_x / [llength $remaining]}]
  set centre_y [expr {$sum_y / [llength $remaining]}]
  set best_link {}
  set best_distance inf
  foreach inst [$block getInsts] {
    if {![dict exists $chain_of [$inst getName]] || [dict get $room [dict get $chain_of [$inst getName]]] < 2} continue
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      set next [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "SI" || $next eq $inst || ![dict exists $chain_of [$next getName]]} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance < $best_distance} {
        set best_link [list $inst $iterm]
        set best_distance $distance
      }
    }
  }
  if {$best_link eq {}} {
    error "ECO: no scan chain has room for [llength $remaining] more flops"
  }
  lassign $best_link link_flop link_iterm
  set chain [dict get $chain_of [$link_flop getName]]
  set take [expr {min([dict get $room $chain], [llength $remaining])}]
  if {$take < [llength $remaining]} {
    set take [expr {$take / 2 * 2}]
  }
  lassign [$link_flop getLocation] x y
  set ordered [scan_order $remaining $x $y]
  set remaining [lrange $ordered $take end]
  set previous_net [[$link_flop findITerm QN] getNet]
  foreach entry [lrange $ordered 0 [expr {$take - 1}]] {
    set flop [lindex $entry 0]
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
    dict set chain_of [$flop getName] $chain
  }
  $link_iterm disconnect
  $link_iterm connect $previous_net
  dict set room $chain [expr {[dict get $room $chain] - $take}]
  puts "ECO: $take new flops stitched into chain $chain after [$link_flop getName], before [[$link_iterm getInst] getName]"
}

# Check every chain end to end, and its length
set longest 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set length [llength [lindex [scan_trace $block $index] 0]]
  set longest [expr {max($longest, $length)}]
}
if {$longest > $max_chain_length} {
  error "ECO: a scan chain has $longest flops, over $max_chain_length"
}
puts "ECO: $index scan chains traced, the longest with $longest flops"

# Time the patch on placement estimates
estimate_parasitics -placement
source $::env(FLOW_DIR)/hold_margins.tcl

proc slack_line {label} {
  format "%s: setup WNS %.1f ps, TNS %.1f ps at WC, WNS %.1f ps at BC; hold WNS %.1f ps at WC, %.1f ps at BC" $label \
    [sta::worst_slack -max -corner WC] [sta::total_negative_slack -max -corner WC] [sta::worst_slack -max -corner BC] \
    [sta::worst_slack -min -corner WC] [sta::worst_slack -min -corner BC]
}
set patched [slack_line "patched, placement estimates"]
puts "ECO: $patched"
report_checks -path_delay max -corner WC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/eco.setup_before_repair.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/eco.hold_before_repair.rpt

# Repair with the flow's margins. The patch loads frozen nets, and the frozen S1 logic sets the new cones'
# arrival, so repair may work on frozen cells too.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design -slew_margin 10
repair_timing -setup -setup_margin 10 -skip_last_gasp -repair_tns 0 -max_passes 100 -max_utilization 55
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_utilization 55
repair_design -slew_margin 10

# The new flops load the scan enable net of u_s1_raw. The functional SDC holds scan_en at 0, which hides that net
# from repair, so the case is lifted for one repair, as the scan stitch stage does, and then set again.
unset_case_analysis [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
set repaired_placement [slack_line "repaired, placement estimates"]
puts "ECO: $repaired_placement at [clock format [clock seconds] -format %T]"
place_locked
check_placement -verbose

# Nets on a new, resized or moved cell, and nets whose pins changed. A threshold swap keeps the cell's layout, so
# its nets keep their wires.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}
}
proc touched_nets {} {
  global block cells_before pins_before
  set touched {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      lassign [dict get $cells_before $name] master x y orient
      if {[list [footprint $master] $x $y $orient] eq \
          [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {SIGNAL CLOCK} && \
        (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
      dict set touched $name $net
    }
  }
  return $touched
}

# Route the changed nets globally among the frozen routes. Their wires go first, since the router takes a net with
# wires as routed.
proc route_changed {report} {
  global route_text
  dict for {name net} [touched_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report
  set route_text [utl::teeStringEnd]
}
route_changed $report_dir/eco.congestion.rpt
puts "ECO: routed globally at [clock format [clock seconds] -format %T]"

# Time the routed patch: the changed nets take global-route estimates, and every other net the extracted parasitics
# of the frozen slice, which its wires still have. Estimates from the frozen guides that the router loaded miss pins
# of short nets (RSZ-0074 in repair) and put clock arrivals 60 ps early, so they serve for no other net.
proc routed_parasitics {} {
  global block build_dir
  estimate_parasitics -global_routing
  set touched [touched_nets]
  # SPEF escapes dots and brackets, the database brackets only, so names are compared without escapes
  set unchanged {}
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
      dict set unchanged [string map {\\ {}} [$net getName]] 1
    }
  }
  set spef_in [open $::env(FROZEN_SPEF)]
  set spef_out [open $build_dir/eco_unchanged.spef w]
  set net_names {}
  set keep 1
  set kept 0
  while {[gets $spef_in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set keep [dict exists $unchanged [string map {\\ {}} [dict get $net_names [lindex $line 1]]]]
      incr kept $keep
    } elseif {$kept == 0 && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set net_names $index $name
    }
    if {$keep} {
      puts $spef_out $line
    }
    if {$line eq "*END"} {
      set keep 1
    }
  }
  close $spef_in
  close $spef_out
  read_spef -corner WC $build_dir/eco_unchanged.spef
  read_spef -corner BC $build_dir/eco_unchanged.spef
  puts "ECO: extracted parasitics of $kept unchanged nets, global-route estimates of [dict size $touched] changed nets"
}
routed_parasitics
set routed [slack_line "routed, global route estimates for the changed nets"]
puts "ECO: $routed"

# Repair hold again on these parasitics, where the short nets of the new port buffers lost a few ps, and route the
# changed nets again, up to three rounds. Setup repair would rebuild every net's tree from the loaded guides, so it
# runs on placement estimates only.
for {set round 1} {$round <= 3 && min([sta::worst_slack -min -corner BC], [sta::worst_slack -min -corner WC]) < 0} {incr round} {
  repair_timing -hold -hold_margin 10 -setup_margin 5 -max_utilization 55
  global_route -start_incremental
  place_locked
  route_changed $report_dir/eco.congestion_hold_$round.rpt
  routed_parasitics
}

# Repair reads the frozen clocks from the loaded guides, where they arrive early, so it can take a hold miss on
# these parasitics for met. Such an endpoint gets a hold buffer of its own before it.
set hold_endpoints {}
foreach corner {BC WC} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    lappend hold_endpoints [get_full_name [get_property $path endpoint]]
  }
}
set hold_endpoints [lsort -unique $hold_endpoints]
set index 0
foreach pin $hold_endpoints {
  insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name eco_tick_hold_$index \
    -net_name eco_tick_hold_net$index
  incr index
}
if {[llength $hold_endpoints]} {
  puts "ECO: hold buffers put before [join $hold_endpoints {, }]"
  global_route -start_incremental
  place_locked
  route_changed $report_dir/eco.congestion_hold_buffers.rpt
  routed_parasitics
}
check_placement -verbose

set repaired [slack_line "repaired, global route estimates for the changed nets"]
puts "ECO: $repaired"

# Overflow, wire length and net count as the router printed them
set text "\n$route_text"
if {![regexp {.*\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow] || \
    ![regexp {.*GRT-0018\] Total wirelength: (\d+) um} $text -> wire_length] || \
    ![regexp {.*GRT-0014\] Routed nets: (\d+)} $text -> routed_nets]} {
  error "ECO: no overflow, wire length or net count in the global router's output"
}

set touched [touched_nets]
puts "ECO: [dict size $touched] nets changed"
set route_line "global route: overflow $overflow, wire length $wire_length um on $routed_nets routed nets"
puts "ECO: $route_line"

# Fill as the routing stage does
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

# Reports and the global-routed database
set stage 5_1_global_route
report_checks -path_delay max -corner WC -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pins} -digits 1 > $report_dir/$stage.setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_bc.rpt
report_checks -path_delay min -corner WC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_wc.rpt
report_checks -path_delay max -corner WC -through [get_pins -of_objects [get_cells eco_tick_*]] \
  -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report_dir/$stage.eco_paths.rpt
set slew_violators [electrical_report $report_dir/$stage.electrical.rpt]
write_db $build_dir/$stage.odb
set eco_lines [list \
  $patched \
  $repaired_placement \
  $routed \
  $repaired \
  $route_line \
  $placement_line \
  "patch: [llength $patch_cells] cells copied, [llength $patch_reconnections] register inputs moved, $readers_moved readers of [llength $patch_substitutions] register outputs moved, $removed_gates gates swept" \
  "nets changed by the patch [dict size $touched]"]
write_summary $stage [concat [clock_summary] $eco_lines [list "slew violators with scan_en free $slew_violators" [cell_summary]]]

# Hand the routing stage the frozen cells and these figures
set state [open $build_dir/eco_state.tcl w]
puts $state "# Generated by flow/eco/tick_inside.tcl for flow/eco/tick_route.tcl"
puts $state [list set cells_before $cells_before]
puts $state [list set eco_lines $eco_lines]
close $state
puts "ECO: $build_dir/$stage.odb written; detailed routing is the next stage (flow/eco/tick_route.tcl)"
