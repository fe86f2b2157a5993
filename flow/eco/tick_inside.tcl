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

# Database names escape the brackets of Verilog names
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the frozen database"
  }
  return $inst
}

proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# Write the patch: the ECO netlist's cones of the registers that read the tick size
set lib_dir $platform_dir/lib/NLDM
exec python3 $::env(ECO_FLOW_DIR)/netlist_patch.py --frozen $::env(FROZEN_NETLIST) --eco $::env(SYNTH_NETLIST) \
  --prefix eco_tick_ --out $build_dir/eco_patch.tcl --liberty \
  {*}[lmap group {AO OA SIMPLE} {list $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_211120.lib.gz}] \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz >@ stdout 2>@ stderr
source $build_dir/eco_patch.tcl

# Record every cell and the pin count of every net, to find afterwards what the ECO touched
set cells_before {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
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

# The tick register's gate has the S1 read register's enable, so it takes that gate's clock leaf and scan enable
set clock_sibling [find_inst u_price_check.u_s1_raw.u_gate.u_cell]
set flop_sibling [find_inst {u_price_check.u_s1_raw.q[0]$_DFF_P_}]
foreach entry $patch_connections {
  lassign $entry name pin reference
  set inst [find_inst $name]
  if {$inst eq $new_gate && $pin in {CLK SE}} {
    set net [[$clock_sibling findITerm $pin] getNet]
  } else {
    set net [patch_net $reference]
  }
  [$inst findITerm $pin] connect $net
}
foreach flop $new_flops {
  [$flop findITerm SE] connect [[$flop_sibling findITerm SE] getNet]
  [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
}

# Drive the new flops through a root and a leaf buffer, the depth of the sibling gate's tree
set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set gated_net [[$new_gate findITerm GCLK] getNet]
set flop_clock [odb::dbNet_create $block eco_tick_clock_leaf_net]
foreach flop $new_flops {
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $flop_clock
}
set clock_root [odb::dbInst_create $block $clock_master eco_tick_clock_root]
set clock_leaf [odb::dbInst_create $block $clock_master eco_tick_clock_leaf]
set root_net [odb::dbNet_create $block eco_tick_clock_root_net]
[$clock_root findITerm A] connect $gated_net
[$clock_root findITerm Y] connect $root_net
[$clock_leaf findITerm A] connect $root_net
[$clock_leaf findITerm Y] connect $flop_clock
foreach net [list $gated_net $root_net $flop_clock] {
  $net setSigType CLOCK
}
lappend new_cells $clock_root $clock_leaf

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

# Region for the new cells: the spare and lower density regions beside the price check, and a margin in um
set eco_region_margin 30
set region {}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density == $spare_region_density || $density == $low_density_density} {
    set box [$blockage getBBox]
    if {$region eq {}} {
      set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $region x1 y1 x2 y2
      set region [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
}
if {$region eq {}} {
  error "ECO: no spare or lower density region in the frozen database"
}
set region_margin [expr {round($eco_region_margin * $dbu)}]
lassign $region region_x1 region_y1 region_x2 region_y2
set region_x1 [expr {max($region_x1 - $region_margin, [$core xMin])}]
set region_y1 [expr {max($region_y1 - $region_margin, [$core yMin])}]
set region_x2 [expr {min($region_x2 + $region_margin, [$core xMax])}]
set region_y2 [expr {min($region_y2 + $region_margin, [$core yMax])}]
puts [format "ECO: region %.2f %.2f %.2f %.2f um" {*}[lmap value $region {expr {$value / double($dbu)}}]]

# Start each new cell at the region's centre, then move it to the mean of its neighbours. The patch has about
# 2,300 cells, twice what the regions' free sites hold, so a cell is held only to the region grown by a margin, and
# the legalizer takes the free sites nearest to it.
set movable {}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ne "NONE"} continue
  lappend movable $inst
  $inst setLocation [expr {($region_x1 + $region_x2) / 2}] [expr {($region_y1 + $region_y2) / 2}]
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 8} {incr round} {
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
    if {$count == 0} continue
    set x [expr {min(max($sum_x / $count, $region_x1), $region_x2 - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($sum_y / $count, $region_y1), $region_y2 - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
  }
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
# Pad the new cells by two sites each side, so that they spread over the free sites rather than fill them
set_placement_padding -instances [get_cells [lmap inst $movable {$inst getName}]] -left 2 -right 2
place_locked
puts "ECO: new cells placed at [clock format [clock seconds] -format %T]"

# Stitch the new flops into the scan chain link nearest to them, in nearest neighbour order
source $::env(FLOW_DIR)/../common/scan_stitch.tcl
set sum_x 0
set sum_y 0
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $new_flops]}]
set centre_y [expr {$sum_y / [llength $new_flops]}]
set best_link {}
set best_distance inf
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_flops} continue
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    set next [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "SI" || $next eq $inst || $next in $new_flops} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best_distance} {
      set best_link [list $inst $iterm]
      set best_distance $distance
    }
  }
}
if {$best_link eq {}} {
  error "ECO: no scan link between two flops found"
}
lassign $best_link link_flop link_iterm
lassign [$link_flop getLocation] x y
set ordered [scan_order [lmap flop $new_flops {list $flop {*}[$flop getLocation] {}}] $x $y]
set previous_net [[$link_flop findITerm QN] getNet]
foreach entry $ordered {
  set flop [lindex $entry 0]
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $previous_net
  set previous_net [[$flop findITerm QN] getNet]
}
$link_iterm disconnect
$link_iterm connect $previous_net
puts "ECO: new flops stitched after [$link_flop getName], before [[$link_iterm getInst] getName]"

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
  format "%s: setup WNS %.1f ps at WC, %.1f ps at BC; hold WNS %.1f ps at WC, %.1f ps at BC" $label \
    [sta::worst_slack -max -corner WC] [sta::worst_slack -max -corner BC] \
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
repair_timing -setup -setup_margin 10 -skip_last_gasp -repair_tns 0 -max_passes 30 -max_utilization 55
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_utilization 55
repair_design -slew_margin 10
puts "ECO: [slack_line {repaired, placement estimates}] at [clock format [clock seconds] -format %T]"
place_locked
check_placement -verbose

# Nets on a new, resized or moved cell, and nets whose pin count changed. A threshold swap keeps the cell's
# layout, so its nets keep their wires.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}
}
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
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getSigType] in {SIGNAL CLOCK} && \
      (![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins)} {
    dict set touched $name $net
  }
}
puts "ECO: [dict size $touched] nets to route again"

# Fill as the routing stage does, then route the touched nets afresh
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
# Remove the touched nets' wires first, since global routing takes a net with wires as routed
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route globally as the routing stage does, for the guides of the new nets. Incremental routing on the loaded
# database ran over 20 minutes on the patch's nets without converging, and the whole slice takes a few. The
# overflow left after 10 rounds lies in the patch's rows, where detailed routing has the room of the fill.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.2
global_route -congestion_iterations 10 -allow_congestion -verbose -congestion_report_file $report_dir/eco.congestion.rpt
puts "ECO: routed globally at [clock format [clock seconds] -format %T]"
estimate_parasitics -global_routing
set repaired [slack_line "repaired, global route estimates"]
puts "ECO: $repaired"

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

# A pin beside the new cells can lose its access points while its own net keeps its old wires (DRT-1231). The
# router then stops, so that net's wires go too and routing starts again, up to four times.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $report_dir/eco.drc.rpt -drc_report_iter_step 5 -droute_end_iter 64 \
      -verbose 1} message]} {
    break
  }
  set log [open $::env(LOG_FILE)]
  set found [regexp {.*DRT-1231\] Pin (\S+) does not have access point} "[read $log]\n$message" -> pin_name]
  close $log
  if {$attempt >= 4 || !$found} {
    error $message
  }
  set pin_name [string map {\\ {}} $pin_name]
  set slash [string last / $pin_name]
  set inst [find_inst [string range $pin_name 0 [expr {$slash - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  puts "ECO: $pin_name has no access point, attempt $attempt; wires of [$net getName] destroyed"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set touched [$net getName] $net
}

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

# Count the changes against the frozen cells
set added 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {![dict exists $present $name]} {
    incr removed
  }
}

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
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Timing with extracted parasitics, one SPEF read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner WC $build_dir/6_final.spef
read_spef -corner BC $build_dir/6_final.spef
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.electrical.rpt

write_summary $stage [concat [clock_summary] [list \
  $patched \
  $repaired \
  [format "setup WNS %.1f ps, TNS %.1f ps at WC" [sta::worst_slack -max -corner WC] [sta::total_negative_slack -max -corner WC]] \
  [format "hold WNS %.1f ps at BC, %.1f ps at WC" [sta::worst_slack -min -corner BC] [sta::worst_slack -min -corner WC]] \
  "cells added $added, removed $removed, resized $resized, moved $moved (fill and taps aside)" \
  "patch: [llength $patch_cells] cells copied, [llength $patch_reconnections] register inputs moved, $removed_gates gates swept" \
  "nets rerouted [dict size $touched]" \
  "router DRC markers $drc_count" \
  "antenna violations $antenna_violations" \
  [cell_summary]]]
if {$drc_count > 0} {
  error "$drc_count router DRC markers"
}
